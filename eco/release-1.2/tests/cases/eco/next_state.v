(* top =  1  *)
module eco_case(clk, data, y);
  input clk;
  wire clk;
  input [3:0] data;
  wire [3:0] data;
  output y;
  wire y;
  wire _100_;
  wire _101_;
  wire _102_;
  wire _103_;
  wire _104_;
  wire _105_;
  wire _106_;
  NAND2xp5_ASAP7_75t_R _110_ (
    .A(data[0]),
    .B(data[1]),
    .Y(_100_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(_100_),
    .QN(_101_)
  );
  AO21x1_ASAP7_75t_R _111_ (
    .A1(data[2]),
    .A2(data[3]),
    .B(_100_),
    .Y(_102_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[1]$_DFF_P_  (
    .CLK(clk),
    .D(_102_),
    .QN(_103_)
  );
  INVx1_ASAP7_75t_R _112_ (
    .A(_103_),
    .Y(_104_)
  );
  OR3x1_ASAP7_75t_R _113_ (
    .A(data[0]),
    .B(data[2]),
    .C(_104_),
    .Y(_105_)
  );
  DFFHQNx1_ASAP7_75t_L \flag_q$_DFF_P_  (
    .CLK(clk),
    .D(_105_),
    .QN(_106_)
  );
  AND2x2_ASAP7_75t_R _114_ (
    .A(_106_),
    .B(data[3]),
    .Y(y)
  );
endmodule
