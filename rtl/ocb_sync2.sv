module ocb_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_n_q;

  // The second stage holds the inverse. The kit's flip-flops have only an
  // inverted output, so the first stage then drives the second directly, with
  // no inverter on the node that must resolve.
  always_ff @(posedge clk) begin
    stage1_q   <= d;
    stage2_n_q <= ~stage1_q;
  end

  assign q = ~stage2_n_q;

endmodule
