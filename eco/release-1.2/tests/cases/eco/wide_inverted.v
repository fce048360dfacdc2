(* top =  1  *)
module eco_wide(clk, lanes, all_set);
  input clk;
  wire clk;
  input [23:0] lanes;
  wire [23:0] lanes;
  output all_set;
  wire all_set;
  wire _10_;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  INVx1_ASAP7_75t_R _30_ (
    .A(lanes[17]),
    .Y(_10_)
  );
  AND4x1_ASAP7_75t_R _20_ (
    .A(lanes[0]),
    .B(lanes[1]),
    .C(lanes[2]),
    .D(lanes[3]),
    .Y(_00_)
  );
  AND4x1_ASAP7_75t_R _21_ (
    .A(lanes[4]),
    .B(lanes[5]),
    .C(lanes[6]),
    .D(lanes[7]),
    .Y(_01_)
  );
  AND4x1_ASAP7_75t_R _22_ (
    .A(lanes[8]),
    .B(lanes[9]),
    .C(lanes[10]),
    .D(lanes[11]),
    .Y(_02_)
  );
  AND4x1_ASAP7_75t_R _23_ (
    .A(lanes[12]),
    .B(lanes[13]),
    .C(lanes[14]),
    .D(lanes[15]),
    .Y(_03_)
  );
  AND4x1_ASAP7_75t_R _24_ (
    .A(lanes[16]),
    .B(_10_),
    .C(lanes[18]),
    .D(lanes[19]),
    .Y(_04_)
  );
  AND4x1_ASAP7_75t_R _25_ (
    .A(lanes[20]),
    .B(lanes[21]),
    .C(lanes[22]),
    .D(lanes[23]),
    .Y(_05_)
  );
  AND3x1_ASAP7_75t_R _26_ (
    .A(_00_),
    .B(_01_),
    .C(_02_),
    .Y(_06_)
  );
  AND3x1_ASAP7_75t_R _27_ (
    .A(_03_),
    .B(_04_),
    .C(_05_),
    .Y(_07_)
  );
  AND2x2_ASAP7_75t_R _28_ (
    .A(_06_),
    .B(_07_),
    .Y(_08_)
  );
  DFFHQNx1_ASAP7_75t_L \all_q$_DFF_P_  (
    .CLK(clk),
    .D(_08_),
    .QN(_09_)
  );
  INVx1_ASAP7_75t_R _29_ (
    .A(_09_),
    .Y(all_set)
  );
endmodule
