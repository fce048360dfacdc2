module ocb_merge
  import ocb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [LINKS-1:0]        link_active,
  input  logic [LINKS-1:0]        enable_acked,

  input  logic [LINKS-1:0][63:0]  hdr_rdata,
  input  logic [LINKS-1:0]        hdr_next_valid,
  input  logic [LINKS-1:0]        hdr_pending,
  input  logic [LINKS-1:0][7:0]   hdr_written,
  output logic [LINKS-1:0]        head_valid,
  output logic [LINKS-1:0]        head_pop,
  output logic [LINKS-1:0]        head_has_line,
  output logic [LINKS-1:0][5:0]   head_offset,
  output logic [LINKS-1:0][5:0]   head_count,

  input  logic [LINKS-1:0]        line_ready,
  input  logic [LINKS-1:0][575:0] line,
  output logic [LINKS-1:0]        line_take,

  output logic                    fab_valid,
  input  logic                    fab_ready,
  output logic [63:0]             fab_hdr,
  output logic [511:0]            fab_data,
  output logic [63:0]             fab_be,

  output logic [7:0]              epoch,
  output logic                    epoch_valid,
  output logic                    epoch_error,
  output logic                    issued
);

  localparam int LINK_BITS = $clog2(LINKS);
  localparam int BEAT_BITS = 640;

  logic [LINKS-1:0][63:0]  head;
  logic [LINKS-1:0]        head_clk;
  logic [LINKS-1:0]        numbered;
  logic [LINKS-1:0]        awaiting;
  logic [LINKS-1:0]        enabled;
  logic [LINKS-1:0]        enable_seen;
  logic [LINKS-1:0]        await_start;
  logic [LINKS-1:0][7:0]   popped;
  logic [LINKS-1:0][7:0]   old_end;
  logic [LINKS-1:0]        old_left;
  logic [LINKS-1:0][7:0]   distance;
  logic [LINKS-1:0][7:0]   distance_base;
  logic [LINKS-1:0][7:0]   distance_step;
  logic [LINKS-1:0]        number_current;
  logic [LINKS-1:0]        number_next;
  logic [LINKS-1:0]        number_ahead;
  logic [7:0]              current;
  logic [LINKS-1:0]        settled_link;
  logic                    settle;
  logic [7:0]              earliest;
  logic [LINKS-1:0][7:0]   distance_settled;
  logic [LINK_BITS-1:0]    last_grant;
  logic [LINK_BITS-1:0]    grant_index;

  logic [LINKS-1:0][1:0]   kind;
  logic [LINKS-1:0][7:0]   head_epoch;
  logic [LINKS-1:0]        is_marker;
  logic [LINKS-1:0]        is_read;
  logic [LINKS-1:0]        marker_at_head;
  logic [LINKS-1:0][7:0]   marker_distance;
  logic [LINKS-1:0][7:0]   marker_step;
  logic [LINKS-1:0][7:0]   incoming_distance;
  logic [LINKS-1:0][7:0]   incoming_step;
  logic [LINKS-1:0]        marker_behind;
  logic [LINKS-1:0]        marker_ahead;
  logic                    epoch_settled;
  logic [LINKS-1:0]        lower_error;
  logic [LINKS-1:0]        take;
  logic [LINKS-1:0]        accept;
  logic [LINKS-1:0]        reject;
  logic [LINKS-1:0]        head_load;

  logic [LINKS-1:0]        queue_empty;
  logic [LINKS-1:0]        in_check;
  logic [LINKS-1:0]        finished;
  logic                    advance;

  logic [LINKS-1:0]        ready;
  logic [LINKS-1:0]        request_current;
  logic [LINKS-1:0]        request_next;
  logic [LINKS-1:0]        grant_current;
  logic [LINKS-1:0]        grant_next;
  logic [LINKS-1:0]        grant;
  logic                    granted;

  logic                    out_valid;
  logic                    out_load;
  logic                    out_clk;
  logic [BEAT_BITS-1:0]    out_beat;
  logic                    skid_valid;
  logic                    skid_load;
  logic                    skid_clk;
  logic [BEAT_BITS-1:0]    skid_beat;
  logic [BEAT_BITS-1:0]    gather;

  function automatic logic ahead_of(input logic [7:0] distance_value);
    return !distance_value[7] && (distance_value != 8'd0);
  endfunction

  function automatic logic [LINKS-1:0] round_robin(
    input logic [LINKS-1:0]     request,
    input logic [LINK_BITS-1:0] last
  );
    logic [LINKS-1:0]     result;
    logic [LINK_BITS-1:0] index;
    logic                 found;
    result = '0;
    found  = 1'b0;
    for (int step = 1; step <= LINKS; step++) begin
      index = last + LINK_BITS'(step);
      if (request[index] && !found) begin
        result[index] = 1'b1;
        found         = 1'b1;
      end
    end
    return result;
  endfunction

  // head fields
  for (genvar n = 0; n < LINKS; n++) begin : gen_field
    assign kind[n]            = head[n][KIND_MSB:KIND_LSB];
    assign head_epoch[n]      = head[n][EPOCH_MSB:EPOCH_LSB];
    assign is_marker[n]       = kind[n] == KIND_MARKER;
    assign is_read[n]         = kind[n] == KIND_READ;
    assign marker_at_head[n]  = link_active[n] && head_valid[n] && is_marker[n];
    assign marker_distance[n] = head_epoch[n] - current;
    assign marker_step[n]     = marker_distance[n] - 8'd1;

    assign head_has_line[n] = (kind[n] == KIND_WRITE) || (kind[n] == KIND_FLAG);
    assign head_offset[n]   = head[n][ADDR_LSB+5:ADDR_LSB];
    assign head_count[n]    = head[n][COUNT_MSB:COUNT_LSB];
  end

  // markers
  assign lower_error[0]  = 1'b0;

  for (genvar n = 1; n < LINKS; n++) begin : gen_lower
    assign lower_error[n]  = lower_error[n-1] || (marker_at_head[n-1] && marker_behind[n-1]);
  end

  // a marker behind the epoch waits while a lower link drops one, so that at most one
  // error is reported per cycle. before the first epoch every marker is taken without
  // the check, and once the epoch is set markers wait one cycle until their flags are
  // formed against it.
  for (genvar n = 0; n < LINKS; n++) begin : gen_take
    assign take[n]   = marker_at_head[n] && (epoch_settled ? !(marker_behind[n] && lower_error[n])
                                                           : !epoch_valid);
    assign accept[n] = marker_at_head[n] && (epoch_settled ? !marker_behind[n] : !epoch_valid);
    assign reject[n] = take[n] && !accept[n];
  end

  assign epoch_error = |reject;

  // first epoch
  // The first marker to arrive need not be the earliest, because links come up at
  // different times and the sender may open an epoch in between. The epoch is set
  // once every link in the check holds a number, to the one that no other is behind.
  // Until then current is 0, so each distance is the link's own number.
  for (genvar n = 0; n < LINKS; n++) begin : gen_settled
    assign settled_link[n] = !in_check[n] || (numbered[n] && !(awaiting[n] && !old_left[n]));
  end

  assign settle = !epoch_valid && (|in_check) && (&settled_link);

  always_comb begin
    logic [7:0] difference;
    logic       found;
    logic       earliest_here;
    earliest = 8'd0;
    found    = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      earliest_here = in_check[i] && numbered[i];
      for (int j = 0; j < LINKS; j++) begin
        difference = distance[j] - distance[i];
        if (in_check[j] && numbered[j] && difference[7]) begin
          earliest_here = 1'b0;
        end
      end
      if (earliest_here && !found) begin
        earliest = distance[i];
        found    = 1'b1;
      end
    end
  end

  // The acknowledged enables come from the register unit at the west end of the
  // band, so they are taken into a local register before the epoch check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= enable_acked & link_active;
    end
  end

  // epoch check
  for (genvar n = 0; n < LINKS; n++) begin : gen_check
    assign queue_empty[n] = !head_valid[n] && !hdr_pending[n];
    assign in_check[n]    = link_active[n] && (enabled[n] || !queue_empty[n]);
    assign finished[n]    = !in_check[n]
                         || (accept[n] ? marker_ahead[n]
                                       : numbered[n] && number_ahead[n] && !(awaiting[n] && !old_left[n]));
  end

  assign advance = epoch_settled && (|in_check) && (&finished);

  // requests
  for (genvar n = 0; n < LINKS; n++) begin : gen_request
    assign ready[n] = epoch_valid && link_active[n] && head_valid[n] && numbered[n] && !skid_valid
                   && (is_read[n] || (head_has_line[n] && line_ready[n]));
    assign request_current[n] = ready[n] && number_current[n];
    assign request_next[n]    = ready[n] && number_next[n];
  end

  // both arbiters run before the advance is known, and the advance picks one. on an
  // advance every link is finished, so no request of the old epoch is ready.
  assign grant_current = round_robin(request_current, last_grant);
  assign grant_next    = round_robin(request_next, last_grant);
  assign grant         = advance ? grant_next : grant_current;
  assign granted       = |grant;

  assign head_pop  = grant | take;
  assign head_load = hdr_next_valid & (~head_valid | head_pop);
  assign line_take = grant & head_has_line;

  always_comb begin
    grant_index = '0;
    for (int n = 0; n < LINKS; n++) begin
      if (grant[n]) begin
        grant_index = LINK_BITS'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= LINK_BITS'(LINKS - 1);
    end else if (granted) begin
      last_grant <= grant_index;
    end
  end

  // head registers
  for (genvar n = 0; n < LINKS; n++) begin : gen_head
    ocb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[n]),
      .test_enable (scan_en),
      .gclk        (head_clk[n])
    );

    logic [63:0] head_q;

    always_ff @(posedge head_clk[n]) begin
      head_q <= hdr_rdata[n];
    end

    assign head[n] = head_q;

    assign incoming_distance[n] = hdr_rdata[n][EPOCH_MSB:EPOCH_LSB] - current;
    assign incoming_step[n]     = incoming_distance[n] - 8'd1;

    // the marker and number flags keep the epoch compares out of the merge loop. they
    // are formed from early candidates, and the late load and advance only select.
    always_ff @(posedge clk) begin
      if (head_load[n]) begin
        marker_ahead[n]  <= advance ? ahead_of(incoming_step[n]) : ahead_of(incoming_distance[n]);
        marker_behind[n] <= advance ? incoming_step[n][7] : incoming_distance[n][7];
      end else begin
        marker_ahead[n]  <= advance ? ahead_of(marker_step[n]) : ahead_of(marker_distance[n]);
        marker_behind[n] <= advance ? marker_step[n][7] : marker_distance[n][7];
      end
    end
  end

  // link epoch state
  for (genvar n = 0; n < LINKS; n++) begin : gen_state
    assign distance_base[n]    = accept[n] ? marker_distance[n] : distance[n];
    assign distance_step[n]    = distance_base[n] - 8'd1;
    assign distance_settled[n] = distance_base[n] - earliest;

    always_ff @(posedge clk) begin
      if (!link_active[n]) begin
        head_valid[n] <= 1'b0;
        numbered[n]   <= 1'b0;
        awaiting[n]   <= 1'b1;
      end else begin
        head_valid[n] <= hdr_next_valid[n] || (head_valid[n] && !head_pop[n]);
        numbered[n]   <= numbered[n] || accept[n];
        awaiting[n]   <= await_start[n] || (awaiting[n] && !accept[n]);
      end
    end

    // Headers queued before the enable rose were sent under the stored number and
    // keep it. Once they are gone the link is unfinished until its new marker passes,
    // even while that marker is still on its way to the head. An enable that rises
    // again before that marker passes keeps the first count, which the marker is not in.
    assign await_start[n] = enabled[n] && !enable_seen[n];
    assign old_left[n]    = popped[n] != old_end[n];

    always_ff @(posedge clk) begin
      if (!link_active[n]) begin
        popped[n]  <= 8'd0;
        old_end[n] <= 8'd0;
      end else begin
        popped[n] <= popped[n] + {7'd0, head_pop[n]};
        if (await_start[n] && !awaiting[n]) begin
          old_end[n] <= hdr_written[n];
        end
      end
    end

    always_ff @(posedge clk) begin
      enable_seen[n] <= enabled[n];
      if (advance) begin
        distance[n]       <= distance_step[n];
        number_current[n] <= distance_step[n] == 8'd0;
        number_next[n]    <= distance_step[n] == 8'd1;
        number_ahead[n]   <= ahead_of(distance_step[n]);
      end else if (settle) begin
        distance[n]       <= distance_settled[n];
        number_current[n] <= distance_settled[n] == 8'd0;
        number_next[n]    <= distance_settled[n] == 8'd1;
        number_ahead[n]   <= ahead_of(distance_settled[n]);
      end else begin
        distance[n]       <= distance_base[n];
        number_current[n] <= distance_base[n] == 8'd0;
        number_next[n]    <= distance_base[n] == 8'd1;
        number_ahead[n]   <= ahead_of(distance_base[n]);
      end
    end
  end

  // current epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_settled <= 1'b0;
    end else begin
      epoch_settled <= epoch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current     <= 8'd0;
      epoch_valid <= 1'b0;
    end else if (!epoch_valid) begin
      if (settle) begin
        current     <= earliest;
        epoch_valid <= 1'b1;
      end
    end else begin
      current <= current + {7'd0, advance};
    end
  end

  assign epoch = current;

  // gather
  always_comb begin
    gather = '0;
    for (int n = 0; n < LINKS; n++) begin
      gather = gather | ({BEAT_BITS{grant[n]}} & {line[n], head[n]});
    end
  end

  // output and skid registers
  // The clock gates sit near the root of their trees, so their enables leave
  // out the grant, which settles at the end of the cycle. The output register
  // loads whenever it is free and the skid register whenever the output stalls
  // with the skid empty. An empty gather loads zeros.
  assign out_load  = !out_valid || fab_ready;
  assign skid_load = out_valid && !fab_ready && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= skid_valid || granted || (out_valid && !fab_ready);
      skid_valid <= out_valid && !fab_ready && (skid_valid || granted);
    end
  end

  ocb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  ocb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  // nothing is granted while the skid register is full, so the skid beat joins the
  // gather as a fifth input instead of a select after it.
  always_ff @(posedge out_clk) begin
    out_beat <= gather | ({BEAT_BITS{skid_valid}} & skid_beat);
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= gather;
  end

  assign fab_valid = out_valid;
  assign fab_hdr   = out_beat[63:0];
  assign fab_data  = out_beat[575:64];
  assign fab_be    = out_beat[639:576];

  // fab_ready arrives late in the cycle, so the transfer is counted one cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= out_valid && fab_ready;
    end
  end

endmodule
