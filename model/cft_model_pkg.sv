package cft_model_pkg;

  // VERDICT CODES
  localparam bit [3:0] CODE_HIT        = 4'd0;
  localparam bit [3:0] CODE_NEW        = 4'd1;
  localparam bit [3:0] CODE_MIGRATED   = 4'd2;
  localparam bit [3:0] CODE_NEW_EVICT  = 4'd3;
  localparam bit [3:0] CODE_NOT_IP     = 4'd8;
  localparam bit [3:0] CODE_NOT_UDP    = 4'd9;
  localparam bit [3:0] CODE_NOT_QUIC   = 4'd10;
  localparam bit [3:0] CODE_MALFORMED  = 4'd11;
  localparam bit [3:0] CODE_TRUNCATED  = 4'd12;
  localparam bit [3:0] CODE_FRAGMENT   = 4'd13;
  localparam bit [3:0] CODE_NO_BACKEND = 4'd14;
  localparam bit [3:0] CODE_DISABLED   = 4'd15;

  // REGISTER MAP
  localparam bit [11:0] ADDR_CTRL         = 12'h000;
  localparam bit [11:0] ADDR_STATUS       = 12'h004;
  localparam bit [11:0] ADDR_SERVICE_PORT = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT      = 12'h00C;
  localparam bit [11:0] ADDR_TICK         = 12'h010;
  localparam bit [11:0] ADDR_KEY          = 12'h020;   // plus 0x20 s plus 4 word
  localparam bit [11:0] ADDR_LEN          = 12'h030;   // plus 0x20 s
  localparam bit [11:0] ADDR_SNAPSHOT     = 12'h0FC;
  localparam bit [11:0] ADDR_COUNT        = 12'h100;   // plus 4 n
  localparam bit [11:0] ADDR_MAP          = 12'h800;   // plus 4 i

  localparam bit [15:0] RESET_SERVICE_PORT = 16'd443;
  localparam bit [7:0]  RESET_TIMEOUT      = 8'd120;
  localparam bit [23:0] RESET_TICK         = 24'h0FCB93;

  localparam bit [63:0] ROUND3_CONSTANT = 64'h9E3779B97F4A7C15;
  localparam bit [63:0] ROUND4_CONSTANT = 64'hC2B2AE3D27D4EB4F;

  typedef struct {
    bit              enable;
    bit [15:0]       service_port;
    bit [7:0]        timeout;
    bit [23:0]       tick;
    bit [2:0][127:0] key;
    bit [2:0][4:0]   len;
  } cfg_t;

  typedef struct {
    bit [3:0]   code;          // 0 when the header is trackable
    int         tags;
    bit         v6;
    bit [127:0] src;
    bit [127:0] dst;
    bit [15:0]  sport;
    bit [15:0]  dport;
    bit         long_form;
    int         cid_start;
    int         cid_len;
    bit [159:0] cid;           // first byte in 159:152, zero beyond the length
  } parse_t;

  typedef struct {
    bit        valid;
    bit        marked;         // written to state 3 by the age sweep
    bit [1:0]  state;
    bit [26:0] tag;
    bit [2:0]  port;
    bit [9:0]  backend;
    bit        bound;
    bit [8:0]  bind_set;
    bit [1:0]  bind_way;
    longint    stamp;          // unwrapped tick of the last header
  } session_t;

  typedef struct {
    bit        valid;
    bit [19:0] tag;
    bit [8:0]  sess_set;
    bit [1:0]  sess_way;
  } tuple_t;

  typedef struct {
    bit [95:0] verdict;
    bit [3:0]  code;
    bit        looked_up;      // read the session and tuple tables
    bit        decoded;
    bit [15:0] server_id;
    int        map_index;      // -1 when no map entry was used
    bit [8:0]  cid_set;
    bit [26:0] cid_tag;
    bit [8:0]  tuple_set;
    bit [19:0] tuple_tag;
    bit        write_session;
    int        sess_set;
    int        sess_way;
    session_t  sess_entry;
    bit        drop;
    int        drop_set;
    int        drop_way;
    bit        insert;
    int        ins_set;
    int        ins_way;
    tuple_t    ins_entry;
    bit        insert_failed;
    bit        overwrote_dead; // replaced a dead way that the sweep may have marked
  } result_t;

  typedef struct {
    int unsigned version;
    int          index;
    bit [31:0]   old_value;
  } map_change_t;

  // The pure functions are static methods so that the simulator builds each of them once
  // instead of inlining it at every call.
  class cft_ref;

    // BIT HELPERS
    static function bit [63:0] rotl(bit [63:0] x, int k);
      k = k % 64;
      if (k == 0)
        return x;
      return (x << k) | (x >> (64 - k));
    endfunction

    static function bit [7:0] slice_byte(bit [511:0] slice, int k);
      return slice[511 - 8 * k -: 8];
    endfunction

    static function bit [15:0] slice_half(bit [511:0] slice, int k);
      return {slice_byte(slice, k), slice_byte(slice, k + 1)};
    endfunction

    static function bit [7:0] cid_byte(bit [159:0] cid, int k);
      return cid[159 - 8 * k -: 8];
    endfunction

    // HEADER PARSING
    static function parse_t parse_slice(bit [511:0] slice, bit [15:0] service_port,
                                           bit [2:0][4:0] len);
      parse_t    p;
      bit [15:0] ether_type;
      int        o3;
      int        o4;
      int        ihl;
      bit [7:0]  first;
      bit [7:0]  flags;
      bit [1:0]  setting;

      p = '{default: 0};
      ether_type = slice_half(slice, 0);
      while (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
        if (p.tags == 2) begin
          p.code = CODE_NOT_IP;
          return p;
        end
        p.tags++;
        ether_type = slice_half(slice, 4 * p.tags);
      end
      if (ether_type != 16'h0800 && ether_type != 16'h86DD) begin
        p.code = CODE_NOT_IP;
        return p;
      end
      p.v6 = (ether_type == 16'h86DD);

      o3 = 4 * p.tags + 2;
      ihl = slice_byte(slice, o3) & 8'h0F;
      if (p.v6 ? (slice_byte(slice, o3) >> 4) != 6 : ((slice_byte(slice, o3) >> 4) != 4 || ihl < 5)) begin
        p.code = CODE_MALFORMED;
        return p;
      end

      flags = slice_byte(slice, o3 + 6);
      if (!p.v6 && (flags[5] || {flags[4:0], slice_byte(slice, o3 + 7)} != 0)) begin
        p.code = CODE_FRAGMENT;
        return p;
      end

      if ((p.v6 ? slice_byte(slice, o3 + 6) : slice_byte(slice, o3 + 9)) != 8'd17) begin
        p.code = CODE_NOT_UDP;
        return p;
      end

      o4 = p.v6 ? o3 + 40 : o3 + 4 * ihl;
      if (o4 + 8 > 63) begin
        p.code = CODE_TRUNCATED;
        return p;
      end

      p.sport = slice_half(slice, o4);
      p.dport = slice_half(slice, o4 + 2);
      if (p.dport != service_port) begin
        p.code = CODE_NOT_QUIC;
        return p;
      end

      first = slice_byte(slice, o4 + 8);
      p.long_form = first[7];
      if (p.long_form) begin
        if (o4 + 13 > 63) begin
          p.code = CODE_TRUNCATED;
          return p;
        end
        p.cid_len = slice_byte(slice, o4 + 13);
        if (p.cid_len < 1 || p.cid_len > 20) begin
          p.code = CODE_MALFORMED;
          return p;
        end
        p.cid_start = o4 + 14;
      end else begin
        p.cid_start = o4 + 9;
        setting = slice_byte(slice, p.cid_start) >> 6;
        if (setting == 3 || len[setting] < 8 || len[setting] > 16) begin
          p.code = CODE_MALFORMED;
          return p;
        end
        p.cid_len = 1 + len[setting];
      end

      if (p.cid_start + p.cid_len > 64) begin
        p.code = CODE_TRUNCATED;
        return p;
      end

      for (int k = 0; k < p.cid_len; k++)
        p.cid[159 - 8 * k -: 8] = slice_byte(slice, p.cid_start + k);
      if (p.v6) begin
        for (int k = 0; k < 16; k++) begin
          p.src[127 - 8 * k -: 8] = slice_byte(slice, o3 + 8 + k);
          p.dst[127 - 8 * k -: 8] = slice_byte(slice, o3 + 24 + k);
        end
      end else begin
        for (int k = 0; k < 4; k++) begin
          p.src[31 - 8 * k -: 8] = slice_byte(slice, o3 + 12 + k);
          p.dst[31 - 8 * k -: 8] = slice_byte(slice, o3 + 16 + k);
        end
      end
      return p;
    endfunction

    // HASHES
    static function bit [63:0] hash_mix(bit [63:0] f);
      return f ^ rotl(f, 13) ^ rotl(f, 31);
    endfunction

    static function bit [63:0] cid_hash(bit [159:0] cid, int cid_len);
      bit [63:0] a;
      bit [63:0] b;
      bit [63:0] c;
      bit [4:0]  n;
      n = cid_len[4:0];
      a = cid[159:96];
      b = cid[95:32];
      c = {cid[31:0], 27'd0, n};
      return hash_mix(a ^ rotl(b, 23) ^ rotl(c, 41));
    endfunction

    static function bit [8:0] cid_set(bit [159:0] cid, int cid_len);
      bit [63:0] m;
      m = cid_hash(cid, cid_len);
      return m[8:0];
    endfunction

    static function bit [26:0] cid_tag(bit [159:0] cid, int cid_len);
      bit [63:0] m;
      m = cid_hash(cid, cid_len);
      return m[35:9];
    endfunction

    static function bit [63:0] tuple_hash(bit [127:0] src, bit [127:0] dst, bit [15:0] sport,
                                             bit [15:0] dport, bit v6);
      bit [63:0] e;
      e = {sport, dport, 31'd0, v6};
      return hash_mix(src[127:64] ^ rotl(src[63:0], 11) ^ rotl(dst[127:64], 23) ^
                      rotl(dst[63:0], 37) ^ rotl(e, 51));
    endfunction

    // FEISTEL
    static function bit [63:0] sbox_layer(bit [63:0] x);
      bit [3:0]  sbox [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                               4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
      bit [63:0] y;
      for (int i = 0; i < 16; i++)
        y[4 * i +: 4] = sbox[x[4 * i +: 4]];
      return y;
    endfunction

    static function bit [63:0] permute(bit [63:0] x);
      bit [63:0] y;
      y[63] = x[63];
      for (int i = 0; i < 63; i++)
        y[(16 * i) % 63] = x[i];
      return y;
    endfunction

    static function bit [63:0] round_fn(bit [63:0] x, bit [63:0] k);
      return permute(sbox_layer(x ^ k));
    endfunction

    static function void round_keys(bit [127:0] key, output bit [63:0] k1, output bit [63:0] k2,
                                       output bit [63:0] k3, output bit [63:0] k4);
      k1 = key[127:64];
      k2 = key[63:0];
      k3 = rotl(k1, 17) ^ ROUND3_CONSTANT;
      k4 = rotl(k2, 17) ^ ROUND4_CONSTANT;
    endfunction

    // The field is left-aligned: its first byte c[1] sits in bits 127:120.
    static function void split_field(bit [127:0] field, int field_len, output bit [63:0] left,
                                        output bit [63:0] right, output bit [63:0] mask_left,
                                        output bit [63:0] mask_right);
      int         half;
      bit [127:0] rest;
      half = (field_len + 1) / 2;
      mask_left = ~64'd0 << (64 - 8 * half);
      mask_right = ~64'd0 << (64 - 8 * (field_len - half));
      rest = field << (8 * half);
      left = field[127:64] & mask_left;
      right = rest[127:64] & mask_right;
    endfunction

    static function bit [127:0] join_field(bit [63:0] left, bit [63:0] right, int field_len);
      int half;
      half = (field_len + 1) / 2;
      return {left, 64'd0} | ({right, 64'd0} >> (8 * half));
    endfunction

    static function bit [15:0] decode_field(bit [127:0] field, int field_len, bit [127:0] key);
      bit [63:0] left;
      bit [63:0] right;
      bit [63:0] mask_left;
      bit [63:0] mask_right;
      bit [63:0] k1;
      bit [63:0] k2;
      bit [63:0] k3;
      bit [63:0] k4;
      split_field(field, field_len, left, right, mask_left, mask_right);
      round_keys(key, k1, k2, k3, k4);
      right ^= round_fn(left, k1) & mask_right;
      left  ^= round_fn(right, k2) & mask_left;
      right ^= round_fn(left, k3) & mask_right;
      left  ^= round_fn(right, k4) & mask_left;
      return left[63:48];
    endfunction

    // Encoder of a server: the plain field carries the server ID in its first two bytes.
    static function bit [127:0] encode_field(bit [15:0] server_id, bit [127:0] filler,
                                                int field_len, bit [127:0] key);
      bit [63:0] left;
      bit [63:0] right;
      bit [63:0] mask_left;
      bit [63:0] mask_right;
      bit [63:0] k1;
      bit [63:0] k2;
      bit [63:0] k3;
      bit [63:0] k4;
      split_field({server_id, filler[111:0]}, field_len, left, right, mask_left, mask_right);
      round_keys(key, k1, k2, k3, k4);
      left  ^= round_fn(right, k4) & mask_left;
      right ^= round_fn(left, k3) & mask_right;
      left  ^= round_fn(right, k2) & mask_left;
      right ^= round_fn(left, k1) & mask_right;
      return join_field(left, right, field_len);
    endfunction

    // Connection ID of a server's own issue, cid_len = 1 + field_len or longer.
    static function bit [159:0] make_server_cid(bit [1:0] setting, bit [15:0] server_id,
                                                   int field_len, int cid_len, bit [127:0] key,
                                                   bit [159:0] filler);
      bit [159:0] cid;
      bit [127:0] field;
      field = encode_field(server_id, filler[127:0], field_len, key);
      cid = {setting, filler[157:152], field, 24'd0};
      for (int k = 1 + field_len; k < 20; k++)
        cid[159 - 8 * k -: 8] = filler[159 - 8 * k -: 8];
      return cid & (~160'd0 << (160 - 8 * cid_len));
    endfunction

    static function int counter_of(bit [3:0] code);
      case (code)
        CODE_HIT:        return 1;
        CODE_NEW:        return 2;
        CODE_MIGRATED:   return 3;
        CODE_NEW_EVICT:  return 4;
        CODE_NOT_IP:     return 5;
        CODE_NOT_UDP:    return 6;
        CODE_NOT_QUIC:   return 7;
        CODE_MALFORMED:  return 8;
        CODE_TRUNCATED:  return 9;
        CODE_FRAGMENT:   return 10;
        CODE_NO_BACKEND: return 11;
        CODE_DISABLED:   return 12;
        default:         return -1;
      endcase
    endfunction

    static function string code_name(bit [3:0] code);
      case (code)
        CODE_HIT:        return "HIT";
        CODE_NEW:        return "NEW";
        CODE_MIGRATED:   return "MIGRATED";
        CODE_NEW_EVICT:  return "NEW_EVICT";
        CODE_NOT_IP:     return "NOT_IP";
        CODE_NOT_UDP:    return "NOT_UDP";
        CODE_NOT_QUIC:   return "NOT_QUIC";
        CODE_MALFORMED:  return "MALFORMED";
        CODE_TRUNCATED:  return "TRUNCATED";
        CODE_FRAGMENT:   return "FRAGMENT";
        CODE_NO_BACKEND: return "NO_BACKEND";
        CODE_DISABLED:   return "DISABLED";
        default:         return $sformatf("CODE%0d", code);
      endcase
    endfunction

    static function string verdict_text(bit [95:0] v);
      if (v[63:60] >= 8)
        return $sformatf("side=%08h %s rest=%015h", v[95:64], code_name(v[63:60]), v[59:0]);
      return $sformatf("side=%08h %s port=%0d backend=%0d state=%0d set=%0d way=%0d bound=%0d decoded=%0d sid=%0d setting=%0d len=%0d tuple_set=%0d",
                       v[95:64], code_name(v[63:60]), v[59:57], v[56:47], v[46:45], v[44:36],
                       v[35:34], v[33], v[32], v[31:16], v[15:14], v[13:9], v[8:0]);
    endfunction

    static function cfg_t reset_cfg();
      cfg_t c;
      c = '{default: 0};
      c.service_port = RESET_SERVICE_PORT;
      c.timeout = RESET_TIMEOUT;
      c.tick = RESET_TICK;
      return c;
    endfunction

    // Mask of the stored bits of a register, zero for an unmapped or write-only word.
    static function bit [31:0] readable_mask(bit [11:0] addr);
      if (addr >= ADDR_MAP)
        return 32'hFFFF_FFFF;
      case (addr)
        ADDR_CTRL:         return 32'h0000_0001;
        ADDR_SERVICE_PORT: return 32'h0000_FFFF;
        ADDR_TIMEOUT:      return 32'h0000_00FF;
        ADDR_TICK:         return 32'h00FF_FFFF;
        12'h030, 12'h050, 12'h070: return 32'h0000_001F;
        default:           return 32'h0;
      endcase
    endfunction

    static function bit mapped(bit [11:0] addr);
      if (addr[1:0] != 0)
        return 0;
      if (addr >= ADDR_MAP)
        return 1;
      if (addr >= ADDR_COUNT && addr < ADDR_COUNT + 12'h040)
        return 1;
      if (addr == ADDR_SNAPSHOT || addr <= ADDR_TICK)
        return 1;
      for (int s = 0; s < 3; s++)
        if (addr >= ADDR_KEY + 12'h020 * s && addr <= ADDR_LEN + 12'h020 * s)
          return 1;
      return 0;
    endfunction

    // Config after a completed write of one register word.
    static function cfg_t cfg_write(cfg_t c, bit [11:0] addr, bit [31:0] data);
      cfg_t n;
      n = c;
      case (addr)
        ADDR_CTRL:         n.enable = data[0];
        ADDR_SERVICE_PORT: n.service_port = data[15:0];
        ADDR_TIMEOUT:      n.timeout = data[7:0];
        ADDR_TICK:         n.tick = data[23:0];
        default: begin
          for (int s = 0; s < 3; s++) begin
            for (int w = 0; w < 4; w++)
              if (addr == ADDR_KEY + 12'h020 * s + 4 * w)
                n.key[s][127 - 32 * w -: 32] = data;
            if (addr == ADDR_LEN + 12'h020 * s)
              n.len[s] = data[4:0];
          end
        end
      endcase
      return n;
    endfunction

    // MODEL SELF-TEST
    static function int self_test(int rounds);
      int         errors;
      bit [127:0] key;
      bit [127:0] filler;
      bit [127:0] field;
      bit [15:0]  server_id;
      bit [159:0] first;
      bit [159:0] second;
      bit [63:0]  delta;
      errors = 0;
      for (int n = 0; n < rounds; n++)
        for (int field_len = 8; field_len <= 16; field_len++) begin
          key = {$urandom, $urandom, $urandom, $urandom};
          filler = {$urandom, $urandom, $urandom, $urandom};
          server_id = (n % 2) ? 16'($urandom_range(511)) : 16'($urandom);
          field = encode_field(server_id, filler, field_len, key);
          if (field & ~({128{1'b1}} << (128 - 8 * field_len)))
            errors++;
          if (decode_field(field, field_len, key) != server_id)
            errors++;
        end

      // Two connection IDs of 16 bytes or more that differ by {rotl(d, 23), d} hash alike.
      for (int n = 0; n < rounds; n++) begin
        first = {$urandom, $urandom, $urandom, $urandom, $urandom};
        delta = {$urandom, $urandom};
        second = first ^ {rotl(delta, 23), delta, 32'd0};
        if (cid_hash(first, 17) != cid_hash(second, 17))
          errors++;
      end

      // S-box is a permutation and the bit permutation is one too
      if (permute(64'h1) != 64'h1 || permute(64'h2) != 64'h1_0000 || permute(64'h8000_0000_0000_0000) != 64'h8000_0000_0000_0000)
        errors++;
      if (sbox_layer(64'h0) != 64'hCCCC_CCCC_CCCC_CCCC || sbox_layer(64'hFEDC_BA98_7654_3210) != 64'h2174_8FE3_DA09_B65C)
        errors++;
      return errors;
    endfunction
  endclass

  // SESSION AND TUPLE TABLES
  class cft_model;
    cfg_t            cfg;
    bit [31:0]       map_word [512];
    int unsigned     map_version;
    map_change_t     map_log [$];
    bit [31:0]       map_override [int]; // map words of writes still open
    session_t        sess [512][4];
    tuple_t          tup [512][4];
    bit [31:0]       count [16];
    bit [31:0]       swept_low;     // counter 14 lies between these two
    bit [31:0]       swept_high;

    function new();
      reset();
    endfunction

    function void reset();
      cfg = cft_ref::reset_cfg();
      for (int i = 0; i < 512; i++) begin
        map_word[i] = 0;
        for (int w = 0; w < 4; w++) begin
          sess[i][w] = '{default: 0};
          tup[i][w] = '{default: 0};
        end
      end
      map_log.delete();
      map_version++;
      for (int n = 0; n < 16; n++)
        count[n] = 0;
      swept_low = 0;
      swept_high = 0;
    endfunction

    // CONFIGURATION
    function void write_map(int index, bit [31:0] value);
      map_version++;
      map_log.push_back('{map_version, index, map_word[index]});
      if (map_log.size() > 256)
        void'(map_log.pop_front());
      map_word[index] = value;
    endfunction

    function bit [31:0] map_at(int index, int unsigned version);
      bit [31:0] value;
      value = map_word[index];
      for (int k = map_log.size() - 1; k >= 0; k--) begin
        if (map_log[k].version <= version)
          break;
        if (map_log[k].index == index)
          value = map_log[k].old_value;
      end
      return value;
    endfunction

    function void write_reg(bit [11:0] addr, bit [31:0] data);
      if (addr >= ADDR_MAP)
        write_map((addr - ADDR_MAP) >> 2, data);
      else
        cfg = cft_ref::cfg_write(cfg, addr, data);
    endfunction

    // Value that a read of a word returns, or -1 when it is not modelled here.
    function bit [31:0] read_reg(bit [11:0] addr);
      if (addr >= ADDR_MAP)
        return map_word[(addr - ADDR_MAP) >> 2];
      if (addr >= ADDR_COUNT && addr < ADDR_COUNT + 12'h040)
        return count[(addr - ADDR_COUNT) >> 2];
      case (addr)
        ADDR_CTRL:         return {31'd0, cfg.enable};
        ADDR_SERVICE_PORT: return {16'd0, cfg.service_port};
        ADDR_TIMEOUT:      return {24'd0, cfg.timeout};
        ADDR_TICK:         return {8'd0, cfg.tick};
        12'h030:           return {27'd0, cfg.len[0]};
        12'h050:           return {27'd0, cfg.len[1]};
        12'h070:           return {27'd0, cfg.len[2]};
        default:           return 0;
      endcase
    endfunction

    // AGEING
    function bit live(session_t e, longint now, bit [7:0] timeout);
      return e.valid && !e.marked && (now - e.stamp) <= timeout;
    endfunction

    // Marks every dead way, as after a full pass of the age sweep, in one bank (0 or 1) or in both (-1).
    function int sweep_all(longint now, int bank = -1);
      int marked_now;
      marked_now = 0;
      for (int s = 0; s < 512; s++)
        for (int w = 0; w < 4; w++)
          if ((bank < 0 || s / 256 == bank) &&
              sess[s][w].valid && !sess[s][w].marked && (now - sess[s][w].stamp) > cfg.timeout) begin
            sess[s][w].marked = 1;
            marked_now++;
          end
      swept_low += marked_now;
      swept_high += marked_now;
      return marked_now;
    endfunction

    // DECISION
    // Pure: the result holds every write, and commit() applies it. The map is read as it was
    // at the given version, except for the words in map_override.
    function result_t evaluate(bit [511:0] slice, bit [31:0] side, cfg_t c, int unsigned version,
                               longint now);
      result_t    r;
      parse_t     p;
      bit [1:0]   setting;
      int         field_len;
      bit         decodable;
      bit [63:0]  cid_mix;
      bit [63:0]  tuple_mix;
      bit [3:0]   session_match;
      bit [3:0]   tuple_match;
      bit [3:0]   known;
      int         hit_way;
      int         victim;
      bit [31:0]  entry;
      session_t   e;
      longint     oldest;

      r = '{default: 0};
      r.map_index = -1;
      r.verdict[95:64] = side;

      if (!c.enable) begin
        r.code = CODE_DISABLED;
        r.verdict[63:60] = r.code;
        return r;
      end

      p = cft_ref::parse_slice(slice, c.service_port, c.len);
      if (p.code != 0) begin
        r.code = p.code;
        r.verdict[63:60] = r.code;
        return r;
      end

      // Server ID and backend-map index
      setting = p.cid[159:158];
      field_len = (setting == 3) ? 0 : c.len[setting];
      decodable = setting != 3 && field_len >= 8 && field_len <= 16 && p.cid_len >= 1 + field_len;
      if (decodable)
        r.server_id = cft_ref::decode_field(p.cid[151:24], field_len, c.key[setting]);
      cid_mix = cft_ref::cid_hash(p.cid, p.cid_len);
      tuple_mix = cft_ref::tuple_hash(p.src, p.dst, p.sport, p.dport, p.v6);
      r.cid_set = cid_mix[8:0];
      r.cid_tag = cid_mix[35:9];
      r.tuple_set = tuple_mix[8:0];
      r.tuple_tag = tuple_mix[28:9];
      r.decoded = decodable && r.server_id < 512;
      r.looked_up = 1;

      // Matches
      for (int w = 0; w < 4; w++) begin
        session_match[w] = live(sess[r.cid_set][w], now, c.timeout) && sess[r.cid_set][w].tag == r.cid_tag;
        tuple_match[w] = tup[r.tuple_set][w].valid && tup[r.tuple_set][w].tag == r.tuple_tag;
      end
      for (int w = 0; w < 4; w++) begin
        known[w] = 0;
        for (int v = 0; v < 4; v++)
          if (tuple_match[v] && tup[r.tuple_set][v].sess_set == r.cid_set && tup[r.tuple_set][v].sess_way == w)
            known[w] = 1;
      end
      hit_way = -1;
      for (int w = 3; w >= 0; w--)
        if (session_match[w])
          hit_way = w;
      for (int w = 3; w >= 0; w--)
        if (session_match[w] && known[w])
          hit_way = w;

      if (hit_way >= 0) begin
        e = sess[r.cid_set][hit_way];
        r.sess_way = hit_way;
        e.stamp = now;
        if (known[hit_way]) begin
          r.code = CODE_HIT;
          if (e.state == 0)
            e.state = 1;
        end else if (!e.bound) begin
          r.code = CODE_HIT;
          if (e.state == 0)
            e.state = 1;
          r.insert = 1;
        end else begin
          r.code = CODE_MIGRATED;
          e.state = 2;
          r.drop = 1;
          r.drop_set = e.bind_set;
          r.drop_way = e.bind_way;
          r.insert = 1;
        end
      end else begin
        r.map_index = r.decoded ? int'(r.server_id[8:0]) : int'(r.cid_set);
        entry = map_override.exists(r.map_index) ? map_override[r.map_index] : map_at(r.map_index, version);
        if (!entry[31]) begin
          r.code = CODE_NO_BACKEND;
          r.verdict[63:60] = r.code;
          return r;
        end

        // Victim: free, then dead, then the oldest live way
        victim = -1;
        for (int w = 3; w >= 0; w--)
          if (!sess[r.cid_set][w].valid)
            victim = w;
        if (victim < 0)
          for (int w = 3; w >= 0; w--)
            if (!live(sess[r.cid_set][w], now, c.timeout))
              victim = w;
        r.code = CODE_NEW;
        if (victim < 0) begin
          r.code = CODE_NEW_EVICT;
          oldest = -1;
          for (int w = 0; w < 4; w++)
            if (now - sess[r.cid_set][w].stamp > oldest) begin
              oldest = now - sess[r.cid_set][w].stamp;
              victim = w;
            end
        end
        r.sess_way = victim;
        e = sess[r.cid_set][victim];
        r.overwrote_dead = e.valid && !e.marked && r.code == CODE_NEW;
        if (e.valid && e.bound) begin
          r.drop = 1;
          r.drop_set = e.bind_set;
          r.drop_way = e.bind_way;
        end
        e = '{default: 0};
        e.valid = 1;
        e.tag = r.cid_tag;
        e.port = entry[12:10];
        e.backend = entry[9:0];
        e.stamp = now;
        r.insert = 1;
      end

      // Tuple insert
      if (r.insert) begin
        r.ins_way = -1;
        if (r.drop && r.drop_set == r.tuple_set)
          r.ins_way = r.drop_way;
        else
          for (int v = 3; v >= 0; v--)
            if (!tup[r.tuple_set][v].valid &&
                !(r.drop && r.drop_set[8] == r.tuple_set[8] && r.drop_way == v))
              r.ins_way = v;
        if (r.ins_way < 0) begin
          r.insert = 0;
          r.insert_failed = 1;
          e.bound = 0;
          e.bind_set = 0;
          e.bind_way = 0;
        end else begin
          r.ins_set = r.tuple_set;
          r.ins_entry = '{1'b1, r.tuple_tag, r.cid_set, 2'(r.sess_way)};
          e.bound = 1;
          e.bind_set = r.tuple_set;
          e.bind_way = r.ins_way;
        end
      end

      r.write_session = 1;
      r.sess_set = r.cid_set;
      r.sess_entry = e;

      r.verdict[63:60] = r.code;
      r.verdict[59:57] = e.port;
      r.verdict[56:47] = e.backend;
      r.verdict[46:45] = e.state;
      r.verdict[44:36] = r.cid_set;
      r.verdict[35:34] = 2'(r.sess_way);
      r.verdict[33] = e.bound;
      r.verdict[32] = r.decoded;
      r.verdict[31:16] = r.server_id;
      r.verdict[15:14] = setting;
      r.verdict[13:9] = p.cid_len[4:0];
      r.verdict[8:0] = r.tuple_set;
      return r;
    endfunction

    // Applies a result when its verdict leaves the block.
    function void commit(result_t r);
      int n;
      n = cft_ref::counter_of(r.code);
      count[n]++;
      if (r.insert_failed)
        count[13]++;
      if (r.looked_up && !r.decoded)
        count[15]++;
      if (r.overwrote_dead)
        swept_high++;
      if (r.drop)
        tup[r.drop_set][r.drop_way].valid = 0;
      if (r.insert)
        tup[r.ins_set][r.ins_way] = r.ins_entry;
      if (r.write_session)
        sess[r.sess_set][r.sess_way] = r.sess_entry;
    endfunction

    function void count_accept();
      count[0]++;
    endfunction

    // Every bound session points at a tuple entry that points back at it.
    function string check_bindings();
      int bound_sessions;
      int valid_tuples;
      bound_sessions = 0;
      valid_tuples = 0;
      for (int s = 0; s < 512; s++)
        for (int w = 0; w < 4; w++) begin
          if (tup[s][w].valid) begin
            valid_tuples++;
            if (!sess[tup[s][w].sess_set][tup[s][w].sess_way].bound ||
                sess[tup[s][w].sess_set][tup[s][w].sess_way].bind_set != s ||
                sess[tup[s][w].sess_set][tup[s][w].sess_way].bind_way != w)
              return $sformatf("tuple %0d.%0d is not its session's binding", s, w);
          end
          if (sess[s][w].valid && sess[s][w].bound)
            bound_sessions++;
        end
      if (bound_sessions != valid_tuples)
        return $sformatf("%0d bound sessions against %0d tuple entries", bound_sessions, valid_tuples);
      return "";
    endfunction

    function int valid_sessions();
      int total;
      total = 0;
      for (int s = 0; s < 512; s++)
        for (int w = 0; w < 4; w++)
          total += sess[s][w].valid;
      return total;
    endfunction

    function int unbound_sessions();
      int total;
      total = 0;
      for (int s = 0; s < 512; s++)
        for (int w = 0; w < 4; w++)
          total += sess[s][w].valid && !sess[s][w].bound;
      return total;
    endfunction
  endclass

endpackage
