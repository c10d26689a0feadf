// ============================================================================
// igb_grant.sv
// One-cycle egress grant over eight queues
// ============================================================================

module igb_grant #(
  parameter int PAIRS = 8
) (
  input  logic             clk,
  input  logic             rst,

  // head descriptors
  input  logic [7:0]       head_valid,
  input  logic [7:0][57:0] head_data,
  output logic [7:0]       head_done,

  // FIFO heads
  output logic [7:0][9:0]  fifo_head,

  // registered busy state
  input  logic [PAIRS-1:0] bank_busy,
  input  logic             header_busy_valid,
  input  logic             header_busy_pair,
  input  logic             credit_ok,

  // configuration responses
  input  logic             response_valid,
  input  logic [56:0]      response_data,
  output logic             response_take,

  // grant as it is made
  output logic             grant_fire,

  // registered grant
  output logic             grant_valid,
  output logic [1:0]       grant_kind,
  output logic [2:0]       grant_queue,
  output logic [63:0]      grant_side,
  output logic             grant_header,
  output logic             grant_header_pair,
  output logic [5:0]       grant_header_row,
  output logic             grant_body,
  output logic [PAIRS-1:0] grant_pair0,
  output logic [7:0]       grant_row0,
  output logic [PAIRS-1:0] grant_pair1,
  output logic [7:0]       grant_row1
);

  localparam logic [1:0] KIND_BODY   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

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

  function automatic logic [9:0] skip_cell(input logic [9:0] position);
    logic [9:0] result;
    result = position;
    if (position[3:0] >= 4'(PAIRS - 2)) begin
      result[3:0] = position[3:0] - 4'(PAIRS - 2);
      result[9:4] = position[9:4] + 6'd1;
    end else begin
      result[3:0] = position[3:0] + 4'd2;
    end
    return result;
  endfunction

  function automatic logic [PAIRS-1:0] pair_mask(input logic [9:0] position);
    logic [PAIRS-1:0] mask;
    mask = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (position[3:0] == 4'(j)) begin
        mask[j] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [PAIRS-1:0] rotate(input logic [PAIRS-1:0] mask);
    return {mask[PAIRS-2:0], mask[PAIRS-1]};
  endfunction

  // First request at or above the pointer, else the first one, one-hot
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] above);
    logic [7:0] upper;
    upper = request & above;
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  // ==========================================================================
  // Head descriptors
  // ==========================================================================

  // Descriptor: {crc[31:0], end[9:0], discard, trim, length[13:0]}
  logic [7:0][13:0]      length;
  logic [7:0]            trim;
  logic [7:0]            discard;
  logic [7:0][9:0]       frame_end;
  logic [7:0][31:0]      crc;
  logic [7:0]            has_body;
  logic [7:0][5:0]       last_bytes;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      length[q]     = head_data[q][13:0];
      trim[q]       = head_data[q][14];
      discard[q]    = head_data[q][15];
      frame_end[q]  = head_data[q][25:16];
      crc[q]        = head_data[q][57:26];
      has_body[q]   = !trim[q] & (length[q] > 14'd64);
      last_bytes[q] = (length[q][4:0] == 5'd0) ? 6'd32 : 6'(length[q][4:0]);
    end
  end

  // ==========================================================================
  // Queue state and its next values
  // ==========================================================================

  // Every value that a grant can load is formed from registers alongside
  // the pick, which then only selects among them.
  logic [7:0]            header_sent;
  logic [7:0][3:0]       slot;
  logic [7:0][9:0]       head_plus1;
  logic [7:0][9:0]       head_plus2;
  logic [7:0][PAIRS-1:0] mask0;
  logic [7:0][PAIRS-1:0] mask1;

  logic [7:0][9:0]       one_head;
  logic [7:0][9:0]       one_plus1;
  logic [7:0][9:0]       one_plus2;
  logic [7:0][9:0]       two_head;
  logic [7:0][9:0]       two_plus1;
  logic [7:0][9:0]       two_plus2;
  logic [7:0][9:0]       end_plus1;
  logic [7:0][9:0]       end_plus2;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      one_head[q]  = head_plus1[q];
      one_plus1[q] = head_plus2[q];
      one_plus2[q] = next_cell(head_plus2[q]);
      two_head[q]  = head_plus2[q];
      two_plus1[q] = next_cell(head_plus2[q]);
      two_plus2[q] = skip_cell(head_plus2[q]);
      end_plus1[q] = next_cell(frame_end[q]);
      end_plus2[q] = skip_cell(frame_end[q]);
    end
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  logic [7:0] header_ready;
  logic [7:0] body_ready;
  logic [7:0] retire;
  logic [7:0] one_left;
  logic [7:0] two_left;
  logic [7:0] second_free;
  logic [7:0] body_two;
  logic [7:0] body_last;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic open;
      open            = head_valid[q] & !header_sent[q];
      retire[q]       = open & discard[q];
      header_ready[q] = open & !discard[q] & !(header_busy_valid & (header_busy_pair == slot[q][0]));
      one_left[q]     = head_plus1[q] == frame_end[q];
      two_left[q]     = head_plus2[q] == frame_end[q];
      second_free[q]  = !one_left[q] & !(|(mask1[q] & bank_busy));
      body_ready[q]   = head_valid[q] & header_sent[q] & !(|(mask0[q] & bank_busy));
      body_two[q]     = second_free[q];
      body_last[q]    = one_left[q] | (second_free[q] & two_left[q]);
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  logic [7:0] above;
  logic [7:0] header_pick;
  logic [7:0] body_pick;
  logic       any_header;
  logic       go;
  logic       pick_config;
  logic [7:0] header_grant;
  logic [7:0] body_grant;
  logic [7:0] granted;

  assign header_pick  = round_robin(header_ready, above);
  assign body_pick    = round_robin(body_ready, above);
  assign any_header   = |header_ready;
  assign pick_config  = response_valid & credit_ok;
  assign go           = credit_ok & !response_valid;
  assign header_grant = go ? header_pick : 8'd0;
  assign body_grant   = (go & !any_header) ? body_pick : 8'd0;
  assign granted      = header_grant | body_grant;

  assign grant_fire    = pick_config | (|granted);
  assign response_take = pick_config;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      head_done[q] = retire[q]
                   | (header_grant[q] & !has_body[q])
                   | (body_grant[q] & body_last[q]);
    end
  end

  // ==========================================================================
  // Queue updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      above       <= 8'hFF;
      header_sent <= '0;
      slot        <= '0;
      fifo_head   <= '0;
      for (int q = 0; q < 8; q++) begin
        head_plus1[q] <= next_cell(10'd0);
        head_plus2[q] <= skip_cell(10'd0);
        mask0[q]      <= pair_mask(10'd0);
        mask1[q]      <= pair_mask(next_cell(10'd0));
      end
    end else begin
      if (|granted) begin
        above <= ~(granted | (granted - 8'd1));
      end
      for (int q = 0; q < 8; q++) begin
        if (head_done[q]) begin
          fifo_head[q]  <= frame_end[q];
          head_plus1[q] <= end_plus1[q];
          head_plus2[q] <= end_plus2[q];
          mask0[q]      <= pair_mask(frame_end[q]);
          mask1[q]      <= pair_mask(end_plus1[q]);
        end else if (body_grant[q] & body_two[q]) begin
          fifo_head[q]  <= two_head[q];
          head_plus1[q] <= two_plus1[q];
          head_plus2[q] <= two_plus2[q];
          mask0[q]      <= rotate(mask1[q]);
          mask1[q]      <= rotate(rotate(mask1[q]));
        end else if (body_grant[q]) begin
          fifo_head[q]  <= one_head[q];
          head_plus1[q] <= one_plus1[q];
          head_plus2[q] <= one_plus2[q];
          mask0[q]      <= mask1[q];
          mask1[q]      <= rotate(mask1[q]);
        end
        if (head_done[q]) begin
          header_sent[q] <= 1'b0;
          slot[q]        <= slot[q] + 4'd1;
        end else if (header_grant[q]) begin
          header_sent[q] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Grant register
  // ==========================================================================

  logic [2:0]       pick;
  logic [3:0]       pick_slot;
  logic [9:0]       pick_head;
  logic [9:0]       pick_plus1;
  logic [PAIRS-1:0] pick_mask0;
  logic [PAIRS-1:0] pick_mask1;
  logic             pick_two;
  logic             pick_last;
  logic [63:0]      pick_info;

  always_comb begin
    pick       = 3'd0;
    pick_slot  = '0;
    pick_head  = '0;
    pick_plus1 = '0;
    pick_mask0 = '0;
    pick_mask1 = '0;
    pick_two   = 1'b0;
    pick_last  = 1'b0;
    pick_info  = '0;
    for (int q = 0; q < 8; q++) begin
      if (granted[q]) begin
        pick       = pick | 3'(q);
        pick_slot  = pick_slot | slot[q];
        pick_head  = pick_head | fifo_head[q];
        pick_plus1 = pick_plus1 | head_plus1[q];
        pick_mask0 = pick_mask0 | mask0[q];
        pick_mask1 = pick_mask1 | (body_two[q] ? mask1[q] : '0);
        pick_two   = pick_two | body_two[q];
        pick_last  = pick_last | body_last[q];
      end
      if (header_grant[q]) begin
        pick_info = pick_info | {crc[q], 9'd0, 7'd64, has_body[q], trim[q], length[q]};
      end
      if (body_grant[q]) begin
        pick_info = pick_info | {56'd0, body_last[q] ? last_bytes[q] : 6'd32, body_two[q], body_last[q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid       <= 1'b0;
      grant_kind        <= KIND_BODY;
      grant_queue       <= 3'd0;
      grant_side        <= '0;
      grant_header      <= 1'b0;
      grant_header_pair <= 1'b0;
      grant_header_row  <= 6'd0;
      grant_body        <= 1'b0;
      grant_pair0       <= '0;
      grant_row0        <= 8'd0;
      grant_pair1       <= '0;
      grant_row1        <= 8'd0;
    end else begin
      grant_valid       <= grant_fire;
      grant_header      <= |header_grant;
      grant_body        <= |body_grant;
      grant_queue       <= pick;
      grant_header_pair <= pick_slot[0];
      grant_header_row  <= {pick, pick_slot[3:1]};
      grant_pair0       <= pick_mask0;
      grant_row0        <= {pick, pick_head[8:4]};
      grant_pair1       <= pick_mask1;
      grant_row1        <= {pick, pick_plus1[8:4]};
      if (pick_config) begin
        grant_kind <= KIND_CONFIG;
        grant_side <= {7'd0, response_data};
      end else begin
        grant_kind <= (|header_grant) ? KIND_HEADER : KIND_BODY;
        grant_side <= pick_info;
      end
    end
  end

endmodule
