// ============================================================================
// igb_crc32_step.sv
// Ethernet CRC-32 over a whole number of bytes
// ============================================================================

module igb_crc32_step #(
  parameter int BYTES = 32
) (
  input  logic [31:0]        crc_in,
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc_out
);

  localparam int          WIDTH = 32 + 8 * BYTES;
  localparam logic [31:0] POLY  = 32'hEDB88320;

  // --------------------------------------------------------------------------
  // XOR matrix
  // --------------------------------------------------------------------------

  // The reflected shift register (polynomial 0x04C11DB7, bit 0 of byte 0
  // first) is run once on masks at elaboration. Each output bit is then one
  // balanced XOR of the inputs that its mask selects, since an unrolled
  // shift register synthesizes to a chain as deep as the data.
  function automatic logic [31:0][WIDTH-1:0] crc_masks();
    logic [31:0][WIDTH-1:0] state;
    logic [WIDTH-1:0]       feedback;

    for (int j = 0; j < 32; j++) begin
      state[j] = WIDTH'(1) << j;
    end

    for (int i = 0; i < 8 * BYTES; i++) begin
      feedback = state[0] ^ (WIDTH'(1) << (32 + i));
      for (int j = 0; j < 31; j++) begin
        state[j] = state[j+1] ^ (POLY[j] ? feedback : '0);
      end
      state[31] = POLY[31] ? feedback : '0;
    end

    return state;
  endfunction

  localparam logic [31:0][WIDTH-1:0] MASKS = crc_masks();

  // --------------------------------------------------------------------------
  // Output bits
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] terms;

  assign terms = {data, crc_in};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^(terms & MASKS[j]);
  end

endmodule
