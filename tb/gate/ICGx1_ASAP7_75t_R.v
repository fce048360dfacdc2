module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);

  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enabled;

  // latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
