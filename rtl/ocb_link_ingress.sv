module ocb_link_ingress
  import ocb_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  input  logic         test_mode,
  input  logic         link_valid,
  input  logic [127:0] link_flit,
  output logic         link_up,
  output logic         link_hdr_credit,
  output logic         link_data_credit,
  output logic         hdr_wen,
  output logic [6:0]   hdr_waddr,
  output logic [63:0]  hdr_wdata,
  output logic [1:0]   data_wen,
  output logic [6:0]   data_waddr,
  output logic [127:0] data_wdata,
  output logic [7:0]   hdr_wptr_gray,
  output logic [6:0]   data_wptr_gray,
  input  logic [7:0]   hdr_rptr_gray,
  input  logic [6:0]   data_rptr_gray,
  input  logic         core_clr,
  output logic         core_clr_ack,
  output logic         link_clr,
  input  logic         link_clr_ack,
  input  logic         cfg_load,
  input  logic [15:0]  cfg_data,
  output logic [7:0]   status_drops,
  output logic         link_active
);

  logic         rst_n;
  logic         core_clr_sync;
  logic         link_clr_ack_sync;
  logic         pointers_zero_q;
  logic         pointer_clear;

  logic         enable_q;
  logic         enable_confirmed_q;
  logic [6:0]   data_limit_q;
  logic [7:0]   hdr_limit_q;

  logic [127:0] flit_q;
  logic         flit_valid_q;
  logic         flit_window_q;
  logic         window;

  logic [1:0]   kind;
  logic [5:0]   count;
  logic [5:0]   offset;
  logic [2:0]   end_chunk;
  logic         crosses;
  logic         is_marker;
  logic         has_data;
  logic [2:0]   chunk_total;

  logic [2:0]   data_left_q;
  logic         keep_q;
  logic [1:0]   chunk_q;
  logic         marker_seen_q;
  logic [7:0]   hdr_wr_q;
  logic [6:0]   data_wr_q;

  logic         header_flit;
  logic         data_flit;
  logic         credited;
  logic         refused;
  logic         accepted;
  logic         consumed;
  logic         refund;
  logic         abandoned;
  logic         commit_header;
  logic         commit_write;

  logic [7:0]   hdr_rptr_sync;
  logic [6:0]   data_rptr_sync;
  logic [7:0]   hdr_rd_bin;
  logic [6:0]   data_rd_bin;
  logic [7:0]   hdr_rd_bin_q;
  logic [6:0]   data_rd_bin_q;
  logic [7:0]   hdr_rd_q;
  logic [6:0]   data_rd_q;
  logic [7:0]   hdr_freed_q;
  logic [6:0]   data_freed_q;
  logic [7:0]   hdr_owed_q;
  logic [6:0]   data_owed_q;
  logic [7:0]   hdr_held_q;
  logic [6:0]   data_held_q;
  logic         hdr_grant;
  logic         data_grant;
  logic [7:0]   hdr_owed_next;
  logic [6:0]   data_owed_next;
  logic [7:0]   hdr_held_base;
  logic [6:0]   data_held_base;
  logic [7:0]   hdr_held_next;
  logic [6:0]   data_held_next;

  logic [9:0]   quiet_q;
  logic         up_next;
  logic [7:0]   drops_q;
  logic [127:0] write_data_q;

  // reset and clearing
  ocb_reset_sync u_rst_sync (
    .clk       (lclk),
    .arst_n    (lrst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  ocb_sync2 u_core_clr_sync (
    .clk (lclk),
    .d   (core_clr),
    .q   (core_clr_sync)
  );

  ocb_sync2 u_link_clr_ack_sync (
    .clk (lclk),
    .d   (link_clr_ack),
    .q   (link_clr_ack_sync)
  );

  assign core_clr_ack = core_clr_sync;

  // link_clr, linkN_up, the credit grants and the flit input register sample the
  // asynchronously asserted reset, so that the port stops at the next lclkN edge;
  // the rest of the domain clears from link_active a cycle later
  always_ff @(posedge lclk) begin
    if (!rst_n) begin
      link_clr <= 1'b1;
    end else if (link_clr_ack_sync && pointers_zero_q) begin
      link_clr <= 1'b0;
    end
  end

  always_ff @(posedge lclk) begin
    link_active <= !link_clr && !link_clr_ack_sync && !core_clr_sync;
  end

  // the published pointers hold through a link reset until the core side has seen it,
  // and are zero before link_clr falls, so the core side never uses them in mid-jump
  assign pointer_clear = core_clr_sync || (link_clr && link_clr_ack_sync);

  always_ff @(posedge lclk) begin
    pointers_zero_q <= (hdr_wptr_gray == 8'd0) && (data_wptr_gray == 7'd0);
  end

  // acknowledged configuration
  // linkN_up waits for a second round with the enable set. The first round is then
  // complete, so the core side holds the acknowledged enable before the sender's
  // first marker can reach a head.
  always_ff @(posedge lclk) begin
    if (!link_active) begin
      enable_confirmed_q <= 1'b0;
    end else if (cfg_load) begin
      enable_confirmed_q <= cfg_data[15] && enable_q;
    end
  end

  always_ff @(posedge lclk) begin
    if (!link_active) begin
      enable_q     <= 1'b0;
      data_limit_q <= 7'd0;
      hdr_limit_q  <= 8'd0;
    end else if (cfg_load) begin
      enable_q     <= cfg_data[15];
      data_limit_q <= cfg_data[14:8];
      hdr_limit_q  <= cfg_data[7:0];
    end
  end

  // input register
  always_ff @(posedge lclk) begin
    flit_q <= link_flit;
  end

  always_ff @(posedge lclk) begin
    if (!link_active) begin
      flit_valid_q  <= 1'b0;
      flit_window_q <= 1'b0;
    end else begin
      flit_valid_q  <= link_valid && link_up && rst_n;
      flit_window_q <= link_up;
    end
  end

  // the window stays open while a flit taken with linkN_up high can still be decoded
  assign window = link_up || flit_window_q;

  // header decode
  assign kind        = flit_q[KIND_MSB:KIND_LSB];
  assign count       = flit_q[COUNT_MSB:COUNT_LSB];
  assign offset      = flit_q[ADDR_LSB +: 6];
  assign end_chunk   = 3'(({1'b0, offset} + {1'b0, count}) >> 4);
  assign crosses     = end_chunk[2];
  assign is_marker   = kind == KIND_MARKER;
  assign has_data    = (kind == KIND_WRITE) || (kind == KIND_FLAG);
  assign chunk_total = end_chunk - {1'b0, offset[5:4]} + 3'd1;

  // framing
  assign header_flit = flit_valid_q && (data_left_q == 3'd0);
  assign data_flit   = flit_valid_q && (data_left_q != 3'd0);
  // a credit granted at the edge that took the flit was not yet seen by the sender
  assign credited    = (hdr_owed_q > {7'd0, link_hdr_credit})
                    && (!has_data || (data_owed_q > {6'd0, link_data_credit}));
  assign consumed    = header_flit && credited;
  assign refused     = !is_marker && (!marker_seen_q || crosses);
  assign refund      = consumed && refused;
  assign accepted    = consumed && !refused;
  assign abandoned   = !window && keep_q && (data_left_q != 3'd0);

  assign commit_header = accepted && !has_data;
  assign commit_write  = data_flit && keep_q && (data_left_q == 3'd1);

  always_ff @(posedge lclk) begin
    if (!link_active || !window) begin
      data_left_q   <= 3'd0;
      keep_q        <= 1'b0;
      chunk_q       <= 2'd0;
      marker_seen_q <= 1'b0;
    end else if (data_flit) begin
      data_left_q <= data_left_q - 3'd1;
      chunk_q     <= chunk_q + 2'd1;
      if (data_left_q == 3'd1) begin
        keep_q <= 1'b0;
      end
    end else if (header_flit) begin
      if (has_data) begin
        data_left_q <= chunk_total;
      end
      chunk_q <= offset[5:4];
      keep_q  <= accepted && has_data;
      if (accepted && is_marker) begin
        marker_seen_q <= 1'b1;
      end
    end
  end

  // write pointers
  always_ff @(posedge lclk) begin
    if (!link_active) begin
      hdr_wr_q  <= 8'd0;
      data_wr_q <= 7'd0;
    end else begin
      if (commit_header || commit_write) begin
        hdr_wr_q <= hdr_wr_q + 8'd1;
      end
      if (commit_write) begin
        data_wr_q <= data_wr_q + 7'd1;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (pointer_clear) begin
      hdr_wptr_gray  <= 8'd0;
      data_wptr_gray <= 7'd0;
    end else if (link_active) begin
      hdr_wptr_gray  <= hdr_wr_q ^ (hdr_wr_q >> 1);
      data_wptr_gray <= data_wr_q ^ (data_wr_q >> 1);
    end
  end

  // queue writes
  always_ff @(posedge lclk) begin
    write_data_q <= flit_q;
  end

  always_ff @(posedge lclk) begin
    if (!link_active) begin
      hdr_wen  <= 1'b0;
      data_wen <= 2'b00;
    end else begin
      hdr_wen     <= accepted;
      data_wen[0] <= data_flit && keep_q && !chunk_q[0];
      data_wen[1] <= data_flit && keep_q && chunk_q[0];
    end
    hdr_waddr  <= hdr_wr_q[6:0];
    data_waddr <= {data_wr_q[5:0], chunk_q[1]};
  end

  assign hdr_wdata  = write_data_q[63:0];
  assign data_wdata = write_data_q;

  // read pointers
  ocb_sync2 #(.WIDTH(8)) u_hdr_rptr_sync (
    .clk (lclk),
    .d   (hdr_rptr_gray),
    .q   (hdr_rptr_sync)
  );

  ocb_sync2 #(.WIDTH(7)) u_data_rptr_sync (
    .clk (lclk),
    .d   (data_rptr_gray),
    .q   (data_rptr_sync)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      hdr_rd_bin[i] = ^(hdr_rptr_sync >> i);
    end
    for (int i = 0; i < 7; i++) begin
      data_rd_bin[i] = ^(data_rptr_sync >> i);
    end
  end

  always_ff @(posedge lclk) begin
    hdr_rd_bin_q  <= hdr_rd_bin;
    data_rd_bin_q <= data_rd_bin;
    hdr_rd_q      <= hdr_rd_bin_q;
    data_rd_q     <= data_rd_bin_q;
    hdr_freed_q   <= hdr_rd_bin_q - hdr_rd_q;
    data_freed_q  <= data_rd_bin_q - data_rd_q;
  end

  // credits
  assign hdr_grant  = rst_n && link_up && up_next && (hdr_held_q < hdr_limit_q);
  assign data_grant = rst_n && link_up && up_next && (data_held_q < data_limit_q);

  always_ff @(posedge lclk) begin
    link_hdr_credit  <= hdr_grant;
    link_data_credit <= data_grant;
  end

  // held is owed plus entries in use, reloaded from the pointers while the window is closed
  assign hdr_held_base  = hdr_held_q - hdr_freed_q;
  assign data_held_base = data_held_q - data_freed_q;

  always_comb begin
    hdr_owed_next  = hdr_owed_q;
    data_owed_next = data_owed_q;
    hdr_held_next  = hdr_held_base;
    data_held_next = data_held_base;
    if (hdr_grant && !consumed) begin
      hdr_owed_next = hdr_owed_q + 8'd1;
    end
    if (!hdr_grant && consumed) begin
      hdr_owed_next = hdr_owed_q - 8'd1;
    end
    if (data_grant && !(consumed && has_data)) begin
      data_owed_next = data_owed_q + 7'd1;
    end
    if (!data_grant && consumed && has_data) begin
      data_owed_next = data_owed_q - 7'd1;
    end
    if (hdr_grant && !refund) begin
      hdr_held_next = hdr_held_base + 8'd1;
    end
    if (!hdr_grant && refund) begin
      hdr_held_next = hdr_held_base - 8'd1;
    end
    if (data_grant && !(refund && has_data)) begin
      data_held_next = data_held_base + 7'd1;
    end
    if (!data_grant && refund && has_data) begin
      data_held_next = data_held_base - 7'd1;
    end
  end

  always_ff @(posedge lclk) begin
    if (!window) begin
      hdr_owed_q  <= 8'd0;
      data_owed_q <= 7'd0;
      hdr_held_q  <= hdr_wr_q + {7'd0, keep_q} - hdr_rd_q;
      data_held_q <= data_wr_q + {6'd0, keep_q} - data_rd_q;
    end else begin
      hdr_owed_q  <= hdr_owed_next;
      data_owed_q <= data_owed_next;
      hdr_held_q  <= hdr_held_next;
      data_held_q <= data_held_next;
    end
  end

  // quiet time and linkN_up
  always_ff @(posedge lclk) begin
    if (!link_active || link_up) begin
      quiet_q <= 10'd0;
    end else if (!quiet_q[9]) begin
      quiet_q <= quiet_q + 10'd1;
    end
  end

  assign up_next = link_active && enable_q && enable_confirmed_q && (link_up || quiet_q[9]);

  always_ff @(posedge lclk) begin
    link_up <= up_next && rst_n;
  end

  // dropped requests
  always_ff @(posedge lclk) begin
    if (!link_active) begin
      drops_q <= 8'd0;
    end else if ((header_flit && !accepted) || abandoned) begin
      drops_q <= drops_q + 8'd1;
    end
  end

  assign status_drops = drops_q;

endmodule
