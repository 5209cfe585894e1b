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

  // Bit-serial definition, unrolled by synthesis into an XOR tree.
  // Byte 0 (bits 7:0) goes first, least significant bit first.
  function automatic logic [31:0] crc_of(input logic [8*BYTES-1:0] bytes);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int bit_index = 0; bit_index < 8 * BYTES; bit_index++) begin
      if (state[0] ^ bytes[bit_index]) begin
        state = (state >> 1) ^ CRC32C_POLY_REFLECTED;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  assign crc = crc_of(data);

endmodule
