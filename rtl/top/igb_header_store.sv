// ============================================================================
// igb_header_store.sv
// Header store in two pairs of 64x256 macros
// ============================================================================

module igb_header_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // registered grant
  input  logic         read_valid,
  input  logic         read_pair,
  input  logic [5:0]   read_row,

  // admission write two cycles after the decision, its header one cycle
  // after the decision
  input  logic         write_valid,
  input  logic         write_pair,
  input  logic [5:0]   write_row,
  input  logic         write_header_valid,
  input  logic [511:0] write_header,

  // selected header, in the cycle after the macro access
  output logic [511:0] header
);

  // ==========================================================================
  // Address and data stage
  // ==========================================================================

  logic [1:0]      pair_enable;
  logic [1:0]      pair_write;
  logic [1:0][5:0] pair_address;
  logic [511:0]    write_stage;
  logic [511:0]    write_data;
  logic            access_pair;
  logic            output_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_enable  <= '0;
      pair_write   <= '0;
      pair_address <= '0;
      access_pair  <= 1'b0;
      output_pair  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        logic reading;
        logic writing;
        reading         = read_valid & (read_pair == 1'(k));
        writing         = write_valid & (write_pair == 1'(k));
        pair_enable[k]  <= reading | writing;
        pair_write[k]   <= writing;
        pair_address[k] <= writing ? write_row : read_row;
      end
      access_pair <= read_pair;
      output_pair <= access_pair;
    end
  end

  // The header stages load only for an admitted header, which the macros
  // write in the cycle after write_data loads.
  logic stage_clk;
  logic data_clk;

  igb_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (write_header_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  igb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_stage <= write_header;
  end

  always_ff @(posedge data_clk) begin
    write_data <= write_stage;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0][511:0] pair_read_data;

  // Each macro clock pin has a gate of its own beside it, opened by the
  // pair's registered enable. The macros have no reset, so the gates do
  // not open in reset.
  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic low_clk;
    logic high_clk;

    igb_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (pair_enable[k]),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    igb_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (pair_enable[k]),
      .rst       (1'b0),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    igb_ram_sp64x256 u_low (
      .clk     (low_clk),
      .en      (pair_enable[k]),
      .wr      (pair_write[k]),
      .addr    (pair_address[k]),
      .wr_data (write_data[255:0]),
      .rd_data (pair_read_data[k][255:0])
    );

    igb_ram_sp64x256 u_high (
      .clk     (high_clk),
      .en      (pair_enable[k]),
      .wr      (pair_write[k]),
      .addr    (pair_address[k]),
      .wr_data (write_data[511:256]),
      .rd_data (pair_read_data[k][511:256])
    );
  end

  assign header = output_pair ? pair_read_data[1] : pair_read_data[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst)
    !(read_valid & write_valid & (read_pair == write_pair)))
    else $error("header read and admission write met on one pair");

endmodule
