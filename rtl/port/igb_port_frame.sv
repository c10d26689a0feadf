// ============================================================================
// igb_port_frame.sv
// Frame tracking, classification and reservation
// ============================================================================

module igb_port_frame (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic         beat_flush,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_side,
  input  logic [2:0]   beat_buffer,

  input  logic [8:0]   class_map,
  input  logic [1:0]   above,

  output logic         header_write,
  output logic         header_half,
  output logic [2:0]   header_buffer,

  output logic         start_valid,
  output logic [2:0]   start_buffer,
  output logic         start_class,
  output logic         start_trim,
  output logic         start_config,

  output logic         rsv_valid,
  output logic [2:0]   rsv_buffer,
  output logic         rsv_class,
  output logic         rsv_config,

  output logic         body_valid,
  output logic [255:0] body_data,
  output logic         body_last,
  output logic [4:0]   body_bytes_m1,

  output logic         cut_valid,
  output logic [2:0]   cut_buffer,
  output logic         runt_valid,
  output logic [2:0]   runt_buffer,

  output logic         crc_take,
  output logic         crc_start,
  output logic         crc_full,
  output logic [31:0]  crc_data_low,
  output logic [31:0]  crc_data_high,

  output logic         tail_valid,
  output logic [247:0] tail_data,
  output logic [4:0]   tail_bytes,
  output logic [2:0]   tail_buffer,
  output logic [13:0]  tail_length,
  output logic         tail_mac_error,

  output logic         hcrc_take,
  output logic [2:0]   hcrc_buffer,

  output logic         count_frame,
  output logic         count_trim,
  output logic         count_runt,
  output logic         count_mac_error
);

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic       side_sop;
  logic       side_eop;
  logic       side_error;
  logic [4:0] side_bytes_m1;
  logic       cut_code;

  assign side_sop      = beat_side[7];
  assign side_eop      = beat_side[6];
  assign side_error    = beat_side[5];
  assign side_bytes_m1 = beat_side[4:0];
  assign cut_code      = side_sop && side_eop && side_error && (side_bytes_m1 == 5'd0);

  logic       open;
  logic [8:0] beats;
  logic [2:0] cur_buffer;
  logic       cur_trim;
  logic       cur_config;
  logic       cur_class;
  logic       start;
  logic       cont;
  logic       cut_old;
  logic [8:0] index;
  logic       beat_full;
  logic       runt;

  assign start     = beat_valid && side_sop && !cut_code;
  assign cont      = beat_valid && !side_sop && open;
  assign cut_old   = open && (beat_flush || (beat_valid && side_sop));
  assign index     = start ? 9'd0 : beats;
  assign beat_full = !side_eop || (side_bytes_m1 == 5'd31);
  assign runt      = (start && side_eop) || (cont && index == 9'd1 && side_eop && !beat_full);

  // --------------------------------------------------------------------------
  // Classification of beat 0
  // --------------------------------------------------------------------------

  logic [7:0] byte12;
  logic [7:0] byte13;
  logic [2:0] pcp;
  logic [7:0] byte16;
  logic [7:0] byte17;
  logic       vlan_tagged;
  logic       config_frame;
  logic       frame_class;

  assign byte12 = beat_data[8*12 +: 8];
  assign byte13 = beat_data[8*13 +: 8];
  assign pcp    = beat_data[8*14+5 +: 3];
  assign byte16 = beat_data[8*16 +: 8];
  assign byte17 = beat_data[8*17 +: 8];

  assign vlan_tagged       = (byte12 == 8'h81) && (byte13 == 8'h00);
  assign config_frame = vlan_tagged ? ((byte16 == 8'h88) && (byte17 == 8'hB5))
                               : ((byte12 == 8'h88) && (byte13 == 8'hB5));
  assign frame_class  = vlan_tagged ? class_map[{1'b0, pcp}] : class_map[8];

  // Configuration requests are never trimmed, since they carry no body.
  assign start_valid  = start;
  assign start_buffer = beat_buffer;
  assign start_class  = frame_class;
  assign start_config = config_frame;
  assign start_trim   = above[frame_class] && !config_frame;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      open       <= 1'b0;
      beats      <= 9'd0;
      cur_buffer <= 3'd0;
      cur_trim   <= 1'b0;
      cur_config <= 1'b0;
      cur_class  <= 1'b0;
    end else if (start) begin
      open       <= !side_eop;
      beats      <= 9'd1;
      cur_buffer <= beat_buffer;
      cur_trim   <= start_trim;
      cur_config <= config_frame;
      cur_class  <= frame_class;
    end else if (cont) begin
      open       <= !side_eop;
      beats      <= beats + 9'd1;
    end else if (cut_old) begin
      open       <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Header, reservation and body
  // --------------------------------------------------------------------------

  assign header_write  = start || (cont && index == 9'd1);
  assign header_half   = !start;
  assign header_buffer = start ? beat_buffer : cur_buffer;

  assign rsv_valid  = cont && index == 9'd1 && !runt;
  assign rsv_buffer = cur_buffer;
  assign rsv_class  = cur_class;
  assign rsv_config = cur_config;

  logic [255:0] byte_mask;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_mask[8*k +: 8] = {8{5'(k) <= side_bytes_m1}};
    end
  end

  assign body_valid    = cont && index >= 9'd2 && !cur_trim && !cur_config;
  assign body_data     = beat_data & byte_mask;
  assign body_last     = side_eop;
  assign body_bytes_m1 = side_bytes_m1;

  // --------------------------------------------------------------------------
  // Frame ends
  // --------------------------------------------------------------------------

  assign cut_valid   = cut_old;
  assign cut_buffer  = cur_buffer;
  assign runt_valid  = runt;
  assign runt_buffer = start ? beat_buffer : cur_buffer;

  // --------------------------------------------------------------------------
  // CRC terms
  // --------------------------------------------------------------------------

  // Only the data terms of the beat's CRC are formed here, one for each
  // half of the beat. The state term closes the loop a stage later, where it
  // is a 32-input tree.
  igb_crc32_step #(.BYTES(32)) u_crc_low (
    .crc_in  (32'd0),
    .data    ({128'd0, beat_data[127:0]}),
    .crc_out (crc_data_low)
  );

  igb_crc32_step #(.BYTES(32)) u_crc_high (
    .crc_in  (32'd0),
    .data    ({beat_data[255:128], 128'd0}),
    .crc_out (crc_data_high)
  );

  assign crc_take  = start || cont;
  assign crc_start = start;
  assign crc_full  = beat_full;

  assign tail_valid     = cont && side_eop && !runt;
  assign tail_data      = beat_data[247:0];
  assign tail_bytes     = beat_full ? 5'd0 : side_bytes_m1 + 5'd1;
  assign tail_buffer    = cur_buffer;
  assign tail_length    = {index, 5'd0} + {9'd0, side_bytes_m1} + 14'd1;
  assign tail_mac_error = side_error;

  assign hcrc_take   = rsv_valid;
  assign hcrc_buffer = cur_buffer;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  assign count_frame     = rsv_valid;
  assign count_trim      = rsv_valid && cur_trim;
  assign count_runt      = runt;
  assign count_mac_error = cut_old || (tail_valid && side_error);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) !(beat_valid && beat_flush));
  assert property (@(posedge clk) disable iff (rst) rsv_valid |-> beat_full);
  assert property (@(posedge clk) disable iff (rst) tail_valid |=> !tail_valid);

endmodule
