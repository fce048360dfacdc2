package ocb_tb_test;

  import ocb_order_model::*;
  import ocb_tb_pkg::*;
  import ocb_tb_ahb::*;

  // register map
  localparam logic [31:0] CTRL = 32'h00;
  localparam logic [31:0] STATUS = 32'h04;
  localparam logic [31:0] ISSUED = 32'h08;
  localparam logic [31:0] EPOCH_ERRORS = 32'h0c;
  localparam logic [31:0] LIMIT = 32'h10;
  localparam logic [31:0] DROPS = 32'h20;
  localparam logic [31:0] DISCARDS = 32'h30;
  localparam logic [31:0] LIMIT_RESET = 32'h0000_4080;

  class test_runner;
    virtual ocb_tb_if bus;
    ahb_master ahb;
    int        core_ps;
    realtime   watchdog_ns;
    bit        concluded;
    bit        stop_traffic;
    bit        stop_shuffle;
    int        traffic_threads;
    bit        enabled_again;

    function new(virtual ocb_tb_if bus, int core_ps);
      this.bus = bus;
      this.core_ps = core_ps;
      ahb = new(bus);
      watchdog_ns = 50000.0;
      concluded = 1'b0;
      stop_traffic = 1'b0;
      stop_shuffle = 1'b0;
      traffic_threads = 0;
      enabled_again = 1'b0;
    endfunction

    task run(string test);
      fork
        watch();
      join_none
      case (test)
        "workload": run_workload();
        "latency": run_latency();
        "random": run_random();
        "backpressure": run_backpressure();
        "config": run_config();
        "core_reset": run_core_reset();
        "link_reset": run_link_reset();
        "rejoin": run_rejoin();
        "wrap": run_wrap();
        "errors": run_errors();
        "short": run_short();
        "hdr_zero": run_hdr_zero();
        "capacity": run_capacity();
        "uncredited": run_uncredited();
        "first_epoch_order": run_first_epoch_order();
        "link_reset_edge": run_link_reset_edge();
        default: fail($sformatf("unknown test %s", test));
      endcase
      conclude();
    endtask

    task watch();
      forever begin
        #(100ns);
        if (total_errors() >= 12) begin
          $display("stopping after %0d errors", total_errors());
          conclude();
        end
        if ($realtime > watchdog_ns) begin
          fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
          conclude();
        end
      end
    endtask

    task conclude();
      if (!concluded) begin
        concluded = 1'b1;
        model.finish();
        if (checks + model.checks == 0 || model.beats == 0)
          fail("nothing was checked");
        $display("checks %0d, beats %0d, requests accepted %0d, errors %0d, time %0.0f ns", checks + model.checks,
                 model.beats, model.accepted, total_errors(), $realtime);
        if (total_errors() == 0)
          $display("BENCH PASS");
        else
          $display("BENCH FAIL");
        $finish;
      end
    endtask

    // basic steps
    task cycles(int count);
      repeat (count) @(posedge bus.clk_core);
    endtask

    task link_edge(int link);
      @(posedge bus.lclk[link]);
    endtask

    function logic [31:0] stored_limit(logic [31:0] value);
      logic [7:0] header;
      logic [6:0] data;
      header = value[7:0] > 8'd128 ? 8'd128 : value[7:0] == 8'd0 ? 8'd1 : value[7:0];
      data = value[14:8] > 7'd64 ? 7'd64 : value[14:8];
      return {17'd0, data, header};
    endfunction

    task set_limit(int link, logic [31:0] value);
      logic [31:0] stored;
      ahb.write(LIMIT + 4 * link, value);
      stored = stored_limit(value);
      links[link].hdr_limit = int'(stored[7:0]);
      links[link].data_limit = int'(stored[14:8]);
    endtask

    function void send(int link, item_t item);
      links[link].queue.push_back(item);
    endfunction

    function void open_epoch();
      epoch = (epoch + 1) & 255;
      for (int n = 0; n < 4; n++)
        if (links[n].up)
          send(n, marker(epoch));
    endfunction

    function int up_link();
      int choices[$];
      for (int n = 0; n < 4; n++)
        if (links[n].up)
          choices.push_back(n);
      if (choices.size() == 0)
        return -1;
      return choices[$urandom_range(0, choices.size() - 1)];
    endfunction

    task wait_queue(int link, int depth);
      while (links[link].queue.size() > depth && !stop_traffic)
        @(posedge bus.clk_core);
    endtask

    task wait_link_up(int link, real timeout_ns);
      realtime limit;
      limit = $realtime + timeout_ns;
      while (!links[link].up || links[link].marker_due) begin
        @(posedge bus.clk_core);
        if ($realtime > limit) begin
          fail($sformatf("link%0d_up did not rise within %0.0f ns", link, timeout_ns));
          break;
        end
      end
    endtask

    // a link comes back after its own reset once the sender has seen a new rise and sent its marker
    task wait_rejoin(int link, int rises, real timeout_ns);
      realtime limit;
      limit = $realtime + timeout_ns;
      while (links[link].up_rises <= rises || !links[link].up || links[link].marker_due) begin
        @(posedge bus.clk_core);
        if ($realtime > limit) begin
          fail($sformatf("link %0d did not come back within %0.0f ns", link, timeout_ns));
          break;
        end
      end
    endtask

    task wait_up(logic [3:0] mask, real timeout_ns);
      for (int n = 0; n < 4; n++)
        if (mask[n])
          wait_link_up(n, timeout_ns);
      for (int n = 0; n < 4; n++)
        while (mask[n] && !links[n].idle())
          @(posedge bus.clk_core);
    endtask

    task drain(real timeout_ns);
      realtime limit;
      bit busy;
      limit = $realtime + timeout_ns;
      forever begin
        busy = model.pending_total() > 0;
        for (int n = 0; n < 4; n++)
          if (!links[n].idle())
            busy = 1'b1;
        if (!busy)
          break;
        if ($realtime > limit) begin
          fail($sformatf("not drained after %0.0f ns: %0d %0d %0d %0d requests pending, %0d %0d %0d %0d to send",
                         timeout_ns, model.pending(0), model.pending(1), model.pending(2), model.pending(3),
                         links[0].queue.size() + links[0].in_flight + links[0].marker_due,
                         links[1].queue.size() + links[1].in_flight + links[1].marker_due,
                         links[2].queue.size() + links[2].in_flight + links[2].marker_due,
                         links[3].queue.size() + links[3].in_flight + links[3].marker_due));
          break;
        end
        @(posedge bus.clk_core);
      end
      cycles(8);
      for (int n = 0; n < 4; n++)
        if (model.grace[n] > 0)
          model.finish_discards(n);
    endtask

    // every freed entry returns its credit
    task settle_credits();
      cycles(300);
      for (int n = 0; n < 4; n++)
        if (links[n].up && links[n].idle())
          check(links[n].hdr_credits == links[n].hdr_limit && links[n].data_credits == links[n].data_limit,
                $sformatf("link %0d sender holds %0d header and %0d data credits after draining, limits %0d and %0d", n,
                          links[n].hdr_credits, links[n].data_credits, links[n].hdr_limit, links[n].data_limit));
    endtask

    task check_counters();
      logic [31:0] value;
      cycles(150);
      ahb.read(ISSUED, value);
      check(value == model.issued, $sformatf("ISSUED reads %0d, %0d beats were transferred", value, model.issued));
      ahb.read(EPOCH_ERRORS, value);
      check(value == model.epoch_errors, $sformatf("EPOCH_ERRORS reads %0d, expected %0d", value, model.epoch_errors));
      for (int n = 0; n < 4; n++) begin
        ahb.read(DROPS + 4 * n, value);
        check(model.drops_match(n, value), $sformatf("DROPS%0d reads %0d, expected %0d (%0d at risk, %0d partial)", n,
                                                     value, model.drops[n], model.drops_at_risk[n],
                                                     model.drops_partial[n]));
        ahb.read(DISCARDS + 4 * n, value);
        check(model.discards_match(n, value), $sformatf("DISCARDS%0d reads %0d, expected %0d to %0d", n, value,
                                                        model.discards_low[n], model.discards_high[n]));
      end
    endtask

    task check_status(logic [3:0] up_mask, int number);
      logic [31:0] value;
      ahb.read(STATUS, value);
      check(value === {15'd0, 1'b1, 8'(number), 4'd0, up_mask},
            $sformatf("STATUS reads %h, expected up %b, epoch %0d, valid", value, up_mask, number));
    endtask

    // bring-up after the initial resets
    task start(logic [3:0] enables);
      cycles(6);
      armed = 1'b1;
      for (int n = 0; n < 4; n++) begin
        #(0.37ns);
        lrst_n[n] = 1'b1;
        apply();
      end
      cycles(3);
      @(posedge bus.clk_core);
      rst_core_n = 1'b1;
      apply();
      ahb.write(CTRL, {28'd0, enables});
      wait_up(enables, 2000.0);
    endtask

    task watch_fall(int link, int most);
      repeat (most)
        link_edge(link);
      #(1ps);
      check(bus.link_up[link] === 1'b0, $sformatf("link%0d_up still high %0d cycles after the reset", link, most));
    endtask

    // status_first reads STATUS in the first cycle after the reset, before any link can have cleared
    task core_reset(int length, logic [3:0] enables, bit status_first = 1'b0);
      access_t accesses[$];
      logic [31:0] status;
      int offset;
      @(posedge bus.clk_core);
      rst_core_n = 1'b0;
      apply();
      for (int n = 0; n < 4; n++) begin
        automatic int link = n;
        links[n].hdr_limit = 128;
        links[n].data_limit = 64;
        fork
          watch_fall(link, 8);
        join_none
      end
      repeat (length)
        @(posedge bus.clk_core);

      // access in the first cycle after the reset
      rst_core_n = 1'b1;
      apply();
      offset = status_first ? 1 : 0;
      if (status_first)
        accesses.push_back(access(1'b0, STATUS));
      accesses.push_back(access(1'b1, CTRL, {28'd0, enables}));
      accesses.push_back(access(1'b0, CTRL));
      accesses.push_back(access(1'b0, LIMIT));
      ahb.run(accesses);
      if (status_first)
        check(accesses[0].data === 32'h0000_00f0, $sformatf("STATUS reads %h right after the core reset", accesses[0].data));
      check(accesses[offset + 1].data === {28'd0, enables},
            $sformatf("CTRL reads %h right after the core reset, %h was written", accesses[offset + 1].data, enables));
      check(accesses[offset + 2].data === LIMIT_RESET,
            $sformatf("LIMIT0 reads %h right after the core reset", accesses[offset + 2].data));
      ahb.read(STATUS, status);
      check(status[16] === 1'b0, $sformatf("STATUS reads %h after the core reset", status));
    endtask

    task check_fall_at_once(int link);
      int edges;
      edges = 0;
      #(1ps);
      while (bus.link_up[link] !== 1'b0 && edges < 8) begin
        link_edge(link);
        #(1ps);
        edges++;
      end
      check(edges <= 4, $sformatf("link%0d_up still high %0d cycles after its reset", link, edges));
    endtask

    task settle_later(int link);
      #(40ns);
      model.link_settled(link);
    endtask

    task assert_link_reset(int link);
      lrst_n[link] = 1'b0;
      apply();
      model.link_reset(link, $realtime);
      fork
        check_fall_at_once(link);
        settle_later(link);
      join_none
    endtask

    // probe puts a write on the link in the first cycle after the reset ends
    task link_reset(int link, real hold_ns, bit probe);
      item_t item;
      int rises;
      int ignored;
      rises = links[link].up_rises;
      #(real'($urandom_range(1, 997)) * 1ps);
      assert_link_reset(link);
      #(hold_ns * 1ns);
      if (probe) begin
        while (links[link].up)
          @(posedge bus.clk_core);
        link_edge(link);
        #(0.1ns);
        ignored = links[link].ignored;
        item = full_write();
        item.force_send = 1'b1;
        links[link].queue.push_front(item);
        link_edge(link);
        #(0.1ns);
        lrst_n[link] = 1'b1;
        apply();
        link_edge(link);
        #(1ps);
        check(bus.link_up[link] === 1'b0, $sformatf("link%0d_up is high in the first cycle after its reset", link));
      end else begin
        lrst_n[link] = 1'b1;
        apply();
      end
      wait_rejoin(link, rises, 2000.0);
      if (probe)
        check(links[link].ignored > ignored, $sformatf("no write reached link %0d right after its reset", link));
    endtask

    // compute side
    task spray(int epochs, int most);
      int count;
      int link;
      item_t item;
      logic [47:0] previous [4];
      bit known [4];
      traffic_threads++;
      for (int n = 0; n < 4; n++)
        known[n] = 1'b0;
      for (int k = 0; k < epochs && !stop_traffic; k++) begin
        open_epoch();
        count = $urandom_range(0, most);
        for (int i = 0; i < count && !stop_traffic; i++) begin
          link = up_link();
          if (link < 0) begin
            cycles(20);
            continue;
          end
          item = random_request();
          if (known[link] && $urandom_range(0, 9) == 0)
            item.header[63:22] = previous[link][47:6];
          previous[link] = item.header[63:16];
          known[link] = 1'b1;
          if ($urandom_range(0, 3) == 0)
            item.gap = $urandom_range(1, 8);
          if ($urandom_range(0, 7) == 0)
            item.data_gap = $urandom_range(1, 3);
          wait_queue(link, 6);
          if (links[link].up)
            send(link, item);
        end
      end
      traffic_threads--;
    endtask

    task stop_spray();
      stop_traffic = 1'b1;
      while (traffic_threads > 0)
        @(posedge bus.clk_core);
      stop_traffic = 1'b0;
    endtask

    task shuffle_ready();
      while (!stop_shuffle) begin
        case ($urandom_range(0, 5))
          0: sink.mode = READY_HIGH;
          1: sink.mode = READY_LOW;
          2: sink.mode = READY_TOGGLE;
          3: sink.mode = READY_BURSTS;
          default: begin
            sink.mode = READY_RANDOM;
            sink.percent = $urandom_range(15, 90);
          end
        endcase
        cycles(sink.mode == READY_LOW ? $urandom_range(20, 150) : $urandom_range(100, 400));
      end
      sink.mode = READY_HIGH;
    endtask

    task halt_shuffle();
      stop_shuffle = 1'b1;
      cycles(410);
      stop_shuffle = 1'b0;
      sink.mode = READY_HIGH;
    endtask

    // sustained rate
    task stream(int link, int base, int epochs);
      traffic_threads++;
      for (int k = 1; k <= epochs + 1; k++) begin
        while (links[link].queue.size() > 12)
          @(posedge bus.clk_core);
        send(link, marker(base + k));
        if (k > epochs)
          break;
        if (k % 4 == link)
          send(link, request(KIND_FLAG, 0, 16));
        for (int i = 0; i < 16; i++)
          send(link, full_write());
      end
      traffic_threads--;
    endtask

    task run_workload();
      int base;
      realtime started;
      realtime length;
      longint flits;
      real rate;
      watchdog_ns = 9000.0;
      start(4'hf);

      // the rate is stated at the reset limits
      for (int n = 0; n < 4; n++)
        ahb.expect_value(LIMIT + 4 * n, LIMIT_RESET, $sformatf("LIMIT%0d before the workload", n));
      base = epoch;
      for (int n = 0; n < 4; n++) begin
        automatic int link = n;
        fork
          stream(link, base, 46);
        join_none
      end
      cycles(500);
      for (int n = 0; n < 4; n++) begin
        links[n].window_flits = 0;
        links[n].window = 1'b1;
      end
      started = $realtime;
      #(3000ns);
      for (int n = 0; n < 4; n++)
        links[n].window = 1'b0;
      length = $realtime - started;
      flits = 0;
      for (int n = 0; n < 4; n++) begin
        flits += links[n].window_flits;
        check(links[n].queue.size() > 0, $sformatf("link %0d ran out of traffic inside the window", n));
      end
      rate = real'(flits) * 16.0 / length;
      $display("FIGURE ingress_gbps %0.2f", rate);
      check(rate >= 63.5, $sformatf("ingress rate %0.2f GB/s is below 63.5", rate));
      while (traffic_threads > 0)
        @(posedge bus.clk_core);
      epoch = (base + 47) & 255;
      drain(3000.0);
      check_counters();
      check_status(4'hf, epoch);
    endtask

    // latency without contention and cycles at an epoch switch
    task run_latency();
      item_t item;
      int link;
      int offset;
      int gap;
      int worst_gap;
      int earlier;
      watchdog_ns = 9000.0;
      start(4'hf);
      sink.measure_latency = 1'b1;
      for (int i = 0; i < 80; i++) begin
        link = i % 4;
        case ((i / 4) % 5)
          0: item = full_write();
          1: begin
            offset = $urandom_range(48, 63);
            item = request(KIND_WRITE, offset, $urandom_range(1, 64 - offset));
          end
          2: item = request(KIND_READ, $urandom_range(0, 32), 8);
          3: item = request(KIND_FLAG, 8, 20);
          default: item = request(KIND_WRITE, $urandom_range(0, 15), 1);
        endcase
        send(link, item);
        drain(300.0);
        cycles($urandom_range(0, 3));
      end
      sink.measure_latency = 1'b0;
      $display("FIGURE latency_cycles %0d", sink.latency_max);
      check(sink.latency_count == 80, $sformatf("latency measured on %0d of 80 requests", sink.latency_count));
      check(sink.latency_max <= 11, $sformatf("latency of %0d core cycles is above 11", sink.latency_max));

      // the last request of an epoch arrives while the next epoch waits on every other link
      worst_gap = 0;
      sink.log_transfers = 1'b1;
      for (int last = 0; last < 4; last++) begin
        epoch = (epoch + 1) & 255;
        for (int n = 0; n < 4; n++)
          if (n != last) begin
            send(n, marker(epoch));
            send(n, full_write());
            send(n, full_write());
          end
        cycles(80);
        earlier = sink.transfer_log.size();
        send(last, full_write());
        send(last, marker(epoch));
        send(last, full_write());
        drain(500.0);
        if (sink.transfer_log.size() >= earlier + 2) begin
          gap = int'((sink.transfer_log[earlier + 1] - sink.transfer_log[earlier]) * 1000.0) / core_ps - 1;
          if (gap > worst_gap)
            worst_gap = gap;
        end
      end
      sink.log_transfers = 1'b0;
      $display("epoch switch costs at most %0d idle cycles", worst_gap);
      check(worst_gap == 0, $sformatf("epoch switch cost %0d idle cycles", worst_gap));
      check_counters();
      check_status(4'hf, epoch);
    endtask

    // random epochs, spraying and back-pressure
    task run_random();
      watchdog_ns = 14000.0;
      epoch = $urandom_range(0, 255);
      for (int n = 0; n < 4; n++) begin
        links[n].forward_delay = $urandom_range(0, 24);
        links[n].back_delay = $urandom_range(0, 12);
      end
      start(4'hf);
      fork
        shuffle_ready();
      join_none
      spray(160, 14);
      halt_shuffle();
      drain(4000.0);
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    task run_backpressure();
      watchdog_ns = 12000.0;
      start(4'hf);

      // toggling with a backlog
      sink.mode = READY_LOW;
      open_epoch();
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 24; i++)
          send(n, random_request());
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(40);
      sink.window_ready = 0;
      sink.window_transfers = 0;
      sink.window = 1'b1;
      sink.mode = READY_TOGGLE;
      while (model.pending_total() > 16)
        @(posedge bus.clk_core);
      sink.window = 1'b0;
      $display("toggling: %0d beats in %0d ready cycles", sink.window_transfers, sink.window_ready);
      check(sink.window_transfers + 2 >= sink.window_ready,
            $sformatf("only %0d beats in %0d ready cycles with a backlog", sink.window_transfers,
                      sink.window_ready));
      drain(2000.0);

      // full queues behind long stalls
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 72; i++)
        send(0, full_write());
      for (int i = 0; i < 140; i++)
        send(1, request(KIND_READ, 0, 4));
      fork
        spray(10, 30);
      join_none
      cycles(700);
      sink.mode = READY_HIGH;
      cycles(30);
      sink.mode = READY_LOW;
      cycles(500);
      sink.mode = READY_TOGGLE;
      cycles(300);
      sink.mode = READY_RANDOM;
      sink.percent = 10;
      cycles(400);
      sink.mode = READY_BURSTS;
      while (traffic_threads > 0)
        @(posedge bus.clk_core);
      drain(5000.0);
      sink.mode = READY_HIGH;
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);

      // one link at a time behind a stall
      for (int n = 0; n < 4; n++)
        staged_backlog(n);
      check_counters();
      check_status(4'hf, epoch);

      // full queues behind a held epoch
      fill_behind_epoch(1'b0);
      fill_behind_epoch(1'b1);
      check_counters();
      settle_credits();
    endtask

    // With the fabric stalled, the output and skid registers and every line buffer of the link hold a write, and more
    // wait in its queues. Once fab_ready rises only this link is granted, faster than its buffers refill, so each
    // buffer is taken while another holds a line and is refilled behind the head.
    task staged_backlog(int link);
      int offset;
      int first_beat;
      int staged;
      realtime period_ns;
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 16; i++) begin
        if (i % 4 == 3) begin
          offset = $urandom_range(1, 31);
          send(link, request(KIND_WRITE, offset, $urandom_range(33, 64 - offset)));
        end else begin
          send(link, full_write());
        end
      end
      while (!links[link].idle())
        @(posedge bus.clk_core);
      cycles(40);

      // release
      first_beat = sink.transfer_log.size();
      sink.log_transfers = 1'b1;
      sink.mode = READY_HIGH;
      drain(1000.0);
      sink.log_transfers = 1'b0;
      check(sink.transfer_log.size() - first_beat == 16,
            $sformatf("%0d beats after link %0d's stall, 16 writes were sent", sink.transfer_log.size() - first_beat,
                      link));

      // the staged writes leave back to back
      period_ns = real'(core_ps) / 1000.0;
      staged = 1;
      while (staged < LINE_BUFFERS + 2 && first_beat + staged < sink.transfer_log.size()
             && sink.transfer_log[first_beat + staged] - sink.transfer_log[first_beat + staged - 1] < 1.5 * period_ns)
        staged++;
      check(staged == LINE_BUFFERS + 2,
            $sformatf("only %0d beats back to back after link %0d's stall, %0d were staged", staged, link,
                      LINE_BUFFERS + 2));
    endtask

    // Link 1 stays at the current epoch, so link 0's requests of the next one fill its queues while nothing issues.
    // The writes have an idle cycle before each data flit, which keeps every write in reception for eight cycles.
    task fill_behind_epoch(bit reads);
      item_t item;
      realtime limit;
      int earlier;
      int quiet;
      epoch = (epoch + 1) & 255;
      for (int n = 0; n < 4; n++)
        if (n != 1)
          send(n, marker(epoch));
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(20);
      earlier = sink.transfers;
      links[0].hdr_peak = 0;
      links[0].data_peak = 0;
      links[0].capacity_check = 1'b1;
      for (int i = 0; i < (reads ? HDR_CAPACITY + 10 : DATA_CAPACITY + 5); i++) begin
        item = reads ? request(KIND_READ, 0, 8) : full_write();
        item.data_gap = 1;
        send(0, item);
      end

      // the sender runs out of credits
      quiet = 0;
      limit = $realtime + 3000.0;
      while (quiet < 300 && $realtime < limit) begin
        @(posedge bus.clk_core);
        quiet = links[0].hdr_credits == 0 || links[0].data_credits == 0 ? quiet + 1 : 0;
      end
      links[0].capacity_check = 1'b0;
      $display("link 0 behind a held epoch, %0s: at most %0d header and %0d data credits out", reads ? "reads" : "writes",
               links[0].hdr_peak, links[0].data_peak);
      check(sink.transfers == earlier && links[0].queue.size() > 0,
            $sformatf("%0d beats issued and %0d requests left to send while link 1 held the epoch",
                      sink.transfers - earlier, links[0].queue.size()));
      if (reads)
        check(links[0].hdr_peak == HDR_CAPACITY, $sformatf("link 0 filled %0d of %0d headers", links[0].hdr_peak,
                                                         HDR_CAPACITY));
      else
        check(links[0].data_peak == DATA_CAPACITY, $sformatf("link 0 filled %0d of %0d lines", links[0].data_peak,
                                                           DATA_CAPACITY));

      // link 1 lets the epoch go, and every request is issued once with its own line
      send(1, marker(epoch));
      drain(3000.0);
      check_status(4'hf, epoch);
    endtask

    task run_capacity();
      watchdog_ns = 8000.0;
      start(4'hf);
      fill_behind_epoch(1'b0);
      fill_behind_epoch(1'b1);
      check_counters();
      settle_credits();
    endtask

    // registers
    task check_reset_values(logic [31:0] limit1);
      ahb.expect_value(CTRL, 32'h0, "CTRL");
      ahb.expect_value(STATUS, 32'h0, "STATUS once the links have cleared");
      ahb.expect_value(ISSUED, 32'h0, "ISSUED");
      ahb.expect_value(EPOCH_ERRORS, 32'h0, "EPOCH_ERRORS");
      for (int n = 0; n < 4; n++) begin
        ahb.expect_value(LIMIT + 4 * n, n == 1 ? limit1 : LIMIT_RESET, $sformatf("LIMIT%0d", n));
        ahb.expect_value(DROPS + 4 * n, 32'h0, $sformatf("DROPS%0d", n));
        ahb.expect_value(DISCARDS + 4 * n, 32'h0, $sformatf("DISCARDS%0d", n));
      end
      for (int offset = 'h40; offset < 'h100; offset += 4)
        ahb.expect_value(offset, 32'h0, $sformatf("offset %h", offset));
    endtask

    task run_config();
      access_t accesses[$];
      logic [31:0] value;
      logic [31:0] written [4];
      logic [31:0] expected [4];
      logic [31:0] corners [3];
      logic [31:0] corners_stored [3];
      realtime clears[$];
      real period_ns;
      int counted;
      bit met;
      watchdog_ns = 20000.0;
      period_ns = real'(core_ps) / 1000.0;

      // write and read back in the first cycle after reset
      cycles(6);
      armed = 1'b1;
      for (int n = 0; n < 4; n++) begin
        #(0.21ns);
        lrst_n[n] = 1'b1;
        apply();
      end
      cycles(3);
      @(posedge bus.clk_core);
      rst_core_n = 1'b1;
      apply();
      accesses.push_back(access(1'b1, LIMIT + 4, 32'h0000_2a37));
      accesses.push_back(access(1'b0, LIMIT + 4));
      accesses.push_back(access(1'b0, CTRL));
      ahb.run(accesses);
      check(accesses[1].data === 32'h2a37, $sformatf("LIMIT1 reads %h in the first cycles after reset", accesses[1].data));
      check(accesses[2].data === 32'h0, $sformatf("CTRL reads %h in the first cycles after reset", accesses[2].data));
      cycles(60);
      check_reset_values(32'h2a37);

      // fields and clamping
      written = '{32'hffff_ffff, 32'h0000_3f81, 32'h1234_0a05, 32'h0000_8000};
      expected = '{32'h0000_4080, 32'h0000_3f80, 32'h0000_0a05, 32'h0000_0001};
      for (int n = 0; n < 4; n++)
        ahb.write(LIMIT + 4 * n, written[n]);
      for (int n = 0; n < 4; n++)
        ahb.expect_value(LIMIT + 4 * n, expected[n], $sformatf("LIMIT%0d after writing %h", n, written[n]));
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        value = 32'h1 << bit_index;
        ahb.write(LIMIT + 8, value);
        ahb.expect_value(LIMIT + 8, stored_limit(value), $sformatf("LIMIT2 after writing %h", value));
      end
      ahb.write(LIMIT, 32'h0000_4100);
      ahb.expect_value(LIMIT, 32'h0000_4001, "LIMIT0 after writing a data limit of 65");
      corners = '{32'h0000_0000, 32'h0000_7f00, 32'h0000_ffff};
      corners_stored = '{32'h0000_0001, 32'h0000_4001, 32'h0000_4080};
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++) begin
          ahb.write(LIMIT + 4 * n, corners[k]);
          ahb.expect_value(LIMIT + 4 * n, corners_stored[k], $sformatf("LIMIT%0d after writing %h", n, corners[k]));
        end
      ahb.write(LIMIT, 32'h0000_0081);
      ahb.expect_value(LIMIT, 32'h0000_0080, "LIMIT0 after writing a header limit of 129");
      ahb.write(CTRL, 32'hffff_fff0);
      ahb.expect_value(CTRL, 32'h0, "CTRL after writing to unlisted bits");
      ahb.write(STATUS, 32'hffff_ffff);
      ahb.expect_value(STATUS, 32'h0, "STATUS after a write");
      ahb.write(ISSUED, 32'hffff_ffff);
      ahb.expect_value(ISSUED, 32'h0, "ISSUED after a write");

      // address bits outside 7:2, hsize and transfer qualifiers
      ahb.write(32'habcd_0119, 32'h0000_1234);
      ahb.expect_value(LIMIT + 8, 32'h0000_1234, "LIMIT2 written through an alias");
      ahb.expect_value(32'hffff_ff1b, 32'h0000_1234, "LIMIT2 read through an alias");
      accesses.delete();
      accesses.push_back(access(1'b1, LIMIT + 12, 32'h0000_1122));
      accesses[0].size = 3'b000;
      @(posedge bus.clk_core);
      ahb.run(accesses);
      ahb.expect_value(LIMIT + 12, 32'h0000_1122, "LIMIT3 after a byte-sized write");
      for (int variant = 0; variant < 4; variant++) begin
        accesses.delete();
        accesses.push_back(access(1'b1, LIMIT + 12, 32'h0000_0101));
        case (variant)
          0: accesses[0].trans = 2'b00;
          1: accesses[0].trans = 2'b01;
          2: accesses[0].select = 1'b0;
          default: accesses[0].ready = 1'b0;
        endcase
        @(posedge bus.clk_core);
        ahb.run(accesses);
        ahb.expect_value(LIMIT + 12, 32'h0000_1122, $sformatf("LIMIT3 after an access that is not taken (%0d)", variant));
      end
      accesses.delete();
      accesses.push_back(access(1'b1, LIMIT + 12, 32'h0000_4080));
      accesses[0].trans = 2'b11;
      @(posedge bus.clk_core);
      ahb.run(accesses);
      ahb.expect_value(LIMIT + 12, LIMIT_RESET, "LIMIT3 after a sequential write");
      for (int offset = 'h40; offset < 'h100; offset += 4)
        ahb.write(offset, 32'hffff_ffff);
      ahb.expect_value(CTRL, 32'h0, "CTRL after writes to unlisted offsets");
      ahb.expect_value(LIMIT + 8, 32'h0000_1234, "LIMIT2 after writes to unlisted offsets");

      // limits while enabled and as granted credits
      set_limit(0, LIMIT_RESET);
      set_limit(1, 32'h0000_0305);
      set_limit(2, LIMIT_RESET);
      set_limit(3, LIMIT_RESET);
      accesses.delete();
      accesses.push_back(access(1'b1, CTRL, 32'hf));
      accesses.push_back(access(1'b1, LIMIT, 32'h0000_0102));
      accesses.push_back(access(1'b0, LIMIT));
      accesses.push_back(access(1'b0, CTRL));
      @(posedge bus.clk_core);
      ahb.run(accesses);
      check(accesses[2].data === LIMIT_RESET, $sformatf("LIMIT0 reads %h after a write while enabled", accesses[2].data));
      check(accesses[3].data === 32'hf, $sformatf("CTRL reads %h", accesses[3].data));
      ahb.write(LIMIT + 4, 32'h0000_4080);
      ahb.expect_value(LIMIT + 4, 32'h0000_0305, "LIMIT1 after a write while enabled");
      wait_up(4'hf, 2000.0);
      settle_credits();
      check_status(4'hf, epoch);

      // small limits hold the sender back
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 20; i++)
        send(1, full_write());
      cycles(300);
      check(links[1].queue.size() >= 20 - 3 - SLACK,
            $sformatf("link 1 with a data limit of 3 sent %0d writes into a stalled bridge", 20 - links[1].queue.size()));
      sink.mode = READY_HIGH;
      drain(1000.0);
      settle_credits();
      check_counters();

      // a header limit written as 0
      disable_link(1);
      header_limit_zero(1, 32'h0000_0500);
      disable_link(1);
      drain(1000.0);
      set_limit(1, 32'h0000_0305);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();

      // a data limit of 0
      data_limit_zero(2, 32'h0000_0080);
      data_limit_zero(2, 32'h0000_0001);
      disable_link(2);
      set_limit(2, LIMIT_RESET);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();

      // a limit written in the transfer after a disable
      limit_after_disable();

      // disable and enable again
      // the merge may still be passing queued marker-only epochs, one per cycle
      disable_link(2);
      wait_epoch(epoch, 1000.0);
      check_status(4'hb, epoch);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 70; i++)
        send(2, full_write());
      cycles(600);
      sink.mode = READY_HIGH;
      drain(2000.0);

      // A transfer is counted in the cycle after it, so the clear meets the count of the transfer one edge before
      // it. That count is kept.
      check_counters();
      sink.mode = READY_LOW;
      open_epoch();
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < (n == 1 ? 3 : 20); i++)
          send(n, random_request());
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(30);
      sink.transfer_log.delete();
      sink.log_transfers = 1'b1;
      sink.mode = READY_HIGH;
      cycles(4);
      for (int i = 0; i < 6; i++) begin
        @(posedge bus.clk_core);
        ahb.write(ISSUED, 32'h0);
        clears.push_back($realtime);
      end
      drain(1000.0);
      sink.log_transfers = 1'b0;
      met = 1'b0;
      counted = 0;
      for (int t = 0; t < sink.transfer_log.size(); t++) begin
        if (sink.transfer_log[t] > clears[5] - 1.5 * period_ns)
          counted++;
        for (int i = 0; i < 6; i++)
          if (sink.transfer_log[t] > clears[i] - 1.5 * period_ns && sink.transfer_log[t] < clears[i] - 0.5 * period_ns)
            met = 1'b1;
      end
      check(met, "no clear of ISSUED met a transfer");
      ahb.expect_value(ISSUED, 32'(counted), "ISSUED cleared while counting");
      model.issued = counted;
      check_counters();

      // every register returns to its reset value
      core_reset(3, 4'h0, 1'b1);
      cycles(60);
      check_reset_values(LIMIT_RESET);
    endtask

    // The link is disabled on entry. With its header limit written as 0 it takes one header per credit round trip,
    // and every epoch waits for its marker.
    task header_limit_zero(int link, logic [31:0] value);
      logic [31:0] status;
      realtime limit;
      int earlier;
      int requests;
      set_limit(link, value);
      ahb.expect_value(LIMIT + 4 * link, stored_limit(value), $sformatf("LIMIT%0d after writing %h", link, value));

      // first markers
      ahb.write(CTRL, 32'hf);
      limit = $realtime + 2000.0;
      for (int n = 0; n < 4; n++)
        while ((!links[n].up || links[n].marker_due) && $realtime < limit)
          @(posedge bus.clk_core);
      for (int n = 0; n < 4; n++)
        check(links[n].up && !links[n].marker_due, $sformatf("link %0d sent no first marker within 2000 ns", n));
      settle_credits();

      // epochs with requests on every link
      earlier = sink.transfers;
      requests = 0;
      for (int k = 0; k < 8; k++) begin
        open_epoch();
        for (int i = 0; i < 24; i++) begin
          send((i + k) % 4, random_request());
          requests++;
        end
      end

      limit = $realtime + 5000.0;
      do begin
        cycles(20);
        ahb.read(STATUS, status);
      end while ((sink.transfers - earlier < requests || status[16:8] !== {1'b1, 8'(epoch)}) && $realtime < limit);
      check(sink.transfers - earlier == requests && status[16:8] === {1'b1, 8'(epoch)},
            $sformatf("%0d of %0d requests issued and epoch %0d reached (valid %b), epoch %0d expected",
                      sink.transfers - earlier, requests, status[15:8], status[16], epoch));
      drain(1000.0);
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    // With no data credit the link carries markers and reads, and the writes and flags of each epoch go to the
    // other links.
    task data_limit_zero(int link, logic [31:0] value);
      int granted;
      int n;
      disable_link(link);
      set_limit(link, value);
      ahb.expect_value(LIMIT + 4 * link, stored_limit(value), $sformatf("LIMIT%0d after writing %h", link, value));
      granted = links[link].data_granted;
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      for (int k = 0; k < 4; k++) begin
        open_epoch();
        for (int i = 0; i < 20; i++) begin
          n = (i + k) % 4;
          send(n, n == link ? request(KIND_READ, $urandom_range(0, 56), 8) : random_request());
        end
        send((link + 1 + k % 3) % 4, request(KIND_FLAG, 0, 8));
      end
      drain(2000.0);
      check(links[link].data_granted == granted,
            $sformatf("link %0d with a data limit of 0 was granted %0d data credits", link,
                      links[link].data_granted - granted));
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    // CTRL.EN[0] is cleared and LIMIT0 raised in the next transfer, while freed entries return credits. The
    // credits granted until link0_up falls stay within the old limits, which the sender checks them against.
    task limit_after_disable();
      access_t accesses[$];
      logic [31:0] status;
      int granted;
      int edges;
      disable_link(0);
      set_limit(0, 32'h0000_0808);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 12; i++)
        send(0, full_write());
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(50);

      // the disable is written as the first freed entry returns its credit
      granted = links[0].hdr_granted + links[0].data_granted;
      sink.mode = READY_HIGH;
      while (links[0].hdr_granted + links[0].data_granted == granted)
        @(posedge bus.clk_core);
      accesses.push_back(access(1'b1, CTRL, 32'he));
      accesses.push_back(access(1'b1, LIMIT, LIMIT_RESET));
      @(posedge bus.clk_core);
      ahb.run(accesses);
      edges = 0;
      while (bus.link_up[0] !== 1'b0 && edges < 40) begin
        link_edge(0);
        edges++;
      end
      check(bus.link_up[0] === 1'b0, "link0_up still high 40 cycles after the disable");
      granted = links[0].hdr_granted + links[0].data_granted - granted;
      $display("%0d credits granted on link 0 in the %0d cycles from its disable to the fall of link0_up", granted, edges);
      check(granted > 0, "no credit was granted on link 0 between its disable and the fall of link0_up");
      cycles(4);
      links[0].hdr_limit = 128;
      links[0].data_limit = 64;
      ahb.expect_value(LIMIT, LIMIT_RESET, "LIMIT0 written in the transfer after its disable");

      // the core side takes the disable before the link is enabled again
      status[0] = 1'b1;
      for (int i = 0; i < 40 && status[0]; i++)
        ahb.read(STATUS, status);
      check(!status[0], "STATUS.UP[0] still set 80 cycles after link0_up fell");
      drain(1000.0);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    task run_hdr_zero();
      watchdog_ns = 20000.0;
      start(4'hb);
      header_limit_zero(2, 32'h0000_2a00);

      // every link at a header limit of 1 after a core reset, so the first epoch comes from single-credit markers
      core_reset(2, 4'h0);
      for (int n = 0; n < 3; n++) begin
        set_limit(n, 32'h0000_4000);
        ahb.expect_value(LIMIT + 4 * n, 32'h0000_4001, $sformatf("LIMIT%0d after writing 4000", n));
      end
      header_limit_zero(3, 32'h0000_4000);
    endtask

    // core reset alone
    task run_core_reset();
      int earlier;
      watchdog_ns = 22000.0;
      start(4'hf);
      fork
        spray(1000, 10);
        shuffle_ready();
      join_none
      cycles(400);
      core_reset(5, 4'hf);
      wait_up(4'hf, 2000.0);
      cycles(300);
      core_reset(1, 4'hf);
      wait_up(4'hf, 2000.0);
      cycles(300);
      stop_spray();
      halt_shuffle();
      drain(3000.0);
      check_counters();
      settle_credits();

      // one-cycle resets while every link streams writes
      for (int k = 0; k < 6; k++) begin
        open_epoch();
        for (int n = 0; n < 4; n++)
          for (int i = 0; i < 20; i++)
            send(n, full_write());
        cycles(20 + 9 * k);
        core_reset(1, 4'hf);
        wait_up(4'hf, 2000.0);
      end

      // one-cycle reset with full queues
      sink.mode = READY_LOW;
      for (int k = 0; k < 3; k++) begin
        open_epoch();
        for (int n = 0; n < 4; n++)
          for (int i = 0; i < 10; i++)
            send(n, random_request());
      end
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(20);
      core_reset(1, 4'hf);
      earlier = sink.transfers;
      sink.mode = READY_HIGH;
      cycles(300);
      check(sink.transfers == earlier, $sformatf("%0d beats left the bridge after a core reset", sink.transfers - earlier));
      wait_up(4'hf, 2000.0);
      spray(6, 10);
      drain(2000.0);
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
      $display("%0d beats taken at the first edge of a core reset", sink.reset_transfers);
      check(sink.reset_transfers > 0, "no beat was taken at the first edge of a core reset");

      staggered_bringup('{0, 1, 2, 3}, 2);

      // the earliest link alone behind all others, for each link that another one precedes
      staggered_bringup('{1, 0, 2, 3}, 1);
      staggered_bringup('{2, 3, 0, 1}, 1);
      staggered_bringup('{3, 1, 2, 0}, 1);

      // a disable and enable before the first epoch is set
      rejoin_unset(1, 3);
      rejoin_unset(2, 0);

      // with a header limit of 1 the last old header holds the credit for the new marker
      rejoin_unset(0, 1, 32'h0000_4000);

      // a late first marker that carries the later epoch
      core_reset(2, 4'h0);
      while (links[0].up)
        @(posedge bus.clk_core);
      earliest_first_epoch();
    endtask

    // After a core reset the first requests of a link wait for the first marker of a late link. The link is disabled
    // and enabled again meanwhile, so the epoch is set while it awaits a marker queued behind those requests.
    task rejoin_unset(int link, int late, logic [31:0] limit = LIMIT_RESET);
      logic [3:0] enables;
      logic [31:0] status;
      int earlier;
      int reads;
      enables = 4'h0;
      enables[link] = 1'b1;
      enables[late] = 1'b1;
      links[late].forward_delay = 400;
      core_reset(2, 4'h0);
      set_limit(link, limit);
      ahb.write(CTRL, {28'd0, enables});
      wait_link_up(link, 2000.0);
      send(link, full_write());
      send(link, request(KIND_READ, 0, 8));
      send(link, request(KIND_FLAG, 4, 8));
      while (!links[link].idle())
        @(posedge bus.clk_core);
      earlier = sink.transfers;
      disable_link(link);
      ahb.write(CTRL, {28'd0, enables});
      reads = 0;
      do begin
        ahb.read(STATUS, status);
        reads++;
      end while (!status[link] && reads < 40);
      check(status[link] && !status[16], $sformatf("STATUS reads %h after link %0d was enabled again", status, link));
      check(sink.transfers == earlier && model.pending(link) == 3,
            $sformatf("link %0d issued %0d requests before the epoch was set", link, sink.transfers - earlier));
      wait_up(enables, 3000.0);
      send(link, full_write());
      send(late, full_write());
      drain(3000.0);
      ahb.expect_value(EPOCH_ERRORS, 32'h0, $sformatf("EPOCH_ERRORS after link %0d rejoined before the first epoch", link));
      check_status(enables, epoch);
      links[late].forward_delay = 0;
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, random_request());
      drain(2000.0);
      check_counters();
      check_status(4'hf, epoch);
    endtask

    // Links are enabled one at a time after a core reset and the sender opens an epoch after each of the first
    // ones to come up. The first link has the longest channel, and its first marker reaches the bridge after the
    // later markers of the next two.
    task staggered_bringup(int order [4], int opens);
      int delays [4];
      logic [3:0] enables;
      logic [31:0] status;
      delays = '{200, 0, 0, 30};
      for (int k = 0; k < 4; k++)
        links[order[k]].forward_delay = delays[k];
      enables = 4'h0;
      enables[order[0]] = 1'b1;
      core_reset(2, enables);

      for (int k = 0; k < 4; k++) begin
        wait_enabled(order[k], enables);
        for (int i = 0; i < 4 - k; i++)
          send(order[k], i == 0 ? request(KIND_FLAG, 8, 8) : full_write());
        if (k < opens) begin
          open_epoch();
          for (int j = 0; j <= k; j++)
            send(order[j], random_request());
        end
        if (k < 3) begin
          enables[order[k + 1]] = 1'b1;
          ahb.write(CTRL, {28'd0, enables});
        end
      end
      while (!model.numbered[order[2]])
        @(posedge bus.clk_core);
      cycles(12);
      check(model.numbered[order[1]] && !model.numbered[order[0]],
            $sformatf("link %0d passed its first marker before links %0d and %0d", order[0], order[1], order[2]));
      ahb.read(STATUS, status);
      check(status[16] === 1'b0, $sformatf("STATUS reads %h before link %0d has passed a marker", status, order[0]));

      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, random_request());
      drain(2000.0);
      check_counters();
      ahb.expect_value(EPOCH_ERRORS, 32'h0, "EPOCH_ERRORS after a staggered bring-up");
      check_status(4'hf, epoch);
      for (int n = 0; n < 4; n++)
        links[n].forward_delay = 0;
    endtask

    task wait_enabled(int link, logic [3:0] enables);
      realtime limit;
      limit = $realtime + 1500.0;
      while (!links[link].up && $realtime < limit)
        @(posedge bus.clk_core);
      check(links[link].up, $sformatf("link%0d_up did not rise after its enable", link));
      for (int n = 0; n < 4; n++)
        check(enables[n] || !links[n].up, $sformatf("link%0d_up rose before its enable", n));
    endtask

    // epoch advance meets a link reset
    task advance_trial(int link, bit reset, real offset_ns, inout real delay_ns);
      int earlier;
      realtime taken;
      realtime target;
      int rises;
      epoch = (epoch + 1) & 255;
      for (int n = 0; n < 4; n++)
        if (n != link) begin
          send(n, marker(epoch));
          send(n, full_write());
          send(n, full_write());
        end
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(30);
      earlier = sink.transfers;
      send(link, marker(epoch));
      while (!links[link].idle())
        @(posedge bus.clk_core);
      taken = links[link].last_take;
      if (reset) begin
        target = $ceil((taken + delay_ns) * 1000.0 / core_ps) * core_ps / 1000.0 + offset_ns;
        #((target - $realtime) * 1ns);
        rises = links[link].up_rises;
        assert_link_reset(link);
        #(10ns);
        lrst_n[link] = 1'b1;
        apply();
        wait_rejoin(link, rises, 2000.0);
      end else begin
        while (sink.transfers == earlier)
          @(posedge bus.clk_core);
        delay_ns = sink.last_transfer - taken;
      end
      drain(1000.0);
      check_status(4'hf, epoch);
    endtask

    task run_link_reset();
      int earlier;
      real delay_ns;
      real offsets [6];
      int reset_links [6];
      watchdog_ns = 44000.0;
      links[3].forward_delay = 100;
      links[3].back_delay = 20;
      start(4'hf);
      fork
        spray(1000, 12);
        shuffle_ready();
      join_none

      // one link at a time in mid-traffic
      cycles(250);
      link_reset(0, 1.0, 1'b1);
      cycles(250);
      link_reset(1, 20.0, 1'b1);
      cycles(250);
      for (int i = 0; i < 12; i++)
        send(3, full_write());
      cycles(40);
      earlier = links[3].ignored;
      link_reset(3, 1.0, 1'b0);
      check(links[3].ignored > earlier, "no flit was in flight on link 3 when its reset ended");

      // a link held in reset does not hold back the others, and is disabled there
      cycles(250);
      #(0.3ns);
      assert_link_reset(2);
      cycles(300);
      check_status_bits(4'hb, 4'h4);
      stop_spray();
      drain(2000.0);
      ahb.write(CTRL, 32'hb);
      lrst_n[2] = 1'b1;
      apply();
      cycles(100);
      check_status_bits(4'hb, 4'h0);
      spray(4, 10);
      drain(2000.0);
      check(links[2].up_rises == 1, "link2_up rose while the link was disabled");
      ahb.write(CTRL, 32'hf);
      wait_link_up(2, 2000.0);
      spray(4, 10);
      halt_shuffle();
      drain(3000.0);
      check_counters();
      settle_credits();
      for (int n = 0; n < 4; n++) begin
        ahb.write(DISCARDS + 4 * n, 32'h0);
        model.clear_discards(n);
      end
      ahb.expect_value(DISCARDS + 8, 32'h0, "DISCARDS2 after a write");

      // a link reset around the cycle in which the epoch advances
      delay_ns = 0.0;
      advance_trial(2, 1'b0, 0.0, delay_ns);
      $display("epoch advance seen %0.3f ns after the last marker", delay_ns);
      offsets = '{-2.03, -1.53, -1.03, -0.53, -0.03, 0.47};
      reset_links = '{2, 0, 1, 3, 2, 0};
      for (int t = 0; t < 6; t++)
        advance_trial(reset_links[t], 1'b1, offsets[t], delay_ns);
      check_counters();
      check_status(4'hf, epoch);

      // exact discard counts, a pattern and its complement on every link
      for (int n = 0; n < 4; n++) begin
        exact_discards(n, 85);
        exact_discards(n, 42);
      end
      check_counters();

      // test mode passes the link reset straight to the ingress
      test_mode = 1'b1;
      apply();
      fork
        spray(3, 12);
      join_none
      cycles(60);
      link_reset(1, 3.0, 1'b0);
      stop_spray();
      drain(2000.0);
      test_mode = 1'b0;
      apply();
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, full_write());
      drain(1000.0);
      check_counters();
      check_status(4'hf, epoch);

      // resets between two link edges and at the end of the quiet time
      reset_edges();
    endtask

    // With the fabric stalled and only this link busy, the output and skid registers take two reads and the rest
    // stay queued. The discard count is then known exactly.
    task exact_discards(int link, int count);
      int rises;
      drain(1000.0);
      ahb.write(DISCARDS + 4 * link, 32'h0);
      model.clear_discards(link);
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < count + 2; i++)
        send(link, request(KIND_READ, 0, 8));
      while (!links[link].idle())
        @(posedge bus.clk_core);
      wait_epoch(epoch, 1000.0);
      cycles(20);
      rises = links[link].up_rises;
      assert_link_reset(link);
      #(5ns);
      lrst_n[link] = 1'b1;
      apply();
      wait_rejoin(link, rises, 2000.0);
      ahb.expect_value(DISCARDS + 4 * link, 32'(count), $sformatf("DISCARDS%0d with %0d reads queued", link, count));
      sink.mode = READY_HIGH;
      drain(1000.0);
    endtask

    task wait_epoch(int number, real timeout_ns);
      logic [31:0] status;
      realtime limit;
      limit = $realtime + timeout_ns;
      do begin
        ahb.read(STATUS, status);
      end while (status[15:8] != 8'(number) && $realtime < limit);
      check(status[15:8] == 8'(number), $sformatf("STATUS reads %h, epoch %0d not reached", status, number));
    endtask

    task check_status_bits(logic [3:0] up_mask, logic [3:0] reset_mask);
      logic [31:0] value;
      ahb.read(STATUS, value);
      check(value[7:0] === {reset_mask, up_mask},
            $sformatf("STATUS reads %h, expected up %b and reset %b", value, up_mask, reset_mask));
    endtask

    // link disable and rejoin
    task run_rejoin();
      watchdog_ns = 20000.0;
      epoch = 96;
      start(4'hf);

      // link 1 disabled with 40 writes queued behind a stalled fabric and enabled again before they drain
      sink.mode = READY_LOW;
      open_epoch();
      for (int i = 0; i < 40; i++)
        send(1, full_write());
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      epoch = (epoch + 1) & 255;
      for (int n = 0; n < 4; n++)
        if (n != 1)
          send(n, marker(epoch));
      send(0, request(KIND_FLAG, 0, 8));
      disable_link(1);
      cycles(100);
      ahb.write(CTRL, 32'hf);
      wait_link_up(1, 2000.0);
      for (int i = 0; i < 64; i++)
        send(1, full_write());
      cycles(400);
      sink.mode = READY_HIGH;
      drain(2000.0);
      settle_credits();
      check_status(4'hf, epoch);

      // link 3 rejoins with a stored number behind the merge while a read waits
      travel(200);
      disable_link(3);
      travel(240);
      open_epoch();
      send(0, request(KIND_READ, 0, 8));
      cycles(50);
      ahb.write(CTRL, 32'hf);
      wait_link_up(3, 2000.0);
      drain(1000.0);
      check_status(4'hf, epoch);

      // every link rejoins late with a stored number that reads as ahead of the merge
      for (int n = 0; n < 4; n++) begin
        stale_rejoin(n, 8'h55);
        stale_rejoin(n, 8'haa);
      end
      check_counters();

      // a second disable before the rejoin marker has passed
      double_rejoin(2, 8'h33);
      double_rejoin(0, 8'hcc);
      check_counters();

      // no link in the epoch check
      empty_check(3);
      check_counters();

      // a header limit lowered while the link is disabled with requests queued
      lowered_limit(1, 3);
      check_counters();
    endtask

    // The link is disabled with 100 reads of the next epoch queued while the late link holds the current one. Its
    // header limit is lowered to 1 and it is enabled again. It gets no credit, and so sends no marker, until the
    // late link lets the epoch go and the old reads have left.
    task lowered_limit(int link, int late);
      realtime limit;
      int granted;
      drain(1000.0);
      epoch = (epoch + 1) & 255;
      for (int n = 0; n < 4; n++)
        if (n != late)
          send(n, marker(epoch));
      for (int i = 0; i < 100; i++)
        send(link, request(KIND_READ, 0, 8));
      for (int n = 0; n < 4; n++)
        while (!links[n].idle())
          @(posedge bus.clk_core);
      cycles(20);
      disable_link(link);
      set_limit(link, 32'h0000_4000);
      granted = links[link].hdr_granted;
      ahb.write(CTRL, 32'hf);
      limit = $realtime + 2000.0;
      while (!links[link].up && $realtime < limit)
        @(posedge bus.clk_core);
      cycles(300);
      check(links[link].up && links[link].marker_due && links[link].hdr_granted == granted && model.pending(link) == 100,
            $sformatf("link %0d rejoined at a header limit of 1 with 100 reads queued: up %b, %0d credits, %0d pending",
                      link, links[link].up, links[link].hdr_granted - granted, model.pending(link)));

      // the late link lets the epoch go
      send(late, marker(epoch));
      drain(3000.0);
      open_epoch();
      send(link, full_write());
      send(late, request(KIND_FLAG, 0, 8));
      drain(1000.0);
      check_status(4'hf, epoch);
      disable_link(link);
      set_limit(link, LIMIT_RESET);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();
    endtask

    // The link is disabled and enabled again while its rejoin marker is still in the channel, so the await flag is
    // still set when the enable rises the second time. The count of old headers must stay as first recorded.
    task double_rejoin(int link, int headers);
      int extra;
      logic [3:0] others;
      others = 4'hf;
      others[link] = 1'b0;
      extra = (headers - model.written[link]) & 255;
      for (int i = 0; i < extra; i++)
        send(link, request(KIND_READ, 0, 4));
      drain(2000.0);
      check((model.written[link] & 255) == headers, $sformatf("%0d headers written on link %0d before its disable",
                                                             model.written[link], link));
      disable_link(link);
      travel((epoch + 140) & 255);
      wait_epoch(epoch, 1000.0);
      links[link].forward_delay = 60;
      ahb.write(CTRL, 32'hf);
      wait_link_up(link, 2000.0);
      disable_link(link);
      check(!model.numbered[link], $sformatf("the rejoin marker of link %0d passed before the second disable", link));
      check_status(others, epoch);
      ahb.write(CTRL, 32'hf);
      wait_link_up(link, 2000.0);
      send(link, full_write());
      open_epoch();
      send((link + 1) % 4, request(KIND_FLAG, 0, 8));
      drain(2000.0);
      check_status(4'hf, epoch);
      ahb.expect_value(EPOCH_ERRORS, 32'(model.epoch_errors), $sformatf("EPOCH_ERRORS after link %0d rejoined twice", link));
      links[link].forward_delay = 0;
    endtask

    // With every link disabled and drained no link is in the epoch check, so the epoch holds. A link that then
    // rejoins with the sender's epoch is neither behind nor held back.
    task empty_check(int link);
      logic [31:0] status;
      logic [31:0] errors_before;
      int reads;
      drain(1000.0);
      wait_epoch(epoch, 1000.0);
      ahb.read(EPOCH_ERRORS, errors_before);
      ahb.write(CTRL, 32'h0);
      reads = 0;
      do begin
        ahb.read(STATUS, status);
        reads++;
      end while (status[3:0] != 4'h0 && reads < 100);
      check(status[3:0] == 4'h0, $sformatf("STATUS reads %h after every link was disabled", status));
      for (int i = 0; i < 120; i++) begin
        ahb.read(STATUS, status);
        check(status[16:8] === {1'b1, 8'(epoch)},
              $sformatf("STATUS reads %h with no link in the epoch check, expected epoch %0d", status, epoch));
      end
      ahb.write(CTRL, 32'h1 << link);
      wait_link_up(link, 2000.0);
      send(link, full_write());
      send(link, request(KIND_READ, 0, 8));
      drain(1000.0);
      ahb.expect_value(EPOCH_ERRORS, errors_before, $sformatf("EPOCH_ERRORS after link %0d rejoined alone", link));
      check_status(4'h1 << link, epoch);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, full_write());
      drain(1000.0);
      check_status(4'hf, epoch);
    endtask

    // The merge compares its pops with the headers written before the enable rose, and that count is set to a
    // chosen value first. The link's new marker is late, and the flag of the next epoch on another link must wait
    // for the write behind it.
    task stale_rejoin(int link, int headers);
      int extra;
      logic [3:0] others;
      others = 4'hf;
      others[link] = 1'b0;
      extra = (headers - model.written[link]) & 255;
      for (int i = 0; i < extra; i++)
        send(link, request(KIND_READ, 0, 4));
      drain(2000.0);
      check((model.written[link] & 255) == headers, $sformatf("%0d headers written on link %0d before its disable",
                                                             model.written[link], link));
      disable_link(link);
      travel((epoch + 140) & 255);
      wait_epoch(epoch, 1000.0);
      check_status(others, epoch);
      links[link].forward_delay = 60;
      ahb.write(CTRL, 32'hf);
      wait_link_up(link, 2000.0);
      send(link, full_write());
      open_epoch();
      send((link + 1) % 4, request(KIND_FLAG, 0, 8));
      drain(2000.0);
      check_status(4'hf, epoch);
      links[link].forward_delay = 0;
    endtask

    task disable_link(int link);
      logic [31:0] enables;
      logic        status_up;
      ahb.read(CTRL, enables);
      enables[link] = 1'b0;
      ahb.write(CTRL, enables);

      // the handshake takes up to 32 cycles, then the enable and linkN_up registers one each
      for (int i = 0; i < 34 && bus.link_up[link] !== 1'b0; i++)
        link_edge(link);
      check(bus.link_up[link] === 1'b0, $sformatf("link%0d_up still high 34 cycles after the disable", link));

      // the core side takes a disable only from a second handshake round, which needs
      // four more crossings after the first, so STATUS.UP is still set a few cycles on
      cycles(3);
      ahb.read(STATUS, enables);
      check(enables[link] === 1'b1, $sformatf("STATUS.UP[%0d] fell with the first round of the disable", link));
      status_up = 1'b1;
      for (int i = 0; i < 32 && status_up; i++) begin
        ahb.read(STATUS, enables);
        status_up = enables[link];
      end
      check(!status_up, $sformatf("STATUS.UP[%0d] still set 64 cycles after link%0d_up fell", link, link));
    endtask

    // marker-only epochs up to a given number
    task travel(int number);
      while (epoch != number) begin
        open_epoch();
        wait_queue(0, 40);
      end
      drain(1000.0);
    endtask

    // epoch numbers wrap
    task run_wrap();
      watchdog_ns = 8000.0;
      epoch = 249;
      start(4'hf);
      fork
        shuffle_ready();
      join_none
      spray(16, 8);
      halt_shuffle();
      drain(2000.0);
      check_status(4'hf, epoch);
      for (int k = 0; k < 300; k++) begin
        open_epoch();
        if (k % 37 == 0)
          send(k % 4, random_request());
        wait_queue(k % 4, 40);
      end
      drain(2000.0);
      check_counters();
      check_status(4'hf, epoch);
    endtask

    // protocol errors
    task fill_headers(int link, int kind);
      int quiet;
      for (int i = 0; i < 150; i++)
        send(link, kind == KIND_READ ? request(KIND_READ, 0, 4) : full_write());
      quiet = 0;
      while (quiet < 200) begin
        @(posedge bus.clk_core);
        quiet = links[link].hdr_credits == 0 || links[link].data_credits == 0 ? quiet + 1 : 0;
      end
    endtask

    task cut_short(int link);
      item_t item;
      int earlier;
      earlier = model.drops[link];
      item = full_write();
      item.data_gap = 40;
      send(link, item);
      while (links[link].in_flight == 0)
        @(posedge bus.clk_core);
      disable_link(link);
      while (links[link].in_flight > 0)
        @(posedge bus.clk_core);
      check(model.drops[link] == earlier + 1, $sformatf("no request on link %0d was cut short by its disable", link));
      ahb.write(CTRL, 32'hf);
      wait_link_up(link, 2000.0);
    endtask

    task fill_all(int kind);
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            automatic int link = n;
            fork
              fill_headers(link, kind);
            join_none
          end
          wait fork;
        end
      join
    endtask

    function void force_front(int link, item_t item);
      item.force_send = 1'b1;
      links[link].queue.push_front(item);
    endfunction

    task run_errors();
      int number;
      int earlier [4];
      watchdog_ns = 100000.0;

      // writes ahead of the first marker are dropped whole
      links[0].bringup_marker = 1'b0;
      links[1].bringup_marker = 1'b0;
      for (int n = 0; n < 2; n++) begin
        send(n, full_write());
        send(n, request(KIND_WRITE, 16, 20));
        send(n, marker(epoch));
        send(n, request(KIND_FLAG, 4, 40));
        send(n, full_write());
      end
      start(4'hf);
      links[0].bringup_marker = 1'b1;
      links[1].bringup_marker = 1'b1;
      drain(1000.0);
      cycles(120);
      ahb.expect_value(DROPS, 32'd2, "DROPS0 after writes ahead of the first marker");
      ahb.expect_value(DROPS + 4, 32'd2, "DROPS1 after writes ahead of the first marker");

      // requests without credit on every link
      sink.mode = READY_LOW;
      open_epoch();
      fill_all(KIND_READ);
      for (int n = 0; n < 4; n++) begin
        earlier[n] = model.drops[n];
        force_front(n, request(KIND_READ, 0, 4));
        force_front(n, full_write());
        force_front(n, marker(epoch + 1));
      end
      cycles(20);
      sink.mode = READY_HIGH;
      drain(2000.0);
      for (int n = 0; n < 4; n++)
        check(model.drops[n] == earlier[n] + 3,
              $sformatf("%0d headers without a header credit were dropped on link %0d, 3 were sent",
                        model.drops[n] - earlier[n], n));
      check_counters();
      sink.mode = READY_LOW;
      fill_all(KIND_WRITE);
      for (int n = 0; n < 4; n++) begin
        check(links[n].hdr_credits > 0, $sformatf("link %0d has no header credit left to test a write without data credit", n));
        earlier[n] = model.drops[n];
        force_front(n, n % 2 == 0 ? full_write() : request(KIND_FLAG, 20, 4));
      end
      cycles(20);
      sink.mode = READY_HIGH;
      drain(2000.0);
      for (int n = 0; n < 4; n++)
        check(model.drops[n] == earlier[n] + 1, $sformatf("the write without a data credit on link %0d was not sent as such", n));
      settle_credits();
      check_counters();

      // requests that leave their line
      send(3, request(KIND_WRITE, 60, 8));
      send(3, request(KIND_WRITE, 63, 64));
      send(3, request(KIND_FLAG, 33, 40));
      send(3, request(KIND_READ, 40, 30));
      send(3, full_write());
      send(3, request(KIND_WRITE, 63, 1));
      drain(1000.0);
      cycles(120);
      ahb.expect_value(DROPS + 12, 32'd8, "DROPS3 after requests that leave their line");

      // drop counts past the 8-bit link count
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 300 + 7 * n; i++)
          send(n, request(KIND_READ, 40 + n, 30));
      drain(2000.0);
      check_counters();

      // a request cut short by linkN_up falling is dropped and counted once
      for (int n = 0; n < 4; n++)
        cut_short(n);
      drain(1000.0);
      check_counters();

      // markers behind the current epoch
      number = epoch;
      send(1, marker(number - 5));
      send(1, full_write());
      send(2, marker(number + 200));
      send(2, request(KIND_READ, 0, 8));
      drain(1000.0);
      open_epoch();
      send(0, request(KIND_FLAG, 0, 8));
      drain(1000.0);
      check_counters();
      check_status(4'hf, epoch);
      for (int n = 0; n < 4; n++) begin
        ahb.write(DROPS + 4 * n, 32'h0);
        model.clear_drops(n);
      end
      ahb.write(EPOCH_ERRORS, 32'h0);
      model.epoch_errors = 0;
      check_counters();

      // a drop stays counted across a reset of its link
      send(0, request(KIND_READ, 50, 20));
      drain(1000.0);
      cycles(100);
      ahb.expect_value(DROPS, 32'd1, "DROPS0 while the link runs");
      link_reset(0, 5.0, 1'b0);
      ahb.expect_value(DROPS, 32'd1, "DROPS0 after a reset of its link");
      open_epoch();
      send(0, full_write());
      drain(1000.0);
      check_counters();

      // drop counts saturate and clear
      flood_all(65540);
      drain(1000.0);
      check_counters();
      for (int n = 0; n < 4; n++) begin
        ahb.expect_value(DROPS + 4 * n, 32'hffff, $sformatf("DROPS%0d after %0d drops", n, model.drops[n]));
        ahb.write(DROPS + 4 * n, 32'h0);
        model.clear_drops(n);
      end
      send(1, request(KIND_READ, 40, 30));
      drain(1000.0);
      check_counters();

      // drop counts restart after a link reset
      for (int n = 0; n < 4; n++) begin
        if ((model.cleared_drops[n] & 255) == 0)
          send(n, request(KIND_READ, 40, 30));
        drain(1000.0);
        cycles(100);
        link_reset(n, 5.0, 1'b0);
      end
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, request(KIND_READ, 40, 30));
      drain(1000.0);
      check_counters();

      // drop counts across link resets in which the link clocks slow to a quarter of clk_core and back
      cycles(100);
      retrain_all(4.0);
      check_counters();
      open_epoch();
      for (int n = 0; n < 4; n++) begin
        send(n, request(KIND_READ, 40, 30));
        send(n, full_write());
      end
      drain(2000.0);
      check_counters();
      cycles(100);
      retrain_all(4.0);
      check_counters();
      retrain_all(1.0);
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, full_write());
      drain(1000.0);
      check_counters();
      check_status(4'hf, epoch);

      // writes without a data credit on a link with a header limit of 1
      uncredited_write(1, 1);
      uncredited_write(3, 2);
    endtask

    // The sender puts writes by mistake on a link with a header limit of 1 and a data limit of 0. They are dropped
    // and use no credit, so the sender still holds its one header credit and sends the next marker with it.
    task uncredited_write(int link, int mistakes);
      item_t item;
      logic [31:0] status;
      realtime limit;
      int drops;
      int granted;
      disable_link(link);
      set_limit(link, 32'h0000_0001);
      ahb.expect_value(LIMIT + 4 * link, 32'h0000_0001, $sformatf("LIMIT%0d after writing 1", link));
      ahb.write(CTRL, 32'hf);
      wait_link_up(link, 2000.0);

      // an epoch with reads alone on this link
      open_epoch();
      for (int i = 0; i < 24; i++)
        send(i % 4, i % 4 == link ? request(KIND_READ, 0, 8) : random_request());
      drain(2000.0);
      settle_credits();

      // the mistaken writes
      drops = model.drops[link];
      granted = links[link].hdr_granted;
      for (int i = 0; i < mistakes; i++) begin
        item = full_write();
        item.force_send = 1'b1;
        send(link, item);
      end
      while (!links[link].idle())
        @(posedge bus.clk_core);
      cycles(300);
      check(model.drops[link] == drops + mistakes && links[link].hdr_credits == 1 && links[link].hdr_granted == granted,
            $sformatf("link %0d after %0d writes without a data credit: %0d dropped, sender holds %0d header credits, %0d granted",
                      link, mistakes, model.drops[link] - drops, links[link].hdr_credits,
                      links[link].hdr_granted - granted));
      check_counters();

      // the next marker
      open_epoch();
      send(link, request(KIND_READ, 0, 8));
      for (int n = 0; n < 4; n++)
        if (n != link)
          send(n, n == (link + 1) % 4 ? request(KIND_FLAG, 0, 8) : random_request());
      limit = $realtime + 2000.0;
      do begin
        cycles(20);
        ahb.read(STATUS, status);
      end while ((status[16:8] !== {1'b1, 8'(epoch)} || model.pending_total() > 0) && $realtime < limit);
      check(status[16:8] === {1'b1, 8'(epoch)} && model.pending_total() == 0,
            $sformatf("epoch %0d not reached after link %0d dropped a write without a data credit: STATUS %h, %0d pending",
                      epoch, link, status, model.pending_total()));
      drain(1000.0);
      check_counters();
      settle_credits();

      // reset limits
      disable_link(link);
      set_limit(link, LIMIT_RESET);
      ahb.write(CTRL, 32'hf);
      wait_up(4'hf, 2000.0);
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    task run_uncredited();
      watchdog_ns = 12000.0;
      start(4'hf);
      uncredited_write(1, 1);
      uncredited_write(3, 2);
    endtask

    // a link clock changes only while its link is held in reset, as when a PHY trains again at another rate
    task retrain(int link, real slowdown);
      int rises;
      rises = links[link].up_rises;
      assert_link_reset(link);
      repeat (4)
        link_edge(link);
      link_slowdown[link] = slowdown;
      repeat (4)
        link_edge(link);
      lrst_n[link] = 1'b1;
      apply();
      wait_rejoin(link, rises, 5000.0);
    endtask

    task retrain_all(real slowdown);
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            automatic int link = n;
            fork
              retrain(link, slowdown);
            join_none
          end
          wait fork;
        end
      join
    endtask

    task flood_all(int count);
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            automatic int link = n;
            fork
              flood(link, count);
            join_none
          end
          wait fork;
        end
      join
    endtask

    // one line-crossing read per link cycle, each dropped
    task flood(int link, int count);
      item_t item;
      item = request(KIND_READ, 40, 30);
      for (int i = 0; i < count; i++) begin
        wait_queue(link, 8);
        send(link, item);
      end
    endtask

    // one- and two-flit requests, tagged with their link
    task short_feed(int link);
      item_t item;
      traffic_threads++;
      while (!stop_traffic) begin
        wait_queue(link, 4);
        item = short_request();
        item.header[9:8] = 2'(link);
        if (!stop_traffic)
          send(link, item);
      end
      traffic_threads--;
    endtask

    task run_short();
      int earlier;
      longint cycles_before;
      int backlog_misses;
      real rate;
      watchdog_ns = 8000.0;
      start(4'hf);
      for (int n = 0; n < 4; n++) begin
        automatic int link = n;
        fork
          short_feed(link);
        join_none
      end
      cycles(300);
      earlier = sink.transfers;
      cycles_before = sink.cycles;

      // strict rotation while every link holds a backlog
      sink.rotation_beats = 0;
      sink.rotation = 1'b1;
      backlog_misses = 0;
      for (int i = 0; i < 1500; i++) begin
        for (int n = 0; n < 4; n++)
          if (model.pending(n) < 16)
            backlog_misses++;
        @(posedge bus.clk_core);
      end
      sink.rotation = 1'b0;
      check(backlog_misses == 0,
            $sformatf("a link held fewer than 16 requests in %0d cycles of the rotation window", backlog_misses));
      $display("round-robin order checked on %0d beats", sink.rotation_beats);
      check(sink.rotation_beats >= 1499, $sformatf("only %0d beats in 1500 cycles with every link backlogged",
                                                   sink.rotation_beats));
      rate = real'(sink.transfers - earlier) / real'(sink.cycles - cycles_before);
      $display("short requests are issued at %0.3f per core cycle", rate);
      stop_spray();
      drain(2000.0);
      open_epoch();
      drain(500.0);
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    // STATUS read back to back, each value with the time of the edge that ends its data phase
    task status_every_cycle(int count, inout logic [31:0] values[$], inout realtime ends[$]);
      access_t accesses[$];
      realtime started;
      for (int i = 0; i < count; i++)
        accesses.push_back(access(1'b0, STATUS));
      @(posedge bus.clk_core);
      started = $realtime;
      ahb.run(accesses);
      for (int i = 0; i < count; i++) begin
        values.push_back(accesses[i].data);
        ends.push_back(started + real'((i + 2) * core_ps) / 1000.0);
      end
    endtask

    // Link 0's sender sees link0_up 255 cycles late, after the sender has opened epoch 0 on link 1, so link 0's
    // first marker carries 0 and arrives behind link 1's reads of epoch 255. The first epoch is 255, the earliest.
    // Entered with every link disabled and no epoch set.
    task earliest_first_epoch();
      logic [31:0] status;
      logic [31:0] values[$];
      realtime ends[$];
      realtime limit;
      realtime invalid_end;
      int first_valid;
      int first_beat;
      int earlier;
      epoch = 255;
      links[0].back_delay = 255;
      earlier = sink.transfers;
      first_beat = sink.transfer_log.size();
      sink.log_transfers = 1'b1;
      ahb.write(CTRL, 32'h3);

      // link 1 first, with marker 255 ahead of its reads
      send(1, request(KIND_READ, 0, 8));
      send(1, request(KIND_READ, 8, 8));
      limit = $realtime + 2000.0;
      while (!links[1].up && $realtime < limit)
        @(posedge bus.clk_core);
      check(links[1].up && !links[0].up,
            $sformatf("senders see link0_up %b and link1_up %b before epoch 0 is opened, expected 0 and 1",
                      links[0].up, links[1].up));

      // epoch 0 on link 1, and link 0's reads behind its first marker
      open_epoch();
      send(1, request(KIND_READ, 16, 8));
      send(1, request(KIND_READ, 24, 8));
      send(0, request(KIND_READ, 32, 8));
      send(0, request(KIND_READ, 40, 8));
      while (!links[1].idle())
        @(posedge bus.clk_core);
      cycles(30);
      check(!links[0].up && sink.transfers == earlier,
            $sformatf("%0d requests issued before link 0 sent its first marker (its sender sees link0_up %b)",
                      sink.transfers - earlier, links[0].up));
      ahb.read(STATUS, status);
      check(status[16] === 1'b0, $sformatf("STATUS reads %h before link 0 has passed a marker", status));

      // every cycle from link 0's first marker until its reads have left
      while (!links[0].up && $realtime < limit)
        @(posedge bus.clk_core);
      status_every_cycle(160, values, ends);
      check(sink.transfers - earlier == 6, $sformatf("%0d of 6 reads issued while STATUS was read", sink.transfers - earlier));

      // A beat presented in a cycle was granted in an earlier one, so none may leave at the edge after a data
      // phase that read EPOCH_VALID low.
      first_valid = -1;
      invalid_end = 0.0;
      for (int i = 0; i < values.size(); i++) begin
        if (values[i][16] === 1'b1) begin
          if (first_valid < 0)
            first_valid = i;
        end else begin
          invalid_end = ends[i];
          check(first_valid < 0, $sformatf("STATUS reads %h after EPOCH_VALID was set", values[i]));
        end
      end
      check(first_valid > 0, $sformatf("EPOCH_VALID %0s while link 0's first marker was on its way",
                                       first_valid < 0 ? "did not rise" : "was already set"));
      if (first_valid > 0)
        check(values[first_valid][15:8] === 8'd255,
              $sformatf("first epoch %0d, expected 255, the earliest of 255 (link 1) and 0 (link 0)",
                        values[first_valid][15:8]));
      if (sink.transfer_log.size() > first_beat)
        check(sink.transfer_log[first_beat] > invalid_end + 1.5 * real'(core_ps) / 1000.0,
              $sformatf("a request left the fabric port at %0.3f ns, granted while STATUS read EPOCH_VALID 0 up to %0.3f ns",
                        sink.transfer_log[first_beat], invalid_end));
      sink.log_transfers = 1'b0;

      drain(1000.0);
      check_counters();
      check_status(4'h3, epoch);
    endtask

    task run_first_epoch_order();
      watchdog_ns = 6000.0;
      start(4'h0);
      earliest_first_epoch();
    endtask

    // lrstN_n falls offset_ps after the next lclkN edge. E1 is the edge after the fall, and whatever the port drives
    // after E1 is sampled at E2. With reads set, the sender, which still sees the link up, puts a read on the link
    // for E2 and one for E3.
    task reset_after_edge(int link, int offset_ps, string when, bit reads, output logic up_before);
      int granted;
      int ignored;
      int rises;
      bit up_seen;
      link_edge(link);
      #(real'(offset_ps) * 1ps);
      up_before = bus.link_up[link];
      assert_link_reset(link);
      ignored = links[link].ignored;
      if (reads) begin
        send(link, request(KIND_READ, 0, 8));
        send(link, request(KIND_READ, 16, 8));
      end
      link_edge(link);
      #(1ps);
      granted = links[link].hdr_granted + links[link].data_granted;
      up_seen = 1'b0;
      for (int k = 2; k <= 12; k++) begin
        if (!up_seen)
          check(bus.link_up[link] === 1'b0, $sformatf("link%0d_up is high at E%0d, lrst%0d_n fell %0d ps after an edge %0s",
                                                      link, k, link, offset_ps, when));
        up_seen = up_seen || bus.link_up[link] !== 1'b0;
        link_edge(link);
        #(1ps);
        check(links[link].hdr_granted + links[link].data_granted == granted,
              $sformatf("link%0d credit sampled at E%0d with lrst%0d_n low, it fell %0d ps after an edge %0s", link, k,
                        link, offset_ps, when));
        granted = links[link].hdr_granted + links[link].data_granted;
        if (reads && k <= 3)
          check(links[link].ignored == ignored + k - 1,
                $sformatf("the read for E%0d was not on link %0d at that edge", k, link));
      end
      rises = links[link].up_rises;
      lrst_n[link] = 1'b1;
      apply();
      wait_rejoin(link, rises, 2000.0);
    endtask

    task wait_credits(int link);
      realtime limit;
      limit = $realtime + 1000.0;
      while ((links[link].hdr_credits < links[link].hdr_limit || links[link].data_credits < links[link].data_limit)
             && $realtime < limit)
        @(posedge bus.clk_core);
      check(links[link].hdr_credits == links[link].hdr_limit && links[link].data_credits == links[link].data_limit,
            $sformatf("link %0d sender holds %0d header and %0d data credits, limits %0d and %0d", link,
                      links[link].hdr_credits, links[link].data_credits, links[link].hdr_limit, links[link].data_limit));
    endtask

    // the link is up and idle, and its sender holds every credit
    task reset_idle_link(int link, int offset_ps);
      logic up_before;
      int earlier;
      wait_credits(link);
      ahb.write(DROPS + 4 * link, 32'h0);
      model.clear_drops(link);
      ahb.write(DISCARDS + 4 * link, 32'h0);
      model.clear_discards(link);
      earlier = sink.transfers;
      reset_after_edge(link, offset_ps, "on an idle link", 1'b1, up_before);
      check(up_before === 1'b1, $sformatf("link%0d_up was %b when its reset fell", link, up_before));
      cycles(50);
      check(sink.transfers == earlier, $sformatf("%0d beats issued after reads were sent into the reset of link %0d",
                                                 sink.transfers - earlier, link));
      ahb.expect_value(DROPS + 4 * link, 32'h0, $sformatf("DROPS%0d after reads sent into its reset", link));
      ahb.expect_value(DISCARDS + 4 * link, 32'h0, $sformatf("DISCARDS%0d after reads sent into its reset", link));
      wait_credits(link);
    endtask

    task enable_after_disable(int link);
      logic [31:0] status;
      int reads;
      reads = 0;
      do begin
        ahb.read(STATUS, status);
        reads++;
      end while (status[link] && reads < 40);
      check(!status[link], $sformatf("STATUS.UP[%0d] still set 120 cycles after link%0d_up fell", link, link));
      ahb.write(CTRL, 32'hf);
      enabled_again = 1'b1;
    endtask

    // The link is enabled again as soon as the core side has taken the disable, long before the quiet time ends,
    // so linkN_up rises a fixed number of lclkN edges after it fell. Returns 1 ps after the edge of the fall.
    task disable_and_enable(int link);
      logic [3:0] enables;
      int edges;
      enables = 4'hf;
      enables[link] = 1'b0;
      enabled_again = 1'b0;
      ahb.write(CTRL, {28'd0, enables});
      edges = 0;
      do begin
        link_edge(link);
        #(1ps);
        edges++;
      end while (bus.link_up[link] !== 1'b0 && edges < 40);
      check(bus.link_up[link] === 1'b0, $sformatf("link%0d_up still high 40 cycles after the disable", link));
      fork
        enable_after_disable(link);
      join_none
    endtask

    task measure_rise(int link, output int rise);
      disable_and_enable(link);
      rise = 0;
      while (bus.link_up[link] !== 1'b1 && rise < 1000) begin
        link_edge(link);
        #(1ps);
        rise++;
      end
      check(bus.link_up[link] === 1'b1, $sformatf("link%0d_up did not rise within 1000 cycles of its fall", link));
      $display("link%0d_up rises at the %0dth lclk%0d edge after its fall", link, rise, link);
      wait_link_up(link, 1000.0);
      wait_credits(link);
    endtask

    function string quiet_point(int link, int shift);
      string cycles;
      cycles = shift == 1 || shift == -1 ? "cycle" : "cycles";
      if (shift == 0)
        return "as the quiet time ends";
      if (shift < 0)
        return $sformatf("%0d %0s before the quiet time ends", -shift, cycles);
      return $sformatf("%0d %0s after link%0d_up rose", shift, cycles, link);
    endfunction

    // shift counts link cycles from the edge at which linkN_up would rise to E1
    task reset_at_rise(int link, int rise, int shift, int offset_ps);
      logic up_before;
      disable_and_enable(link);
      repeat (rise + shift - 2)
        link_edge(link);
      check(enabled_again, $sformatf("link %0d not enabled again %0d cycles after its disable", link, rise + shift - 2));
      reset_after_edge(link, offset_ps, quiet_point(link, shift), 1'b0, up_before);
      check(up_before === (shift > 0), $sformatf("link%0d_up was %b when its reset fell %0s", link, up_before,
                                                 quiet_point(link, shift)));
      wait_credits(link);
    endtask

    // Entered with every link enabled, up and idle at the reset limits. The senders see linkN_up at least 4 cycles
    // late, so that they still put reads on a link after its reset has fallen.
    task reset_edges();
      int offsets [3];
      int shifts [4];
      int rise;
      for (int n = 0; n < 4; n++)
        links[n].forward_delay = 0;
      open_epoch();
      for (int n = 0; n < 4; n++)
        send(n, random_request());
      drain(1000.0);

      // A longer return path repeats the last return that the sender saw, so it is set only once no credit has
      // been returned for some cycles.
      for (int n = 0; n < 4; n++)
        wait_credits(n);
      cycles(10);
      for (int n = 0; n < 4; n++)
        if (links[n].back_delay < 4)
          links[n].back_delay = 4;

      // each link idle, then around the end of its quiet time
      offsets = '{100, 500, 900};
      shifts = '{-1, 1, 1, -1};
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 3; i++)
          reset_idle_link(n, offsets[(n + i) % 3]);
        measure_rise(n, rise);
        reset_at_rise(n, rise, 0, offsets[n % 3]);
        reset_at_rise(n, rise, shifts[n], offsets[(n + 1) % 3]);
        check_counters();
      end

      // every link carries traffic afterwards
      open_epoch();
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 6; i++)
          send(n, random_request());
      drain(2000.0);
      check_counters();
      settle_credits();
      check_status(4'hf, epoch);
    endtask

    task run_link_reset_edge();
      watchdog_ns = 30000.0;
      start(4'hf);
      reset_edges();
    endtask

  endclass

endpackage
