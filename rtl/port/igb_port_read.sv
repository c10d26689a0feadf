// ============================================================================
// igb_port_read.sv
// rx FIFO read control and beat pipeline on core_clk
// ============================================================================

module igb_port_read (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic [6:0]   wr_gray,
  output logic [6:0]   rd_gray,
  output logic         rd_en,
  output logic [5:0]   rd_addr,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_side,

  input  logic [2:0]   queue_count,
  input  logic         buffer_free,

  output logic         beat_valid,
  output logic         beat_flush,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_side,
  output logic [2:0]   beat_buffer
);

  localparam int BUFFERS     = 5;
  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------

  logic [6:0] wr_bin;
  logic [6:0] wr_bin_next;

  for (genvar i = 0; i < 7; i++) begin : g_wr_bin
    assign wr_bin_next[i] = ^wr_gray[6:i];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_bin <= 7'd0;
    end else begin
      wr_bin <= wr_bin_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  logic [6:0] rd_bin;
  logic [6:0] rd_bin_next;
  logic [2:0] alloc_ptr;
  logic [2:0] buffers_used;
  logic       f1_valid;
  logic [7:0] f1_side;
  logic       f1_start;
  logic       buffer_ok;
  logic       queue_ok;
  logic       issue;

  // A beat that opens a frame takes a header buffer one stage after its
  // read, so the read is held while that allocation could take the last one.
  assign f1_start    = f1_valid && f1_side[7] && !(f1_side[6] && f1_side[5] && f1_side[4:0] == 5'd0);
  assign buffer_ok   = ({1'b0, buffers_used} + {3'd0, f1_start}) < 4'(BUFFERS);
  assign queue_ok    = ({1'b0, queue_count} + {3'd0, f1_valid} + {3'd0, beat_valid}) < 4'(QUEUE_DEPTH);
  assign issue       = !rst && !flush && (rd_bin != wr_bin) && buffer_ok && queue_ok;
  assign rd_bin_next = rd_bin + {6'd0, issue};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rd_bin  <= 7'd0;
      rd_gray <= 7'd0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_en   = issue;
  assign rd_addr = rd_bin[5:0];

  // --------------------------------------------------------------------------
  // Header buffer allocation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr    <= 3'd0;
      buffers_used <= 3'd0;
    end else begin
      if (f1_start) begin
        alloc_ptr <= (alloc_ptr == 3'(BUFFERS - 1)) ? 3'd0 : alloc_ptr + 3'd1;
      end
      buffers_used <= buffers_used + {2'd0, f1_start} - {2'd0, buffer_free};
    end
  end

  // --------------------------------------------------------------------------
  // Beat pipeline
  // --------------------------------------------------------------------------

  // A flush travels behind the beats already read, so the frame tracker
  // cuts the open frame only after its last beat.
  logic f1_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid   <= 1'b0;
      f1_flush   <= 1'b0;
      beat_valid <= 1'b0;
      beat_flush <= 1'b0;
    end else begin
      f1_valid   <= issue;
      f1_flush   <= flush;
      beat_valid <= f1_valid;
      beat_flush <= f1_flush;
    end
  end

  // The sideband is taken only with a read, which the synchronized write
  // pointer qualifies, so an entry is never sampled while it is written.
  always_ff @(posedge clk) begin
    if (issue) begin
      f1_side <= rd_side;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= rd_data;
    beat_side   <= f1_side;
    beat_buffer <= alloc_ptr;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) buffers_used <= 3'(BUFFERS));
  assert property (@(posedge clk) disable iff (rst) !(buffer_free && buffers_used == 3'd0));
  assert property (@(posedge clk) disable iff (rst || flush) (wr_bin - rd_bin) <= 7'd64);

endmodule
