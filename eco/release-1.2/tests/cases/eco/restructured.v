(* top =  1  *)
module eco_case(clk, data, y);
  input clk;
  wire clk;
  input [3:0] data;
  wire [3:0] data;
  output y;
  wire y;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  BUFx2_ASAP7_75t_R clkbuf_0_clk (
    .A(clk),
    .Y(_030_)
  );
  INVx1_ASAP7_75t_R _040_ (
    .A(data[0]),
    .Y(_020_)
  );
  INVx1_ASAP7_75t_R _041_ (
    .A(data[1]),
    .Y(_021_)
  );
  OR2x2_ASAP7_75t_R _042_ (
    .A(_020_),
    .B(_021_),
    .Y(_022_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[0]$_DFF_P_  (
    .CLK(_030_),
    .D(_022_),
    .QN(_023_)
  );
  AO21x1_ASAP7_75t_R _043_ (
    .A1(data[3]),
    .A2(data[2]),
    .B(_023_),
    .Y(_024_)
  );
  DFFHQNx1_ASAP7_75t_L \state_q[1]$_DFF_P_  (
    .CLK(clk),
    .D(_024_),
    .QN(_025_)
  );
  INVx1_ASAP7_75t_R _044_ (
    .A(_025_),
    .Y(_026_)
  );
  BUFx2_ASAP7_75t_R _045_ (
    .A(data[0]),
    .Y(_027_)
  );
  OR3x1_ASAP7_75t_R _046_ (
    .A(_027_),
    .B(data[2]),
    .C(_026_),
    .Y(_028_)
  );
  DFFHQNx1_ASAP7_75t_L \flag_q$_DFF_P_  (
    .CLK(_030_),
    .D(_028_),
    .QN(_029_)
  );
  INVx1_ASAP7_75t_R _047_ (
    .A(_029_),
    .Y(_031_)
  );
  INVx1_ASAP7_75t_R _048_ (
    .A(data[3]),
    .Y(_032_)
  );
  NOR2xp33_ASAP7_75t_R _049_ (
    .A(_031_),
    .B(_032_),
    .Y(y)
  );
endmodule
