// ============================================================================
// igb_config.sv
// Configuration requests, top registers and read responses
// ============================================================================

module igb_config #(
  parameter int PAIRS = 8
) (
  input  logic            clk,
  input  logic            rst,

  // requests from admission
  input  logic            request_valid,
  input  logic [63:0]     request_fields,
  output logic            request_ready,

  // partition register buses
  output logic [3:0]      cfg_valid,
  output logic            cfg_write,
  output logic [3:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata,

  // top registers
  output logic [8:0]      threshold_0,
  output logic [8:0]      threshold_1,
  output logic            pool_change,
  output logic [8:0]      pool_delta,

  // counter events
  input  logic            count_admitted,
  input  logic            count_discarded,
  input  logic [3:0]      count_no_room,
  input  logic [3:0]      count_top_trim,

  // read responses to the grant loop
  output logic            response_valid,
  output logic [56:0]     response_data,
  input  logic            response_take
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE        = 32'h49474201;
  localparam logic [7:0]  OP_WRITE        = 8'd1;
  localparam logic [7:0]  OP_READ         = 8'd2;
  localparam logic [7:0]  TARGET_TOP      = 8'd4;

  // Reset thresholds at three quarters and seven eighths of a FIFO's 32P cells
  localparam logic [8:0]  THRESHOLD_0_RESET = 9'(24 * PAIRS);
  localparam logic [8:0]  THRESHOLD_1_RESET = 9'(28 * PAIRS);
  localparam logic [7:0]  REG_ID          = 8'd0;
  localparam logic [7:0]  REG_THRESHOLD_0 = 8'd1;
  localparam logic [7:0]  REG_THRESHOLD_1 = 8'd2;
  localparam logic [7:0]  REG_CREDIT_POOL = 8'd3;
  localparam logic [7:0]  REG_ADMITTED    = 8'd4;
  localparam logic [7:0]  REG_DISCARDED   = 8'd5;
  localparam logic [7:0]  REG_NO_ROOM     = 8'd6;
  localparam logic [7:0]  REG_TOP_TRIMS   = 8'd7;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_EXECUTE = 3'd1;
  localparam logic [2:0] STATE_WAIT1   = 3'd2;
  localparam logic [2:0] STATE_WAIT2   = 3'd3;
  localparam logic [2:0] STATE_WAIT3   = 3'd4;
  localparam logic [2:0] STATE_RESPOND = 3'd5;

  logic [2:0]  response_count;

  logic [2:0]  state;
  logic [7:0]  operation;
  logic [7:0]  target;
  logic [7:0]  address;
  logic [7:0]  tag;
  logic [31:0] write_value;
  logic [31:0] read_value;

  logic        is_write;
  logic        is_read;
  logic        to_partition;
  logic        to_top;
  logic        reaches_bus;

  assign is_write     = operation == OP_WRITE;
  assign is_read      = operation == OP_READ;
  assign to_partition = target < TARGET_TOP;
  assign to_top       = target == TARGET_TOP;

  // The partition bus has four address bits, so higher addresses are not
  // sent and read 0.
  assign reaches_bus = to_partition & (address[7:4] == 4'd0) & (is_write | is_read);

  // One request is carried out at a time, and it is taken only while the
  // response queue has room for its answer.
  assign request_ready = (state == STATE_IDLE) & (response_count != 3'd4);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cfg_valid[p] = (state == STATE_EXECUTE) & reaches_bus & (target[1:0] == 2'(p));
    end
  end

  assign cfg_write = is_write;
  assign cfg_addr  = address[3:0];
  assign cfg_wdata = write_value;

  // ==========================================================================
  // Top registers and counters
  // ==========================================================================

  logic [7:0]  credit_pool;
  logic [31:0] admitted;
  logic [31:0] discarded;
  logic [31:0] no_room;
  logic [31:0] top_trims;
  logic        top_write;
  logic [31:0] top_read;

  assign top_write = (state == STATE_EXECUTE) & to_top & is_write;

  always_comb begin
    case (address)
      REG_ID:          top_read = ID_VALUE;
      REG_THRESHOLD_0: top_read = {23'd0, threshold_0};
      REG_THRESHOLD_1: top_read = {23'd0, threshold_1};
      REG_CREDIT_POOL: top_read = {24'd0, credit_pool};
      REG_ADMITTED:    top_read = admitted;
      REG_DISCARDED:   top_read = discarded;
      REG_NO_ROOM:     top_read = no_room;
      REG_TOP_TRIMS:   top_read = top_trims;
      default:         top_read = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_0 <= THRESHOLD_0_RESET;
      threshold_1 <= THRESHOLD_1_RESET;
      credit_pool <= 8'd32;
      pool_change <= 1'b0;
      pool_delta  <= 9'd0;
    end else begin
      pool_change <= 1'b0;
      if (top_write & (address == REG_THRESHOLD_0)) begin
        threshold_0 <= write_value[8:0];
      end
      if (top_write & (address == REG_THRESHOLD_1)) begin
        threshold_1 <= write_value[8:0];
      end
      if (top_write & (address == REG_CREDIT_POOL)) begin
        credit_pool <= write_value[7:0];
        pool_change <= 1'b1;
        pool_delta  <= {1'b0, write_value[7:0]} - {1'b0, credit_pool};
      end
    end
  end

  logic [2:0] no_room_step;
  logic [2:0] top_trim_step;

  assign no_room_step  = 3'(count_no_room[0]) + 3'(count_no_room[1]) + 3'(count_no_room[2]) + 3'(count_no_room[3]);
  assign top_trim_step = 3'(count_top_trim[0]) + 3'(count_top_trim[1]) + 3'(count_top_trim[2]) + 3'(count_top_trim[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      admitted  <= 32'd0;
      discarded <= 32'd0;
      no_room   <= 32'd0;
      top_trims <= 32'd0;
    end else begin
      admitted  <= admitted + 32'(count_admitted);
      discarded <= discarded + 32'(count_discarded);
      no_room   <= no_room + 32'(no_room_step);
      top_trims <= top_trims + 32'(top_trim_step);
    end
  end

  // ==========================================================================
  // Partition read returns
  // ==========================================================================

  // Each partition's read data is registered as it arrives, in the second
  // wait cycle, and selected in the third, so that the path across the die
  // from the far partitions starts at a register.
  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
      return_data  <= '0;
    end else begin
      return_valid <= cfg_rvalid;
      return_data  <= cfg_rdata;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // A partition access is followed by three wait cycles, which keeps
  // accesses four cycles apart and takes the read data in the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= STATE_IDLE;
      operation   <= 8'd0;
      target      <= 8'd0;
      address     <= 8'd0;
      tag         <= 8'd0;
      write_value <= 32'd0;
      read_value  <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            operation   <= request_fields[7:0];
            target      <= request_fields[15:8];
            address     <= request_fields[23:16];
            tag         <= request_fields[31:24];
            write_value <= {request_fields[39:32], request_fields[47:40], request_fields[55:48], request_fields[63:56]};
            state       <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          read_value <= to_top ? top_read : 32'd0;
          if (reaches_bus) begin
            state <= STATE_WAIT1;
          end else if (is_read) begin
            state <= STATE_RESPOND;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WAIT1: begin
          state <= STATE_WAIT2;
        end
        STATE_WAIT2: begin
          state <= STATE_WAIT3;
        end
        STATE_WAIT3: begin
          read_value <= return_valid[target[1:0]] ? return_data[target[1:0]] : 32'd0;
          state      <= is_read ? STATE_RESPOND : STATE_IDLE;
        end
        STATE_RESPOND: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response queue
  // ==========================================================================

  logic [3:0][56:0] response_entry;
  logic [1:0]       response_first;
  logic [1:0]       response_next;
  logic             response_push;

  assign response_push  = state == STATE_RESPOND;
  assign response_valid = response_count != 3'd0;
  assign response_data  = response_entry[response_first];

  always_ff @(posedge clk) begin
    if (rst) begin
      response_entry <= '0;
      response_first <= 2'd0;
      response_next  <= 2'd0;
      response_count <= 3'd0;
    end else begin
      if (response_push) begin
        response_entry[response_next] <= {target > TARGET_TOP, tag, target, address, read_value};
        response_next                 <= response_next + 2'd1;
      end
      if (response_take) begin
        response_first <= response_first + 2'd1;
      end
      if (response_push & !response_take) begin
        response_count <= response_count + 3'd1;
      end else if (response_take & !response_push) begin
        response_count <= response_count - 3'd1;
      end
    end
  end

endmodule
