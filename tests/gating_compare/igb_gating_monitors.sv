// ============================================================================
// igb_gating_monitors.sv
// Macro access logs and partition port watches
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Single-port macro
// ============================================================================

// An access is logged at a rising edge of the macro's own clock pin with
// ce_in high. The read data is taken 1 ps after the edge, once the model
// has updated it, so the entry holds what the next cycle reads.
module igb_gating_sp_log #(
  parameter string KIND      = "payload",
  parameter bit    GATED     = 1'b0,
  parameter int    ADDR_BITS = 8,
  parameter int    DATA_BITS = 128,
  parameter int    WORDS     = 256
) (
  input logic                 clk,
  input logic                 ce_in,
  input logic                 we_in,
  input logic [ADDR_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0] wd_in,
  input logic [DATA_BITS-1:0] rd_out,
  input logic [DATA_BITS-1:0] mem [0:WORDS-1]
);

  import igb_gating_pkg::*;

  int    side;
  string key;

  initial begin
    split_path($sformatf("%m"), side, key);
    register_macro(KIND, side, key);
  end

  // Accesses
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      longint                 cycle;
      bit                     write;
      logic [ADDR_BITS-1:0]   address;
      logic [DATA_BITS-1:0]   data;
      cycle   = core_cycle;
      write   = we_in === 1'b1;
      address = addr_in;
      data    = wd_in;
      #0.001;
      count_access(side, key, write);
      if (write) post(side, key, $sformatf("cycle %0d write %h data %h read %h", cycle, address, data, rd_out));
      else post(side, key, $sformatf("cycle %0d read %h data %h", cycle, address, rd_out));
    end else if (GATED && armed && clk === 1'b1 && scan_en !== 1'b1) begin
      fail($sformatf("%s: gated clock pin rose with ce_in %b", key, ce_in));
    end
    if (GATED && armed && clk !== 1'b1) fail($sformatf("%s: clock pin went to %b", key, clk));
  end

  // Write enable without chip enable, at every core edge
  always @(posedge core_clk) begin
    if (armed && (we_in !== 1'b0 || ce_in === 1'bx) && ce_in !== 1'b1) begin
      fail($sformatf("%s: we_in %b with ce_in %b", key, we_in, ce_in));
    end
  end

  // Contents at the end
  initial begin
    wait (dump_now);
    for (int i = 0; i < WORDS; i++) post(side, {key, " contents"}, $sformatf("word %0d %h", i, mem[i]));
  end

endmodule

// ============================================================================
// Two-clock register file
// ============================================================================

module igb_gating_rf_log #(
  parameter string KIND      = "rx_fifo",
  parameter bit    GATED     = 1'b0,
  parameter int    ADDR_BITS = 6,
  parameter int    DATA_BITS = 64,
  parameter int    WORDS     = 64
) (
  input logic                 wclk,
  input logic                 wen_in,
  input logic [ADDR_BITS-1:0] waddr_in,
  input logic [DATA_BITS-1:0] wdata_in,
  input logic [DATA_BITS-1:0] wmask_in,
  input logic                 rclk,
  input logic                 ren_in,
  input logic [ADDR_BITS-1:0] raddr_in,
  input logic [DATA_BITS-1:0] rdata_out,
  input logic [DATA_BITS-1:0] mem [0:WORDS-1]
);

  import igb_gating_pkg::*;

  int    side;
  string key;

  initial begin
    split_path($sformatf("%m"), side, key);
    register_macro(KIND, side, key);
  end

  // Write pin, timed in ps since it may run on an rx clock
  always @(posedge wclk) begin
    if (armed && wclk === 1'b1 && $isunknown(wen_in)) fail($sformatf("%s: wen_in %b", key, wen_in));
    if (wen_in === 1'b1) begin
      count_access(side, key, 1'b1);
      post(side, {key, " write"}, $sformatf("%0d ps write %h data %h mask %h",
                                           longint'($realtime * 1000.0), waddr_in, wdata_in, wmask_in));
    end else if (GATED && armed && wclk === 1'b1 && scan_en !== 1'b1) begin
      fail($sformatf("%s: gated wclk rose with wen_in %b", key, wen_in));
    end
    if (GATED && armed && wclk !== 1'b1) fail($sformatf("%s: wclk went to %b", key, wclk));
  end

  // Read pin
  always @(posedge rclk) begin
    if (armed && rclk === 1'b1 && $isunknown(ren_in)) fail($sformatf("%s: ren_in %b", key, ren_in));
    if (ren_in === 1'b1) begin
      longint               cycle;
      logic [ADDR_BITS-1:0] address;
      cycle   = core_cycle;
      address = raddr_in;
      #0.001;
      count_access(side, key, 1'b0);
      post(side, {key, " read"}, $sformatf("cycle %0d read %h data %h", cycle, address, rdata_out));
    end else if (GATED && armed && rclk === 1'b1 && scan_en !== 1'b1) begin
      fail($sformatf("%s: gated rclk rose with ren_in %b", key, ren_in));
    end
    if (GATED && armed && rclk !== 1'b1) fail($sformatf("%s: rclk went to %b", key, rclk));
  end

  // Contents at the end
  initial begin
    wait (dump_now);
    for (int i = 0; i < WORDS; i++) post(side, {key, " contents"}, $sformatf("word %0d %h", i, mem[i]));
  end

endmodule

// ============================================================================
// Partition ports
// ============================================================================

// The core-side ports of a partition, taken at every falling core edge.
// The MAC inputs, clocks and resets are the bench's own nets, shared by
// both copies, so they are left out.
module igb_gating_port_watch (
  input logic         core_clk,
  input logic         lnk_valid,
  input logic         lnk_kind,
  input logic [255:0] lnk_data,
  input logic         lnk_last,
  input logic [5:0]   lnk_bytes,
  input logic [63:0]  lnk_status,
  input logic         lnk_rsv_valid,
  input logic         lnk_rsv_class,
  input logic         lnk_rsv_config,
  input logic         lnk_ready,
  input logic [1:0]   lnk_above,
  input logic         cfg_valid,
  input logic         cfg_write,
  input logic [3:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic         cfg_rvalid,
  input logic [31:0]  cfg_rdata,
  input logic [15:0]  scan_out
);

  import igb_gating_pkg::*;

  int    side;
  string key;

  initial begin
    split_path($sformatf("%m"), side, key);
  end

  always @(negedge core_clk) begin
    post(side, key, $sformatf(
      "cycle %0d lnk %b %b %h %b %h %h rsv %b %b %b ready %b above %b cfg %b %b %h %h rdata %b %h scan %h",
      core_cycle, lnk_valid, lnk_kind, lnk_data, lnk_last, lnk_bytes, lnk_status,
      lnk_rsv_valid, lnk_rsv_class, lnk_rsv_config, lnk_ready, lnk_above,
      cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_rvalid, cfg_rdata, scan_out));
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

`define IGB_GATING_SP_BIND(MACRO, KIND, GATED, ADDR_BITS, DATA_BITS, WORDS) \
  bind MACRO igb_gating_sp_log #(KIND, GATED, ADDR_BITS, DATA_BITS, WORDS) u_gating_log ( \
    .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), \
    .rd_out (rd_out), .mem (mem));

`define IGB_GATING_RF_BIND(MACRO, KIND, GATED, ADDR_BITS, DATA_BITS, WORDS) \
  bind MACRO igb_gating_rf_log #(KIND, GATED, ADDR_BITS, DATA_BITS, WORDS) u_gating_log ( \
    .wclk (wclk), .wen_in (wen_in), .waddr_in (waddr_in), .wdata_in (wdata_in), \
    .wmask_in (wmask_in), .rclk (rclk), .ren_in (ren_in), .raddr_in (raddr_in), \
    .rdata_out (rdata_out), .mem (mem));

`define IGB_GATING_PORT_BIND(PORT) \
  bind PORT igb_gating_port_watch u_gating_watch ( \
    .core_clk (core_clk), .lnk_valid (lnk_valid), .lnk_kind (lnk_kind), .lnk_data (lnk_data), \
    .lnk_last (lnk_last), .lnk_bytes (lnk_bytes), .lnk_status (lnk_status), \
    .lnk_rsv_valid (lnk_rsv_valid), .lnk_rsv_class (lnk_rsv_class), \
    .lnk_rsv_config (lnk_rsv_config), .lnk_ready (lnk_ready), .lnk_above (lnk_above), \
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_addr (cfg_addr), \
    .cfg_wdata (cfg_wdata), .cfg_rvalid (cfg_rvalid), .cfg_rdata (cfg_rdata), \
    .scan_out (scan_out));

// release 1.0, clocked every cycle
`IGB_GATING_SP_BIND(r10_fakeram_256x128,    "payload",    1'b0, 8, 128, 256)
`IGB_GATING_SP_BIND(r10_fakeram7_64x256,    "header",     1'b0, 6, 256, 64)
`IGB_GATING_RF_BIND(r10_fakeregfile_64x64,  "rx_fifo",    1'b0, 6, 64,  64)
`IGB_GATING_RF_BIND(r10_fakeregfile_128x64, "descriptor", 1'b0, 7, 64,  128)
`IGB_GATING_PORT_BIND(r10_igb_port)

// working tree, gated pins
`IGB_GATING_SP_BIND(fakeram_256x128,        "payload",    1'b1, 8, 128, 256)
`IGB_GATING_SP_BIND(fakeram7_64x256,        "header",     1'b1, 6, 256, 64)
`IGB_GATING_RF_BIND(fakeregfile_64x64,      "rx_fifo",    1'b1, 6, 64,  64)
`IGB_GATING_RF_BIND(fakeregfile_128x64,     "descriptor", 1'b1, 7, 64,  128)
`IGB_GATING_PORT_BIND(igb_port)
