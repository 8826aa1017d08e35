// Ethernet CRC-32, one byte

module host_crc_step (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  // Shift the byte in LSB first, reflected polynomial
  always_comb begin
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = (next >> 1) ^ ((next[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'h0);
  end

endmodule
