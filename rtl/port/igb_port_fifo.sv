// ============================================================================
// igb_port_fifo.sv
// Two-clock rx FIFO storage, 64 beats with sideband
// ============================================================================

module igb_port_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_side,

  input  logic         rd_clk,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_side,

  input  logic         scan_en
);

  // --------------------------------------------------------------------------
  // Beat data, four macros side by side
  // --------------------------------------------------------------------------

  // Each macro clock pin has a gate of its own beside it, opened by the
  // pin's own enable, so that the macro sees no edge on an idle cycle. The
  // macros have no reset, so the gates do not open in reset.
  for (genvar m = 0; m < 4; m++) begin : g_ram
    logic write_clk;
    logic read_clk;

    igb_clock_gate u_write_gate (
      .clk       (wr_clk),
      .enable    (wr_en),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    igb_clock_gate u_read_gate (
      .clk       (rd_clk),
      .enable    (rd_en),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    igb_ram_rf64 u_ram (
      .wr_clk  (write_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*m +: 64]),
      .rd_clk  (read_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Sideband flops
  // --------------------------------------------------------------------------

  // The flops are written on wr_clk and read on rd_clk through a plain mux.
  // The read side selects an entry only after the write pointer that covers
  // it has crossed, so the entry is stable when it is read.
  logic [7:0] side [64];

  for (genvar e = 0; e < 64; e++) begin : g_side
    logic entry_clk;

    igb_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_en && (wr_addr == 6'(e))),
      .rst       (wr_rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [7:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= wr_side;
    end

    assign side[e] = entry;
  end

  assign rd_side = side[rd_addr];

endmodule
