// ============================================================================
// igb_admission.sv
// Header admission, one a cycle, round-robin over partitions
// ============================================================================

module igb_admission (
  input  logic             clk,
  input  logic             rst,

  // header requests from the four ingress units
  input  logic [3:0]       request_valid,
  input  logic [3:0][511:0] request_header,
  input  logic [3:0][63:0] request_status,
  input  logic [3:0]       request_class,
  input  logic [3:0]       request_config,
  input  logic [3:0][3:0]  request_slot,
  input  logic [3:0]       request_top_trim,
  input  logic [3:0][9:0]  request_end,
  input  logic [3:0]       request_hold,
  output logic [3:0]       request_take,

  // descriptor completion, one cycle after the decision
  output logic             complete_valid,
  output logic [2:0]       complete_queue,
  output logic [3:0]       complete_slot,
  output logic [57:0]      complete_data,

  // header-store pair that the write will take, for the grant loop
  output logic             busy_valid,
  output logic             busy_pair,

  // header-store write two cycles after the decision, its header one
  // cycle after the decision
  output logic             write_valid,
  output logic             write_pair,
  output logic [5:0]       write_row,
  output logic             write_header_valid,
  output logic [511:0]     write_header,

  // configuration requests from port 0
  input  logic             config_ready,
  output logic             config_valid,
  output logic [63:0]      config_fields,

  // counter events
  output logic             count_admitted,
  output logic             count_discarded
);

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================

  logic [3:0] eligible;
  logic [1:0] next;
  logic       pick_valid;
  logic [1:0] pick;

  // A configuration request waits at port 0 while the configuration unit
  // is busy. Those of other ports are dropped at once.
  always_comb begin
    eligible    = request_valid;
    eligible[0] = request_valid[0] & (config_ready | !request_config[0]);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick       = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] candidate;
      candidate = next + 2'(i);
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick       = candidate;
      end
    end
  end

  always_comb begin
    request_take = '0;
    if (pick_valid) begin
      request_take[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next <= 2'd0;
    end else if (pick_valid) begin
      next <= pick + 2'd1;
    end
  end

  // ==========================================================================
  // Outcome
  // ==========================================================================

  logic [63:0] status;
  logic        failed;
  logic        is_config;
  logic        to_store;
  logic        to_discard;
  logic        to_config;
  logic [2:0]  queue;
  logic [3:0]  slot;
  logic [57:0] descriptor;

  assign status     = request_status[pick];
  assign failed     = status[16] | status[17] | status[18];
  assign is_config  = request_config[pick];
  assign to_store   = pick_valid & !is_config & !failed;
  assign to_discard = pick_valid & !is_config & failed;
  assign to_config  = pick_valid & is_config & !failed & (pick == 2'd0);
  assign queue      = {pick, request_class[pick]};
  assign slot       = request_slot[pick];

  // Descriptor: {crc[31:0], end[9:0], discard, trim, length[13:0]}
  assign descriptor = {status[63:32], request_end[pick], failed, status[15] | request_top_trim[pick], status[13:0]};

  // ==========================================================================
  // Completion and header-store write pipeline
  // ==========================================================================

  logic       write_next;
  logic       pair_next;
  logic [5:0] row_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid  <= 1'b0;
      complete_queue  <= 3'd0;
      complete_slot   <= 4'd0;
      complete_data   <= '0;
      busy_valid      <= 1'b0;
      busy_pair       <= 1'b0;
      write_next      <= 1'b0;
      pair_next       <= 1'b0;
      row_next        <= 6'd0;
      write_valid     <= 1'b0;
      write_pair      <= 1'b0;
      write_row       <= 6'd0;
      count_admitted  <= 1'b0;
      count_discarded <= 1'b0;
    end else begin
      complete_valid  <= to_store | to_discard;
      complete_queue  <= queue;
      complete_slot   <= slot;
      complete_data   <= descriptor;
      busy_valid      <= to_store;
      busy_pair       <= slot[0];
      write_next      <= to_store;
      pair_next       <= slot[0];
      row_next        <= {queue, slot[3:1]};
      write_valid     <= write_next;
      write_pair      <= pair_next;
      write_row       <= row_next;
      count_admitted  <= to_store;
      count_discarded <= to_discard;
    end
  end

  // The partition admitted in the last cycle still holds its header.
  assign write_header_valid = write_next;

  always_comb begin
    write_header = '0;
    for (int p = 0; p < 4; p++) begin
      write_header = write_header | ({512{request_hold[p]}} & request_header[p]);
    end
  end

  // ==========================================================================
  // Configuration request
  // ==========================================================================

  // The fields follow the EtherType, which sits four bytes later behind a
  // VLAN tag. Both places lie in header beat 0.
  logic [255:0] beat0;
  logic         vlan_tagged;

  assign beat0  = request_header[0][255:0];
  assign vlan_tagged = (beat0[103:96] == 8'h81) & (beat0[111:104] == 8'h00);

  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid  <= 1'b0;
      config_fields <= '0;
    end else begin
      config_valid  <= to_config;
      config_fields <= vlan_tagged ? beat0[207:144] : beat0[175:112];
    end
  end

endmodule
