// ============================================================================
// igb_port_rx.sv
// MAC capture, SOP check and rx FIFO write control
// ============================================================================

module igb_port_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         core_up,

  input  logic         mac_valid,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_error,

  input  logic [6:0]   rd_gray,
  output logic [6:0]   wr_gray,
  output logic         wr_en,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic [7:0]   wr_side,
  output logic [31:0]  drop_gray
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_bytes;
  logic         beat_error;

  // The capture and the drop count reset with the core side alone, so a
  // frame that arrives while the MAC side is in reset is still counted.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= mac_data;
    beat_sop   <= mac_sop;
    beat_eop   <= mac_eop;
    beat_bytes <= mac_bytes;
    beat_error <= mac_error;
  end

  // --------------------------------------------------------------------------
  // Fill level
  // --------------------------------------------------------------------------

  logic       ready_early;
  logic       ready;
  logic [6:0] wr_bin;
  logic [6:0] rd_bin;
  logic [6:0] rd_bin_next;
  logic [6:0] used;
  logic       room_for_frame;
  logic       last_free;

  for (genvar i = 0; i < 7; i++) begin : g_rd_bin
    assign rd_bin_next[i] = ^rd_gray[6:i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_early <= 1'b0;
      ready       <= 1'b0;
      rd_bin      <= 7'd0;
    end else begin
      ready_early <= core_up;
      ready       <= ready_early;
      rd_bin      <= rd_bin_next;
    end
  end

  assign used           = wr_bin - rd_bin;
  assign room_for_frame = used <= 7'd56;
  assign last_free      = used == 7'd63;

  // --------------------------------------------------------------------------
  // Frame tracking and SOP check
  // --------------------------------------------------------------------------

  // Each entry's sideband is {sop, eop, error, bytes - 1}, and a cut is
  // written as the code {1, 1, 1, 0}. A one-beat frame is a runt whose length
  // is never used, so it is written with bytes - 1 = 31 and never reads as a
  // cut.
  localparam logic [7:0] CUT_CODE = 8'b1110_0000;

  logic       in_frame;
  logic [8:0] beat_index;
  logic       long_cut;
  logic       write;
  logic [7:0] side;
  logic       frame_next;
  logic [8:0] index_next;
  logic       drop;

  assign long_cut = (beat_index == 9'd511) && (!beat_eop || beat_bytes[5]);

  always_comb begin
    write      = 1'b0;
    side       = {1'b0, beat_eop, beat_eop & beat_error, 5'd31};
    frame_next = in_frame;
    index_next = beat_index;
    drop       = 1'b0;

    if (beat_valid && beat_sop) begin
      if (ready && room_for_frame) begin
        write      = 1'b1;
        side       = {1'b1, beat_eop, beat_eop & beat_error, 5'd31};
        frame_next = !beat_eop;
        index_next = 9'd1;
      end else begin
        drop       = 1'b1;
        write      = in_frame;
        side       = CUT_CODE;
        frame_next = 1'b0;
      end
    end else if (beat_valid && in_frame) begin
      write      = 1'b1;
      index_next = beat_index + 9'd1;
      if ((last_free && !beat_eop) || long_cut) begin
        side       = CUT_CODE;
        frame_next = 1'b0;
      end else begin
        if (beat_eop) begin
          side[4:0] = 5'(beat_bytes - 6'd1);
        end
        frame_next = !beat_eop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame   <= 1'b0;
      beat_index <= 9'd0;
    end else begin
      in_frame   <= frame_next;
      beat_index <= index_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [6:0] wr_bin_next;

  assign wr_bin_next = wr_bin + {6'd0, write};

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bin  <= 7'd0;
      wr_gray <= 7'd0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign wr_en   = write;
  assign wr_addr = wr_bin[5:0];
  assign wr_data = beat_data;
  assign wr_side = side;

  // --------------------------------------------------------------------------
  // Drop count
  // --------------------------------------------------------------------------

  // The whole count crosses, so that drops held while core_clk is stopped
  // are counted in full once it starts.
  logic [31:0] drop_bin;
  logic [31:0] drop_bin_next;

  assign drop_bin_next = drop_bin + {31'd0, drop};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drop_bin  <= 32'd0;
      drop_gray <= 32'd0;
    end else begin
      drop_bin  <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The frame in progress always leaves one entry for its EOP or its cut.
  assert property (@(posedge clk) disable iff (rst) write |-> used != 7'd64);
  assert property (@(posedge clk) disable iff (rst) in_frame |-> used != 7'd64);

endmodule
