`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 1024;
  parameter real PERIOD = 5.0;

  logic [15:0] pattern [CYCLES];
  logic        loaded = 1'b0;
  logic        reset_level;
  logic [63:0] chain_clock;
  string       result_file;

  // clocks
  // The link clocks run at the shift period, each with a phase of its own,
  // because the five clocks need no phase relation during shift.
  logic       clk_core = 1'b0;
  logic [3:0] link_clock = 4'b0;

  always #(PERIOD / 2) clk_core = ~clk_core;

  for (genvar link = 0; link < 4; link++) begin : gen_clock
    initial begin
      #(PERIOD * (link + 1) / 10);
      forever #(PERIOD / 2) link_clock[link] = ~link_clock[link];
    end
  end

  wire [15:0] scan_in;
  wire [15:0] scan_out;
  wire [15:0] finished;

  ocb dut (
    .clk_core          (clk_core),
    .rst_core_n        (reset_level),
    .lclk0             (link_clock[0]),
    .lclk1             (link_clock[1]),
    .lclk2             (link_clock[2]),
    .lclk3             (link_clock[3]),
    .lrst0_n           (reset_level),
    .lrst1_n           (reset_level),
    .lrst2_n           (reset_level),
    .lrst3_n           (reset_level),
    .link0_valid       (1'b0),
    .link0_flit        (128'b0),
    .link0_up          (),
    .link0_hdr_credit  (),
    .link0_data_credit (),
    .link1_valid       (1'b0),
    .link1_flit        (128'b0),
    .link1_up          (),
    .link1_hdr_credit  (),
    .link1_data_credit (),
    .link2_valid       (1'b0),
    .link2_flit        (128'b0),
    .link2_up          (),
    .link2_hdr_credit  (),
    .link2_data_credit (),
    .link3_valid       (1'b0),
    .link3_flit        (128'b0),
    .link3_up          (),
    .link3_hdr_credit  (),
    .link3_data_credit (),
    .fab_valid         (),
    .fab_ready         (1'b0),
    .fab_hdr           (),
    .fab_data          (),
    .fab_be            (),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (32'b0),
    .ahb_htrans        (2'b0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (32'b0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // pattern, reset level and the clock of each chain
  // +clocks holds one hex digit per chain, chain 0 in the lowest, which is N for
  // lclkN and 4 for clk_core.
  initial begin
    string pattern_file;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("reset=%d", reset_level) || !$value$plusargs("clocks=%h", chain_clock)) begin
      $display("FAIL: +pattern, +result, +reset and +clocks are required");
      $finish;
    end
    $readmemh(pattern_file, pattern);
    loaded = 1'b1;
  end

  // one process per chain on its own clock
  for (genvar chain = 0; chain < 16; chain++) begin : gen_chain
    wire  clock = chain_clock[4 * chain +: 4] == 4'd4 ? clk_core : link_clock[chain_clock[4 * chain +: 2]];
    logic scan_bit = 1'b0;
    logic done = 1'b0;
    logic observed [CYCLES];

    assign scan_in[chain] = scan_bit;
    assign finished[chain] = done;

    initial begin
      wait (loaded);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        scan_bit = pattern[cycle][chain];
        @(posedge clock);
        @(negedge clock);
        observed[cycle] = scan_out[chain];
      end
      done = 1'b1;
    end

    final begin
      int file;
      file = $fopen(result_file, "a");
      $fwrite(file, "%0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        $fwrite(file, "%0d", observed[cycle]);
      end
      $fwrite(file, "\n");
      $fclose(file);
    end
  end

  initial begin
    wait (&finished);
    $finish;
  end

endmodule
