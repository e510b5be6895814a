// Connection-ID and 5-tuple hashes for the session and tuple set and tag.
module cft_hash (
  input  wire [159:0] x_cid,
  input  wire [4:0]   x_cid_len,
  input  wire [127:0] x_src,
  input  wire [127:0] x_dst,
  input  wire [15:0]  x_sport,
  input  wire [15:0]  x_dport,
  input  wire         x_v6,
  output wire [8:0]   cid_set,
  output wire [26:0]  cid_tag,
  output wire [8:0]   tup_set,
  output wire [19:0]  tup_tag
);

  function [63:0] rotl;
    input [63:0] word;
    input [5:0]  amount;
    begin
      rotl = (word << amount) | (word >> (7'd64 - {1'b0, amount}));
    end
  endfunction

  // CID HASH
  wire [63:0] cid_a    = x_cid[159:96];
  wire [63:0] cid_b    = x_cid[95:32];
  wire [63:0] cid_c    = {x_cid[31:0], 27'd0, x_cid_len};
  wire [63:0] cid_fold = cid_a ^ rotl(cid_b, 6'd23) ^ rotl(cid_c, 6'd41);

  // Spread terms are rotations by 13 and 31, built only up to the top of the tag.
  assign {cid_tag, cid_set} = cid_fold[35:0] ^ {cid_fold[22:0], cid_fold[63:51]} ^ {cid_fold[4:0], cid_fold[63:33]};

  // TUPLE HASH
  wire [63:0] tup_a = x_src[127:64];
  wire [63:0] tup_b = x_src[63:0];
  wire [63:0] tup_c = x_dst[127:64];
  wire [63:0] tup_d = x_dst[63:0];
  wire [63:0] tup_e = {x_sport, x_dport, 31'd0, x_v6};
  wire [30:0] tup_fold_high;
  wire [3:0]  tup_fold_unused;           // bits 32:29 reach neither set nor tag
  wire [28:0] tup_fold_low;

  assign {tup_fold_high, tup_fold_unused, tup_fold_low} = tup_a ^ rotl(tup_b, 6'd11) ^ rotl(tup_c, 6'd23) ^ rotl(tup_d, 6'd37) ^ rotl(tup_e, 6'd51);
  assign {tup_tag, tup_set} = tup_fold_low ^ {tup_fold_low[15:0], tup_fold_high[30:18]} ^ tup_fold_high[28:0];

endmodule
