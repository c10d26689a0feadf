// ============================================================================
// igb_port_crc.sv
// Running CRC, last-beat cascade and FCS check
// ============================================================================

module igb_port_crc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         crc_take,
  input  logic         crc_start,
  input  logic         crc_full,
  input  logic [31:0]  crc_data_low,
  input  logic [31:0]  crc_data_high,

  input  logic         hcrc_take,
  input  logic [2:0]   hcrc_take_buffer,
  output logic         hcrc_valid,
  output logic [2:0]   hcrc_buffer,
  output logic [31:0]  hcrc,

  input  logic         tail_valid,
  input  logic [247:0] tail_data,
  input  logic [4:0]   tail_bytes,
  input  logic [2:0]   tail_buffer,
  input  logic [13:0]  tail_length,
  input  logic         tail_mac_error,

  output logic         done_valid,
  output logic [2:0]   done_buffer,
  output logic [13:0]  done_length,
  output logic         done_mac_error,
  output logic         done_fcs_error
);

  // Remainder of a good frame after its own FCS
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  // --------------------------------------------------------------------------
  // Running CRC
  // --------------------------------------------------------------------------

  logic        take_q;
  logic        start_q;
  logic        full_q;
  logic        tail_q;
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic [4:0]  bytes_q;
  logic [2:0]  buffer_q;
  logic [13:0] length_q;
  logic        mac_q;
  logic        hcrc_q;
  logic [2:0]  hcrc_buffer_q;
  logic [31:0] crc_run;
  logic [31:0] crc_prev;
  logic [31:0] state_term;
  logic [31:0] crc_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q     <= 1'b0;
      tail_q     <= 1'b0;
      hcrc_q     <= 1'b0;
      hcrc_valid <= 1'b0;
    end else begin
      take_q     <= crc_take;
      tail_q     <= tail_valid;
      hcrc_q     <= hcrc_take;
      hcrc_valid <= hcrc_q;
    end
  end

  always_ff @(posedge clk) begin
    start_q       <= crc_start;
    full_q        <= crc_full;
    data_low      <= crc_data_low;
    data_high     <= crc_data_high;
    bytes_q       <= tail_bytes;
    buffer_q      <= tail_buffer;
    length_q      <= tail_length;
    mac_q         <= tail_mac_error;
    hcrc_buffer_q <= hcrc_take_buffer;
    hcrc_buffer   <= hcrc_buffer_q;
  end

  assign crc_prev = start_q ? 32'hFFFF_FFFF : crc_run;

  igb_crc32_step #(.BYTES(32)) u_crc_state (
    .crc_in  (crc_prev),
    .data    (256'd0),
    .crc_out (state_term)
  );

  assign crc_beat = state_term ^ data_low ^ data_high;

  always_ff @(posedge clk) begin
    if (take_q) begin
      crc_run <= crc_beat;
    end
  end

  // Beat 1 of a frame of 64 bytes or more is full, so the register holds
  // the CRC of bytes 0 to 63 in the cycle after it.
  assign hcrc = ~crc_run;

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // Stage s handles the step of 16 >> (s - 1) bytes. Data is shifted down as
  // bytes are taken, so each step reads the low bytes.
  logic        valid  [1:5];
  logic [31:0] crc    [1:5];
  logic [4:0]  bytes  [1:5];
  logic [2:0]  buffer [1:5];
  logic [13:0] length [1:5];
  logic        mac    [1:5];

  logic [247:0] data1;
  logic [119:0] data2;
  logic [55:0]  data3;
  logic [23:0]  data4;
  logic [7:0]   data5;

  logic [31:0] step16;
  logic [31:0] step8;
  logic [31:0] step4;
  logic [31:0] step2;
  logic [31:0] step1;

  // A frame whose last beat is full has its result at stage 1. It leaves
  // there unless stage 5 finishes another frame in the same cycle, which
  // shortens the time a minimum-size frame holds its header buffer.
  logic early;

  assign early = valid[1] && bytes[1] == 5'd0 && !valid[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 5; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= tail_q;
      valid[2] <= valid[1] && !early;
      for (int s = 3; s <= 5; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  // Last beats reach this point at least two cycles apart, so the data is
  // loaded a stage early and held until the first step has used it.
  logic data1_clk;

  igb_clock_gate u_data1_gate (
    .clk       (clk),
    .enable    (tail_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    data1 <= tail_data;
  end

  always_ff @(posedge clk) begin
    crc[1]    <= full_q ? crc_beat : crc_prev;
    bytes[1]  <= bytes_q;
    buffer[1] <= buffer_q;
    length[1] <= length_q;
    mac[1]    <= mac_q;
    for (int s = 2; s <= 5; s++) begin
      bytes[s]  <= bytes[s-1];
      buffer[s] <= buffer[s-1];
      length[s] <= length[s-1];
      mac[s]    <= mac[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  igb_crc32_step #(.BYTES(16)) u_step16 (
    .crc_in  (crc[1]),
    .data    (data1[127:0]),
    .crc_out (step16)
  );

  always_ff @(posedge clk) begin
    crc[2] <= bytes[1][4] ? step16 : crc[1];
    data2  <= bytes[1][4] ? data1[247:128] : data1[119:0];
  end

  igb_crc32_step #(.BYTES(8)) u_step8 (
    .crc_in  (crc[2]),
    .data    (data2[63:0]),
    .crc_out (step8)
  );

  always_ff @(posedge clk) begin
    crc[3] <= bytes[2][3] ? step8 : crc[2];
    data3  <= bytes[2][3] ? data2[119:64] : data2[55:0];
  end

  igb_crc32_step #(.BYTES(4)) u_step4 (
    .crc_in  (crc[3]),
    .data    (data3[31:0]),
    .crc_out (step4)
  );

  always_ff @(posedge clk) begin
    crc[4] <= bytes[3][2] ? step4 : crc[3];
    data4  <= bytes[3][2] ? data3[55:32] : data3[23:0];
  end

  igb_crc32_step #(.BYTES(2)) u_step2 (
    .crc_in  (crc[4]),
    .data    (data4[15:0]),
    .crc_out (step2)
  );

  always_ff @(posedge clk) begin
    crc[5] <= bytes[4][1] ? step2 : crc[4];
    data5  <= bytes[4][1] ? data4[23:16] : data4[7:0];
  end

  igb_crc32_step #(.BYTES(1)) u_step1 (
    .crc_in  (crc[5]),
    .data    (data5),
    .crc_out (step1)
  );

  // --------------------------------------------------------------------------
  // Residue check
  // --------------------------------------------------------------------------

  assign done_valid     = valid[5] || early;
  assign done_buffer    = valid[5] ? buffer[5] : buffer[1];
  assign done_length    = valid[5] ? length[5] : length[1];
  assign done_mac_error = valid[5] ? mac[5] : mac[1];
  assign done_fcs_error = valid[5] ? (bytes[5][0] ? step1 : crc[5]) != RESIDUE
                                   : crc[1] != RESIDUE;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst) tail_q |-> !tail_valid);

endmodule
