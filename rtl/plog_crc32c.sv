// -----------------------------------------------------------------------------
// plog_crc32c.sv: CRC-32C of a block of bytes, combinational
// -----------------------------------------------------------------------------

module plog_crc32c
  import plog_pkg::*;
#(
  parameter int BYTES = 64
) (
  input  logic [8*BYTES-1:0] data,
  output logic [31:0]        crc
);

  localparam int BITS = 8 * BYTES;

  // One step of the reflected shift register with a zero input bit
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ CRC32C_POLY_REFLECTED) : (state >> 1);
  endfunction

  // Contribution of each input bit to the final register, from a zero start.
  // Byte 0 goes first, least significant bit first, so the last bit's
  // contribution is the polynomial itself and each earlier one is shifted once more.
  function automatic logic [BITS-1:0][31:0] contributions();
    logic [BITS-1:0][31:0] table_bits;
    table_bits[BITS-1] = CRC32C_POLY_REFLECTED;
    for (int position = BITS - 2; position >= 0; position--) begin
      table_bits[position] = shift_zero(table_bits[position+1]);
    end
    return table_bits;
  endfunction

  // Register after the whole block from the all-ones start with zero data
  function automatic logic [31:0] initial_offset();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int position = 0; position < BITS; position++) begin
      state = shift_zero(state);
    end
    return ~state;
  endfunction

  localparam logic [BITS-1:0][31:0] CONTRIBUTION = contributions();
  localparam logic [31:0]           OFFSET       = initial_offset();

  // One balanced parity tree for each CRC bit
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_bit
    logic [BITS-1:0] mask;

    for (genvar position = 0; position < BITS; position++) begin : g_mask
      assign mask[position] = CONTRIBUTION[position][out_bit];
    end

    assign crc[out_bit] = (^(data & mask)) ^ OFFSET[out_bit];
  end

endmodule
