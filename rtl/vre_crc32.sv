// Reflected CRC-32 (IEEE 802.3) over one little-endian 32-bit word.
module vre_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data_in,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'hEDB8_8320;

  always_comb begin
    crc_out = crc_in ^ data_in;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_out = (crc_out >> 1) ^ (crc_out[0] ? POLYNOMIAL_REFLECTED : 32'd0);
    end
  end

endmodule
