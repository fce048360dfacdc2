(* top =  1  *)
module eco_wide(clk, lanes, all_set);
  input clk;
  wire clk;
  input [23:0] lanes;
  wire [23:0] lanes;
  output all_set;
  wire all_set;
  wire _40_;
  wire _41_;
  wire _42_;
  wire _43_;
  wire _44_;
  wire _45_;
  wire _46_;
  wire _47_;
  wire _48_;
  wire _49_;
  wire _50_;
  wire _51_;
  AND3x1_ASAP7_75t_R _60_ (
    .A(lanes[0]),
    .B(lanes[8]),
    .C(lanes[16]),
    .Y(_40_)
  );
  AND3x1_ASAP7_75t_R _61_ (
    .A(lanes[1]),
    .B(lanes[9]),
    .C(lanes[17]),
    .Y(_41_)
  );
  AND3x1_ASAP7_75t_R _62_ (
    .A(lanes[2]),
    .B(lanes[10]),
    .C(lanes[18]),
    .Y(_42_)
  );
  AND3x1_ASAP7_75t_R _63_ (
    .A(lanes[3]),
    .B(lanes[11]),
    .C(lanes[19]),
    .Y(_43_)
  );
  AND3x1_ASAP7_75t_R _64_ (
    .A(lanes[4]),
    .B(lanes[12]),
    .C(lanes[20]),
    .Y(_44_)
  );
  AND3x1_ASAP7_75t_R _65_ (
    .A(lanes[5]),
    .B(lanes[13]),
    .C(lanes[21]),
    .Y(_45_)
  );
  AND3x1_ASAP7_75t_R _66_ (
    .A(lanes[6]),
    .B(lanes[14]),
    .C(lanes[22]),
    .Y(_46_)
  );
  AND3x1_ASAP7_75t_R _67_ (
    .A(lanes[7]),
    .B(lanes[15]),
    .C(lanes[23]),
    .Y(_47_)
  );
  NAND4xp25_ASAP7_75t_R _68_ (
    .A(_40_),
    .B(_41_),
    .C(_42_),
    .D(_43_),
    .Y(_48_)
  );
  NAND4xp25_ASAP7_75t_R _69_ (
    .A(_44_),
    .B(_45_),
    .C(_46_),
    .D(_47_),
    .Y(_49_)
  );
  NOR2xp33_ASAP7_75t_R _70_ (
    .A(_48_),
    .B(_49_),
    .Y(_50_)
  );
  DFFHQNx1_ASAP7_75t_L \all_q$_DFF_P_  (
    .CLK(clk),
    .D(_50_),
    .QN(_51_)
  );
  INVx1_ASAP7_75t_R _71_ (
    .A(_51_),
    .Y(all_set)
  );
endmodule
