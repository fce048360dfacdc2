(* top =  1  *)
module eco_case(clk, data, y);
  input clk;
  wire clk;
  input [3:0] data;
  wire [3:0] data;
  output y;
  wire y;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  NAND2xp5_ASAP7_75t_R _10_ (
    .A(data[0]),
    .B(data[1]),
    .Y(_00_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(_00_),
    .QN(_01_)
  );
  AO21x1_ASAP7_75t_R _11_ (
    .A1(data[2]),
    .A2(data[3]),
    .B(_01_),
    .Y(_02_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[2]$_DFF_P_  (
    .CLK(clk),
    .D(_02_),
    .QN(_03_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_03_),
    .Y(_04_)
  );
  OR3x1_ASAP7_75t_R _13_ (
    .A(data[0]),
    .B(data[2]),
    .C(_04_),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_L \flag_q$_DFF_P_  (
    .CLK(clk),
    .D(_05_),
    .QN(_06_)
  );
  AND2x2_ASAP7_75t_R _14_ (
    .A(_06_),
    .B(data[3]),
    .Y(y)
  );
endmodule
