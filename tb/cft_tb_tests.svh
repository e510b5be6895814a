  // COMMON STEPS
  bit [2:0][4:0] len_default;
  bit            traffic_stop;
  bit            traffic_running;

  task wait_core_ready();
    ahb_rsp_t r;
    int       polls;
    int       errored;
    int       waited;
    polls = 0;
    errored = 0;
    waited = 0;
    r.rdata = 0;
    r.error = 1;
    while (r.error || !r.rdata[0]) begin
      ahb_one(req_read(ADDR_STATUS), r);
      errored += r.error;
      waited += (r.waits > 0);
      polls++;
      if (polls > 600)
        fatal("STATUS.core_ready did not rise");
    end
    if (errored > 0)
      mismatch($sformatf("STATUS ended with ERROR in %0d of %0d reads while the core was not ready", errored, polls));
    if (waited > 0)
      mismatch($sformatf("STATUS took wait states in %0d of %0d reads", waited, polls));
  endtask

  task load_lens(bit [2:0][4:0] lens);
    bit [11:0] addrs [$];
    bit [31:0] datas [$];
    for (int s = 0; s < 3; s++) begin
      addrs.push_back(ADDR_LEN + 12'(32 * s));
      datas.push_back({27'd0, lens[s]});
    end
    reg_write_burst(addrs, datas);
  endtask

  task load_keys();
    bit [11:0] addrs [$];
    bit [31:0] datas [$];
    for (int s = 0; s < 3; s++)
      for (int w = 0; w < 4; w++) begin
        addrs.push_back(ADDR_KEY + 12'(32 * s + 4 * w));
        datas.push_back(rng.word());
      end
    reg_write_burst(addrs, datas);
  endtask

  task load_map(int first, int count);
    bit [11:0] addrs [$];
    bit [31:0] datas [$];
    for (int i = first; i < first + count; i++) begin
      map_image[i] = random_map_word(i);
      addrs.push_back(ADDR_MAP + 12'(4 * i));
      datas.push_back(map_image[i]);
      if (addrs.size() == 32 || i == first + count - 1) begin
        reg_write_burst(addrs, datas);
        addrs.delete();
        datas.delete();
      end
    end
  endtask

  task bring_up(bit full_map);
    wait_core_ready();
    load_keys();
    load_lens(len_default);
    if (full_map)
      load_map(0, 512);
    reg_write(ADDR_CTRL, 1);
  endtask

  task background_traffic(int gap_percent);
    traffic_stop = 0;
    traffic_running = 1;
    while (!traffic_stop) begin
      send_gap(workload_frame(), rng.chance(gap_percent) ? 1 + rng.below(4) : 0);
      wait_source(24);
    end
    traffic_running = 0;
  endtask

  task stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(negedge vif.clk);
    wait_idle();
  endtask

  function void expect_result(int k, bit [3:0] code, int way, int bound, string what);
    result_t r;
    if (k >= result_log.size())
      fatal($sformatf("stimulus '%s' has no verdict", what));
    r = result_log[k];
    if (r.code != code || (way >= 0 && r.sess_way != way) || (bound >= 0 && r.sess_entry.bound != bound))
      fatal($sformatf("stimulus '%s' reached %s way %0d bound %0d instead of %s way %0d bound %0d", what,
                      cft_ref::code_name(r.code), r.sess_way, r.sess_entry.bound, cft_ref::code_name(code), way, bound));
  endfunction

  function void print_summary(string what);
    string text;
    text = "";
    for (int n = 0; n < 16; n++)
      if (code_seen[n] > 0)
        text = {text, $sformatf(" %s=%0d", cft_ref::code_name(4'(n)), code_seen[n])};
    $display("%s verdicts:%s", what, text);
    $display("%s tables: %0d valid sessions, %0d unbound, %0d failed inserts", what,
             model.valid_sessions(), model.unbound_sessions(), model.count[13]);
  endfunction

  // The tables follow their own invariant in the model, which guards the bench itself.
  function void check_model();
    string problem;
    problem = model.check_bindings();
    if (problem != "")
      fatal({"model tables inconsistent: ", problem});
  endfunction

  // WORKLOAD
  task test_workload();
    longint first_cycle;
    longint last_cycle;
    longint first_count;
    longint last_count;
    longint start;
    int     total;
    real    rate;

    bring_up(1);
    total = 24000;
    start = accept_count;
    first_cycle = 0;
    last_cycle = 1;
    first_count = 0;
    last_count = 0;
    fork
      begin
        for (int k = 0; k < total; k++) begin
          send(workload_frame());
          wait_source(40);
        end
      end
      begin
        while (accept_count < start + 1500)
          @(negedge vif.clk);
        first_cycle = cyc;
        first_count = accept_count;
        while (accept_count < start + total - 200)
          @(negedge vif.clk);
        last_cycle = cyc;
        last_count = accept_count;
      end
      begin
        while (accept_count < start + total - 400) begin
          int i;
          i = rng.below(512);
          reg_check(ADDR_MAP + 12'(4 * i), model.map_word[i], "map read during traffic");
          wait_cycles(40);
        end
      end
    join
    wait_idle();
    check_model();
    check_counters("workload");
    rate = real'(last_count - first_count) * 1000.0 / real'(last_cycle - first_cycle);
    print_summary("workload");
    $display("FIGURE headers_per_kcycle %0d", longint'(rate));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // BACKPRESSURE
  task test_backpressure();
    int gap;
    bring_up(1);
    for (int k = 0; k < 5000; k++) begin
      gap = rng.chance(35) ? 0 : rng.chance(85) ? 1 + rng.below(4) : 5 + rng.below(30);
      send_gap(workload_frame(), gap);
      wait_source(20);
    end
    wait_idle();
    check_model();
    check_counters("backpressure");

    // LONG COUNT
    // With every map entry invalid, each new flow ends NO_BACKEND, and 65,600 of
    // them carry counter 11 past its bit 16.
    begin
      bit [11:0] addrs [$];
      bit [31:0] datas [$];
      for (int i = 0; i < 512; i++) begin
        map_image[i] = 0;
        addrs.push_back(ADDR_MAP + 12'(4 * i));
        datas.push_back(0);
        if (addrs.size() == 32) begin
          reg_write_burst(addrs, datas);
          addrs.delete();
          datas.delete();
        end
      end
    end
    for (int k = 0; k < 65600; k++) begin
      send(make_flow(KIND_SERVER));
      wait_source(40);
    end
    wait_idle();
    check_model();
    check_counters("backpressure after the long count");
    print_summary("backpressure");
  endtask

  // PARSE
  function frame_t edge_frame(bit v6, int tags, int ihl, bit long_form, int n);
    frame_t f;
    f = base_frame();
    f.tags = tags;
    f = with_ip(f, v6);
    f.ihl = ihl;
    f.long_form = long_form;
    if (long_form) begin
      f.cid_len = n;
      f.cid = random_cid((n > 20) ? 20 : n);
    end else begin
      f.cid_len = 1 + model.cfg.len[n];
      f.cid = server_cid(2'(n), pick_sid_valid(), f.cid_len);
    end
    return f;
  endfunction

  task case_code(frame_t f, bit [3:0] code, string what);
    intend(f, code, what);
    send(f);
  endtask

  function frame_t fuzz_frame();
    frame_t f;
    f = make_flow(rng.below(3));
    if (rng.chance(15))
      f.tags = rng.below(4);
    if (rng.chance(10))
      f.tpid[rng.below(3)] = (rng.below(3) == 0) ? 16'h0800 : (rng.chance(50) ? 16'h9100 : 16'h86DD);
    if (rng.chance(8))
      f.ether_type = rng.chance(50) ? 16'(rng.word()) : (rng.chance(50) ? 16'h0800 : 16'h86DD);
    if (rng.chance(8))
      f.version = 4'(rng.word());
    if (rng.chance(15))
      f.ihl = rng.below(16);
    if (rng.chance(8))
      f.frag = 16'(rng.word()) & (rng.chance(50) ? 16'hE000 : 16'h1FFF);
    if (rng.chance(8))
      f.proto = rng.chance(50) ? 8'(rng.word()) : 8'd6;
    if (rng.chance(8))
      f.dport = rng.chance(50) ? 16'(rng.word()) : f.dport + 1;
    if (rng.chance(12))
      f.long_form = !f.long_form;
    if (rng.chance(15))
      f.cid_len = rng.below(32);
    if (rng.chance(10))
      f.cid[159:158] = 2'(rng.word());
    return f;
  endfunction

  task test_parse();
    frame_t     f;
    bit [511:0] s;
    int         room;
    bit [15:0]  words [$];

    bring_up(1);

    // Both forms over IPv4 and IPv6, zero to two tags with both TPIDs
    for (int v6 = 0; v6 < 2; v6++)
      for (int tags = 0; tags < 3; tags++)
        for (int tp = 0; tp < 4; tp++)
          for (int form = 0; form < 2; form++) begin
            f = base_frame();
            f.tags = tags;
            f.tpid[0] = tp[0] ? 16'h88A8 : 16'h8100;
            f.tpid[1] = tp[1] ? 16'h88A8 : 16'h8100;
            f = with_ip(f, v6 != 0);
            f.long_form = form != 0;
            room = 64 - cid_offset(f);
            if (form != 0) begin
              f.cid_len = (room < 1) ? 1 : (room > 20) ? 20 : room;
              f.cid = random_cid(f.cid_len);
              case_code(f, (room >= 1) ? 4'd0 : CODE_TRUNCATED, "long header, tags and TPIDs");
            end else begin
              f.cid_len = 9;
              f.cid = server_cid(2'd0, pick_sid_valid(), 9);
              case_code(f, (room >= 9) ? 4'd0 : CODE_TRUNCATED, "short header, tags and TPIDs");
            end
          end

    // Connection IDs that end at frame byte 75, and one byte later
    case_code(edge_frame(0, 0, 8, 1, 16), 0, "IPv4 options, long, ends at 75");
    case_code(edge_frame(0, 0, 8, 1, 17), CODE_TRUNCATED, "IPv4 options, long, ends at 76");
    case_code(edge_frame(0, 1, 7, 1, 16), 0, "IPv4 one tag, long, ends at 75");
    case_code(edge_frame(0, 1, 7, 1, 17), CODE_TRUNCATED, "IPv4 one tag, long, ends at 76");
    case_code(edge_frame(0, 2, 7, 1, 12), 0, "IPv4 two tags, long, ends at 75");
    case_code(edge_frame(0, 2, 7, 1, 13), CODE_TRUNCATED, "IPv4 two tags, long, ends at 76");
    case_code(edge_frame(0, 0, 9, 0, 2), 0, "IPv4 short, 17 bytes, ends at 75");
    case_code(edge_frame(0, 0, 10, 0, 2), CODE_TRUNCATED, "IPv4 short, 17 bytes, ends past 76");
    case_code(edge_frame(0, 0, 10, 0, 1), 0, "IPv4 short, 13 bytes, ends at 75");
    case_code(edge_frame(0, 2, 8, 0, 1), 0, "IPv4 two tags short, ends at 75");
    case_code(edge_frame(0, 2, 8, 0, 2), CODE_TRUNCATED, "IPv4 two tags short, too long");
    case_code(edge_frame(1, 0, 5, 1, 8), 0, "IPv6 long, 8 bytes, ends at 75");
    case_code(edge_frame(1, 0, 5, 1, 9), CODE_TRUNCATED, "IPv6 long, 9 bytes, ends at 76");
    case_code(edge_frame(1, 1, 5, 1, 4), 0, "IPv6 one tag long, ends at 75");
    case_code(edge_frame(1, 1, 5, 1, 5), CODE_TRUNCATED, "IPv6 one tag long, ends at 76");
    case_code(edge_frame(1, 2, 5, 1, 1), CODE_TRUNCATED, "IPv6 two tags long, length byte last");
    case_code(edge_frame(1, 2, 5, 1, 0), CODE_MALFORMED, "IPv6 two tags long, length 0");
    case_code(edge_frame(1, 2, 5, 1, 21), CODE_MALFORMED, "IPv6 two tags long, length 21");
    case_code(edge_frame(1, 0, 5, 0, 1), 0, "IPv6 short, 13 bytes, ends at 75");
    case_code(edge_frame(1, 0, 5, 0, 2), CODE_TRUNCATED, "IPv6 short, 17 bytes");
    case_code(edge_frame(1, 1, 5, 0, 0), 0, "IPv6 one tag short, 9 bytes, ends at 75");
    case_code(edge_frame(1, 1, 5, 0, 1), CODE_TRUNCATED, "IPv6 one tag short, 13 bytes");
    case_code(edge_frame(1, 2, 5, 0, 0), CODE_TRUNCATED, "IPv6 two tags short");
    case_code(edge_frame(0, 2, 11, 1, 8), CODE_TRUNCATED, "length byte past the slice");
    case_code(edge_frame(0, 2, 11, 0, 0), CODE_TRUNCATED, "short header starting at the last byte");
    case_code(edge_frame(0, 2, 12, 1, 8), CODE_TRUNCATED, "QUIC first byte past the slice");
    case_code(edge_frame(0, 0, 15, 1, 8), CODE_TRUNCATED, "IPv4 header length 15");
    case_code(edge_frame(0, 0, 12, 1, 1), CODE_TRUNCATED, "length byte last, ID past the slice");
    case_code(edge_frame(0, 0, 12, 1, 0), CODE_MALFORMED, "length byte last, length 0");
    case_code(edge_frame(0, 0, 13, 1, 8), CODE_TRUNCATED, "IPv4 header length 13, long");
    case_code(edge_frame(0, 0, 13, 0, 0), CODE_TRUNCATED, "IPv4 header length 13, short");
    for (int ihl = 6; ihl <= 8; ihl++)
      case_code(edge_frame(0, 0, ihl, 1, 12), 0, "IPv4 options");

    // Fragments
    f = edge_frame(0, 0, 5, 0, 0);
    words = '{16'h2000, 16'h0001, 16'h1FFF, 16'h3FFF, 16'h6000};
    foreach (words[k]) begin
      f.frag = words[k];
      case_code(f, CODE_FRAGMENT, "fragment");
    end
    f.frag = 16'h4000;
    case_code(f, 0, "do-not-fragment only");
    f.frag = 16'h8000;
    case_code(f, 0, "reserved flag only");

    // Other protocols
    f = base_frame();
    words = '{6, 1, 0, 16, 18};
    foreach (words[k]) begin
      f.proto = 8'(words[k]);
      case_code(f, CODE_NOT_UDP, "IPv4 protocol");
    end
    f = with_ip(base_frame(), 1);
    f.long_form = 1;
    f.cid_len = 8;
    f.cid = random_cid(8);
    words = '{0, 43, 44, 60, 6};
    foreach (words[k]) begin
      f.proto = 8'(words[k]);
      case_code(f, CODE_NOT_UDP, "IPv6 next header");
    end

    // Versions and header lengths
    f = make_flow(KIND_SERVER);
    f = with_ip(f, 0);
    f.tags = 0;
    words = '{6, 5, 0, 15};
    foreach (words[k]) begin
      f.version = 4'(words[k]);
      case_code(f, CODE_MALFORMED, "IPv4 version");
    end
    f.version = 4;
    for (int ihl = 0; ihl < 5; ihl++) begin
      f.ihl = ihl;
      case_code(f, CODE_MALFORMED, "IPv4 header length below 5");
    end
    f = edge_frame(1, 0, 5, 1, 8);
    f.version = 4;
    case_code(f, CODE_MALFORMED, "IPv6 EtherType with version 4");
    f.version = 0;
    case_code(f, CODE_MALFORMED, "IPv6 EtherType with version 0");

    // EtherTypes and tag counts
    f = base_frame();
    words = '{16'h0806, 16'h8847, 16'h0000, 16'hFFFF, 16'h9100};
    foreach (words[k]) begin
      f.ether_type = words[k];
      case_code(f, CODE_NOT_IP, "EtherType");
    end
    f = base_frame();
    f.tags = 3;
    for (int tp = 0; tp < 8; tp++) begin
      f.tpid = {tp[2] ? 16'h88A8 : 16'h8100, tp[1] ? 16'h88A8 : 16'h8100, tp[0] ? 16'h88A8 : 16'h8100};
      case_code(f, CODE_NOT_IP, "third tag");
    end
    f.tags = 1;
    f.tpid[0] = 16'h88A8;
    f.ether_type = 16'h0806;
    case_code(f, CODE_NOT_IP, "tag, then ARP");

    // Connection-ID lengths and settings
    f = base_frame();
    f.long_form = 1;
    words = '{0, 21, 255, 128};
    foreach (words[k]) begin
      f.cid_len = words[k];
      f.cid = random_cid(20);
      case_code(f, CODE_MALFORMED, "long header length out of range");
    end
    f.cid_len = 1;
    f.cid = random_cid(1);
    case_code(f, 0, "long header length 1");
    f.cid_len = 20;
    f.cid = random_cid(20);
    case_code(f, 0, "long header length 20");
    for (int v6 = 0; v6 < 2; v6++) begin
      f = edge_frame(v6 != 0, 0, 5, 0, 0);
      f.cid[159:158] = 2'b11;
      case_code(f, CODE_MALFORMED, "short header with rotation bits 3");
    end

    // A setting whose length lies outside 8 to 16
    words = '{7, 17, 0, 31, 8, 16};
    foreach (words[k]) begin
      wait_idle();
      reg_write(ADDR_LEN + 12'h020, 32'(words[k]));
      f = base_frame();
      f.long_form = 0;
      f.cid_len = 17;
      f.cid = random_cid(17);
      f.cid[159:158] = 2'b01;
      case_code(f, setting_usable(1) ? 4'd0 : CODE_MALFORMED, "short header, setting 1");
      f.long_form = 1;
      f.cid_len = 20;
      case_code(f, 0, "long header, setting 1");
    end
    wait_idle();
    reg_write(ADDR_LEN + 12'h020, {27'd0, len_default[1]});

    // The first failing rule decides
    f = base_frame();
    f.frag = 16'h2000;
    f.proto = 6;
    case_code(f, CODE_FRAGMENT, "fragment before protocol");
    f.version = 5;
    case_code(f, CODE_MALFORMED, "version before fragment");
    f = base_frame();
    f.proto = 6;
    f.dport = 16'd80;
    case_code(f, CODE_NOT_UDP, "protocol before port");
    f = base_frame();
    f.dport = 16'd80;
    f.long_form = 1;
    f.cid_len = 0;
    case_code(f, CODE_NOT_QUIC, "port before length");
    f = base_frame();
    f.ihl = 15;
    f.dport = 16'd80;
    case_code(f, CODE_TRUNCATED, "truncated UDP header before port");
    f = base_frame();
    f.tags = 3;
    f.version = 0;
    case_code(f, CODE_NOT_IP, "tags before version");

    // Service port
    f = base_frame();
    f.dport = 16'd444;
    case_code(f, CODE_NOT_QUIC, "port 444");
    wait_idle();
    reg_write(ADDR_SERVICE_PORT, 32'd4433);
    f = make_flow(KIND_SERVER);
    case_code(f, 0, "port 4433 after the change");
    f.dport = 16'd443;
    case_code(f, CODE_NOT_QUIC, "port 443 after the change");
    wait_idle();
    reg_write(ADDR_SERVICE_PORT, 32'd443);

    // Disabled, whatever the header holds
    wait_idle();
    reg_write(ADDR_CTRL, 0);
    send(make_flow(KIND_SERVER));
    send(corrupt(make_flow(KIND_CLIENT)));
    f = base_frame();
    f.ether_type = 16'h0806;
    send(f);
    wait_idle();
    reg_write(ADDR_CTRL, 1);

    // Random headers, some with damaged bytes
    for (int k = 0; k < 2500; k++) begin
      s = build_slice(fuzz_frame());
      if (rng.chance(20))
        for (int d = 0; d < 1 + rng.below(2); d++)
          s[511 - 8 * rng.below(64) -: 8] = 8'(rng.word());
      push_header(s, 0);
      wait_source(16);
    end
    wait_idle();
    check_model();
    check_counters("parse");
    print_summary("parse");
  endtask

  // DECODE
  task test_decode();
    frame_t     f;
    bit [15:0]  ids [$];
    bit [11:0]  addrs [$];
    bit [31:0]  datas [$];
    int         bad;

    bad = cft_ref::self_test(8);
    if (bad != 0)
      fatal($sformatf("model self-test: %0d errors", bad));
    bring_up(1);

    for (int len = 8; len <= 16; len++) begin
      wait_idle();
      load_keys();
      load_lens({5'(len), 5'(len), 5'(len)});
      for (int s = 0; s < 3; s++) begin
        ids = '{16'd0, 16'd1, 16'd255, 16'd256, 16'd510, 16'd511, 16'd512, 16'd513, 16'd1023,
                16'd32768, 16'd65535};
        ids.push_back(pick_sid_valid());
        ids.push_back(pick_sid_valid());
        ids.push_back(pick_sid_invalid());
        ids.push_back(16'(512 + rng.below(65024)));
        foreach (ids[k]) begin
          f = base_frame();
          f.long_form = 0;
          f.cid_len = 1 + len;
          f.cid = server_cid(2'(s), ids[k], f.cid_len);
          send(f);
          if (k < 3)
            send(f);
          f.long_form = 1;
          f.cid_len = 1 + len + rng.below(20 - len);
          f.cid = server_cid(2'(s), ids[k], f.cid_len);
          send(f);
        end

        // Too short to hold the field, or setting 3: the hash gives the index
        f = base_frame();
        f.long_form = 1;
        f.cid_len = len;
        f.cid = random_cid(len);
        f.cid[159:158] = 2'(s);
        send(f);
        f.cid_len = 1 + rng.below(20);
        f.cid = random_cid(f.cid_len);
        f.cid[159:158] = 2'b11;
        send(f);
      end
    end

    // Lengths that no setting may use
    wait_idle();
    load_lens({5'd0, 5'd17, 5'd7});
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 6; k++) begin
        f = base_frame();
        f.long_form = 1;
        f.cid_len = 1 + rng.below(20);
        f.cid = random_cid(f.cid_len);
        f.cid[159:158] = 2'(s);
        send(f);
        f.long_form = 0;
        f.cid_len = 17;
        send(f);
      end
    wait_idle();
    load_lens({5'd31, 5'd9, 5'd0});
    for (int k = 0; k < 20; k++)
      send(make_flow(rng.below(3)));
    wait_idle();
    check_model();
    check_counters("decode");
    print_summary("decode");
  endtask

  // COLLIDE
  int set_pool [$];
  int tuple_pool [$];

  function void shuffle_pools();
    int j;
    int t;
    set_pool.delete();
    tuple_pool.delete();
    for (int i = 0; i < 512; i++) begin
      set_pool.push_back(i);
      tuple_pool.push_back(i);
    end
    for (int i = 511; i > 0; i--) begin
      j = rng.below(i + 1);
      t = set_pool[i];
      set_pool[i] = set_pool[j];
      set_pool[j] = t;
      j = rng.below(i + 1);
      t = tuple_pool[i];
      tuple_pool[i] = tuple_pool[j];
      tuple_pool[j] = t;
    end
  endfunction

  function int next_set();
    return set_pool.pop_front();
  endfunction

  // A fresh tuple set, in the given bank (0 or 1) or in either (-1).
  function int next_tuple_set(int bank);
    int t;
    for (int k = 0; k < tuple_pool.size(); k++)
      if (bank < 0 || tuple_pool[k][8] == bank[0]) begin
        t = tuple_pool[k];
        tuple_pool.delete(k);
        return t;
      end
    fatal("tuple sets used up");
    return 0;
  endfunction

  // A fresh session set in the given bank.
  function int next_set_in(int bank);
    int s;
    for (int k = 0; k < set_pool.size(); k++)
      if (set_pool[k][8] == bank[0]) begin
        s = set_pool[k];
        set_pool.delete(k);
        return s;
      end
    fatal("session sets used up");
    return 0;
  endfunction

  function frame_t flow_at(int set, int tuple_set, int kind);
    frame_t f;
    f = make_flow(kind);
    f.tags = 0;
    f = with_ip(f, 0);
    if (kind != KIND_CLIENT)
      f = give_server_cid(f, pick_sid_valid(), kind == KIND_SERVER_LONG);
    f = in_tuple_set(f, tuple_set);
    return in_cid_set(f, set);
  endfunction

  function frame_t moved(frame_t f, int tuple_set);
    f.src[23:0] = 24'(rng.word());
    return in_tuple_set(f, tuple_set);
  endfunction

  task test_collide();
    frame_t    fl [8];
    frame_t    g [5];
    frame_t    x;
    frame_t    y;
    frame_t    a;
    frame_t    m;
    frame_t    n;
    bit [63:0] delta;
    bit [63:0] mix_low;
    bit [63:0] mix_high;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [15:0] port_low;
    bit [15:0] port_high;
    int        s;
    int        t;
    int        t1;
    int        t2;
    int        b;
    int        sid;
    frame_t    pool [$];
    frame_t    tuples [$];

    bring_up(1);
    shuffle_pools();

    // Four sessions of one set back to back, then eviction of the oldest (way 0 on a tie)
    s = next_set();
    for (int k = 0; k < 5; k++)
      fl[k] = flow_at(s, next_tuple_set(-1), KIND_SERVER);
    result_log.delete();
    for (int k = 0; k < 4; k++)
      send(fl[k]);
    for (int k = 0; k < 4; k++)
      send(fl[k]);
    send(fl[4]);
    send(fl[0]);
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      expect_result(k, CODE_NEW, k, 1, "back-to-back new sessions of one set");
      expect_result(4 + k, CODE_HIT, k, 1, "back-to-back hits of one set");
    end
    expect_result(8, CODE_NEW_EVICT, 0, 1, "eviction in a full set");
    expect_result(9, CODE_NEW_EVICT, 0, 1, "eviction of the newest way 0");

    // Five bindings into one tuple set back to back; the fifth stays unbound and retries
    t = next_tuple_set(-1);
    for (int k = 0; k < 5; k++)
      g[k] = flow_at(next_set(), t, KIND_SERVER);
    result_log.delete();
    for (int k = 0; k < 5; k++)
      send(g[k]);
    send(g[4]);
    g[0] = moved(g[0], next_tuple_set(t[8] ? 0 : 1));
    send(g[0]);
    send(g[4]);
    send(g[4]);
    wait_idle();
    for (int k = 0; k < 4; k++)
      expect_result(k, CODE_NEW, -1, 1, "bindings into one tuple set");
    expect_result(4, CODE_NEW, -1, 0, "binding into a full tuple set");
    expect_result(5, CODE_HIT, -1, 0, "unbound session retries into a full set");
    expect_result(6, CODE_MIGRATED, -1, 1, "migration to the other bank");
    expect_result(7, CODE_HIT, -1, 1, "retry right after the drop");
    expect_result(8, CODE_HIT, -1, 1, "hit on the new binding");

    // Same set and tag from two flows: the second takes over the first's session
    for (int variant = 0; variant < 2; variant++) begin
      s = next_set();
      x = base_frame();
      x.long_form = 1;
      x.cid_len = 20;
      do begin
        x.cid = random_cid(20);
        x.cid[159:158] = 2'b11;
      end while (map_invalid(frame_cid_set(x)));
      x = in_tuple_set(x, variant == 0 ? next_tuple_set(-1) : t);
      delta = rng.next();
      y = moved(x, next_tuple_set(-1));
      y.cid = x.cid ^ {cft_ref::rotl(delta, 23), delta, 32'd0};
      if (cft_ref::cid_hash(x.cid, 20) != cft_ref::cid_hash(y.cid, 20))
        fatal("colliding connection IDs do not collide");
      result_log.delete();
      send_wait(x);
      send_wait(y);
      send_wait(x);
      send(y);
      send(y);
      wait_idle();
      if (variant == 0) begin
        expect_result(0, CODE_NEW, -1, 1, "first flow of a colliding pair");
        expect_result(1, CODE_MIGRATED, -1, 1, "second flow takes the first's session");
        if (result_log[1].verdict[59:47] != result_log[0].verdict[59:47])
          fatal("second flow did not keep the stored backend");
      end else begin
        expect_result(0, CODE_NEW, -1, 0, "first flow of a colliding pair, unbound");
        expect_result(1, CODE_HIT, -1, 1, "second flow hits the unbound session");
      end
    end

    // Migration inside one full tuple set takes the freed way
    t = next_tuple_set(-1);
    for (int k = 0; k < 4; k++)
      fl[k] = flow_at(next_set(), t, KIND_SERVER);
    result_log.delete();
    for (int k = 0; k < 4; k++)
      send(fl[k]);
    fl[1] = moved(fl[1], t);
    send(fl[1]);
    fl[4] = flow_at(next_set(), t, KIND_SERVER);
    send(fl[4]);
    send(fl[1]);
    wait_idle();
    expect_result(4, CODE_MIGRATED, -1, 1, "migration inside a full tuple set");
    expect_result(5, CODE_NEW, -1, 0, "tuple set still full");
    expect_result(6, CODE_HIT, -1, 1, "hit after migration inside the set");

    // Migration to another set of the same bank leaves out the freed way's memory, and of the other bank not
    for (int other_bank = 0; other_bank < 2; other_bank++) begin
      b = rng.below(2);
      t1 = next_tuple_set(b);
      t2 = next_tuple_set(other_bank ? 1 - b : b);
      for (int k = 0; k < 2; k++)
        fl[k] = flow_at(next_set(), t1, KIND_SERVER);
      a = flow_at(next_set(), t1, KIND_SERVER);
      for (int k = 0; k < 4; k++)
        fl[2 + k] = flow_at(next_set(), t2, KIND_SERVER);
      result_log.delete();
      send(fl[0]);
      send(fl[1]);
      send(a);
      for (int k = 0; k < 4; k++)
        send(fl[2 + k]);
      fl[4] = moved(fl[4], next_tuple_set(-1));
      send(fl[4]);
      a = moved(a, t2);
      send(a);
      send(a);
      wait_idle();
      expect_result(2, CODE_NEW, -1, 1, "session bound in way 2");
      expect_result(7, CODE_MIGRATED, -1, 1, "way 2 of the target set freed");
      if (other_bank == 0) begin
        expect_result(8, CODE_MIGRATED, -1, 0, "freed way in the dropped way's memory");
        expect_result(9, CODE_HIT, -1, 1, "unbound session binds into way 2");
      end else begin
        expect_result(8, CODE_MIGRATED, -1, 1, "freed way in the other bank");
        expect_result(9, CODE_HIT, -1, 1, "hit on the migrated binding");
      end
    end

    // Two sessions bound to one tuple: the client's own ID, then the server's
    x = flow_at(next_set(), next_tuple_set(-1), KIND_CLIENT);
    y = give_server_cid(x, pick_sid_valid(), 0);
    result_log.delete();
    send_wait(x);
    send(y);
    send(x);
    send(y);
    wait_idle();
    y = moved(y, next_tuple_set(-1));
    send(y);
    send(x);
    y.src = x.src;
    y.sport = x.sport;
    send(y);
    wait_idle();
    expect_result(0, CODE_NEW, -1, 1, "client ID");
    expect_result(1, CODE_NEW, -1, 1, "server ID over the same tuple");
    expect_result(2, CODE_HIT, -1, 1, "client ID again");
    expect_result(3, CODE_HIT, -1, 1, "server ID again");
    expect_result(4, CODE_MIGRATED, -1, 1, "server ID moves");
    expect_result(5, CODE_HIT, -1, 1, "client ID keeps its binding");
    expect_result(6, CODE_MIGRATED, -1, 1, "server ID moves back");

    // No backend: nothing is written
    s = next_set();
    x = give_server_cid(flow_at(s, next_tuple_set(-1), KIND_SERVER), pick_sid_invalid(), 0);
    x = in_cid_set(x, s);
    y = flow_at(s, next_tuple_set(-1), KIND_SERVER);
    result_log.delete();
    send(x);
    send(y);
    send(x);
    wait_idle();
    expect_result(0, CODE_NO_BACKEND, -1, -1, "no backend");
    expect_result(1, CODE_NEW, 0, -1, "set untouched by the miss");

    // Eviction of a bound victim whose binding lies in the new session's tuple set
    s = next_set();
    t = next_tuple_set(-1);
    fl[0] = flow_at(s, t, KIND_SERVER);
    for (int k = 1; k < 4; k++)
      fl[k] = flow_at(next_set(), t, KIND_SERVER);
    for (int k = 4; k < 7; k++)
      fl[k] = flow_at(s, next_tuple_set(-1), KIND_SERVER);
    fl[7] = flow_at(s, t, KIND_SERVER);
    result_log.delete();
    for (int k = 0; k < 8; k++)
      send(fl[k]);
    wait_idle();
    expect_result(3, CODE_NEW, -1, 1, "tuple set filled");
    expect_result(7, CODE_NEW_EVICT, 0, 1, "insert takes the victim's dropped way");

    // A map entry rewritten during traffic, then a migration keeps the stored backend
    sid = pick_sid_valid();
    m = give_server_cid(flow_at(next_set(), next_tuple_set(-1), KIND_SERVER), 16'(sid), 0);
    send_wait(m);
    old_word = model.map_word[sid];
    new_word = {1'b1, 18'(rng.word()), old_word[12:10] + 3'd1, old_word[9:0] ^ 10'h2A5};
    fork
      background_traffic(10);
      begin
        wait_cycles(200);
        reg_write(ADDR_MAP + 12'(4 * sid), new_word);
        wait_cycles(200);
        stop_traffic();
      end
    join
    result_log.delete();
    m = moved(m, next_tuple_set(-1));
    send(m);
    n = give_server_cid(make_flow(KIND_SERVER), 16'(sid), 0);
    send(n);
    send(m);
    wait_idle();
    expect_result(0, CODE_MIGRATED, -1, -1, "migration after the map write");
    if (result_log[0].verdict[59:47] != {old_word[12:10], old_word[9:0]})
      fatal("migrated session did not keep its backend");
    expect_result(1, CODE_NEW, -1, -1, "new session after the map write");
    if (result_log[1].verdict[59:47] != {new_word[12:10], new_word[9:0]})
      fatal("new session did not take the new map entry");

    // Random traffic on three sets and six tuples, for the bypass cases that the directed ones miss
    pool.delete();
    for (int k = 0; k < 3; k++) begin
      s = next_set();
      for (int j = 0; j < 5; j++)
        pool.push_back(flow_at(s, next_tuple_set(-1), KIND_SERVER));
    end
    for (int k = 0; k < 6; k++)
      tuples.push_back(flow_at(next_set(), k < 2 ? t : next_tuple_set(-1), KIND_SERVER));
    for (int k = 0; k < 1500; k++) begin
      x = pool[rng.below(pool.size())];
      y = tuples[rng.below(tuples.size())];
      x.src = y.src;
      x.dst = y.dst;
      x.sport = y.sport;
      send(x);
      wait_source(8);
    end
    wait_idle();

    // The destination port is part of the tuple. One flow is seen under a service port and then
    // under the port with one bit flipped, for every bit around 8443 (0x20FB). It migrates when the
    // tuple hash tells the two ports apart, and hits when it does not (bits 10 to 13 reach neither
    // the tuple set nor the tag).
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      port_low = 16'd8443 & ~(16'd1 << bit_index);
      port_high = 16'd8443 | (16'd1 << bit_index);
      reg_write(ADDR_SERVICE_PORT, 32'(port_low));
      x = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
      result_log.delete();
      send_wait(x);
      reg_write(ADDR_SERVICE_PORT, 32'(port_high));
      x.dport = port_high;
      send_wait(x);
      mix_low = cft_ref::tuple_hash(x.src, x.dst, x.sport, port_low, x.v6);
      mix_high = cft_ref::tuple_hash(x.src, x.dst, x.sport, port_high, x.v6);
      expect_result(0, CODE_NEW, -1, 1, "flow under the lower port");
      expect_result(1, (mix_low[28:0] == mix_high[28:0]) ? CODE_HIT : CODE_MIGRATED, -1, -1,
                    $sformatf("same flow with port bit %0d set", bit_index));
    end

    // Mixed traffic under a service port whose bit 8 is 0, from flows made under it
    reg_write(ADDR_SERVICE_PORT, 8443);
    flows.delete();
    for (int k = 0; k < 1500; k++) begin
      send(workload_frame());
      wait_source(16);
    end
    wait_idle();
    reg_write(ADDR_SERVICE_PORT, 443);
    check_model();
    check_counters("collide");
    print_summary("collide");
  endtask

  // AGEING
  task wait_tick(longint target, int phase);
    longint at;
    at = tick_anchor + (target - tick_base) * tick_period + phase;
    if (cyc > at)
      fatal($sformatf("ageing schedule behind: cycle %0d is past %0d", cyc, at));
    while (cyc < at)
      @(negedge vif.clk);
  endtask

  // Way that the victim rule picks among four live ways, the oldest and the lowest on a tie.
  function int oldest_way(int ages [4]);
    int way;
    way = 0;
    for (int w = 1; w < 4; w++)
      if (ages[w] > ages[way])
        way = w;
    return way;
  endfunction

  task test_ageing();
    frame_t    probe;
    frame_t    w [8];
    frame_t    x;
    frame_t    y;
    frame_t    early [6];
    frame_t    late [6];
    frame_t    member [12][4];
    frame_t    intruder [12];
    frame_t    quiet [16];
    frame_t    stream [8];
    bit        stream_stop;
    bit [31:0] swept;
    frame_t    old_flows [$];
    longint    old_ticks [$];
    longint    t0;
    longint    boundary;
    int        ages [12][4];
    int        s;
    int        probes;
    int        marked;
    int        timeout;

    timeout = 6;

    // TICK LENGTH
    // A TICK of 20 written early in tick 0 applies to that tick, so tick k starts 5,376 k cycles
    // after the core reset ends, two cycles after rst_n rises. A header takes now four cycles after
    // its acceptance, which the anchor allows for. Every header below stays 48 cycles or more away
    // from a boundary, well clear of both offsets.
    wait_core_ready();
    reg_write(ADDR_TICK, 20);
    tick_tracking = 1;
    tick_known = 1;
    tick_period = 21 * 256;
    tick_anchor = rst_rise_cyc + 2 - 4;
    tick_base = 0;
    if (cyc > tick_anchor + tick_period / 2)
      fatal("the TICK write did not land early in tick 0");
    load_keys();
    load_lens(len_default);
    load_map(0, 512);
    reg_write(ADDR_TIMEOUT, 2);
    reg_write(ADDR_CTRL, 1);
    shuffle_pools();

    // Pairs made in tick k: one is seen at the end of tick k + 2 (age 2, a hit), the other at the
    // start of tick k + 3 (age 3, dead)
    t0 = now_at(cyc) + 1;
    for (int k = 0; k < 8; k++) begin
      if (k < 6) begin
        early[k] = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
        late[k] = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
        wait_tick(t0 + k, tick_period / 2);
        send(early[k]);
        send(late[k]);
      end
      if (k >= 2) begin
        wait_tick(t0 + k + 1, -48);
        result_log.delete();
        send_wait(early[k - 2]);
        wait_tick(t0 + k + 1, 48);
        send_wait(late[k - 2]);
        expect_result(0, CODE_HIT, -1, -1, "age of TIMEOUT ticks just before a boundary");
        expect_result(1, CODE_NEW, -1, -1, "age past TIMEOUT just after the boundary");
      end
    end
    $display("ageing: tick boundaries %0d to %0d at %0d cycles from the core reset checked", t0 + 3, t0 + 8,
             tick_period);

    // A TICK of 0 written 288 cycles into a tick ends that tick at its next 256-cycle step
    reg_write(ADDR_TIMEOUT, 0);
    t0 = now_at(cyc) + 1;
    probe = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
    wait_tick(t0, 256 + 32);
    reg_write(ADDR_TICK, 0);
    boundary = tick_anchor + (t0 - tick_base) * tick_period + 512;

    // Calibration: with no timeout, a flow sent in every slot hits until the next tick boundary.
    // The boundary found must be the one just predicted.
    tick_period = 256;
    tick_now = t0;
    tick_known = 0;
    probes = 0;
    while (!tick_known && probes < 1400) begin
      send(probe);
      wait_source(2);
      probes++;
    end
    wait_idle();
    if (!tick_known)
      fatal("no tick boundary seen within 2,800 cycles at TICK = 0");
    if (tick_anchor < boundary - 8 || tick_anchor > boundary + 8)
      mismatch($sformatf("tick after the TICK write ended at cycle %0d, expected near %0d", tick_anchor, boundary));
    $display("ageing: tick boundary at cycle %0d, %0d from the predicted one", tick_anchor, tick_anchor - boundary);

    // Every way is now dead; two sweep passes later each is marked once
    wait_cycles(256 + 4400);
    marked = model.sweep_all(now_at(cyc));
    check_counters("ageing after calibration");

    // VICTIM AGES
    // Each set holds four live sessions whose last headers leave the ages below when a new flow
    // arrives. Gaps of 9 ticks put the oldest in each way in turn. Ties and one-tick gaps at ages
    // 255 and 0 make a single age bit read wrongly change the victim.
    ages = '{'{27, 18, 9, 0}, '{0, 27, 18, 9}, '{9, 0, 27, 18}, '{18, 9, 0, 27},
             '{255, 255, 254, 253}, '{253, 255, 255, 254}, '{254, 253, 255, 255}, '{252, 253, 254, 255},
             '{0, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 0, 1, 1}, '{0, 0, 0, 1}};
    reg_write(ADDR_TIMEOUT, 255);
    for (int p = 0; p < 12; p++) begin
      s = next_set();
      for (int v = 0; v < 4; v++)
        member[p][v] = flow_at(s, next_tuple_set(-1), KIND_SERVER);
      intruder[p] = flow_at(s, next_tuple_set(-1), KIND_SERVER);
    end
    t0 = now_at(cyc) + 1;
    wait_tick(t0, 16);
    result_log.delete();
    for (int p = 0; p < 12; p++)
      for (int v = 0; v < 4; v++)
        send(member[p][v]);
    wait_idle();
    for (int p = 0; p < 12; p++)
      for (int v = 0; v < 4; v++)
        expect_result(4 * p + v, CODE_NEW, v, -1, "sessions of one set made in way order");
    for (int age = 254; age >= 0; age--) begin
      bit due;
      due = 0;
      for (int p = 0; p < 12; p++)
        for (int v = 0; v < 4; v++)
          due |= ages[p][v] == age;
      if (!due)
        continue;
      wait_tick(t0 + 255 - age, 16);
      result_log.delete();
      for (int p = 0; p < 12; p++)
        for (int v = 0; v < 4; v++)
          if (ages[p][v] == age)
            send(member[p][v]);
      wait_idle();
      foreach (result_log[k])
        expect_result(k, CODE_HIT, -1, -1, "refresh of a session that sets its age");
    end
    result_log.delete();
    for (int p = 0; p < 12; p++)
      send(intruder[p]);
    wait_idle();
    if (now_at(cyc) != t0 + 255)
      fatal("victim schedule ran past its tick");
    for (int p = 0; p < 12; p++)
      expect_result(p, CODE_NEW_EVICT, oldest_way(ages[p]), -1,
                    $sformatf("eviction among ages %0d %0d %0d %0d", ages[p][0], ages[p][1], ages[p][2], ages[p][3]));
    reg_write(ADDR_TIMEOUT, timeout);

    // Eviction picks the oldest live way, and the lowest way on a tie
    s = next_set();
    for (int k = 0; k < 8; k++)
      w[k] = flow_at(s, next_tuple_set(-1), KIND_SERVER);
    t0 = now_at(cyc) + 1;
    result_log.delete();
    for (int k = 0; k < 4; k++) begin
      wait_tick(t0 + k, 128);
      send_wait(w[k]);
    end
    wait_tick(t0 + 4, 128);
    send(w[0]);
    send(w[4]);
    wait_idle();
    wait_tick(t0 + 5, 128);
    send_wait(w[5]);
    wait_tick(t0 + 6, 128);
    send(w[6]);
    send(w[7]);
    wait_idle();
    for (int k = 0; k < 4; k++)
      expect_result(k, CODE_NEW, k, -1, "sessions of one set at successive ticks");
    expect_result(4, CODE_HIT, 0, -1, "refresh of way 0");
    expect_result(5, CODE_NEW_EVICT, 1, -1, "eviction of the oldest way");
    expect_result(6, CODE_NEW_EVICT, 2, -1, "eviction of the next oldest");
    expect_result(7, CODE_NEW_EVICT, 3, -1, "eviction of the next oldest");
    expect_result(8, CODE_NEW_EVICT, 0, -1, "eviction on a tie takes the lower way");

    // A session is live at an age of TIMEOUT ticks and dead one tick later
    x = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
    y = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
    t0 = now_at(cyc) + 1;
    result_log.delete();
    wait_tick(t0, 128);
    send(x);
    send(y);
    wait_idle();
    wait_tick(t0 + timeout, 128);
    send_wait(x);
    wait_tick(t0 + timeout + 1, 128);
    send_wait(y);
    wait_tick(t0 + 2 * timeout + 1, 128);
    send_wait(x);
    expect_result(2, CODE_HIT, 0, -1, "age equal to the timeout");
    expect_result(3, CODE_NEW, 1, -1, "age one past the timeout");
    expect_result(4, CODE_NEW, 1, -1, "refreshed session timing out");

    // A session idle for more than 512 ticks stays dead, while headers of other flows
    // come and go at ages around the timeout
    x = flow_at(next_set(), next_tuple_set(-1), KIND_SERVER);
    t0 = now_at(cyc) + 1;
    wait_tick(t0, 128);
    send_wait(x);
    for (int k = 1; k < 500; k++) begin
      wait_tick(t0 + k, 100 + rng.below(56));
      do
        y = make_flow(rng.chance(25) ? KIND_CLIENT : KIND_SERVER);
      while (frame_cid_set(y) == frame_cid_set(x));
      send(y);
      old_flows.push_back(y);
      old_ticks.push_back(t0 + k);
      while (old_ticks.size() > 0 && old_ticks[0] < t0 + k - timeout - 1) begin
        void'(old_flows.pop_front());
        void'(old_ticks.pop_front());
      end

      // Even ticks come back at the timeout, odd ones one tick after it
      foreach (old_flows[j])
        if ((old_ticks[j] % 2 == 0 && old_ticks[j] == t0 + k - timeout) ||
            (old_ticks[j] % 2 == 1 && old_ticks[j] == t0 + k - timeout - 1))
          send(old_flows[j]);
    end
    wait_idle();
    result_log.delete();
    wait_tick(t0 + 515, 128);
    send_wait(x);
    expect_result(0, CODE_NEW, -1, -1, "session idle for 515 ticks");

    // Counter 14 after everything has died and two passes have gone by
    wait_cycles((timeout + 2) * 256 + 4400);
    marked = model.sweep_all(now_at(cyc));
    check_model();
    check_counters("ageing");
    $display("ageing: sweep counter between %0d and %0d", model.swept_low, model.swept_high);

    // ONE-BANK STREAMS
    // Every way is marked now, so the snapshot just read fixes counter 14. Headers that all read
    // one bank, back to back, leave each read edge of the other bank to the sweep. Sessions that
    // die in the other bank during such a stream are marked within two passes of that bank.
    reg_read(ADDR_COUNT + 12'(4 * 14), swept);
    model.swept_low = swept;
    model.swept_high = swept;
    for (int bank = 0; bank < 2; bank++) begin
      for (int k = 0; k < 16; k++)
        quiet[k] = flow_at(next_set_in(1 - bank), next_tuple_set(-1), KIND_SERVER);
      for (int k = 0; k < 8; k++)
        stream[k] = flow_at(next_set_in(bank), next_tuple_set(-1), KIND_SERVER);
      result_log.delete();
      for (int k = 0; k < 16; k++)
        send(quiet[k]);
      wait_idle();
      for (int k = 0; k < 16; k++)
        expect_result(k, CODE_NEW, -1, -1, "session in the bank left to the sweep");
      t0 = now_at(cyc);
      stream_stop = 0;
      fork
        for (int k = 0; !stream_stop; k++) begin
          send(stream[k % 8]);
          wait_source(8);
        end
        begin
          while (now_at(cyc) < t0 + timeout + 2)
            @(negedge vif.clk);
          wait_cycles(2 * 1024 + 512);
          marked = model.sweep_all(now_at(cyc), 1 - bank);
          if (marked < 16)
            fatal($sformatf("only %0d ways of bank %0d died during the stream", marked, 1 - bank));
          check_counters($sformatf("bank %0d swept during a stream on bank %0d", 1 - bank, bank));
          stream_stop = 1;
        end
      join
      wait_idle();
    end

    wait_cycles((timeout + 2) * 256 + 4400);
    marked = model.sweep_all(now_at(cyc));
    check_model();
    check_counters("ageing after the one-bank streams");
    print_summary("ageing");
    tick_tracking = 0;
  endtask

  // AHB
  // Every stored register and the given map words read as the model holds them.
  task check_registers(string what, int indices [$]);
    bit [11:0] addrs [$];
    addrs = '{ADDR_CTRL, ADDR_SERVICE_PORT, ADDR_TIMEOUT, ADDR_TICK, 12'h030, 12'h050, 12'h070};
    foreach (indices[k])
      addrs.push_back(ADDR_MAP + 12'(4 * indices[k]));
    foreach (addrs[k])
      reg_check(addrs[k], model.read_reg(addrs[k]), what);
  endtask

  task test_ahb();
    ahb_req_t  reqs [$];
    ahb_rsp_t  rsps [$];
    ahb_rsp_t  r;
    ahb_req_t  q;
    bit [31:0] d;
    bit [11:0] rw [$];
    bit [11:0] unmapped [$];
    int        sid;
    frame_t    f;
    int        list [$];

    // STATUS answers at once, also during the start-up sweep
    ahb_one(req_read(ADDR_STATUS), r);
    if (r.error || r.waits != 0 || r.rdata[0] !== 1'b0)
      mismatch($sformatf("STATUS during the sweep: error %0d, %0d wait states, data %08h", r.error, r.waits, r.rdata));
    expect_error(0, ADDR_CTRL, 2, "CTRL during the sweep");
    wait_core_ready();

    // Reset values
    reg_check(ADDR_CTRL, 0, "reset value");
    reg_check(ADDR_STATUS, 1, "reset value");
    reg_check(ADDR_SERVICE_PORT, 443, "reset value");
    reg_check(ADDR_TIMEOUT, 120, "reset value");
    reg_check(ADDR_TICK, 32'h000F_CB93, "reset value");
    for (int s = 0; s < 3; s++) begin
      reg_check(ADDR_LEN + 12'(32 * s), 0, "reset value");
      for (int w = 0; w < 4; w++)
        reg_check(ADDR_KEY + 12'(32 * s + 4 * w), 0, "reset value");
    end
    reg_check(ADDR_SNAPSHOT, 0, "SNAPSHOT reads as 0");
    list = '{0, 1, 255, 256, 511};
    foreach (list[k])
      reg_check(ADDR_MAP + 12'(4 * list[k]), 0, "map after the sweep");
    for (int n = 0; n < 16; n++)
      reg_check(ADDR_COUNT + 12'(4 * n), 0, "counter reset value");

    // Stored bits
    rw = '{ADDR_CTRL, ADDR_SERVICE_PORT, ADDR_TIMEOUT, ADDR_TICK, 12'h030, 12'h050, 12'h070, 12'h800, 12'hFFC, 12'hA04};
    foreach (rw[k]) begin
      reg_write(rw[k], 32'hFFFF_FFFF);
      reg_check(rw[k], cft_ref::readable_mask(rw[k]), "all ones");
      d = rng.word();
      reg_write(rw[k], d);
      reg_check(rw[k], d & cft_ref::readable_mask(rw[k]), "random word");
    end
    for (int s = 0; s < 3; s++)
      for (int w = 0; w < 4; w++) begin
        reg_write(ADDR_KEY + 12'(32 * s + 4 * w), rng.word());
        reg_check(ADDR_KEY + 12'(32 * s + 4 * w), 0, "write-only key");
      end
    reg_write(ADDR_CTRL, 0);
    reg_write(ADDR_SERVICE_PORT, 443);
    reg_write(ADDR_TIMEOUT, 120);
    reg_write(ADDR_TICK, 32'h000F_CB93);

    // Errors have no effect
    reg_write(ADDR_MAP + 12'h010, 32'h1234_5678);
    list = '{0, 1, 3, 4};
    foreach (list[k]) begin
      expect_error(1, ADDR_CTRL, 3'(list[k]), "bad size");
      expect_error(1, ADDR_MAP + 12'h010, 3'(list[k]), "bad size");
      expect_error(0, ADDR_MAP + 12'h010, 3'(list[k]), "bad size");
    end
    check_registers("after bad sizes", '{4});
    list = '{12'h811, 12'h812, 12'h813, 12'h001, 12'h00A};
    foreach (list[k]) begin
      expect_error(1, 12'(list[k]), 2, "misaligned");
      expect_error(0, 12'(list[k]), 2, "misaligned");
    end
    check_registers("after misaligned transfers", '{4});
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h054, 12'h05C, 12'h074,
                 12'h080, 12'h0F8, 12'h140, 12'h400, 12'h7FC};
    foreach (unmapped[k]) begin
      expect_error(1, unmapped[k], 2, "unmapped");
      expect_error(0, unmapped[k], 2, "unmapped");
    end
    check_registers("after unmapped transfers", '{0, 4, 5, 256, 511});

    // COUNT is read-only
    reg_write(ADDR_COUNT + 12'h00C, 32'hFFFF_FFFF);
    reg_check(ADDR_COUNT + 12'h00C, 0, "write to a counter");

    // IDLE and BUSY with the slave selected, and a back-to-back mix
    q = req_read(ADDR_CTRL);
    q.trans = 0;
    reqs.push_back(q);
    q.trans = 1;
    reqs.push_back(q);
    reqs.push_back(req_write(ADDR_MAP + 12'h014, 32'hCAFE_0001));
    reqs.push_back(req_read(ADDR_MAP + 12'h014));
    reqs.push_back(req_write(12'h018, 1));
    reqs.push_back(req_read(ADDR_MAP + 12'h014));
    q = req_write(ADDR_CTRL, 1);
    q.size = 1;
    reqs.push_back(q);
    q = req_read(ADDR_CTRL);
    q.trans = 0;
    reqs.push_back(q);
    reqs.push_back(req_read(ADDR_SERVICE_PORT));
    reqs.push_back(req_read(ADDR_STATUS));
    reqs.push_back(req_read(ADDR_CTRL));
    ahb_run(reqs, rsps);
    if (rsps[0].error || rsps[1].error || rsps[7].error)
      mismatch("IDLE or BUSY transfer answered with ERROR");
    if (rsps[2].error || rsps[3].rdata != 32'hCAFE_0001 || !rsps[4].error || rsps[5].rdata != 32'hCAFE_0001 ||
        !rsps[6].error || rsps[8].rdata != 443 || rsps[9].rdata != 1 || rsps[10].rdata != 0)
      mismatch("back-to-back transfers gave wrong responses");

    // With headers flowing
    load_keys();
    load_lens({5'd16, 5'd12, 5'd8});
    load_map(0, 512);
    reg_write(ADDR_CTRL, 1);
    fork
      background_traffic(20);
      begin
        // A header taken after a map write completes sees the new entry
        for (int k = 0; k < 16; k++) begin
          sid = pick_sid_valid();
          d = {1'b1, 18'(rng.word()), 3'(rng.below(8)), 10'(rng.below(1024))};
          f = give_server_cid(make_flow(KIND_SERVER), 16'(sid), 0);
          reg_write(ADDR_MAP + 12'(4 * sid), d);
          hdr_src.push_front('{build_slice(f), 32'hAB00_0000 | 32'(k), 0});
          reg_check(ADDR_MAP + 12'(4 * sid), d, "map read during traffic");
          wait_cycles(20 + rng.below(40));
        end

        // Settings change under traffic
        load_keys();
        wait_cycles(100);
        reg_write(ADDR_LEN + 12'h040, 10);
        wait_cycles(150);
        reg_write(ADDR_LEN + 12'h040, 16);
        reg_write(ADDR_SERVICE_PORT, 8443);
        wait_cycles(150);
        reg_write(ADDR_SERVICE_PORT, 443);
        reg_write(ADDR_TIMEOUT, 200);
        reg_write(ADDR_TICK, 32'h00AB_CDEF);
        reg_check(ADDR_TICK, 32'h00AB_CDEF, "TICK during traffic");
        reg_write(ADDR_TICK, 32'h000F_CB93);
        reg_write(ADDR_CTRL, 0);
        wait_cycles(100);
        reg_write(ADDR_CTRL, 1);
        for (int k = 0; k < 3; k++) begin
          wait_cycles(100 + rng.below(200));
          check_counters("snapshot during traffic");
        end
        stop_traffic();
      end
    join
    check_model();
    check_counters("ahb");
    print_summary("ahb");
  endtask

  // CORE RESET
  task core_reset_pulse();
    vif.rst_n = 0;
    #16.0;
    vif.rst_n = 1;
  endtask

  task check_status_rise(string what);
    ahb_rsp_t r;
    realtime  first_one;
    realtime  first_asked;
    realtime  early;
    realtime  late;
    int       errored;
    r.rdata = 0;
    r.error = 1;
    first_one = 0;
    first_asked = 0;
    errored = 0;
    while (r.error || !r.rdata[0]) begin
      ahb_one(req_read(ADDR_STATUS), r);
      errored += r.error;
      if (!r.error && r.rdata[0]) begin
        first_one = $realtime;
        first_asked = $realtime - 2.0 * (r.waits + 1.5);
      end else if ($realtime > rst_rise_time + 300 * clk_period)
        fatal($sformatf("%s: STATUS.core_ready still 0 long after the sweep", what));
    end
    if (errored > 0)
      mismatch($sformatf("%s: STATUS ended with ERROR in %0d reads during the sweep", what, errored));
    // Read 1 no earlier than the sweep's end, and asked no later than a few hclk cycles after it
    early = rst_rise_time + 257 * clk_period;
    late = rst_rise_time + 262 * clk_period + 10.0;
    if (first_one < early || first_asked > late)
      mismatch($sformatf("%s: STATUS.core_ready read 1 from %0.1f ns after rst_n (asked at %0.1f), expected %0.1f to %0.1f",
                         what, first_one - rst_rise_time, first_asked - rst_rise_time, early - rst_rise_time,
                         late - rst_rise_time));
  endtask

  task test_core_reset();
    ahb_req_t  reqs [$];
    ahb_rsp_t  rsps [$];
    ahb_rsp_t  r;
    ahb_rsp_t  open_rsp;
    bit        open_done;
    int        index;
    frame_t    f;

    bring_up(1);
    fork
      background_traffic(15);
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_cycles(700 + rng.below(400));

      // A map write is open when the core reset comes
      index = rng.below(512);
      open_done = 0;
      fork
        begin
          ahb_one(req_write(ADDR_MAP + 12'(4 * index), 32'h8000_1234), open_rsp);
          open_done = 1;
        end
      join_none
      wait_cycles(1 + rng.below(12));
      #(0.05 + 0.1 * rng.below(8));
      core_reset_pulse();

      // Write then read in the first cycles after the reset: both meet the sweep
      reqs.delete();
      reqs.push_back(req_write(ADDR_CTRL, 1));
      reqs.push_back(req_read(ADDR_CTRL));
      ahb_run(reqs, rsps);
      if (!rsps[0].error || !rsps[1].error)
        mismatch("write or read right after the core reset did not get ERROR");
      while (!open_done)
        @(negedge vif.hclk);
      if (open_rsp.dropped)
        mismatch("transfer open during the core reset got no response");
      ahb_one(req_read(ADDR_STATUS), r);
      if (r.error || r.rdata[0] !== 1'b0 || r.waits != 0)
        mismatch($sformatf("STATUS during the start-up sweep: error %0d, %0d wait states, data %08h",
                           r.error, r.waits, r.rdata));
      check_status_rise("core reset");
      $display("core reset %0d: hdr_ready rose %0d cycles after rst_n", round, ready_rise_delay);

      // Everything is back at its reset value, and every header is DISABLED
      reg_check(ADDR_CTRL, 0, "CTRL after the core reset");
      reg_check(ADDR_SERVICE_PORT, 443, "SERVICE_PORT after the core reset");
      reg_check(ADDR_LEN, 0, "LEN0 after the core reset");
      reg_check(ADDR_MAP + 12'(4 * index), 0, "map word written during the core reset");
      wait_cycles(300);
      check_counters("after the core reset");

      // The keys are zero: connection IDs built with a zero key decode right
      load_lens(len_default);
      load_map(0, 512);
      reg_write(ADDR_CTRL, 1);
      wait_cycles(400);
      load_keys();
      wait_cycles(1500);
      check_counters("traffic after the core reset");
    end
    stop_traffic();
    check_model();
    check_counters("core_reset");
    print_summary("core_reset");
  endtask

  // FABRIC RESET
  // Resolves a map or register word that a fabric reset cut short, from a read: it holds
  // either the model's value or the cut write's data, never anything else.
  function bit [31:0] model_word(bit [11:0] addr);
    return (addr >= ADDR_MAP) ? model.map_word[(addr - ADDR_MAP) >> 2] : model.read_reg(addr);
  endfunction

  function bit is_key(bit [11:0] addr);
    return addr[11:7] == 0 && addr[6:5] != 0 && !addr[4];
  endfunction

  function void resolve_read(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] old_value;
    old_value = model_word(addr);
    for (int k = 0; k < pending.size(); k++)
      if (pending[k].addr == addr && pending[k].cut) begin
        if (value == (pending[k].data & cft_ref::readable_mask(addr)))
          model.write_reg(addr, pending[k].data);
        else if (value != old_value)
          mismatch($sformatf("%s: word %03h reads %08h, neither old %08h nor new %08h", what, addr, value,
                             old_value, pending[k].data & cft_ref::readable_mask(addr)));
        pending.delete(k);
        return;
      end
    if (value != old_value)
      mismatch($sformatf("%s: word %03h reads %08h, expected %08h", what, addr, value, old_value));
  endfunction

  task fabric_reset_round(ahb_req_t q, int offset, string what);
    ahb_req_t  reqs [$];
    ahb_rsp_t  rsps [$];
    ahb_rsp_t  first;
    bit        first_done;
    bit [31:0] old_value;
    bit [31:0] fresh;
    int        other;

    old_value = model_word(q.addr);
    fabric_reset_offset = offset;
    fabric_reset_armed = 1;
    first_done = 0;
    fork
      begin
        ahb_one(q, first);
        first_done = 1;
      end
    join_none
    while (vif.hresetn !== 1'b0)
      @(negedge vif.hclk);
    while (!first_done)
      @(negedge vif.hclk);
    if (first.error)
      mismatch($sformatf("%s: transfer cut by the fabric reset ended with ERROR", what));
    if (!first.dropped && !q.write && first.rdata != old_value)
      mismatch($sformatf("%s: read completed before the fabric reset gave %08h, expected %08h", what,
                         first.rdata, old_value));

    // Write then read in the first cycles after hresetn rises, then the cut word
    other = rng.below(512);
    while (ADDR_MAP + 12'(4 * other) == q.addr)
      other = rng.below(512);
    fresh = {1'b1, rng.word() & 32'h7FFF_FFFF};
    reqs.push_back(req_write(ADDR_MAP + 12'(4 * other), fresh));
    reqs.push_back(req_read(ADDR_MAP + 12'(4 * other)));
    reqs.push_back(req_read(q.addr));
    if (vif.hresetn !== 1'b0)
      fatal("fabric reset ended before the next transfers were queued");
    ahb_run(reqs, rsps);
    if (rsps[0].error || rsps[0].dropped || rsps[1].rdata != fresh)
      mismatch($sformatf("%s: write then read right after the fabric reset failed (read %08h, wrote %08h)",
                         what, rsps[1].rdata, fresh));
    if (!rsps[0].error)
      map_image[other] = fresh;
    if (is_key(q.addr))
      return;
    resolve_read(q.addr, rsps[2].rdata, what);
  endtask

  task test_fabric_reset();
    ahb_req_t q;
    int       index;

    bring_up(1);
    fork
      background_traffic(15);
    join_none
    for (int round = 0; round < 14; round++) begin
      wait_cycles(150 + rng.below(300));
      index = rng.below(512);
      case (round % 4)
        0: q = req_write(ADDR_MAP + 12'(4 * index), random_map_word(index));
        1: q = req_read(ADDR_MAP + 12'(4 * index));
        2: q = req_write(ADDR_TIMEOUT, 32'(100 + rng.below(100)));
        default: q = req_write(ADDR_LEN + 12'h040, rng.chance(50) ? 16 : 12);
      endcase
      fabric_reset_round(q, rng.below(14) - 1, $sformatf("fabric reset round %0d", round));
    end
    stop_traffic();
    check_model();
    check_counters("fabric_reset");
    print_summary("fabric_reset");
  endtask

  // RESET IN A CROSSING TRANSFER
  // A header whose decode tells the two keys of setting 2 apart.
  function frame_t key_probe(bit [127:0] other_key);
    frame_t f;
    for (int tries = 0; tries < 100; tries++) begin
      f = base_frame();
      f.long_form = 0;
      f.cid_len = 17;
      f.cid = server_cid(2'd2, pick_sid_valid(), 17);
      if (cft_ref::decode_field(f.cid[151:24], 16, other_key) != cft_ref::decode_field(f.cid[151:24], 16, model.cfg.key[2]))
        return f;
    end
    fatal("no probe separates the two keys");
    return f;
  endfunction

  task test_reset_xfer();
    ahb_req_t   q;
    ahb_rsp_t   r;
    bit         done;
    bit [31:0]  old_value;
    bit [31:0]  new_value;
    bit [127:0] new_key;
    int         index;
    realtime    start;
    ahb_req_t   pair [$];
    ahb_rsp_t   pair_rsp [$];
    ahb_rsp_t   attempt;
    bit [31:0]  kept;

    bring_up(1);

    // Fabric reset at each hclk edge of a crossing transfer, to the map and to a key
    for (int target = 0; target < 3; target++)
      for (int offset = -1; offset <= 15; offset++) begin
        index = rng.below(512);
        if (target < 2) begin
          reg_write(ADDR_MAP + 12'(4 * index), random_map_word(index));
          q = (target == 0) ? req_write(ADDR_MAP + 12'(4 * index), random_map_word(index))
                            : req_read(ADDR_MAP + 12'(4 * index));
          fabric_reset_round(q, offset, $sformatf("fabric reset at %0d, %s", offset, target ? "read" : "write"));
        end else begin
          new_value = rng.word();
          new_key = model.cfg.key[2];
          new_key[95:64] = new_value;
          q = req_write(ADDR_KEY + 12'h044, new_value);
          fabric_reset_round(q, offset, $sformatf("fabric reset at %0d, key write", offset));
          for (int k = 0; k < 6; k++)
            if (model.cfg.key[2] != new_key)
              send_wait(key_probe(new_key));
            else
              send_wait(give_server_cid(base_frame(), pick_sid_valid(), 0));
          for (int k = 0; k < pending.size(); k++)
            if (pending[k].cut)
              fatal("probes did not settle the key write cut by the fabric reset");
        end
      end
    wait_idle();

    // Core reset at each clk edge of a crossing write and read
    for (int target = 0; target < 3; target++)
      for (int offset = 0; offset < 32; offset++) begin
        index = rng.below(512);
        old_value = {1'b1, rng.word() & 32'h7FFF_FFFF};
        new_value = {1'b1, rng.word() & 32'h7FFF_FFFF};
        reg_write(ADDR_MAP + 12'(4 * index), old_value);
        case (target)
          0: q = req_write(ADDR_MAP + 12'(4 * index), new_value);
          1: q = req_read(ADDR_MAP + 12'(4 * index));
          default: begin
            q = req_write(ADDR_KEY + 12'h044, new_value);
            new_key = {32'd0, new_value, 64'd0};
          end
        endcase
        done = 0;
        fork
          begin
            ahb_one(q, r);
            done = 1;
          end
        join_none
        start = $realtime;
        while (!(last_accept_time >= start || done))
          @(vif.hclk);
        if (last_accept_time + offset * clk_period + 0.13 > $realtime)
          #(last_accept_time + offset * clk_period + 0.13 - $realtime);
        core_reset_pulse();
        while (!done)
          @(negedge vif.hclk);
        if (r.dropped)
          mismatch($sformatf("core reset at %0d: transfer got no response", offset));
        if (!r.error && target == 1 && r.rdata != old_value)
          mismatch($sformatf("core reset at %0d: read ended OKAY with %08h, expected %08h", offset, r.rdata, old_value));
        wait_core_ready();
        reg_check(ADDR_MAP + 12'(4 * index), 0, $sformatf("core reset at %0d: map word", offset));

        // The key is zero after the reset, whatever the cut write did
        if (target == 2) begin
          load_lens(len_default);
          load_map(0, 512);
          reg_write(ADDR_CTRL, 1);
          for (int k = 0; k < 4; k++)
            send_wait(key_probe(new_key));
        end
      end

    // Core reset at each clk edge while a second write waits behind the first one's acknowledge.
    // Neither may land after the reset, whatever responses they got.
    for (int offset = 0; offset < 48; offset++) begin
      pair.delete();
      pair.push_back(req_write(ADDR_TIMEOUT, 32'(1 + rng.below(100))));
      pair.push_back(req_write(ADDR_SERVICE_PORT, 32'(1000 + rng.below(60000))));
      done = 0;
      fork
        begin
          ahb_run(pair, pair_rsp);
          done = 1;
        end
      join_none
      start = $realtime;
      while (!(last_accept_time >= start || done))
        @(vif.hclk);
      if (last_accept_time + offset * clk_period + 0.13 > $realtime)
        #(last_accept_time + offset * clk_period + 0.13 - $realtime);
      core_reset_pulse();
      while (!done)
        @(negedge vif.hclk);
      foreach (pair_rsp[k])
        if (pair_rsp[k].dropped)
          mismatch($sformatf("core reset at %0d: write %0d of a pair got no response", offset, k));
      wait_core_ready();
      reg_check(ADDR_TIMEOUT, 32'(RESET_TIMEOUT), $sformatf("core reset at %0d behind a pair", offset));
      reg_check(ADDR_SERVICE_PORT, 32'(RESET_SERVICE_PORT), $sformatf("core reset at %0d behind a pair", offset));
    end

    // Writes that meet the end of the start-up sweep, each followed by a STATUS read. A write that
    // ends with ERROR has no effect, on either side of the point where the sweep ends.
    for (int phase = 0; phase < 16; phase++) begin
      repeat (phase % 6)
        @(negedge vif.hclk);
      #(0.37 * phase);
      core_reset_pulse();
      kept = RESET_SERVICE_PORT;
      r.rdata = 0;
      for (int k = 0; !r.rdata[0]; k++) begin
        if (k > 400)
          fatal("STATUS.core_ready did not rise after the core reset");
        new_value = 32'(2000 + 16 * phase + k);
        ahb_one(req_write(ADDR_SERVICE_PORT, new_value), attempt);
        if (!attempt.error && !attempt.dropped)
          kept = new_value;
        ahb_one(req_read(ADDR_STATUS), r);
      end
      reg_check(ADDR_SERVICE_PORT, kept, $sformatf("writes across the end of the sweep, phase %0d", phase));
    end
    wait_idle();
    load_keys();
    load_lens(len_default);
    load_map(0, 512);
    reg_write(ADDR_CTRL, 1);
    for (int k = 0; k < 400; k++)
      send(workload_frame());
    wait_idle();
    check_model();
    check_counters("reset_xfer");
    print_summary("reset_xfer");
  endtask

  // BOTH RESETS
  task test_both_resets();
    ahb_rsp_t r;
    ahb_rsp_t open_rsp;
    bit       open_done;

    bring_up(1);
    for (int k = 0; k < 1500; k++) begin
      send(workload_frame());
      wait_source(32);
    end
    wait_idle();
    check_counters("after the start from a random state");

    // Both together in mid-traffic, with a transfer open
    fork
      background_traffic(10);
    join_none
    wait_cycles(500 + rng.below(200));
    open_done = 0;
    fork
      begin
        ahb_one(req_write(ADDR_MAP + 12'h100, 32'h8000_0F0F), open_rsp);
        open_done = 1;
      end
    join_none
    wait_cycles(2 + rng.below(8));
    @(negedge vif.hclk);
    fabric_reset_at = hcyc + 1;
    #2.3;
    fork
      core_reset_pulse();
      begin
        while (vif.hresetn !== 1'b0)
          @(negedge vif.hclk);
        ahb_one(req_read(ADDR_CTRL), r);
        if (!r.error)
          mismatch("first transfer after both resets did not get ERROR");
      end
    join
    while (!open_done)
      @(negedge vif.hclk);
    check_status_rise("both resets");
    reg_check(ADDR_MAP + 12'h100, 0, "map word after both resets");
    bring_up(1);
    wait_cycles(2500);
    stop_traffic();
    check_model();
    check_counters("both_resets");
    print_summary("both_resets");
  endtask

  task run_test();
    len_default = {5'd16, 5'd12, 5'd8};
    traffic_stop = 0;
    traffic_running = 0;
    case (test_name)
      "workload":     test_workload();
      "parse":        test_parse();
      "decode":       test_decode();
      "collide":      test_collide();
      "ageing":       test_ageing();
      "ahb":          test_ahb();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_xfer":   test_reset_xfer();
      "both_resets":  test_both_resets();
      "backpressure": test_backpressure();
      default:        fatal({"unknown test ", test_name});
    endcase
  endtask
