// ============================================================================
// igb_payload.sv
// Payload banks, write crossbar and read pair select
// ============================================================================

module igb_payload #(
  parameter int PAIRS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // registered grant: cells 0 and 1 of a body flit
  input  logic                  read_valid,
  input  logic [PAIRS-1:0]      read_pair0,
  input  logic [7:0]            read_row0,
  input  logic [PAIRS-1:0]      read_pair1,
  input  logic [7:0]            read_row1,

  // placements from the write scheduler, and the partitions' write data
  input  logic [PAIRS-1:0]      place_valid,
  input  logic [PAIRS-1:0][7:0] place_row,
  input  logic [PAIRS-1:0][3:0] place_select,
  input  logic [3:0][255:0]     write_data,

  // selected cells, in the cycle after the macro access
  output logic [255:0]          cell0,
  output logic [255:0]          cell1
);

  // ==========================================================================
  // Address stage
  // ==========================================================================

  logic [PAIRS-1:0]      bank_enable;
  logic [PAIRS-1:0]      bank_write;
  logic [PAIRS-1:0][7:0] bank_address;
  logic [PAIRS-1:0]      access_pair0;
  logic [PAIRS-1:0]      access_pair1;
  logic [PAIRS-1:0]      output_pair0;
  logic [PAIRS-1:0]      output_pair1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable  <= '0;
      bank_write   <= '0;
      bank_address <= '0;
      access_pair0 <= '0;
      access_pair1 <= '0;
      output_pair0 <= '0;
      output_pair1 <= '0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        logic read0;
        logic read1;
        read0           = read_valid & read_pair0[j];
        read1           = read_valid & read_pair1[j];
        bank_enable[j]  <= read0 | read1 | place_valid[j];
        bank_write[j]   <= !read0 & !read1 & place_valid[j];
        if (read0) begin
          bank_address[j] <= read_row0;
        end else if (read1) begin
          bank_address[j] <= read_row1;
        end else begin
          bank_address[j] <= place_row[j];
        end
      end
      access_pair0 <= read_valid ? read_pair0 : '0;
      access_pair1 <= read_valid ? read_pair1 : '0;
      output_pair0 <= access_pair0;
      output_pair1 <= access_pair1;
    end
  end

  // ==========================================================================
  // Write data stage
  // ==========================================================================

  // Each pair registers its own write data, selected in the placement
  // cycle, so that the register can stand by the pair. It loads only in a
  // placement cycle and needs no reset, because the banks read it only
  // when bank_write is set.
  logic [PAIRS-1:0][255:0] pair_write_data;

  for (genvar j = 0; j < PAIRS; j++) begin : g_write
    logic write_clk;

    igb_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (place_valid[j]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      logic [255:0] selected;
      selected = '0;
      for (int p = 0; p < 4; p++) begin
        selected = selected | ({256{place_select[j][p]}} & write_data[p]);
      end
      pair_write_data[j] <= selected;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [PAIRS-1:0][255:0] pair_read_data;

  // Each macro clock pin has a gate of its own beside it, opened by the
  // bank's registered enable, so that the macro sees no edge on an idle
  // cycle. The macros have no reset, so the gates do not open in reset.
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic low_clk;
    logic high_clk;

    igb_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (bank_enable[j]),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    igb_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (bank_enable[j]),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    igb_ram_sp256x128 u_low (
      .clk     (low_clk),
      .en      (bank_enable[j]),
      .wr      (bank_write[j]),
      .addr    (bank_address[j]),
      .wr_data (pair_write_data[j][127:0]),
      .rd_data (pair_read_data[j][127:0])
    );

    igb_ram_sp256x128 u_high (
      .clk     (high_clk),
      .en      (bank_enable[j]),
      .wr      (bank_write[j]),
      .addr    (bank_address[j]),
      .wr_data (pair_write_data[j][255:128]),
      .rd_data (pair_read_data[j][255:128])
    );
  end

  // ==========================================================================
  // Pair select
  // ==========================================================================

  always_comb begin
    cell0 = '0;
    cell1 = '0;
    for (int j = 0; j < PAIRS; j++) begin
      cell0 = cell0 | ({256{output_pair0[j]}} & pair_read_data[j]);
      cell1 = cell1 | ({256{output_pair1[j]}} & pair_read_data[j]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar j = 0; j < PAIRS; j++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      !(read_valid & (read_pair0[j] | read_pair1[j]) & place_valid[j]))
      else $error("read and write met on bank pair %0d", j);

    // Pair select, every pair
    assert property (@(posedge clk) disable iff (rst)
      output_pair0[j] |-> (cell0 === pair_read_data[j]))
      else $error("cell 0 not taken from bank pair %0d", j);

    assert property (@(posedge clk) disable iff (rst)
      output_pair1[j] |-> (cell1 === pair_read_data[j]))
      else $error("cell 1 not taken from bank pair %0d", j);
  end

endmodule
