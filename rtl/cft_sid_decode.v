// Server-ID decode by a four-round Feistel and backend-map index select.
module cft_sid_decode #(
  parameter FEISTEL_UNROLL = 4           // 4, or 2 with each round pair used twice
) (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         x_valid,
  input  wire         x_decodable,
  input  wire [63:0]  x_left,
  input  wire [63:0]  x_right,
  input  wire [63:0]  x_left_mask,
  input  wire [63:0]  x_right_mask,
  input  wire [127:0] x_key,
  input  wire [8:0]   cid_set,
  output wire [8:0]   map_index,
  output wire         d_decoded,
  output wire [15:0]  d_sid
);

  // ROUND KEYS
  reg  [127:0] key_q;
  wire [63:0]  key1 = x_key[127:64];
  wire [63:0]  key2 = x_key[63:0];
  wire [63:0]  key3 = {key_q[110:64], key_q[127:111]} ^ 64'h9E37_79B9_7F4A_7C15;
  wire [63:0]  key4 = {key_q[46:0], key_q[63:47]} ^ 64'hC2B2_AE3D_27D4_EB4F;

  // S5 HOLDING REGISTERS
  reg         s5_decodable_q;            // an S5 header that can be decoded
  reg  [63:0] left2_q;
  reg  [63:0] right1_q;
  reg  [63:0] right_mask_q;
  reg  [8:0]  cid_set_q;
  wire [63:0] left2;
  wire [63:0] right1;
  wire [15:0] server_id;

  always @(posedge clk) begin
    if (!rst_core_n)
      s5_decodable_q <= 1'b0;
    else
      s5_decodable_q <= x_valid & x_decodable;
  end

  always @(posedge clk) begin
    key_q        <= x_key;
    left2_q      <= left2;
    right1_q     <= right1;
    right_mask_q <= x_right_mask;
    cid_set_q    <= cid_set;
  end

  generate
    if (FEISTEL_UNROLL == 4) begin : g_unroll4
      wire [63:0] right3;

      // ROUNDS 1 AND 2 IN S4
      cft_feistel_round u_round1 (
        .half      (x_left),
        .round_key (key1),
        .target    (x_right),
        .mask      (x_right_mask),
        .result    (right1)
      );

      cft_feistel_round u_round2 (
        .half      (right1),
        .round_key (key2),
        .target    (x_left),
        .mask      (x_left_mask),
        .result    (left2)
      );

      // ROUNDS 3 AND 4 IN S5
      cft_feistel_round u_round3 (
        .half      (left2_q),
        .round_key (key3),
        .target    (right1_q),
        .mask      (right_mask_q),
        .result    (right3)
      );

      // Round 4 builds only the server ID. The left half holds at least four
      // bytes when the header is decodable, so its mask is all ones there.
      cft_feistel_round #(.OUT_BITS(16)) u_round4 (
        .half      (right3),
        .round_key (key4),
        .target    (left2_q[63:48]),
        .mask      (16'hFFFF),
        .result    (server_id)
      );
    end else begin : g_unroll2
      reg  [63:0] left_mask_q;
      wire [63:0] odd_result;
      wire [63:0] even_result;

      always @(posedge clk) begin
        left_mask_q <= x_left_mask;
      end

      // The pair runs rounds 1 and 2 in S4, then rounds 3 and 4 of the same
      // header in S5. Headers are two cycles apart, so S4 never overlaps it.
      wire        second_pass = s5_decodable_q;
      wire [63:0] left_in     = second_pass ? left2_q : x_left;
      wire [63:0] right_in    = second_pass ? right1_q : x_right;
      wire [63:0] left_mask   = second_pass ? left_mask_q : x_left_mask;
      wire [63:0] right_mask  = second_pass ? right_mask_q : x_right_mask;
      wire [63:0] odd_key     = second_pass ? key3 : key1;
      wire [63:0] even_key    = second_pass ? key4 : key2;

      cft_feistel_round u_round_odd (
        .half      (left_in),
        .round_key (odd_key),
        .target    (right_in),
        .mask      (right_mask),
        .result    (odd_result)
      );

      cft_feistel_round u_round_even (
        .half      (odd_result),
        .round_key (even_key),
        .target    (left_in),
        .mask      (left_mask),
        .result    (even_result)
      );

      assign right1    = odd_result;
      assign left2     = even_result;
      assign server_id = even_result[63:48];
    end
  endgenerate

  // INDEX SELECT
  assign d_sid     = server_id & {16{s5_decodable_q}};
  assign d_decoded = s5_decodable_q & ~|server_id[15:9];
  assign map_index = d_decoded ? server_id[8:0] : cid_set_q;

endmodule
