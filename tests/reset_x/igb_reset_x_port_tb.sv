// ============================================================================
// igb_reset_x_port_tb.sv
// Unknown control outputs of igb_port after reset
// ============================================================================

`timescale 1ns/1ps

module igb_reset_x_port_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.8889;
  localparam real RX_PERIOD    = 1.28;
  localparam real RX_PHASE     = 0.137;
  localparam real RESET_LENGTH = 41.0;
  localparam int  CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RX_PHASE);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         rx_rst_n   = 1'b0;
  logic         mac_valid  = 1'b0;
  logic [255:0] mac_data   = '0;
  logic         mac_sop    = 1'b0;
  logic         mac_eop    = 1'b0;
  logic [5:0]   mac_bytes  = 6'd32;
  logic         mac_error  = 1'b0;
  logic         lnk_ready  = 1'b1;
  logic [1:0]   lnk_above  = 2'b00;
  logic         cfg_valid  = 1'b0;
  logic         cfg_write  = 1'b0;
  logic [3:0]   cfg_addr   = 4'd0;
  logic [31:0]  cfg_wdata  = '0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         lnk_valid;
  logic         lnk_kind;
  logic [255:0] lnk_data;
  logic         lnk_last;
  logic [5:0]   lnk_bytes;
  logic [63:0]  lnk_status;
  logic         lnk_rsv_valid;
  logic         lnk_rsv_class;
  logic         lnk_rsv_config;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  igb_port u_dut (
    .core_clk       (core_clk),
    .rx_clk         (rx_clk),
    .core_rst_n     (core_rst_n),
    .rx_rst_n       (rx_rst_n),
    .mac_valid      (mac_valid),
    .mac_data       (mac_data),
    .mac_sop        (mac_sop),
    .mac_eop        (mac_eop),
    .mac_bytes      (mac_bytes),
    .mac_error      (mac_error),
    .lnk_valid      (lnk_valid),
    .lnk_kind       (lnk_kind),
    .lnk_data       (lnk_data),
    .lnk_last       (lnk_last),
    .lnk_bytes      (lnk_bytes),
    .lnk_status     (lnk_status),
    .lnk_rsv_valid  (lnk_rsv_valid),
    .lnk_rsv_class  (lnk_rsv_class),
    .lnk_rsv_config (lnk_rsv_config),
    .lnk_ready      (lnk_ready),
    .lnk_above      (lnk_above),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every register starts unknown and both resets are asserted from time 0
  // for their minimum length, then released together.
  logic checking = 1'b0;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    checking   = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle from every change.
  // With the MAC idle and no register access, no valid may rise.
  int checked = 0;
  int faults  = 0;

  task automatic report(input string name, input logic [255:0] value);
    faults++;
    if (faults <= 20) begin
      $error("reset-x: %s is %0h in core cycle %0d after release", name, value, checked);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(lnk_valid))      report("lnk_valid", lnk_valid);
      if ($isunknown(lnk_kind))       report("lnk_kind", lnk_kind);
      if ($isunknown(lnk_last))       report("lnk_last", lnk_last);
      if ($isunknown(lnk_rsv_valid))  report("lnk_rsv_valid", lnk_rsv_valid);
      if ($isunknown(lnk_rsv_class))  report("lnk_rsv_class", lnk_rsv_class);
      if ($isunknown(lnk_rsv_config)) report("lnk_rsv_config", lnk_rsv_config);
      if ($isunknown(cfg_rvalid))     report("cfg_rvalid", cfg_rvalid);
      if (lnk_valid === 1'b1) begin
        if ($isunknown(lnk_data))     report("lnk_data", lnk_data);
        if ($isunknown(lnk_bytes))    report("lnk_bytes", lnk_bytes);
        if ($isunknown(lnk_status))   report("lnk_status", lnk_status);
        report("lnk_valid without traffic", lnk_valid);
      end
      if (cfg_rvalid === 1'b1) begin
        if ($isunknown(cfg_rdata))    report("cfg_rdata", cfg_rdata);
        report("cfg_rvalid without access", cfg_rvalid);
      end
      if (lnk_rsv_valid === 1'b1)     report("lnk_rsv_valid without traffic", lnk_rsv_valid);
      checked++;
      if (checked == CHECK_CYCLES) begin
        if (faults == 0) begin
          $display("RESET-X PASS igb_port: %0d core cycles after release checked", checked);
        end else begin
          $error("reset-x: %0d faults in %0d core cycles", faults, checked);
          $display("RESET-X FAIL igb_port");
        end
        $finish;
      end
    end
  end

endmodule
