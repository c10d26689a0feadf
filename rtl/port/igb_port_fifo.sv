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

  for (genvar m = 0; m < 4; m++) begin : g_ram
    igb_ram_rf64 u_ram (
      .wr_clk  (wr_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*m +: 64]),
      .rd_clk  (rd_clk),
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
