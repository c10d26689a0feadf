// ============================================================================
// igb_fifo_ctrl.sv
// Body FIFO tails, fill levels and thresholds
// ============================================================================

module igb_fifo_ctrl #(
  parameter int PAIRS = 8
) (
  input  logic            clk,
  input  logic            rst,

  // placed body cells, one per partition
  input  logic [3:0]      write_placed,
  input  logic [3:0]      write_class,

  // heads from the grant loop
  input  logic [7:0][9:0] fifo_head,

  // thresholds and descriptor use
  input  logic [8:0]      threshold_0,
  input  logic [8:0]      threshold_1,
  input  logic [7:0]      queue_high,

  output logic [7:0][9:0] fifo_tail,
  output logic [7:0]      fifo_full,
  output logic [3:0][1:0] lnk_above
);

  // Cell pointers are {lap, row[4:0], pair[3:0]}.
  localparam int FIFO_CELLS = 32 * PAIRS;

  function automatic logic [9:0] next_cell(input logic [9:0] position);
    logic [9:0] result;
    result = position;
    if (position[3:0] == 4'(PAIRS - 1)) begin
      result[3:0] = 4'd0;
      result[9:4] = position[9:4] + 6'd1;
    end else begin
      result[3:0] = position[3:0] + 4'd1;
    end
    return result;
  endfunction

  function automatic logic [9:0] linear(input logic [9:0] position);
    return 10'(position[8:4]) * 10'(PAIRS) + 10'(position[3:0]);
  endfunction

  // ==========================================================================
  // Tails
  // ==========================================================================

  logic [7:0] advance;

  always_comb begin
    advance = '0;
    for (int p = 0; p < 4; p++) begin
      if (write_placed[p]) begin
        advance[2 * p + int'(write_class[p])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_tail <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (advance[q]) begin
          fifo_tail[q] <= next_cell(fifo_tail[q]);
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      fifo_full[q] = (fifo_tail[q][8:0] == fifo_head[q][8:0]) & (fifo_tail[q][9] != fifo_head[q][9]);
    end
  end

  // ==========================================================================
  // Fill level and threshold
  // ==========================================================================

  // The level is registered ahead of the compare, so lnk_above trails the
  // pointers by two cycles.
  logic [7:0][9:0] level;

  always_ff @(posedge clk) begin
    if (rst) begin
      level     <= '0;
      lnk_above <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        logic [9:0] difference;
        difference = linear(fifo_tail[q]) - linear(fifo_head[q]);
        if (fifo_tail[q][9] != fifo_head[q][9]) begin
          difference = difference + 10'(FIFO_CELLS);
        end
        level[q] <= difference;
      end
      for (int p = 0; p < 4; p++) begin
        lnk_above[p][0] <= (level[2 * p] > 10'(threshold_0)) | queue_high[2 * p];
        lnk_above[p][1] <= (level[2 * p + 1] > 10'(threshold_1)) | queue_high[2 * p + 1];
      end
    end
  end

endmodule
