// ============================================================================
// igb_sync.sv
// Two-flop synchronizer for a signal from another clock
// ============================================================================

module igb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset on purpose: the crossing check wants each first stage fed by the
  // foreign signal alone. Reset lengths cover the two cycles of flushing.
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage1   <= async_in;
    sync_out <= stage1;
  end

endmodule
