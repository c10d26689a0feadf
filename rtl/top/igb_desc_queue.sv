// ============================================================================
// igb_desc_queue.sv
// Eight descriptor queues of sixteen, head descriptors in flops
// ============================================================================

module igb_desc_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // reservation, one request per partition
  input  logic [3:0]       rsv_request,
  input  logic [3:0]       rsv_class,
  output logic [3:0]       rsv_room,
  output logic [3:0][3:0]  rsv_slot,

  // completion from admission
  input  logic             complete_valid,
  input  logic [2:0]       complete_queue,
  input  logic [3:0]       complete_slot,
  input  logic [57:0]      complete_data,

  // head descriptors to the grant loop
  output logic [7:0]       head_valid,
  output logic [7:0][57:0] head_data,
  input  logic [7:0]       head_done,

  // more than 12 descriptors in use
  output logic [7:0]       queue_high
);

  // ==========================================================================
  // Reservation and use counts
  // ==========================================================================

  logic [7:0][3:0] reserve_slot;
  logic [7:0][4:0] in_use;
  logic [7:0]      reserve_take;

  always_comb begin
    reserve_take = '0;
    for (int p = 0; p < 4; p++) begin
      rsv_room[p] = in_use[2 * p + int'(rsv_class[p])] != 5'd16;
      rsv_slot[p] = reserve_slot[2 * p + int'(rsv_class[p])];
      if (rsv_request[p] & rsv_room[p]) begin
        reserve_take[2 * p + int'(rsv_class[p])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_slot <= '0;
      in_use       <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (reserve_take[q]) begin
          reserve_slot[q] <= reserve_slot[q] + 4'd1;
        end
        if (reserve_take[q] & !head_done[q]) begin
          in_use[q] <= in_use[q] + 5'd1;
        end else if (head_done[q] & !reserve_take[q]) begin
          in_use[q] <= in_use[q] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      queue_high[q] = in_use[q] > 5'd12;
    end
  end

  // ==========================================================================
  // Descriptor store
  // ==========================================================================

  logic        read_enable;
  logic [2:0]  read_queue;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [7:0]  read_pending;

  // Each clock pin of the store has a gate of its own, opened by the pin's
  // own enable. The store has no reset, so the gates do not open in reset.
  logic store_write_clk;
  logic store_read_clk;

  igb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (complete_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (store_write_clk)
  );

  igb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (store_read_clk)
  );

  igb_ram_rf128 u_store (
    .wr_clk  (store_write_clk),
    .wr_en   (complete_valid),
    .wr_addr ({complete_queue, complete_slot}),
    .wr_data ({6'd0, complete_data}),
    .rd_clk  (store_read_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  // ==========================================================================
  // Head loading
  // ==========================================================================

  // A completion that finds its queue's head empty, with nothing older
  // waiting, goes straight into the head flops.
  logic [7:0][3:0] load_slot;
  logic [7:0][4:0] ready_count;
  logic [7:0]      ready_any;
  logic [7:0]      bypass;
  logic [7:0]      wants_read;
  logic [7:0]      read_select;
  logic [7:0]      in_flight;
  logic [7:0]      completes;
  logic [3:0]      read_slot;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      completes[q]  = complete_valid & (complete_queue == 3'(q));
      in_flight[q]  = read_pending[q];
      bypass[q]     = completes[q] & !head_valid[q] & !in_flight[q] & !ready_any[q];
      wants_read[q] = !head_valid[q] & !in_flight[q] & ready_any[q];
    end
  end

  // lowest queue first
  always_comb begin
    read_select = wants_read & ~(wants_read - 8'd1);
    read_enable = |wants_read;
    read_queue  = 3'd0;
    read_slot   = 4'd0;
    for (int q = 0; q < 8; q++) begin
      if (read_select[q]) begin
        read_queue = read_queue | 3'(q);
        read_slot  = read_slot | load_slot[q];
      end
    end
    read_address = {read_queue, read_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_slot     <= '0;
      ready_count   <= '0;
      ready_any     <= '0;
      head_valid    <= '0;
      read_pending  <= '0;
    end else begin
      read_pending  <= read_select;
      for (int q = 0; q < 8; q++) begin
        logic       from_write;
        logic [4:0] count_next;
        from_write = completes[q] & !bypass[q];
        count_next = ready_count[q];
        if (from_write & !read_select[q]) begin
          count_next = ready_count[q] + 5'd1;
        end else if (read_select[q] & !from_write) begin
          count_next = ready_count[q] - 5'd1;
        end
        ready_count[q] <= count_next;
        ready_any[q]   <= count_next != 5'd0;
        if (bypass[q] | read_select[q]) begin
          load_slot[q] <= load_slot[q] + 4'd1;
        end
        if (bypass[q] | in_flight[q]) begin
          head_valid[q] <= 1'b1;
        end else if (head_done[q]) begin
          head_valid[q] <= 1'b0;
        end
      end
    end
  end

  // Head descriptors are read only while head_valid is set, so they take
  // no reset. Each loads behind a gate of its own.
  for (genvar q = 0; q < 8; q++) begin : g_head
    logic head_clk;

    igb_clock_gate u_gate (
      .clk       (clk),
      .enable    (bypass[q] | in_flight[q]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data[q] <= bypass[q] ? complete_data : read_data[57:0];
    end
  end

endmodule
