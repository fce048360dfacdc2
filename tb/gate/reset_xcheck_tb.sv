`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real HOLD = 0.1;
  localparam int LINK_SETTLE = 8;
  localparam int UP_TIMEOUT = 2000;
  localparam int RUN_CYCLES = 200;

  // The link clocks are 1.0 GHz nominal, given periods and phases of their own
  // because they are asynchronous to the core and to each other.
  function automatic real link_period(int link);
    case (link)
      0: return 1.07;
      1: return 0.93;
      2: return 1.01;
      default: return 1.13;
    endcase
  endfunction

  function automatic real link_phase(int link);
    case (link)
      0: return 0.13;
      1: return 0.41;
      2: return 0.29;
      default: return 0.07;
    endcase
  endfunction

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  link_clock = 4'b0;
  logic [3:0]  link_reset_n = 4'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = 32'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'b0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         fab_valid;
  wire  [3:0]  link_up;
  wire  [3:0]  hdr_credit;
  wire  [3:0]  data_credit;

  int errors = 0;
  int samples = 0;
  int reads = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  for (genvar link = 0; link < 4; link++) begin : gen_clock
    initial begin
      #(link_phase(link));
      forever #(link_period(link) / 2) link_clock[link] = ~link_clock[link];
    end
  end

  ocb dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .lclk0             (link_clock[0]),
    .lclk1             (link_clock[1]),
    .lclk2             (link_clock[2]),
    .lclk3             (link_clock[3]),
    .lrst0_n           (link_reset_n[0]),
    .lrst1_n           (link_reset_n[1]),
    .lrst2_n           (link_reset_n[2]),
    .lrst3_n           (link_reset_n[3]),
    .link0_valid       (1'b0),
    .link0_flit        (128'b0),
    .link0_up          (link_up[0]),
    .link0_hdr_credit  (hdr_credit[0]),
    .link0_data_credit (data_credit[0]),
    .link1_valid       (1'b0),
    .link1_flit        (128'b0),
    .link1_up          (link_up[1]),
    .link1_hdr_credit  (hdr_credit[1]),
    .link1_data_credit (data_credit[1]),
    .link2_valid       (1'b0),
    .link2_flit        (128'b0),
    .link2_up          (link_up[2]),
    .link2_hdr_credit  (hdr_credit[2]),
    .link2_data_credit (data_credit[2]),
    .link3_valid       (1'b0),
    .link3_flit        (128'b0),
    .link3_up          (link_up[3]),
    .link3_hdr_credit  (hdr_credit[3]),
    .link3_data_credit (data_credit[3]),
    .fab_valid         (fab_valid),
    .fab_ready         (1'b1),
    .fab_hdr           (),
    .fab_data          (),
    .fab_be            (),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'b0),
    .scan_out          ()
  );

  function automatic void check_known(string name, logic value);
    samples++;
    if (!$isunknown(value)) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // control outputs of the core
  // fab_valid is low from the first clk_core edge of the reset, and the AHB
  // responses are constant, so they are checked from that edge on.
  logic core_checked = 1'b0;

  initial begin
    @(posedge clk_core);
    core_checked = 1'b1;
  end

  always @(negedge clk_core) begin
    if (core_checked) begin
      check_known("fab_valid", fab_valid);
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  // control outputs of each link, from the eighth lclkN edge of the reset
  for (genvar link = 0; link < 4; link++) begin : gen_link_check
    logic checked = 1'b0;

    initial begin
      repeat (LINK_SETTLE) @(posedge link_clock[link]);
      checked = 1'b1;
    end

    always @(negedge link_clock[link]) begin
      if (checked) begin
        check_known($sformatf("link%0d_up", link), link_up[link]);
        check_known($sformatf("link%0d_hdr_credit", link), hdr_credit[link]);
        check_known($sformatf("link%0d_data_credit", link), data_credit[link]);
      end
    end
  end

  // register reads
  // Every register is read back to back, the first in the cycle after the
  // release. STATUS.RST is still set while the links clear, so only its other
  // bits have a fixed value.
  function automatic logic [31:0] reset_value(int index);
    if (index >= 4 && index < 8) begin
      return 32'h4080;
    end
    return 32'h0;
  endfunction

  function automatic logic [31:0] fixed_bits(int index);
    return index == 1 ? 32'hffff_ff0f : 32'hffff_ffff;
  endfunction

  task automatic address_phase(int index, logic write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'(index * 4);
    ahb_hwrite = write;
  endtask

  task automatic idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic read_registers(string when);
    address_phase(0, 1'b0);
    for (int index = 0; index < 16; index++) begin
      @(posedge clk_core);
      #(HOLD);
      if (index < 15) begin
        address_phase(index + 1, 1'b0);
      end else begin
        idle();
      end
      @(negedge clk_core);
      reads++;
      if ($isunknown(ahb_hrdata)) begin
        errors++;
        $display("FAIL: register 0x%02h reads %b %s", 8'(index * 4), ahb_hrdata, when);
      end else if ((ahb_hrdata & fixed_bits(index)) != reset_value(index)) begin
        errors++;
        $display("FAIL: register 0x%02h reads 0x%08h %s, reset value 0x%08h", 8'(index * 4), ahb_hrdata, when,
                 reset_value(index));
      end
    end
  endtask

  task automatic enable_links();
    @(posedge clk_core);
    #(HOLD);
    address_phase(0, 1'b1);
    @(posedge clk_core);
    #(HOLD);
    idle();
    ahb_hwdata = 32'hf;
  endtask

  task automatic wait_link_up(string when);
    int cycles = 0;
    while (link_up !== 4'b1111 && cycles < UP_TIMEOUT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (link_up !== 4'b1111) begin
      errors++;
      $display("FAIL: links up %b after %0d cycles %s", link_up, cycles, when);
    end else begin
      $display("links up after %0d cycles %s", cycles, when);
    end
  endtask

  // The resets are held for 10 core cycles, which covers 8 cycles of the
  // slowest link clock, the time in which linkN_up must fall.
  initial begin
    repeat (10) @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b1;
    link_reset_n = 4'b1111;
    read_registers("in the first cycles after the release of every reset");
    enable_links();
    wait_link_up("after the release of every reset");

    // each link reset alone
    for (int link = 0; link < 4; link++) begin
      #(link_phase(link) * 3);
      link_reset_n[link] = 1'b0;
      repeat (LINK_SETTLE) @(posedge link_clock[link]);
      #(link_phase(link));
      link_reset_n[link] = 1'b1;
      wait_link_up($sformatf("after a reset of link %0d alone", link));
    end

    // the core reset alone, for one cycle
    @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #(HOLD);
    rst_core_n = 1'b1;
    read_registers("in the first cycles after a core reset of one cycle");
    repeat (RUN_CYCLES) @(posedge clk_core);

    $display("%0d samples of control outputs, %0d register reads, %0d failures", samples, reads, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
