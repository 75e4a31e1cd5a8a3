module cce_secded (
  input  logic [63:0] encode_data,
  output logic [7:0]  encode_check,

  input  logic [63:0] decode_data,
  input  logic [7:0]  decode_check,
  output logic [63:0] decode_corrected,
  output logic        decode_single,
  output logic        decode_double
);

  // hsiao code, odd-weight columns
  // data bits 0 to 55 have the 56 weight-3 columns in ascending order, bits 56 to 63
  // the rotations of 8'h1F, so every check bit covers 26 data bits
  localparam logic [7:0][63:0] ROWS = {
    64'hF8ED348D221A4420,
    64'h7CDAAA4A91152210,
    64'h3EB65926488C9108,
    64'h1F71C711C4438884,
    64'h8F0FC0F03C207842,
    64'hC7003FF003E007C1,
    64'hE300000FFFE0003F,
    64'hF1000000001FFFFF
  };

  logic [7:0]  syndrome;
  logic [63:0] flip;

  // encoder
  for (genvar row = 0; row < 8; row++) begin : g_encode
    assign encode_check[row] = ^(encode_data & ROWS[row]);
  end

  // syndrome
  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    assign syndrome[row] = ^(decode_data & ROWS[row]) ^ decode_check[row];
  end

  // single-bit correction
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_flip
    localparam logic [7:0] COLUMN = {
      ROWS[7][bit_index],
      ROWS[6][bit_index],
      ROWS[5][bit_index],
      ROWS[4][bit_index],
      ROWS[3][bit_index],
      ROWS[2][bit_index],
      ROWS[1][bit_index],
      ROWS[0][bit_index]
    };
    assign flip[bit_index] = syndrome == COLUMN;
  end

  assign decode_corrected = decode_data ^ flip;

  // error flags from the syndrome's parity, as every column has odd weight
  // an odd syndrome that matches no column (three or more bits) is reported as corrected but left as read
  assign decode_single = ^syndrome;
  assign decode_double = (syndrome != 8'd0) & ~decode_single;

endmodule
