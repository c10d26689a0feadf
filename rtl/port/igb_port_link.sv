// ============================================================================
// igb_port_link.sv
// Header buffers, body queue and link output register
// ============================================================================

module igb_port_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] beat_data,
  input  logic         header_write,
  input  logic         header_half,
  input  logic [2:0]   header_buffer,

  input  logic         start_valid,
  input  logic [2:0]   start_buffer,
  input  logic         start_class,
  input  logic         start_trim,
  input  logic         start_config,

  input  logic         rsv_valid,
  input  logic [2:0]   rsv_buffer,
  input  logic         rsv_class,
  input  logic         rsv_config,

  input  logic         body_valid,
  input  logic [255:0] body_data,
  input  logic         body_last,
  input  logic [4:0]   body_bytes_m1,

  input  logic         cut_valid,
  input  logic [2:0]   cut_buffer,
  input  logic         runt_valid,
  input  logic [2:0]   runt_buffer,

  input  logic         hcrc_valid,
  input  logic [2:0]   hcrc_buffer,
  input  logic [31:0]  hcrc,

  input  logic         done_valid,
  input  logic [2:0]   done_buffer,
  input  logic [13:0]  done_length,
  input  logic         done_mac_error,
  input  logic         done_fcs_error,

  output logic [2:0]   queue_count,
  output logic         buffer_free,

  output logic         lnk_valid,
  output logic         lnk_kind,
  output logic [255:0] lnk_data,
  output logic         lnk_last,
  output logic [5:0]   lnk_bytes,
  output logic [63:0]  lnk_status,
  output logic         lnk_rsv_valid,
  output logic         lnk_rsv_class,
  output logic         lnk_rsv_config,
  input  logic         lnk_ready
);

  localparam int BUFFERS     = 5;
  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Header buffers
  // --------------------------------------------------------------------------

  logic [255:0] header [BUFFERS][2];

  for (genvar b = 0; b < BUFFERS; b++) begin : g_header
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic [255:0] half;

      igb_clock_gate u_gate (
        .clk       (clk),
        .enable    (header_write && header_buffer == 3'(b) && header_half == h[0]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half <= beat_data;
      end

      assign header[b][h] = half;
    end
  end

  // --------------------------------------------------------------------------
  // Frame status
  // --------------------------------------------------------------------------

  logic        st_class   [BUFFERS];
  logic        st_trim    [BUFFERS];
  logic        st_config  [BUFFERS];
  logic        st_fcs     [BUFFERS];
  logic        st_mac     [BUFFERS];
  logic        st_cut     [BUFFERS];
  logic [13:0] st_length  [BUFFERS];
  logic [31:0] st_hcrc    [BUFFERS];
  logic        st_done    [BUFFERS];
  logic        st_reserved[BUFFERS];
  logic        st_sent    [BUFFERS];

  logic [2:0]  head;
  logic        handover;
  logic        release_head;
  logic        head_rsv;
  logic [2:0]  popped_buffer;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_status
    always_ff @(posedge clk) begin
      if (start_valid && start_buffer == 3'(b)) begin
        st_class[b]  <= start_class;
        st_trim[b]   <= start_trim;
        st_config[b] <= start_config;
        st_fcs[b]    <= 1'b0;
        st_mac[b]    <= 1'b0;
        st_cut[b]    <= 1'b0;
        st_length[b] <= 14'd0;
      end else if (done_valid && done_buffer == 3'(b)) begin
        st_fcs[b]    <= done_fcs_error;
        st_mac[b]    <= done_mac_error;
        st_length[b] <= done_length;
      end else if (cut_valid && cut_buffer == 3'(b)) begin
        st_cut[b]    <= 1'b1;
      end
    end
  end

  // Each header CRC loads once a frame, behind a gate of its own.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_hcrc
    logic        hcrc_clk;
    logic [31:0] value;

    igb_clock_gate u_gate (
      .clk       (clk),
      .enable    (hcrc_valid && hcrc_buffer == 3'(b)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (hcrc_clk)
    );

    always_ff @(posedge hcrc_clk) begin
      value <= hcrc;
    end

    assign st_hcrc[b] = value;
  end

  // Flags restart when the buffer is released, before it is allocated again.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_flags
    always_ff @(posedge clk) begin
      if (rst || (release_head && head == 3'(b))) begin
        st_done[b]     <= 1'b0;
        st_reserved[b] <= 1'b0;
        st_sent[b]     <= 1'b0;
      end else begin
        if ((done_valid && done_buffer == 3'(b)) ||
            (cut_valid && cut_buffer == 3'(b)) ||
            (runt_valid && runt_buffer == 3'(b))) begin
          st_done[b] <= 1'b1;
        end
        if (rsv_valid && rsv_buffer == 3'(b)) begin
          st_reserved[b] <= 1'b1;
        end
        if (handover && head_rsv && popped_buffer == 3'(b)) begin
          st_sent[b] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Body queue
  // --------------------------------------------------------------------------

  // Reservations share the queue with body beats to keep their order on the
  // link, so a reservation never leaves beside the previous frame's beats.
  logic [255:0] q_data   [QUEUE_DEPTH];
  logic         q_rsv    [QUEUE_DEPTH];
  logic         q_last   [QUEUE_DEPTH];
  logic [4:0]   q_bytes  [QUEUE_DEPTH];
  logic         q_class  [QUEUE_DEPTH];
  logic         q_config [QUEUE_DEPTH];
  logic [2:0]   q_buffer [QUEUE_DEPTH];

  logic [1:0] q_wr;
  logic [1:0] q_rd;
  logic       push;
  logic       pop;

  assign push = rsv_valid || body_valid;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;
    logic entry_write;

    assign entry_write = push && q_wr == 2'(e);

    igb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [255:0] entry_data;
    logic         entry_rsv;
    logic         entry_last;
    logic [4:0]   entry_bytes;
    logic         entry_class;
    logic         entry_config;
    logic [2:0]   entry_buffer;

    always_ff @(posedge entry_clk) begin
      entry_data   <= body_data;
      entry_rsv    <= rsv_valid;
      entry_last   <= body_last;
      entry_bytes  <= body_bytes_m1;
      entry_class  <= rsv_class;
      entry_config <= rsv_config;
      entry_buffer <= rsv_buffer;
    end

    assign q_data[e]   = entry_data;
    assign q_rsv[e]    = entry_rsv;
    assign q_last[e]   = entry_last;
    assign q_bytes[e]  = entry_bytes;
    assign q_class[e]  = entry_class;
    assign q_config[e] = entry_config;
    assign q_buffer[e] = entry_buffer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr        <= 2'd0;
      q_rd        <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      q_wr        <= q_wr + {1'b0, push};
      q_rd        <= q_rd + {1'b0, pop};
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // --------------------------------------------------------------------------
  // Link arbitration
  // --------------------------------------------------------------------------

  logic second_beat;
  logic head_ready;
  logic body_left;
  logic head_silent;
  logic q_nonempty;
  logic pick_first;
  logic pick_second;
  logic pick_body;

  logic         head_done;
  logic         head_reserved;
  logic         head_sent;
  logic [31:0]  head_crc;
  logic [19:0]  head_flags;
  logic [255:0] head_first;
  logic [255:0] head_second;

  // oldest buffer
  always_comb begin
    head_done     = 1'b0;
    head_reserved = 1'b0;
    head_sent     = 1'b0;
    head_crc      = 32'd0;
    head_flags    = 20'd0;
    head_first    = 256'd0;
    head_second   = 256'd0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (head == 3'(b)) begin
        head_done     = st_done[b];
        head_reserved = st_reserved[b];
        head_sent     = st_sent[b];
        head_crc      = st_hcrc[b];
        head_flags    = {st_config[b], st_cut[b], st_mac[b], st_fcs[b],
                         st_trim[b], st_class[b], st_length[b]};
        head_first    = header[b][0];
        head_second   = header[b][1];
      end
    end
  end

  assign q_nonempty  = queue_count != 3'd0;
  assign head_rsv    = q_nonempty && q_rsv[q_rd];
  assign body_left   = q_nonempty && !q_rsv[q_rd] && q_buffer[q_rd] == head;
  assign head_ready  = head_done && head_reserved && head_sent && !body_left;
  assign head_silent = head_done && !head_reserved && !second_beat;

  // A header waits until its reservation and its own body beats have left,
  // and its two beats go out back to back. A reservation waiting in the queue
  // leaves beside a header beat or alone, never beside a body beat.
  assign pick_second = second_beat;
  assign pick_first  = !second_beat && head_ready;
  assign pick_body   = !second_beat && !head_ready && q_nonempty && !head_rsv;

  assign pop           = handover && (pick_body || head_rsv);
  assign popped_buffer = q_buffer[q_rd];
  assign release_head  = (handover && pick_second) || head_silent;
  assign buffer_free   = release_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
      head        <= 3'd0;
    end else begin
      if (handover) begin
        second_beat <= pick_first;
      end
      if (release_head) begin
        head <= (head == 3'(BUFFERS - 1)) ? 3'd0 : head + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next link beat
  // --------------------------------------------------------------------------

  // An item is {valid, kind, last, bytes, status CRC, status flags,
  // rsv_valid, rsv_class, rsv_config, data}.
  localparam int ITEM = 320;

  logic [ITEM-1:0] next_item;
  logic            next_busy;
  logic [255:0]    next_data;
  logic [5:0]      next_bytes;

  assign next_data  = pick_first  ? head_first   :
                      pick_second ? head_second  :
                      pick_body   ? q_data[q_rd] : 256'd0;
  assign next_bytes = (pick_first || pick_second) ? 6'd32 :
                      pick_body                   ? {1'b0, q_bytes[q_rd]} + 6'd1 : 6'd0;

  assign next_item = {pick_first || pick_second || pick_body,
                      pick_first || pick_second,
                      pick_second || (pick_body && q_last[q_rd]),
                      next_bytes,
                      pick_second ? head_crc   : 32'd0,
                      pick_second ? head_flags : 20'd0,
                      head_rsv,
                      head_rsv && q_class[q_rd],
                      head_rsv && q_config[q_rd],
                      next_data};
  assign next_busy = pick_first || pick_second || pick_body || head_rsv;

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------

  // The arbiter hands over an item whenever the skid register is empty, so
  // lnk_ready reaches only the enables of these two registers. An item that
  // meets a held output waits in the skid register.
  logic [ITEM-1:0] out_item;
  logic [ITEM-1:0] skid_item;
  logic            skid_valid;
  logic            out_busy;
  logic            move;
  logic            skid_load;
  logic            out_clk;
  logic            skid_clk;

  assign out_busy  = lnk_valid || lnk_rsv_valid;
  assign move      = lnk_ready || !out_busy;
  assign handover  = !skid_valid;
  assign skid_load = !move && !skid_valid && next_busy;

  igb_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (move),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  igb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_item <= '0;
    end else begin
      out_item <= skid_valid ? skid_item : next_item;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_item <= next_item;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  assign lnk_valid      = out_item[319];
  assign lnk_kind       = out_item[318];
  assign lnk_last       = out_item[317];
  assign lnk_bytes      = out_item[316:311];
  assign lnk_status     = {out_item[310:279], 12'd0, out_item[278:259]};
  assign lnk_rsv_valid  = out_item[258];
  assign lnk_rsv_class  = out_item[257];
  assign lnk_rsv_config = out_item[256];
  assign lnk_data       = out_item[255:0];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !(push && queue_count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (rst) !(rsv_valid && body_valid));
  assert property (@(posedge clk) disable iff (rst) (lnk_valid && !lnk_ready) |=> $stable(lnk_data));
  assert property (@(posedge clk) disable iff (rst) (lnk_rsv_valid && !lnk_ready) |=> lnk_rsv_valid);
  assert property (@(posedge clk) disable iff (rst) skid_valid |-> out_busy);

endmodule
