// ============================================================================
// igb_top.sv
// Ingress buffer top: partitions, payload, admission, egress
// ============================================================================

module igb_top #(
  parameter int PAYLOAD_BANKS = 16
) (
  input  logic         core_clk,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_clk_2,
  input  logic         rx_clk_3,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         rx_rst_n_2,
  input  logic         rx_rst_n_3,

  // MAC receive
  input  logic         mac0_valid,
  input  logic [255:0] mac0_data,
  input  logic         mac0_sop,
  input  logic         mac0_eop,
  input  logic [5:0]   mac0_bytes,
  input  logic         mac0_error,
  input  logic         mac1_valid,
  input  logic [255:0] mac1_data,
  input  logic         mac1_sop,
  input  logic         mac1_eop,
  input  logic [5:0]   mac1_bytes,
  input  logic         mac1_error,
  input  logic         mac2_valid,
  input  logic [255:0] mac2_data,
  input  logic         mac2_sop,
  input  logic         mac2_eop,
  input  logic [5:0]   mac2_bytes,
  input  logic         mac2_error,
  input  logic         mac3_valid,
  input  logic [255:0] mac3_data,
  input  logic         mac3_sop,
  input  logic         mac3_eop,
  input  logic [5:0]   mac3_bytes,
  input  logic         mac3_error,

  // fabric egress and credit return
  output logic         fab_tx_valid,
  output logic [1:0]   fab_tx_kind,
  output logic [2:0]   fab_tx_queue,
  output logic [511:0] fab_tx_data,
  output logic [63:0]  fab_tx_info,
  input  logic         fab_credit_valid,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out
);

endmodule
