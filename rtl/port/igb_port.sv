// ============================================================================
// igb_port.sv
// Port partition: MAC receive to link
// ============================================================================

module igb_port (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,

  // MAC receive
  input  logic         mac_valid,
  input  logic [255:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [5:0]   mac_bytes,
  input  logic         mac_error,

  // link to the top
  output logic         lnk_valid,
  output logic         lnk_kind,
  output logic [255:0] lnk_data,
  output logic         lnk_last,
  output logic [5:0]   lnk_bytes,
  output logic [63:0]  lnk_status,
  output logic         lnk_rsv_valid,
  output logic         lnk_rsv_class,
  output logic         lnk_rsv_config,
  input  logic         lnk_ready,
  input  logic [1:0]   lnk_above,

  // register bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
