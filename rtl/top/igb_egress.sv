// ============================================================================
// igb_egress.sv
// Flit assembly, output register and credit count
// ============================================================================

module igb_egress (
  input  logic         clk,
  input  logic         rst,

  // grant as it is made, for the credit count
  input  logic         grant_fire,

  // registered grant
  input  logic         grant_valid,
  input  logic [1:0]   grant_kind,
  input  logic [2:0]   grant_queue,
  input  logic [63:0]  grant_side,

  // read data, in the cycle after the macro access
  input  logic [511:0] header,
  input  logic [255:0] cell0,
  input  logic [255:0] cell1,

  // pool size changes
  input  logic         pool_change,
  input  logic [8:0]   pool_delta,

  // fabric link
  output logic         fab_tx_valid,
  output logic [1:0]   fab_tx_kind,
  output logic [2:0]   fab_tx_queue,
  output logic [511:0] fab_tx_data,
  output logic [63:0]  fab_tx_info,
  input  logic         fab_credit_valid,

  output logic         credit_ok
);

  localparam logic [1:0] KIND_BODY   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // ==========================================================================
  // Flit information, alongside the macro access
  // ==========================================================================

  logic        access_valid;
  logic [1:0]  access_kind;
  logic [2:0]  access_queue;
  logic [63:0] access_side;
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [2:0]  read_queue;
  logic [63:0] read_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_kind  <= KIND_BODY;
      access_queue <= 3'd0;
      access_side  <= '0;
      read_valid   <= 1'b0;
      read_kind    <= KIND_BODY;
      read_queue   <= 3'd0;
      read_side    <= '0;
    end else begin
      access_valid <= grant_valid;
      access_kind  <= grant_kind;
      access_queue <= grant_queue;
      access_side  <= grant_side;
      read_valid   <= access_valid;
      read_kind    <= access_kind;
      read_queue   <= access_queue;
      read_side    <= access_side;
    end
  end

  // ==========================================================================
  // Body byte masks
  // ==========================================================================

  logic        body_last;
  logic        body_two;
  logic [5:0]  body_bytes;
  logic [31:0] last_mask;
  logic [31:0] mask0;
  logic [31:0] mask1;
  logic [255:0] masked0;
  logic [255:0] masked1;

  assign body_last  = read_side[0];
  assign body_two   = read_side[1];
  assign body_bytes = read_side[7:2];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      last_mask[k] = 6'(k) < body_bytes;
    end
  end

  assign mask0 = (body_last & !body_two) ? last_mask : '1;
  assign mask1 = !body_two ? '0 : (body_last ? last_mask : '1);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      masked0[8 * k +: 8] = cell0[8 * k +: 8] & {8{mask0[k]}};
      masked1[8 * k +: 8] = cell1[8 * k +: 8] & {8{mask1[k]}};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_tx_valid <= 1'b0;
      fab_tx_kind  <= KIND_BODY;
      fab_tx_queue <= 3'd0;
      fab_tx_data  <= '0;
      fab_tx_info  <= '0;
    end else begin
      fab_tx_valid <= read_valid;
      fab_tx_kind  <= read_kind;
      fab_tx_queue <= read_queue;
      case (read_kind)
        KIND_HEADER: begin
          fab_tx_data <= header;
          fab_tx_info <= read_side;
        end
        KIND_CONFIG: begin
          fab_tx_data <= {455'd0, read_side[56:0]};
          fab_tx_info <= '0;
        end
        default: begin
          fab_tx_data <= {masked1, masked0};
          fab_tx_info <= read_side;
        end
      endcase
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // The pool count may go negative after CREDIT_POOL is lowered. Returns
  // are registered at the pin and ignored in reset. credit_ok is registered
  // from the next count, so that the grant loop starts from a flop and not
  // from the compare.
  logic              credit_return;
  logic signed [9:0] credit_free;
  logic signed [9:0] credit_next;

  assign credit_next = credit_free + 10'(credit_return) - 10'(grant_fire) + (pool_change ? 10'(signed'(pool_delta)) : 10'sd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credit_free   <= 10'sd32;
      credit_ok     <= 1'b1;
    end else begin
      credit_return <= fab_credit_valid;
      credit_free   <= credit_next;
      credit_ok     <= credit_next > 10'sd0;
    end
  end

endmodule
