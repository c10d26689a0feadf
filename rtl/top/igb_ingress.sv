// ============================================================================
// igb_ingress.sv
// Link from one partition, its reservations, cells and headers
// ============================================================================

module igb_ingress #(
  parameter int PAIRS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // link from the partition
  input  logic         lnk_valid,
  input  logic         lnk_kind,
  input  logic [255:0] lnk_data,
  input  logic         lnk_last,
  input  logic [63:0]  lnk_status,
  input  logic         lnk_rsv_valid,
  input  logic         lnk_rsv_class,
  input  logic         lnk_rsv_config,
  output logic         lnk_ready,

  // descriptor reservation
  output logic         rsv_request,
  output logic         rsv_class,
  input  logic         rsv_room,
  input  logic [3:0]   rsv_slot,

  // body FIFOs of this partition, by class
  input  logic [1:0]   fifo_full,
  input  logic [1:0][9:0] fifo_tail,

  // body-cell write
  output logic         write_valid,
  output logic         write_class,
  output logic [255:0] write_data,
  input  logic         write_placed,

  // header request to admission
  output logic         request_valid,
  output logic [511:0] request_header,
  output logic [63:0]  request_status,
  output logic         request_class,
  output logic         request_config,
  output logic [3:0]   request_slot,
  output logic         request_top_trim,
  output logic [9:0]   request_end,
  output logic         request_hold,
  input  logic         request_take,

  // counter events
  output logic         count_no_room,
  output logic         count_top_trim
);

  // ==========================================================================
  // Pointer step
  // ==========================================================================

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

  // ==========================================================================
  // Link and skid registers
  // ==========================================================================

  logic         take_beat;
  logic         take_rsv;
  logic         take_any;

  logic         link_beat;
  logic         link_rsv;
  logic         link_kind;
  logic         link_last;
  logic         link_rsv_class;
  logic         link_rsv_config;
  logic [255:0] link_data;
  logic [63:0]  link_status;

  logic         skid_beat;
  logic         skid_rsv;
  logic         skid_kind;
  logic         skid_last;
  logic         skid_rsv_class;
  logic         skid_rsv_config;
  logic [255:0] skid_data;
  logic [63:0]  skid_status;

  logic         link_busy;
  logic         skid_busy;
  logic         rsv_done;
  logic         beat_done;
  logic         link_drain;
  logic         link_free;
  logic         link_load;
  logic         skid_load;
  logic         link_clk;
  logic         skid_clk;
  logic         ready_next;

  assign take_beat = lnk_valid & lnk_ready;
  assign take_rsv  = lnk_rsv_valid & lnk_ready;
  assign take_any  = take_beat | take_rsv;

  assign link_busy  = link_beat | link_rsv;
  assign skid_busy  = skid_beat | skid_rsv;
  assign link_drain = (!link_rsv | rsv_done) & (!link_beat | beat_done);
  assign link_free  = !link_busy | link_drain;
  assign link_load  = link_free & (skid_busy | take_any);
  assign skid_load  = !link_free & take_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_beat <= 1'b0;
      link_rsv  <= 1'b0;
      skid_beat <= 1'b0;
      skid_rsv  <= 1'b0;
      lnk_ready <= 1'b0;
    end else begin
      if (link_free) begin
        link_beat <= skid_busy ? skid_beat : take_beat;
        link_rsv  <= skid_busy ? skid_rsv : take_rsv;
        skid_beat <= 1'b0;
        skid_rsv  <= 1'b0;
      end else begin
        if (rsv_done) begin
          link_rsv <= 1'b0;
        end
        if (beat_done) begin
          link_beat <= 1'b0;
        end
        if (take_any) begin
          skid_beat <= take_beat;
          skid_rsv  <= take_rsv;
        end
      end
      lnk_ready <= ready_next;
    end
  end

  igb_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (link_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  igb_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge link_clk) begin
    if (skid_busy) begin
      link_kind       <= skid_kind;
      link_last       <= skid_last;
      link_rsv_class  <= skid_rsv_class;
      link_rsv_config <= skid_rsv_config;
      link_data       <= skid_data;
      link_status     <= skid_status;
    end else begin
      link_kind       <= lnk_kind;
      link_last       <= lnk_last;
      link_rsv_class  <= lnk_rsv_class;
      link_rsv_config <= lnk_rsv_config;
      link_data       <= lnk_data;
      link_status     <= lnk_status;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_kind       <= lnk_kind;
    skid_last       <= lnk_last;
    skid_rsv_class  <= lnk_rsv_class;
    skid_rsv_config <= lnk_rsv_config;
    skid_data       <= lnk_data;
    skid_status     <= lnk_status;
  end

  // ==========================================================================
  // Open reservations
  // ==========================================================================

  // One entry for each header buffer of the partition, so a reservation
  // never waits for a header queued behind it.
  localparam int OPEN_ENTRIES = 5;

  logic       open_class    [OPEN_ENTRIES];
  logic       open_config   [OPEN_ENTRIES];
  logic       open_no_room  [OPEN_ENTRIES];
  logic       open_top_trim [OPEN_ENTRIES];
  logic [3:0] open_slot     [OPEN_ENTRIES];
  logic [9:0] open_end      [OPEN_ENTRIES];
  logic [2:0] open_first;
  logic [2:0] open_next;
  logic [2:0] open_count;
  logic       open_push;
  logic       open_pop;

  logic       newest_valid;
  logic       newest_class;
  logic       newest_skip;
  logic [2:0] newest_index;

  logic       beat_enable;
  logic       current_valid;
  logic       current_class;
  logic       current_skip;
  logic [2:0] current_index;
  logic       is_body;
  logic       is_header0;
  logic       is_header1;
  logic       body_skip;
  logic       body_trim;
  logic       header_drop;
  logic       header_load;
  logic       header_done;
  logic       request_free;

  assign rsv_done    = link_rsv & (open_count != 3'(OPEN_ENTRIES));
  assign open_push   = rsv_done;
  assign rsv_request = rsv_done & !link_rsv_config;
  assign rsv_class   = link_rsv_class;

  // A reservation that moved with a beat is applied first in the same
  // cycle, so a body beat belongs to it. A header beat 1 that would close
  // that same reservation waits a cycle, and a header beat 1 goes ahead of
  // a reservation that finds the open list full.
  assign beat_enable = link_beat & (!link_rsv | (link_kind ? (!link_last | (open_count != 3'd0)) : rsv_done));

  assign current_valid = link_rsv | newest_valid;
  assign current_class = link_rsv ? link_rsv_class : newest_class;
  assign current_skip  = link_rsv ? (link_rsv_config | !rsv_room) : newest_skip;
  assign current_index = link_rsv ? open_next : newest_index;

  assign is_body    = beat_enable & !link_kind;
  assign is_header0 = beat_enable & link_kind & !link_last;
  assign is_header1 = beat_enable & link_kind & link_last;

  assign body_skip   = is_body & (!current_valid | current_skip);
  assign body_trim   = is_body & !body_skip & fifo_full[current_class];
  assign write_valid = is_body & !body_skip & !fifo_full[current_class];
  assign write_class = current_class;
  assign write_data  = link_data;

  // A header with no open reservation, or one whose queue had no room,
  // leaves nothing behind.
  assign header_drop = is_header1 & ((open_count == 3'd0) | open_no_room[open_first]);
  assign header_load = is_header1 & (open_count != 3'd0) & !open_no_room[open_first] & request_free;
  assign header_done = header_drop | header_load;
  assign open_pop    = is_header1 & (open_count != 3'd0) & (open_no_room[open_first] | request_free);

  assign beat_done = body_skip | body_trim | (write_valid & write_placed) | is_header0 | header_done;

  assign count_no_room  = rsv_request & !rsv_room;
  assign count_top_trim = body_trim;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_first   <= 3'd0;
      open_next    <= 3'd0;
      open_count   <= 3'd0;
      newest_valid <= 1'b0;
      newest_class <= 1'b0;
      newest_skip  <= 1'b0;
      newest_index <= 3'd0;
      for (int i = 0; i < OPEN_ENTRIES; i++) begin
        open_class[i]    <= 1'b0;
        open_config[i]   <= 1'b0;
        open_no_room[i]  <= 1'b0;
        open_top_trim[i] <= 1'b0;
        open_slot[i]     <= 4'd0;
        open_end[i]      <= 10'd0;
      end
    end else begin
      if (open_push) begin
        open_class[open_next]    <= link_rsv_class;
        open_config[open_next]   <= link_rsv_config;
        open_no_room[open_next]  <= !link_rsv_config & !rsv_room;
        open_top_trim[open_next] <= 1'b0;
        open_slot[open_next]     <= rsv_slot;
        open_end[open_next]      <= fifo_tail[link_rsv_class];
        open_next                <= (open_next == 3'(OPEN_ENTRIES - 1)) ? 3'd0 : open_next + 3'd1;
        newest_valid             <= 1'b1;
        newest_class             <= link_rsv_class;
        newest_skip              <= link_rsv_config | !rsv_room;
        newest_index             <= open_next;
      end

      if (body_trim) begin
        open_top_trim[current_index] <= 1'b1;
        newest_skip                  <= 1'b1;
      end

      if (write_valid & write_placed) begin
        open_end[current_index] <= next_cell(fifo_tail[current_class]);
      end

      if (open_pop) begin
        open_first <= (open_first == 3'(OPEN_ENTRIES - 1)) ? 3'd0 : open_first + 3'd1;
      end

      if (open_push & !open_pop) begin
        open_count <= open_count + 3'd1;
      end else if (open_pop & !open_push) begin
        open_count <= open_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Header staging and request register
  // ==========================================================================

  // The request register is held for one cycle after admission, while the
  // header store's write data stage takes it.
  localparam logic [1:0] REQ_EMPTY = 2'd0;
  localparam logic [1:0] REQ_WAIT  = 2'd1;
  localparam logic [1:0] REQ_HOLD  = 2'd2;

  logic [1:0]   request_state;
  logic [1:0]   request_state_next;
  logic         beat0_staged;
  logic [255:0] header_beat0;
  logic         beat0_clk;
  logic         request_clk;

  assign request_free  = (request_state == REQ_EMPTY) | (request_state == REQ_HOLD);
  assign request_valid = request_state == REQ_WAIT;
  assign request_hold  = request_state == REQ_HOLD;

  always_comb begin
    case (request_state)
      REQ_WAIT:  request_state_next = request_take ? REQ_HOLD : REQ_WAIT;
      default:   request_state_next = header_load ? REQ_WAIT : REQ_EMPTY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_state <= REQ_EMPTY;
      beat0_staged  <= 1'b0;
    end else begin
      request_state <= request_state_next;
      if (is_header0) begin
        beat0_staged <= 1'b1;
      end else if (header_done) begin
        beat0_staged <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // lnk_ready is registered, so the skid register takes the beat that moves
  // in the cycle the link register stops. It also stays low while a write
  // is held, and while a header waits for admission with the next header's
  // beat 0 already staged.
  logic skid_next;
  logic held_next;
  logic staged_next;

  assign skid_next   = skid_load | (skid_busy & !link_free);
  assign held_next   = write_valid & !write_placed;
  assign staged_next = is_header0 | (beat0_staged & !header_done);
  assign ready_next  = !skid_next & !held_next & !((request_state_next == REQ_WAIT) & staged_next);

  igb_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (is_header0),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  igb_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (header_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge beat0_clk) begin
    header_beat0 <= link_data;
  end

  always_ff @(posedge request_clk) begin
    request_header   <= {link_data, header_beat0};
    request_status   <= link_status;
    request_class    <= open_class[open_first];
    request_config   <= open_config[open_first];
    request_slot     <= open_slot[open_first];
    request_top_trim <= open_top_trim[open_first];
    request_end      <= open_end[open_first];
  end

endmodule
