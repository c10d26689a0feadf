// ============================================================================
// igb_clock_gate.sv
// Integrated clock gate on the kit's ICG cell
// ============================================================================

module igb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens while its domain is in reset, so that gated registers
  // take their synchronous reset too.
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
