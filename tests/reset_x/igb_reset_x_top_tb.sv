// ============================================================================
// igb_reset_x_top_tb.sv
// Unknown control outputs of igb_top after reset
// ============================================================================

`timescale 1ns/1ps

module igb_reset_x_top_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.8889;
  localparam real SCAN_PERIOD  = 10.0;
  localparam real RESET_LENGTH = 41.0;
  localparam int  CHECK_CYCLES = 400;

  // rx clocks a few ps apart and out of phase, as four MACs would be
  real rx_period [4] = '{1.280, 1.284, 1.276, 1.286};
  real rx_phase  [4] = '{0.137, 0.491, 0.823, 1.069};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #(rx_phase[n]);
      forever #(rx_period[n] / 2.0) rx_clk[n] = ~rx_clk[n];
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic         mac_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [255:0] mac_data = '0;
  logic         mac_sop = 1'b0;
  logic         mac_eop = 1'b0;
  logic [5:0]   mac_bytes = 6'd32;
  logic         mac_error = 1'b0;
  logic         fab_credit_valid = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [87:0]  scan_in = '0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         fab_tx_valid;
  logic [1:0]   fab_tx_kind;
  logic [2:0]   fab_tx_queue;
  logic [511:0] fab_tx_data;
  logic [63:0]  fab_tx_info;
  logic [87:0]  scan_out;

  igb_top u_dut (
    .core_clk         (core_clk),
    .rx_clk_0         (rx_clk[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_clk_3         (rx_clk[3]),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .mac0_valid       (mac_valid[0]),
    .mac0_data        (mac_data),
    .mac0_sop         (mac_sop),
    .mac0_eop         (mac_eop),
    .mac0_bytes       (mac_bytes),
    .mac0_error       (mac_error),
    .mac1_valid       (mac_valid[1]),
    .mac1_data        (mac_data),
    .mac1_sop         (mac_sop),
    .mac1_eop         (mac_eop),
    .mac1_bytes       (mac_bytes),
    .mac1_error       (mac_error),
    .mac2_valid       (mac_valid[2]),
    .mac2_data        (mac_data),
    .mac2_sop         (mac_sop),
    .mac2_eop         (mac_eop),
    .mac2_bytes       (mac_bytes),
    .mac2_error       (mac_error),
    .mac3_valid       (mac_valid[3]),
    .mac3_data        (mac_data),
    .mac3_sop         (mac_sop),
    .mac3_eop         (mac_eop),
    .mac3_bytes       (mac_bytes),
    .mac3_error       (mac_error),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_kind      (fab_tx_kind),
    .fab_tx_queue     (fab_tx_queue),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_info      (fab_tx_info),
    .fab_credit_valid (fab_credit_valid),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Every register starts unknown and the resets are asserted from time 0
  // for their minimum length, all released together.
  logic checking = 1'b0;

  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    rx_rst_n   = '{1'b1, 1'b1, 1'b1, 1'b1};
    checking   = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle from every change.
  int checked = 0;
  int faults  = 0;

  task automatic report(input string name, input logic [511:0] value);
    faults++;
    if (faults <= 20) begin
      $error("reset-x: %s is %0h in core cycle %0d after release", name, value, checked);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(fab_tx_valid)) report("fab_tx_valid", fab_tx_valid);
      if ($isunknown(fab_tx_kind))  report("fab_tx_kind", fab_tx_kind);
      if ($isunknown(fab_tx_queue)) report("fab_tx_queue", fab_tx_queue);
      if (fab_tx_valid === 1'b1) begin
        if ($isunknown(fab_tx_data)) report("fab_tx_data", fab_tx_data);
        if ($isunknown(fab_tx_info)) report("fab_tx_info", fab_tx_info);
        report("fab_tx_valid without traffic", fab_tx_valid);
      end
      checked++;
      if (checked == CHECK_CYCLES) begin
        if (faults == 0) begin
          $display("RESET-X PASS igb_top: %0d core cycles after release checked", checked);
        end else begin
          $error("reset-x: %0d faults in %0d core cycles", faults, checked);
          $display("RESET-X FAIL igb_top");
        end
        $finish;
      end
    end
  end

endmodule
