// One keyed Feistel round: target xor (P(S(half xor key)) and mask).
module cft_feistel_round #(
  parameter OUT_BITS = 64                // top bits of the result that are built
) (
  input  wire [63:0]         half,
  input  wire [63:0]         round_key,
  input  wire [OUT_BITS-1:0] target,
  input  wire [OUT_BITS-1:0] mask,
  output wire [OUT_BITS-1:0] result
);

  // S-box entry v sits in bits 4v+3:4v
  localparam [63:0] SBOX = 64'h2174_8FE3_DA09_B65C;

  wire [63:0] keyed = half ^ round_key;

  // P moves bit i to bit 16i mod 63, so result bit j takes substituted bit 4j mod 63
  genvar j;
  generate
    for (j = 64 - OUT_BITS; j < 64; j = j + 1) begin : g_bit
      localparam integer SOURCE = (j == 63) ? 63 : (4 * j) % 63;
      localparam integer NIBBLE = SOURCE / 4;
      localparam integer SELECT = SOURCE % 4;

      wire [3:0] nibble = keyed[4 * NIBBLE +: 4];
      wire [3:0] substituted = SBOX[{nibble, 2'b00} +: 4];

      assign result[j - 64 + OUT_BITS] = target[j - 64 + OUT_BITS] ^ (substituted[SELECT] & mask[j - 64 + OUT_BITS]);
    end
  endgenerate

endmodule
