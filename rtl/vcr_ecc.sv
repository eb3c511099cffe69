module vcr_ecc
  import vcr_ecc_pkg::*;
(
  input  logic [55:0] encode_data,
  output logic [7:0]  encode_check,
  input  logic [63:0] decode_word,
  output logic [55:0] decode_data,
  output logic [7:0]  decode_syndrome,
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  function automatic logic [7:0] check_bits(input logic [55:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 56; i++) begin
      check ^= {8{data[i]}} & hsiao_column(i);
    end
    return check;
  endfunction

  // encode
  assign encode_check = check_bits(encode_data);

  // syndrome
  assign decode_syndrome = check_bits(decode_word[55:0]) ^ decode_word[63:56];

  // correction
  logic [55:0] data_flip;
  logic        check_flip;

  always_comb begin
    for (int i = 0; i < 56; i++) begin
      data_flip[i] = decode_syndrome == hsiao_column(i);
    end
  end

  always_comb begin
    check_flip = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_flip |= decode_syndrome == 8'(1 << j);
    end
  end

  assign decode_data = decode_word[55:0] ^ data_flip;
  assign decode_corrected = |data_flip | check_flip;
  assign decode_uncorrectable = |decode_syndrome & ~decode_corrected;

endmodule
