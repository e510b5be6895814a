  // FRAMES
  function bit [511:0] random_bits512();
    return {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  function bit [159:0] random_cid(int n);
    bit [159:0] c;
    c = {rng.next(), rng.next(), rng.word()};
    return c & (~160'd0 << (160 - 8 * n));
  endfunction

  function frame_t with_ip(frame_t f, bit v6);
    f.v6 = v6;
    f.version = v6 ? 4'd6 : 4'd4;
    f.ether_type = v6 ? 16'h86DD : 16'h0800;
    f.proto = 8'd17;
    if (v6) begin
      f.src = {32'h2001_0DB8, rng.next(), rng.word()};
      f.dst = {32'h2001_0DB8, 64'h0, 32'(1 + rng.below(4))};
    end else begin
      f.src = {96'd0, 8'd10, 24'(rng.word())};
      f.dst = {96'd0, 32'hC0A8_0001 + 32'(rng.below(4))};
    end
    return f;
  endfunction

  function frame_t base_frame();
    frame_t f;
    f = '{default: 0};
    f.tpid = {16'h8100, 16'h88A8, 16'h8100};
    f.ihl = 5;
    f.frag = 16'h4000;
    f = with_ip(f, 0);
    f.sport = 16'(1024 + rng.below(64000));
    f.dport = model.cfg.service_port;
    f.first_low = 6'(rng.word());
    f.fill = random_bits512();
    return f;
  endfunction

  function int l4_offset(frame_t f);
    return 4 * f.tags + 2 + (f.v6 ? 40 : 4 * f.ihl);
  endfunction

  function int cid_offset(frame_t f);
    return l4_offset(f) + (f.long_form ? 14 : 9);
  endfunction

  function bit [511:0] build_slice(frame_t f);
    bit [7:0]   b [$];
    bit [511:0] s;

    for (int t = 0; t < f.tags; t++) begin
      b.push_back(f.tpid[t][15:8]);
      b.push_back(f.tpid[t][7:0]);
      b.push_back(8'h00);
      b.push_back(8'(10 + t));
    end
    b.push_back(f.ether_type[15:8]);
    b.push_back(f.ether_type[7:0]);

    // L3
    if (!f.v6) begin
      b.push_back({f.version, 4'(f.ihl)});
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'(4 * f.ihl + 60));
      b.push_back(8'h1C);
      b.push_back(8'h46);
      b.push_back(f.frag[15:8]);
      b.push_back(f.frag[7:0]);
      b.push_back(8'd64);
      b.push_back(f.proto);
      b.push_back(8'h00);
      b.push_back(8'h00);
      for (int k = 0; k < 4; k++)
        b.push_back(f.src[31 - 8 * k -: 8]);
      for (int k = 0; k < 4; k++)
        b.push_back(f.dst[31 - 8 * k -: 8]);
      for (int k = 0; k < 4 * (f.ihl - 5); k++)
        b.push_back(8'h01);
    end else begin
      b.push_back({f.version, 4'h0});
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'd60);
      b.push_back(f.proto);
      b.push_back(8'd64);
      for (int k = 0; k < 16; k++)
        b.push_back(f.src[127 - 8 * k -: 8]);
      for (int k = 0; k < 16; k++)
        b.push_back(f.dst[127 - 8 * k -: 8]);
    end

    // UDP
    b.push_back(f.sport[15:8]);
    b.push_back(f.sport[7:0]);
    b.push_back(f.dport[15:8]);
    b.push_back(f.dport[7:0]);
    b.push_back(8'h00);
    b.push_back(8'd80);
    b.push_back(8'h00);
    b.push_back(8'h00);

    // QUIC
    b.push_back({f.long_form, 1'b1, f.first_low});
    if (f.long_form) begin
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h00);
      b.push_back(8'h01);
      b.push_back(8'(f.cid_len));
    end
    for (int k = 0; k < f.cid_len && k < 20; k++)
      b.push_back(f.cid[159 - 8 * k -: 8]);

    s = f.fill;
    for (int k = 0; k < 64 && k < b.size(); k++)
      s[511 - 8 * k -: 8] = b[k];
    return s;
  endfunction

  function bit [8:0] frame_cid_set(frame_t f);
    return cft_ref::cid_set(f.cid, f.cid_len);
  endfunction

  function bit [8:0] frame_tuple_set(frame_t f);
    bit [63:0] m;
    m = cft_ref::tuple_hash(f.src, f.dst, f.sport, f.dport, f.v6);
    return m[8:0];
  endfunction

  // BACKEND MAP IMAGE
  bit [31:0] map_image [512];

  function bit map_invalid(int i);
    return (i % 53) == 17;
  endfunction

  function bit [31:0] random_map_word(int i);
    return {!map_invalid(i), 18'(rng.word()), 3'(rng.below(8)), 10'(rng.below(1024))};
  endfunction

  function bit [15:0] pick_sid_valid();
    int i;
    do
      i = rng.below(512);
    while (map_invalid(i));
    return 16'(i);
  endfunction

  function bit [15:0] pick_sid_invalid();
    return 16'(17 + 53 * rng.below(10));
  endfunction

  // CONNECTION IDS
  function bit [159:0] server_cid(bit [1:0] setting, bit [15:0] server_id, int n);
    return cft_ref::make_server_cid(setting, server_id, model.cfg.len[setting], n, model.cfg.key[setting],
                           {rng.next(), rng.next(), rng.word()});
  endfunction

  function bit setting_usable(int r);
    return r < 3 && model.cfg.len[r] >= 8 && model.cfg.len[r] <= 16;
  endfunction

  // Gives the frame a server-issued ID whose field fits, or an IPv4 tuple when none fits.
  function frame_t give_server_cid(frame_t f, bit [15:0] server_id, bit long_form);
    int room;
    int r;
    int n;
    int choices [$];
    f.long_form = long_form;
    for (int pass = 0; pass < 2 && choices.size() == 0; pass++) begin
      room = 64 - cid_offset(f);
      for (int s = 0; s < 3; s++)
        if (setting_usable(s) && 1 + model.cfg.len[s] <= room && 1 + model.cfg.len[s] <= 20)
          choices.push_back(s);
      if (choices.size() == 0) begin
        f.tags = 0;
        f = with_ip(f, 0);
      end
    end
    if (choices.size() == 0)
      return f;
    r = choices[rng.below(choices.size())];
    n = 1 + model.cfg.len[r];
    if (long_form && room > n)
      n += rng.below(((room < 20) ? room : 20) - n + 1);
    f.cid_len = n;
    f.cid = server_cid(2'(r), server_id, n);
    return f;
  endfunction

  function frame_t make_flow(int kind);
    frame_t f;
    int     room;
    int     pick;
    f = base_frame();
    pick = rng.below(100);
    f.tags = (pick < 70) ? 0 : (pick < 90) ? 1 : 2;
    for (int t = 0; t < 3; t++)
      f.tpid[t] = rng.chance(50) ? 16'h8100 : 16'h88A8;
    f = with_ip(f, rng.chance(25));
    if (kind == KIND_CLIENT || !(setting_usable(0) || setting_usable(1) || setting_usable(2))) begin
      f.long_form = 1;
      room = 64 - cid_offset(f);
      if (room < 8) begin
        f = with_ip(f, 0);
        room = 64 - cid_offset(f);
      end
      f.cid_len = 8 + rng.below(((room < 20) ? room : 20) - 7);
      f.cid = random_cid(f.cid_len);
      return f;
    end
    return give_server_cid(f, rng.chance(92) ? pick_sid_valid() : 16'(512 + rng.below(65024)),
                           kind == KIND_SERVER_LONG);
  endfunction

  // Redraws the connection ID until it hashes into the given session set.
  function frame_t in_cid_set(frame_t f, int set);
    bit [159:0] c;
    int         tries;
    bit [1:0]   r;
    bit [15:0]  server_id;
    r = f.cid[159:158];
    server_id = 0;
    for (tries = 0; tries < 200000; tries++) begin
      if (frame_cid_set(f) == set)
        return f;
      if (f.long_form && !setting_usable(r)) begin
        c = random_cid(f.cid_len);
        f.cid = {r, c[157:0]};
      end else begin
        if (r < 3 && setting_usable(r) && f.cid_len >= 1 + model.cfg.len[r])
          server_id = cft_ref::decode_field(f.cid[151:24], model.cfg.len[r], model.cfg.key[r]);
        f.cid = server_cid(r, server_id, f.cid_len);
      end
    end
    fatal("no connection ID found for a session set");
    return f;
  endfunction

  // Redraws the source port until the tuple hashes into the given tuple set.
  function frame_t in_tuple_set(frame_t f, int set);
    for (int tries = 0; tries < 200000; tries++) begin
      if (frame_tuple_set(f) == set)
        return f;
      f.sport = 16'(rng.word());
      f.src[23:0] = 24'(rng.word());
    end
    fatal("no tuple found for a tuple set");
    return f;
  endfunction

  // A header that fails parsing somewhere, drawn from a working flow.
  function frame_t corrupt(frame_t f);
    case (rng.below(11))
      0: f.dport = f.dport + 16'(1 + rng.below(1000));
      1: f.proto = (rng.below(3) == 0) ? 8'd6 : (rng.chance(50) ? 8'd0 : 8'd58);
      2: if (f.v6)
           f.proto = 8'd44;
         else
           f.frag = rng.chance(50) ? 16'h2000 : 16'(1 + rng.below(8191));
      3: f.ether_type = rng.chance(50) ? 16'h0806 : 16'h8847;
      4: f.tags = 3;
      5: f.version = f.v6 ? 4'd4 : 4'(6 + rng.below(10));
      6: begin
        f.long_form = 1;
        f.cid_len = rng.chance(50) ? 0 : 21 + rng.below(235);
      end
      7: begin
        f.long_form = 0;
        f.cid[159:158] = 2'b11;
      end
      8: if (f.v6) begin
           f.long_form = 1;
           f.cid_len = 9 + rng.below(12);
         end else
           f.ihl = 13 + rng.below(3);
      9: if (f.v6)
           f.version = 0;
         else
           f.ihl = rng.below(5);
      default: begin
        f.tags = 2;
        f = with_ip(f, 1);
        f.long_form = 1;
      end
    endcase
    return f;
  endfunction

  // HEADER SENDING
  function void send(frame_t f);
    push_header(build_slice(f), 0);
  endfunction

  function void send_gap(frame_t f, int gap);
    push_header(build_slice(f), gap);
  endfunction

  task send_wait(frame_t f);
    send(f);
    wait_idle();
  endtask

  // Checks that the stimulus parses as intended, before it is sent.
  function void intend(frame_t f, bit [3:0] code, string what);
    parse_t p;
    p = cft_ref::parse_slice(build_slice(f), model.cfg.service_port, model.cfg.len);
    if (p.code != code)
      fatal($sformatf("stimulus '%s' parses as %s, not %s", what, cft_ref::code_name(p.code), cft_ref::code_name(code)));
  endfunction

  // WORKLOAD FLOWS
  frame_t flows [$];

  function int pick_flow();
    int recent;
    recent = (flows.size() < 1536) ? flows.size() : 1536;
    if (rng.chance(80))
      return flows.size() - 1 - rng.below(recent);
    return rng.below(flows.size());
  endfunction

  function void add_flow(frame_t f);
    flows.push_back(f);
    if (flows.size() > 6000)
      void'(flows.pop_front());
  endfunction

  function frame_t workload_frame();
    int     pick;
    int     k;
    frame_t f;
    pick = rng.below(100);
    if (flows.size() < 64 || pick < 15) begin
      f = make_flow(rng.chance(30) ? KIND_CLIENT : (rng.chance(10) ? KIND_SERVER_LONG : KIND_SERVER));
      add_flow(f);
      return f;
    end
    k = pick_flow();
    if (pick < 19) begin
      // The client moves to the ID that the server issued, over the same tuple
      flows[k] = give_server_cid(flows[k], pick_sid_valid(), 0);
      return flows[k];
    end
    if (pick < 25) begin
      if (rng.chance(60))
        flows[k].sport = 16'(1024 + rng.below(64000));
      else
        flows[k].src[23:0] = 24'(rng.word());
      return flows[k];
    end
    if (pick < 31)
      return corrupt(flows[k]);
    if (pick < 33)
      return give_server_cid(make_flow(KIND_SERVER), pick_sid_invalid(), 0);
    return flows[k];
  endfunction
