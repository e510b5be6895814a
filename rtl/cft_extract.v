// Header parsing down to the QUIC destination connection ID and the 5-tuple.
module cft_extract (
  input  wire         clk,
  input  wire         rst_core_n,
  input  wire         s0_valid,
  input  wire [511:0] s0_data,
  input  wire [31:0]  s0_side,
  input  wire         cfg_enable,
  input  wire [15:0]  cfg_service_port,
  input  wire [4:0]   cfg_len0,
  input  wire [4:0]   cfg_len1,
  input  wire [4:0]   cfg_len2,
  input  wire [127:0] cfg_key0,
  input  wire [127:0] cfg_key1,
  input  wire [127:0] cfg_key2,
  output reg          x_valid,
  output reg  [3:0]   x_code,
  output reg  [31:0]  x_side,
  output reg  [1:0]   x_setting,
  output reg  [4:0]   x_cid_len,
  output reg  [159:0] x_cid,
  output reg  [127:0] x_src,
  output reg  [127:0] x_dst,
  output reg  [15:0]  x_sport,
  output reg  [15:0]  x_dport,
  output reg          x_v6,
  output reg          x_decodable,
  output reg  [63:0]  x_left,
  output reg  [63:0]  x_right,
  output reg  [63:0]  x_left_mask,
  output reg  [63:0]  x_right_mask,
  output reg  [127:0] x_key
);

  localparam [3:0] CODE_TRACK     = 4'd0;
  localparam [3:0] CODE_NOT_IP    = 4'd8;
  localparam [3:0] CODE_NOT_UDP   = 4'd9;
  localparam [3:0] CODE_NOT_QUIC  = 4'd10;
  localparam [3:0] CODE_MALFORMED = 4'd11;
  localparam [3:0] CODE_TRUNCATED = 4'd12;
  localparam [3:0] CODE_FRAGMENT  = 4'd13;
  localparam [3:0] CODE_DISABLED  = 4'd15;

  genvar position;
  genvar udp;
  integer index;

  // S0 ETHERTYPE AND VLAN TAGS
  // Slice byte k sits in s0_data[511-8k -: 8]. Tag j, if present, starts at byte 4j.
  wire [2:0] tpid_at;
  wire [2:0] ipv4_at;
  wire [2:0] ipv6_at;

  generate
    for (position = 0; position < 3; position = position + 1) begin : g_type
      wire [15:0] ether_type = s0_data[511 - 32 * position -: 16];

      assign tpid_at[position] = (ether_type == 16'h8100) | (ether_type == 16'h88A8);
      assign ipv4_at[position] = ether_type == 16'h0800;
      assign ipv6_at[position] = ether_type == 16'h86DD;
    end
  endgenerate

  // one-hot tag count, none on a third TPID
  wire [2:0] l3_at  = {tpid_at[0] & tpid_at[1] & ~tpid_at[2], tpid_at[0] & ~tpid_at[1], ~tpid_at[0]};
  wire [2:0] v4_at  = l3_at & ipv4_at;
  wire [2:0] v6_at  = l3_at & ipv6_at;

  // S0 L3 FIELDS AND L4 OFFSET
  // The L3 header of position j starts at byte 4j+2. The UDP header then starts
  // at byte 22+4i, and l4_at holds i one-hot for i = 0 to 8.
  wire [23:0]  ver_ihl_pick;
  wire [41:0]  frag_pick;
  wire [23:0]  proto_pick;
  wire [383:0] src_pick;
  wire [383:0] dst_pick;
  wire [26:0]  l4_pick;
  wire [2:0]   l4_far_pick;

  generate
    for (position = 0; position < 3; position = position + 1) begin : g_l3
      wire [7:0]   ver_ihl = s0_data[495 - 32 * position -: 8];
      wire [271:0] window  = s0_data[447 - 32 * position -: 272];   // L3 bytes 6 to 39
      wire         here    = l3_at[position];
      wire         is_v4   = v4_at[position];
      wire         is_v6   = v6_at[position];

      // L3 byte m sits in window[319-8m -: 8]
      assign ver_ihl_pick[8 * position +: 8] = {8{here}} & ver_ihl;
      assign frag_pick[14 * position +: 14]  = {14{here}} & window[269:256];
      assign proto_pick[8 * position +: 8]   = ({8{is_v4}} & window[247:240]) | ({8{is_v6}} & window[271:264]);
      assign src_pick[128 * position +: 128] = ({128{is_v4}} & {96'd0, window[223:192]}) | ({128{is_v6}} & window[255:128]);
      assign dst_pick[128 * position +: 128] = ({128{is_v4}} & {96'd0, window[191:160]}) | ({128{is_v6}} & window[127:0]);
      assign l4_far_pick[position]           = is_v4 & (ver_ihl[3:0] >= 14 - position);

      for (udp = 0; udp < 9; udp = udp + 1) begin : g_udp
        assign l4_pick[9 * position + udp] = (is_v4 & (ver_ihl[3:0] == udp + 5 - position)) | (is_v6 & (udp == position + 5));
      end
    end
  endgenerate

  // E1 REGISTERS
  reg         s1_valid;
  reg [31:0]  s1_side;
  reg         s1_v4;
  reg         s1_v6;
  reg [7:0]   s1_ver_ihl;
  reg [13:0]  s1_frag;                   // MF flag and fragment offset
  reg [7:0]   s1_proto;
  reg [127:0] s1_src;
  reg [127:0] s1_dst;
  reg [8:0]   s1_l4_at;
  reg         s1_l4_far;
  reg [335:0] s1_tail;                   // bytes 22 to 63

  always @(posedge clk) begin
    if (!rst_core_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always @(posedge clk) begin
    s1_side    <= s0_side;
    s1_v4      <= |v4_at;
    s1_v6      <= |v6_at;
    s1_ver_ihl <= ver_ihl_pick[7:0] | ver_ihl_pick[15:8] | ver_ihl_pick[23:16];
    s1_frag    <= frag_pick[13:0] | frag_pick[27:14] | frag_pick[41:28];
    s1_proto   <= proto_pick[7:0] | proto_pick[15:8] | proto_pick[23:16];
    s1_src     <= src_pick[127:0] | src_pick[255:128] | src_pick[383:256];
    s1_dst     <= dst_pick[127:0] | dst_pick[255:128] | dst_pick[383:256];
    s1_l4_at   <= l4_pick[8:0] | l4_pick[17:9] | l4_pick[26:18];
    s1_l4_far  <= |l4_far_pick;
    s1_tail    <= s0_data[335:0];
  end

  // S1 L3 CHECKS
  wire [3:0] version     = s1_ver_ihl[7:4];
  wire [3:0] ihl         = s1_ver_ihl[3:0];
  wire       l3_bad      = s1_v4 ? (version != 4'd4) | (ihl < 4'd5) : (version != 4'd6);
  wire       l3_fragment = s1_v4 & (|s1_frag);
  reg  [3:0] l3_code;

  always @* begin
    if (!(s1_v4 | s1_v6))
      l3_code = CODE_NOT_IP;
    else if (l3_bad)
      l3_code = CODE_MALFORMED;
    else if (l3_fragment)
      l3_code = CODE_FRAGMENT;
    else if (s1_proto != 8'd17)
      l3_code = CODE_NOT_UDP;
    else if (s1_l4_far)
      l3_code = CODE_TRUNCATED;
    else
      l3_code = CODE_TRACK;
  end

  // S1 L4 WINDOW
  // UDP bytes 0-3 (ports), the form bit of byte 8 and bytes 9-33 (up to the
  // longest DCID end). Bytes past the slice read as zero.
  wire [527:0] tail_padded = {s1_tail, 192'd0};
  reg  [31:0]  l4_ports;
  reg          l4_long;
  reg  [199:0] l4_quic;

  always @* begin
    l4_ports = 32'd0;
    l4_long  = 1'b0;
    l4_quic  = 200'd0;
    for (index = 0; index < 9; index = index + 1) begin
      l4_ports = l4_ports | ({32{s1_l4_at[index]}} & tail_padded[527 - 32 * index -: 32]);
      l4_long  = l4_long | (s1_l4_at[index] & tail_padded[463 - 32 * index]);
      l4_quic  = l4_quic | ({200{s1_l4_at[index]}} & tail_padded[455 - 32 * index -: 200]);
    end
  end

  // E2 REGISTERS
  reg         s2_valid;
  reg [31:0]  s2_side;
  reg [3:0]   s2_code;
  reg         s2_not_quic;
  reg [127:0] s2_src;
  reg [127:0] s2_dst;
  reg         s2_v6;
  reg [31:0]  s2_ports;
  reg [8:0]   s2_l4_at;
  reg         s2_long;
  reg [199:0] s2_quic;

  always @(posedge clk) begin
    if (!rst_core_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    s2_side     <= s1_side;
    s2_code     <= l3_code;
    s2_not_quic <= l4_ports[15:0] != cfg_service_port;
    s2_src      <= s1_src;
    s2_dst      <= s1_dst;
    s2_v6       <= s1_v6;
    s2_ports    <= l4_ports;
    s2_l4_at    <= s1_l4_at;
    s2_long     <= l4_long;
    s2_quic     <= l4_quic;
  end

  // S2 QUIC FORM AND DCID
  // UDP byte k (k = 9 to 33) sits in s2_quic[271-8k -: 8]. A long header
  // carries its DCID length at byte 13 and the DCID from byte 14, a short one
  // its DCID from byte 9.
  wire         long_form = s2_long;
  wire [7:0]   long_len  = s2_quic[167:160];
  wire [159:0] cid_raw   = long_form ? s2_quic[159:0] : s2_quic[199:40];
  wire [1:0]   setting   = cid_raw[159:158];
  wire [4:0]   field_len = setting[1] ? cfg_len2 : (setting[0] ? cfg_len1 : cfg_len0);
  wire         long_ok   = (long_len != 8'd0) & (long_len <= 8'd20);
  wire         short_ok  = (setting != 2'd3) & (field_len >= 5'd8) & (field_len <= 5'd16);
  wire [4:0]   cid_len   = long_form ? long_len[4:0] : field_len + 5'd1;

  // DCID end against the slice end, for each UDP position
  wire [8:0] long_fit_at;
  wire [8:0] short_fit_at;

  generate
    for (position = 0; position < 9; position = position + 1) begin : g_fit
      assign long_fit_at[position]  = ({2'b00, long_len[4:0]} + 7'd36 + 7'd4 * position) <= 7'd64;
      assign short_fit_at[position] = ({2'b00, field_len} + 7'd32 + 7'd4 * position) <= 7'd64;
    end
  endgenerate

  wire       long_fits  = |(s2_l4_at & long_fit_at);
  wire       short_fits = |(s2_l4_at & short_fit_at);
  reg  [3:0] quic_code;

  always @* begin
    if (s2_code != CODE_TRACK)
      quic_code = s2_code;
    else if (s2_not_quic)
      quic_code = CODE_NOT_QUIC;
    else if (long_form) begin
      if (s2_l4_at[8])
        quic_code = CODE_TRUNCATED;
      else if (!long_ok)
        quic_code = CODE_MALFORMED;
      else if (!long_fits)
        quic_code = CODE_TRUNCATED;
      else
        quic_code = CODE_TRACK;
    end else begin
      if (!short_ok)
        quic_code = CODE_MALFORMED;
      else if (!short_fits)
        quic_code = CODE_TRUNCATED;
      else
        quic_code = CODE_TRACK;
    end
  end

  // E3 REGISTERS
  reg         s3_valid;
  reg [31:0]  s3_side;
  reg [3:0]   s3_code;
  reg [127:0] s3_src;
  reg [127:0] s3_dst;
  reg         s3_v6;
  reg [31:0]  s3_ports;
  reg [159:0] s3_cid_raw;
  reg [4:0]   s3_cid_len;
  reg [4:0]   s3_field_len;

  always @(posedge clk) begin
    if (!rst_core_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always @(posedge clk) begin
    s3_side      <= s2_side;
    s3_code      <= quic_code;
    s3_src       <= s2_src;
    s3_dst       <= s2_dst;
    s3_v6        <= s2_v6;
    s3_ports     <= s2_ports;
    s3_cid_raw   <= cid_raw;
    s3_cid_len   <= cid_len;
    s3_field_len <= field_len;
  end

  // S3 DCID MASK
  wire [159:0] cid_keep;

  generate
    for (position = 0; position < 20; position = position + 1) begin : g_keep
      assign cid_keep[159 - 8 * position -: 8] = {8{s3_cid_len > position}};
    end
  endgenerate

  wire [159:0] cid_masked = s3_cid_raw & cid_keep;

  // S3 FEISTEL HALVES
  // The encrypted field is DCID bytes 1 to L. The left half takes the first
  // ceil(L/2) bytes and the right half the rest, each left-aligned.
  wire [1:0]   cid_setting = s3_cid_raw[159:158];
  wire [127:0] field       = s3_cid_raw[151:24];
  wire [63:0]  left_mask;
  wire [63:0]  right_mask;
  wire [319:0] right_pick;

  generate
    for (position = 0; position < 8; position = position + 1) begin : g_mask
      assign left_mask[63 - 8 * position -: 8]  = {8{s3_field_len > 2 * position}};
      assign right_mask[63 - 8 * position -: 8] = {8{s3_field_len > 2 * position + 1}};
    end

    // left half of 4 + position bytes
    for (position = 0; position < 5; position = position + 1) begin : g_right
      wire selected = (s3_field_len == 7 + 2 * position) | (s3_field_len == 8 + 2 * position);

      assign right_pick[64 * position +: 64] = {64{selected}} & field[95 - 8 * position -: 64];
    end
  endgenerate

  wire [63:0] right_field = right_pick[63:0] | right_pick[127:64] | right_pick[191:128] | right_pick[255:192] | right_pick[319:256];
  wire        decodable   = (cid_setting != 2'd3) & (s3_field_len >= 5'd8) & (s3_field_len <= 5'd16) & (s3_cid_len > s3_field_len);
  wire [127:0] key        = cid_setting[1] ? cfg_key2 : (cid_setting[0] ? cfg_key1 : cfg_key0);

  // E4 REGISTERS
  always @(posedge clk) begin
    if (!rst_core_n)
      x_valid <= 1'b0;
    else
      x_valid <= s3_valid;
  end

  always @(posedge clk) begin
    x_code       <= cfg_enable ? s3_code : CODE_DISABLED;
    x_side       <= s3_side;
    x_setting    <= cid_masked[159:158];
    x_cid_len    <= s3_cid_len;
    x_cid        <= cid_masked;
    x_src        <= s3_src;
    x_dst        <= s3_dst;
    x_sport      <= s3_ports[31:16];
    x_dport      <= s3_ports[15:0];
    x_v6         <= s3_v6;
    x_decodable  <= decodable;
    x_left       <= field[127:64] & left_mask;
    x_right      <= right_field & right_mask;
    x_left_mask  <= left_mask;
    x_right_mask <= right_mask;
    x_key        <= key;
  end

endmodule
