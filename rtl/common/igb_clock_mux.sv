// ============================================================================
// igb_clock_mux.sv
// Functional or scan clock select at a clock root
// ============================================================================

module igb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in each mode, so a plain mux cell serves
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (scan_mode_n),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
