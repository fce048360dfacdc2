module ocb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_n_q;

  // the only asynchronous reset of the design
  // The second stage holds the inverse, as in ocb_sync2, so that the first
  // stage drives it directly.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q   <= 1'b0;
      stage2_n_q <= 1'b1;
    end else begin
      stage1_q   <= 1'b1;
      stage2_n_q <= ~stage1_q;
    end
  end

  assign rst_n = test_mode ? arst_n : !stage2_n_q;

endmodule
