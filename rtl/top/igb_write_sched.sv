// ============================================================================
// igb_write_sched.sv
// Body-cell write placement against the registered grant
// ============================================================================

module igb_write_sched #(
  parameter int PAIRS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // requests, one per partition
  input  logic [3:0]            write_valid,
  input  logic [3:0]            write_class,
  input  logic [3:0][255:0]     write_data,
  output logic [3:0]            write_placed,

  // tails of the eight FIFOs
  input  logic [7:0][9:0]       fifo_tail,

  // pairs read by the registered grant
  input  logic [PAIRS-1:0]      read_pairs,

  // placements to the payload banks
  output logic [PAIRS-1:0]      place_valid,
  output logic [PAIRS-1:0][7:0] place_row,
  output logic [PAIRS-1:0][3:0] place_select,

  // pairs of writes left waiting, to the grant loop
  output logic [PAIRS-1:0]      bank_busy
);

  // ==========================================================================
  // Targets
  // ==========================================================================

  logic [3:0][3:0]       target_pair;
  logic [3:0][PAIRS-1:0] target_mask;
  logic [3:0][7:0]       target_row;
  logic [3:0]            read_conflict;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [9:0] tail;
      tail           = fifo_tail[2 * p + int'(write_class[p])];
      target_pair[p] = tail[3:0];
      target_row[p]  = {3'(2 * p + int'(write_class[p])), tail[8:4]};
      for (int j = 0; j < PAIRS; j++) begin
        target_mask[p][j] = tail[3:0] == 4'(j);
      end
      read_conflict[p] = |(target_mask[p] & read_pairs);
    end
  end

  // ==========================================================================
  // Pair arbitration
  // ==========================================================================

  // A held write goes ahead of a new one, the one with more yields first,
  // so a write whose busy bit the grant loop has seen never loses its pair
  // to another write. Equal writes take turns by partition.
  logic [1:0]      first;
  logic [3:0]      held;
  logic [3:0][1:0] yields;
  logic [3:0][1:0] standing;
  logic [3:0]      wins;
  logic [3:0]      forced;
  logic [3:0]      yield;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (!held[p]) begin
        standing[p] = 2'd0;
      end else begin
        standing[p] = 2'd1 + yields[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [1:0] rank_p;
      rank_p  = 2'(p) - first;
      wins[p] = write_valid[p];
      for (int o = 0; o < 4; o++) begin
        logic [1:0] rank_o;
        logic       ahead;
        rank_o = 2'(o) - first;
        ahead  = (standing[o] > standing[p]) | ((standing[o] == standing[p]) & (rank_o < rank_p));
        if ((o != p) & write_valid[o] & (target_pair[o] == target_pair[p]) & ahead) begin
          wins[p] = 1'b0;
        end
      end
    end
  end

  // The grant made one cycle before a second yield could not see the busy
  // bit, but every later one has, so the write then goes without looking.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      forced[p]       = held[p] & (yields[p] == 2'd2);
      write_placed[p] = wins[p] & (forced[p] | !read_conflict[p]);
      yield[p]        = wins[p] & !forced[p] & read_conflict[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= 2'd0;
      held   <= '0;
      yields <= '0;
    end else begin
      first <= first + 2'd1;
      for (int p = 0; p < 4; p++) begin
        held[p] <= write_valid[p] & !write_placed[p];
        if (!write_valid[p] | write_placed[p]) begin
          yields[p] <= 2'd0;
        end else if (yield[p]) begin
          yields[p] <= yields[p] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      place_valid[j] = 1'b0;
      place_row[j]   = '0;
      for (int p = 0; p < 4; p++) begin
        if (write_placed[p] & target_mask[p][j]) begin
          place_valid[j] = 1'b1;
          place_row[j]   = target_row[p];
        end
      end
    end
  end

  // The data select follows the pair's winner, whether it is placed or
  // yields, so that it does not wait for the read conflict. A yielding
  // winner's data reaches the pair's write register, and no write uses it.
  always_comb begin
    for (int j = 0; j < PAIRS; j++) begin
      for (int p = 0; p < 4; p++) begin
        place_select[j][p] = wins[p] & target_mask[p][j];
      end
    end
  end

  // ==========================================================================
  // Busy pairs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= '0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        logic busy;
        busy = 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (yield[p] & target_mask[p][j]) begin
            busy = 1'b1;
          end
        end
        bank_busy[j] <= busy;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A write that yields a second time must go in the next cycle, so it
  // waits at most two cycles for reads.
  for (genvar p = 0; p < 4; p++) begin : g_check
    logic second_yield;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_yield <= 1'b0;
      end else begin
        second_yield <= yield[p] & (yields[p] == 2'd1);
      end
    end

    assert property (@(posedge clk) disable iff (rst)
      !(yield[p] & (yields[p] == 2'd2)))
      else $error("write of partition %0d yielded to a read three times", p);

    assert property (@(posedge clk) disable iff (rst)
      !(second_yield & !write_placed[p]))
      else $error("write of partition %0d not placed after two yields", p);
  end

endmodule
