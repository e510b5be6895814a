// RECORDS
typedef struct {
  bit [511:0]     data;
  bit [31:0]      side;
  int             gap;          // idle cycles before this header is offered
} source_t;

typedef struct {
  bit [511:0]     data;
  bit [31:0]      side;
  longint         accept;
  longint         due;
  cfg_t           cfg;
  int unsigned    map_version;
  int             alt_count;    // writes still open at acceptance
  bit [1:0][11:0] alt_addr;
  bit [1:0][31:0] alt_data;
  bit [1:0][31:0] alt_id;
  longint         now;
  bit             now_may_step; // tick calibration: now or now + 1
  bit             optional;     // may be lost to a core reset
} expect_t;

typedef struct {
  int        id;
  bit [11:0] addr;
  bit [31:0] data;
  bit        cut;               // dropped by a fabric reset, outcome open
  bit        settled;           // the core has finished with it
  longint    settled_cycle;
} pending_t;

typedef struct {
  longint          cycle;
  bit [15:0][31:0] counts;
} count_record_t;

typedef struct {
  int        id;
  bit        alone;     // issued with no other transfer open
  bit        write;
  bit [11:0] addr;
  bit [2:0]  size;
  bit [1:0]  trans;
  bit        sel;
  bit [31:0] wdata;
  int        epoch;
} ahb_req_t;

typedef struct {
  bit        done;
  bit        error;
  bit        dropped;
  bit [31:0] rdata;
  int        waits;
  longint    accept_hcyc;
  longint    end_cycle;
} ahb_rsp_t;

typedef struct {
  int             tags;
  bit [2:0][15:0] tpid;
  bit [15:0]      ether_type;
  bit             v6;
  bit [3:0]       version;
  int             ihl;
  bit [15:0]      frag;
  bit [7:0]       proto;
  bit [127:0]     src;
  bit [127:0]     dst;
  bit [15:0]      sport;
  bit [15:0]      dport;
  bit             long_form;
  bit [5:0]       first_low;    // QUIC first byte below the form bit and the fixed bit
  int             cid_len;      // bytes placed, and the length byte of a long header
  bit [159:0]     cid;
  bit [511:0]     fill;         // bytes after the headers
} frame_t;

localparam int KIND_SERVER      = 0;   // short header, server-issued connection ID
localparam int KIND_CLIENT      = 1;   // long header, client-chosen connection ID
localparam int KIND_SERVER_LONG = 2;   // long header, server-issued connection ID

// RANDOM SOURCE
class tb_random;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed * 64'h9E3779B97F4A7C15 + 64'h0123_4567_89AB_CDEF;
    void'(next());
  endfunction

  function bit [63:0] next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function bit [31:0] word();
    bit [63:0] x;
    x = next();
    return x[63:32];
  endfunction

  function int below(int n);
    bit [63:0] x;
    if (n <= 1)
      return 0;
    x = next();
    return int'(x[62:31] % n);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction
endclass

// BENCH
class cft_tb_env;
  virtual cft_tb_if vif;

  // RUN STATE
  longint      cyc;             // clk rising edges so far
  longint      hcyc;            // hclk rising edges so far
  string       test_name;
  int          seed;
  real         clk_period;
  bit          started;
  bit          trace;           // +trace prints the AHB bus at every hclk cycle
  tb_random    rng;
  cft_model    model;
  int          errors;
  bit          failing;
  longint      fail_deadline;

  // Reports a mismatch and ends the run a little later, so that a few more can show.
  function void mismatch(string what);
    errors++;
    if (errors <= 6)
      $display("MISMATCH %0t ps cycle %0d: %s", $time, cyc, what);
    if (!failing) begin
      failing = 1;
      fail_deadline = cyc + 60;
    end
  endfunction

  function void fatal(string what);
    mismatch(what);
    $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endfunction

  // SCOREBOARD STATE
  source_t       hdr_src [$];
  expect_t       expected [$];
  pending_t      pending [$];
  count_record_t count_history [$];
  int            src_gap;
  longint        accept_count;
  longint        verdict_count;
  int            latency_max;
  bit [31:0]     side_counter;
  int            code_seen [16];
  result_t       result_log [$];
  int            epoch;           // core resets seen by the model

  // Tick tracking, used by the ageing run only
  bit            tick_tracking;
  bit            tick_known;
  longint        tick_now;
  longint        tick_anchor;
  longint        tick_base;
  longint        tick_period;
  int            last_step;

  // Core reset tracking
  bit            core_down;
  bit            model_cleared;
  longint        rst_fall_cyc;
  longint        rst_rise_cyc;
  realtime       rst_rise_time;
  bit            ready_prev;
  int            ready_rise_delay;

  // Payload history, indexed by the cycle in which each word was driven
  logic [575:0]  pay_history [4];

  function longint now_at(longint c);
    if (!tick_tracking || !tick_known)
      return tick_now;
    if (c >= tick_anchor)
      return tick_base + (c - tick_anchor) / tick_period;
    return tick_base - 1 - (tick_anchor - 1 - c) / tick_period;
  endfunction

  function void record_counts();
    count_record_t r;
    r.cycle = cyc;
    for (int n = 0; n < 16; n++)
      r.counts[n] = model.count[n];
    count_history.push_back(r);
    if (count_history.size() > 1024)
      void'(count_history.pop_front());
  endfunction

  // VERDICT CHECK
  function void check_verdict(expect_t x, bit [95:0] seen);
    result_t r;
    result_t base;
    result_t other;
    cfg_t    c;
    bit      found;
    int      steps;
    int      combos;
    int      chosen;
    longint  now;

    found = 0;
    chosen = 0;
    last_step = 0;
    combos = 1 << x.alt_count;
    steps = x.now_may_step ? 2 : 1;
    now = x.now_may_step ? tick_now : x.now;
    for (int step = 0; step < steps && !found; step++)
      for (int m = 0; m < combos && !found; m++) begin
        c = x.cfg;
        model.map_override.delete();
        for (int a = 0; a < x.alt_count; a++)
          if (m[a]) begin
            if (x.alt_addr[a] >= ADDR_MAP)
              model.map_override[int'((x.alt_addr[a] - ADDR_MAP) >> 2)] = x.alt_data[a];
            else
              c = cft_ref::cfg_write(c, x.alt_addr[a], x.alt_data[a]);
          end
        r = model.evaluate(x.data, x.side, c, x.map_version, now + step);
        if (step == 0 && m == 0)
          base = r;
        if (r.verdict == seen) begin
          found = 1;
          chosen = m;
          last_step = step;
        end
      end
    model.map_override.delete();

    if (!found) begin
      mismatch($sformatf("verdict of header accepted at cycle %0d\n  header %0128h\n  expected %s\n  seen     %s",
                         x.accept, x.data, cft_ref::verdict_text(base.verdict), cft_ref::verdict_text(seen)));
      r = base;
    end
    // A settled write that a reset cut short is resolved by the first header that tells
    for (int a = 0; found && a < x.alt_count; a++)
      for (int k = 0; k < pending.size(); k++)
        if (pending[k].id == x.alt_id[a] && pending[k].cut && pending[k].settled &&
            x.accept > pending[k].settled_cycle) begin
          c = x.cfg;
          model.map_override.delete();
          for (int b = 0; b < x.alt_count; b++)
            if (chosen[b] != (a == b)) begin
              if (x.alt_addr[b] >= ADDR_MAP)
                model.map_override[int'((x.alt_addr[b] - ADDR_MAP) >> 2)] = x.alt_data[b];
              else
                c = cft_ref::cfg_write(c, x.alt_addr[b], x.alt_data[b]);
            end
          other = model.evaluate(x.data, x.side, c, x.map_version, now + last_step);
          model.map_override.delete();
          if (other.verdict != r.verdict) begin
            if (chosen[a])
              model.write_reg(pending[k].addr, pending[k].data);
            pending.delete(k);
          end
          break;
        end
    model.commit(r);
    record_counts();
    code_seen[r.code]++;
    result_log.push_back(r);
    if (result_log.size() > 4096)
      void'(result_log.pop_front());

    // Calibration: the first header that needed now + 1 marks a tick boundary
    if (found && x.now_may_step && last_step == 1) begin
      tick_now++;
      if (!tick_known) begin
        tick_known = 1;
        tick_anchor = x.accept;
        tick_base = tick_now;
      end
    end

  endfunction

  // CORE CLOCK SIDE
  function logic [575:0] random_payload();
    logic [575:0] p;
    for (int k = 0; k < 9; k++)
      p[64 * k +: 64] = rng.next();
    return p;
  endfunction

  function void payload_step();
    logic [575:0] next_word;
    if (cyc >= 2 && vif.pay_out !== pay_history[(cyc - 2) % 4])
      mismatch($sformatf("pay_out differs from pay_in two cycles earlier (%s)",
                         vif.rst_n ? "core running" : "core reset asserted"));
    next_word = random_payload();
    vif.pay_in = next_word;
    pay_history[cyc % 4] = next_word;
  endfunction

  function void reset_step();
    // A rise of rst_n in this very time step may not have been recorded yet
    if (core_down && vif.rst_n && rst_rise_cyc < rst_fall_cyc)
      core_reset_rose();
    if (core_down) begin
      if (cyc >= rst_fall_cyc + 3 && !model_cleared) begin
        model.reset();
        epoch++;
        pending.delete();
        count_history.delete();
        record_counts();
        tick_now = 0;
        tick_known = 0;
        model_cleared = 1;
      end
      if (!vif.rst_n || cyc < rst_rise_cyc + 257) begin
        if (vif.hdr_ready && cyc >= rst_fall_cyc + 3)
          mismatch("hdr_ready is high during the core reset or the start-up sweep");
      end else if (vif.hdr_ready) begin
        ready_rise_delay = int'(cyc - rst_rise_cyc);
        if (cyc > rst_rise_cyc + 261)
          mismatch($sformatf("hdr_ready rose %0d cycles after rst_n", cyc - rst_rise_cyc));
        core_down = 0;
      end else if (cyc > rst_rise_cyc + 261) begin
        mismatch("hdr_ready did not rise after the start-up sweep");
        core_down = 0;
      end
    end else if (vif.hdr_ready == ready_prev)
      mismatch("hdr_ready does not alternate after the start-up sweep");
    ready_prev = vif.hdr_ready;
  endfunction

  function void verdict_step();
    expect_t x;
    while (expected.size() > 0 && expected[0].due < cyc) begin
      if (!expected[0].optional)
        mismatch($sformatf("no verdict for the header accepted at cycle %0d", expected[0].accept));
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].due == cyc) begin
      x = expected.pop_front();
      if (vif.vrd_valid) begin
        verdict_count++;
        if (int'(cyc - x.accept) > latency_max)
          latency_max = int'(cyc - x.accept);
        check_verdict(x, vif.vrd_data);
      end else if (!x.optional)
        mismatch($sformatf("no verdict nine cycles after the header accepted at cycle %0d", x.accept));
    end else if (vif.vrd_valid && !(cyc <= 2))
      mismatch($sformatf("verdict with no header accepted nine cycles before: %s", cft_ref::verdict_text(vif.vrd_data)));
  endfunction

  function void driver_step();
    source_t s;
    expect_t x;
    if (src_gap > 0 || hdr_src.size() == 0) begin
      if (src_gap > 0)
        src_gap--;
      vif.hdr_valid = 0;
      vif.hdr_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      vif.hdr_side = rng.word();
      return;
    end
    s = hdr_src[0];
    vif.hdr_valid = 1;
    vif.hdr_data = s.data;
    vif.hdr_side = s.side;
    if (!vif.hdr_ready)
      return;

    // Taken at the next rising edge
    void'(hdr_src.pop_front());
    accept_count++;
    model.count_accept();
    record_counts();
    x.data = s.data;
    x.side = s.side;
    x.accept = cyc + 1;
    x.due = cyc + 10;
    x.cfg = model.cfg;
    x.map_version = model.map_version;
    x.alt_count = 0;
    x.alt_addr = 0;
    x.alt_data = 0;
    x.alt_id = 0;
    for (int k = 0; k < pending.size() && x.alt_count < 2; k++) begin
      x.alt_addr[x.alt_count] = pending[k].addr;
      x.alt_data[x.alt_count] = pending[k].data;
      x.alt_id[x.alt_count] = pending[k].id;
      x.alt_count++;
    end
    if (pending.size() > 2)
      fatal("more than two register writes open at once");
    x.now = now_at(cyc + 1);
    x.now_may_step = tick_tracking && !tick_known;
    x.optional = 0;
    if (hdr_src.size() > 0)
      src_gap = hdr_src[0].gap;
    if (!(core_down && cyc + 1 > rst_fall_cyc))
      expected.push_back(x);
  endfunction

  // HEADER SOURCE
  function void push_header(bit [511:0] data, int gap);
    source_t s;
    side_counter++;
    s.data = data;
    s.side = {rng.word() ^ side_counter} & 32'hFFF0_0000 | (side_counter & 32'h000F_FFFF);
    s.gap = gap;
    if (hdr_src.size() == 0 && src_gap == 0)
      src_gap = gap;
    hdr_src.push_back(s);
  endfunction

  task wait_cycles(int n);
    repeat (n) @(negedge vif.clk);
  endtask

  task wait_idle();
    int guard;
    guard = 0;
    while (hdr_src.size() > 0 || expected.size() > 0) begin
      @(negedge vif.clk);
      guard++;
      if (guard > 400000)
        fatal("headers did not drain");
    end
    wait_cycles(2);
  endtask

  task wait_source(int depth);
    while (hdr_src.size() > depth)
      @(negedge vif.clk);
  endtask

  // AHB MASTER
  ahb_req_t  ahb_queue [$];
  ahb_rsp_t  ahb_rsp [int];
  int        ahb_next_id;
  bit        addr_valid;           // a transfer in its address phase
  ahb_req_t  addr_req;
  bit        data_valid;           // a transfer in its data phase
  ahb_req_t  data_req;
  int        data_waits;
  longint    data_accept;
  bit        seen_ready;
  bit        seen_resp;
  bit [31:0] seen_rdata;
  bit        error_first;
  int        fabric_reset_left;
  longint    fabric_reset_at;      // hcyc at whose falling edge hresetn drops
  int        fabric_reset_offset;  // arms a reset this many cycles after the next accepted transfer
  bit        fabric_reset_armed;
  bit        after_fabric_reset;   // the first transfer after a fabric reset is still open
  bit        core_ready_seen;      // STATUS read 1 since the last core reset
  longint    last_accept_hcyc;
  realtime   last_accept_time;
  int        ahb_wait_max;

  function bit is_real(ahb_req_t q);
    return q.sel && q.trans[1];
  endfunction

  function bit tracks_pending(ahb_req_t q);
    return is_real(q) && q.write && q.size == 2 && cft_ref::mapped(q.addr) && q.addr != ADDR_SNAPSHOT &&
           q.addr != ADDR_STATUS && !(q.addr >= ADDR_COUNT && q.addr < ADDR_MAP);
  endfunction

  function void drive_address(ahb_req_t q);
    vif.hsel = q.sel;
    vif.haddr = q.addr;
    vif.htrans = q.trans;
    vif.hwrite = q.write;
    vif.hsize = q.size;
  endfunction

  function void drive_idle();
    vif.hsel = 0;
    vif.haddr = 12'(rng.word());
    vif.htrans = 0;
    vif.hwrite = 0;
    vif.hsize = 3'd2;
  endfunction

  function void issue_next();
    pending_t p;
    addr_valid = 0;
    if (ahb_queue.size() == 0) begin
      drive_idle();
      return;
    end
    addr_req = ahb_queue.pop_front();
    addr_req.epoch = epoch;
    addr_req.alone = !(data_valid && is_real(data_req)) && !after_fabric_reset;
    addr_valid = 1;
    drive_address(addr_req);
    if (tracks_pending(addr_req)) begin
      p.id = addr_req.id;
      p.addr = addr_req.addr;
      p.data = addr_req.wdata;
      p.cut = 0;
      p.settled = 0;
      p.settled_cycle = 0;
      pending.push_back(p);
    end
    if (fabric_reset_armed && fabric_reset_offset < 0) begin
      fabric_reset_armed = 0;
      fabric_reset_left = 8;
    end
  endfunction

  function void ahb_complete(ahb_req_t q, bit error, bit dropped, bit [31:0] rdata, int waits);
    ahb_rsp_t r;
    r.done = 1;
    r.error = error;
    r.dropped = dropped;
    r.rdata = rdata;
    r.waits = waits;
    r.accept_hcyc = data_accept;
    r.end_cycle = cyc;
    ahb_rsp[q.id] = r;
    if (!dropped && waits > ahb_wait_max)
      ahb_wait_max = waits;
    if (!dropped && !error && q.addr == ADDR_STATUS && !q.write && rdata[0])
      core_ready_seen = 1;

    // Access times from the address phase to the end of the data phase, for a transfer on its own.
    // They hold for the functional clk of 0.943 ns only.
    if (!dropped && !error && q.alone && is_real(q) && q.addr != ADDR_STATUS && core_ready_seen &&
        clk_period > 0.933 && clk_period < 0.953) begin
      if (q.addr >= ADDR_MAP && (waits + 2 < 8 || waits + 2 > 10))
        mismatch($sformatf("map access to %03h took %0d hclk cycles, not 8 to 10", q.addr, waits + 2));
      if (q.addr < ADDR_MAP && (waits + 2 < 7 || waits + 2 > 8))
        mismatch($sformatf("register access to %03h took %0d hclk cycles, not 7 to 8", q.addr, waits + 2));
    end
    for (int k = 0; k < pending.size(); k++)
      if (pending[k].id == q.id) begin
        if (dropped)
          pending[k].cut = 1;
        else
          pending.delete(k);
        break;
      end
    if (!dropped && !error && tracks_pending(q) && q.epoch == epoch)
      model.write_reg(q.addr, q.wdata);
    if (!dropped && !error && is_real(q) && q.addr != ADDR_STATUS && after_fabric_reset) begin
      after_fabric_reset = 0;
      for (int k = 0; k < pending.size(); k++)
        if (pending[k].cut && !pending[k].settled) begin
          pending[k].settled = 1;
          pending[k].settled_cycle = cyc;
        end
    end
  endfunction

  function void ahb_step();
    if (trace)
      $display("%0t ahb: hresetn %0d sel %0d addr %03h trans %0d write %0d size %0d wdata %08h | readyout %0d resp %0d rdata %08h",
               $time, vif.hresetn, vif.hsel, vif.haddr, vif.htrans, vif.hwrite, vif.hsize, vif.hwdata,
               vif.hreadyout, vif.hresp, vif.hrdata);
    if (!vif.hresetn) begin
      // The slave has seen the reset at the last rising edge
      if (data_valid && is_real(data_req))
        ahb_complete(data_req, 0, 1, 0, data_waits);
      if (addr_valid)
        ahb_complete(addr_req, 0, 1, 0, 0);
      data_valid = 0;
      addr_valid = 0;
      drive_idle();
      if (hcyc >= 1 && (vif.hreadyout !== 1'b1 || vif.hresp !== 1'b0))
        mismatch("AHB slave is not idle during the fabric reset");
      error_first = 0;
      seen_ready = 1;
    end else begin
      if (seen_ready) begin
        if (data_valid && is_real(data_req))
          ahb_complete(data_req, seen_resp, 0, seen_rdata, data_waits);
        else if (data_valid)
          ahb_complete(data_req, seen_resp, 0, 0, 0);
        data_valid = addr_valid;
        data_req = addr_req;
        data_waits = 0;
        data_accept = hcyc;
        if (data_valid && is_real(data_req)) begin
          last_accept_hcyc = hcyc;
          last_accept_time = $realtime;
          if (fabric_reset_armed && fabric_reset_offset >= 0) begin
            fabric_reset_armed = 0;
            fabric_reset_at = hcyc + fabric_reset_offset;
          end
        end
        issue_next();
        vif.hwdata = (data_valid && data_req.write) ? data_req.wdata : rng.word();
      end else if (data_valid) begin
        data_waits++;
        if (data_waits > 600)
          fatal($sformatf("AHB transfer to %03h hangs in wait states", data_req.addr));
      end

      // Response protocol
      if (error_first && !(vif.hreadyout && vif.hresp))
        mismatch("ERROR response does not last two cycles");
      if (!error_first && vif.hreadyout && vif.hresp)
        mismatch("ERROR response without its first cycle");
      error_first = !vif.hreadyout && vif.hresp;
      if ((!data_valid || !is_real(data_req)) && (!vif.hreadyout || vif.hresp))
        mismatch("AHB slave is not ready with OKAY while no transfer is open");
    end

    // Fabric reset control for the next rising edge
    if (fabric_reset_at == hcyc) begin
      fabric_reset_left = 8;
      fabric_reset_at = -1;
    end
    if (fabric_reset_left > 0) begin
      vif.hresetn = 0;
      fabric_reset_left--;
    end else if (!vif.hresetn) begin
      vif.hresetn = 1;
      after_fabric_reset = 1;
      issue_next();
    end

    seen_ready = vif.hreadyout;
    seen_resp = vif.hresp;
    seen_rdata = vif.hrdata;
  endfunction

  function ahb_req_t req_write(bit [11:0] addr, bit [31:0] data);
    ahb_req_t q;
    q = '{default: 0};
    q.write = 1;
    q.addr = addr;
    q.size = 2;
    q.trans = 2;
    q.sel = 1;
    q.wdata = data;
    return q;
  endfunction

  function ahb_req_t req_read(bit [11:0] addr);
    ahb_req_t q;
    q = req_write(addr, 0);
    q.write = 0;
    return q;
  endfunction

  task ahb_run(input ahb_req_t reqs [$], output ahb_rsp_t rsps [$]);
    int ids [$];
    rsps.delete();
    foreach (reqs[k]) begin
      reqs[k].id = ++ahb_next_id;
      ids.push_back(reqs[k].id);
      ahb_queue.push_back(reqs[k]);
    end
    foreach (ids[k]) begin
      while (!ahb_rsp.exists(ids[k]))
        @(negedge vif.hclk);
      rsps.push_back(ahb_rsp[ids[k]]);
      ahb_rsp.delete(ids[k]);
    end
  endtask

  task ahb_one(input ahb_req_t q, output ahb_rsp_t r);
    ahb_req_t reqs [$];
    ahb_rsp_t rsps [$];
    reqs.push_back(q);
    ahb_run(reqs, rsps);
    r = rsps[0];
  endtask

  task reg_write(bit [11:0] addr, bit [31:0] data);
    ahb_rsp_t r;
    ahb_one(req_write(addr, data), r);
    if (r.error || r.dropped)
      mismatch($sformatf("write of %08h to %03h ended with %s", data, addr, string'(r.error ? "ERROR" : "no response")));
  endtask

  task reg_read(bit [11:0] addr, output bit [31:0] data);
    ahb_rsp_t r;
    ahb_one(req_read(addr), r);
    data = r.rdata;
    if (r.error || r.dropped)
      mismatch($sformatf("read of %03h ended with %s", addr, string'(r.error ? "ERROR" : "no response")));
  endtask

  task reg_check(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      mismatch($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, data, value));
  endtask

  // Pipelined writes, back to back on the bus.
  task reg_write_burst(input bit [11:0] addrs [$], input bit [31:0] datas [$]);
    ahb_req_t reqs [$];
    ahb_rsp_t rsps [$];
    foreach (addrs[k])
      reqs.push_back(req_write(addrs[k], datas[k]));
    ahb_run(reqs, rsps);
    foreach (rsps[k])
      if (rsps[k].error || rsps[k].dropped)
        mismatch($sformatf("write of %08h to %03h ended with %s", datas[k], addrs[k],
                           string'(rsps[k].error ? "ERROR" : "no response")));
  endtask

  task expect_error(bit write, bit [11:0] addr, bit [2:0] size, string what);
    ahb_req_t q;
    ahb_rsp_t r;
    q = write ? req_write(addr, rng.word()) : req_read(addr);
    q.size = size;
    ahb_one(q, r);
    if (!r.error)
      mismatch($sformatf("%s: %s of %03h size %0d ended OKAY, expected ERROR", what,
                         write ? "write" : "read", addr, size));
  endtask

  // COUNTERS
  // A snapshot must equal the counters at one edge between the write's start and its end.
  task check_counters(string what);
    longint    first_cycle;
    longint    last_cycle;
    bit [31:0] seen [16];
    bit        found;
    int        best;
    int        best_diff;
    int        diff;
    string     text;

    first_cycle = cyc - 2;
    reg_write(ADDR_SNAPSHOT, rng.word());
    last_cycle = cyc + 2;
    for (int n = 0; n < 16; n++)
      reg_read(ADDR_COUNT + 12'(4 * n), seen[n]);

    found = 0;
    best = -1;
    best_diff = 99;
    for (int k = count_history.size() - 1; k >= 0 && !found; k--) begin
      if (count_history[k].cycle > last_cycle)
        continue;
      diff = 0;
      for (int n = 0; n < 16; n++)
        if (n != 14 && count_history[k].counts[n] != seen[n])
          diff++;
      if (diff < best_diff) begin
        best_diff = diff;
        best = k;
      end
      if (diff == 0)
        found = 1;
      if (count_history[k].cycle <= first_cycle)
        break;
    end
    if (!found) begin
      text = "";
      for (int n = 0; n < 16; n++)
        if (best >= 0 && n != 14 && count_history[best].counts[n] != seen[n])
          text = {text, $sformatf(" COUNT%0d=%0d (expected %0d)", n, seen[n], count_history[best].counts[n])};
      mismatch($sformatf("%s: counter snapshot differs:%s", what, text));
    end
    if (seen[14] < model.swept_low || seen[14] > model.swept_high)
      mismatch($sformatf("%s: COUNT14=%0d, expected %0d to %0d", what, seen[14], model.swept_low, model.swept_high));
  endtask

  function new(virtual cft_tb_if bus);
    vif = bus;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    rng = new(64'(seed) ^ 64'hC0FF_EE00_5EED_0000);
    model = new();
    started = 0;
    cyc = 0;
    hcyc = 0;
    tick_period = 1;
    core_down = 1;
    rst_rise_cyc = -1;
    seen_ready = 1;
    fabric_reset_left = 8;
    fabric_reset_at = -1;
    record_counts();
  endfunction

  // CLOCK STEPS
  function void clk_step();
    payload_step();
    reset_step();
    verdict_step();
    driver_step();
    if (failing && (cyc >= fail_deadline || errors >= 6)) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $finish;
    end
  endfunction

  function void core_reset_fell();
    core_ready_seen = 0;
    rst_fall_cyc = cyc;
    core_down = 1;
    model_cleared = 0;
    for (int k = expected.size() - 1; k >= 0; k--)
      if (expected[k].due >= rst_fall_cyc + 3)
        expected.delete(k);
      else if (expected[k].due > rst_fall_cyc)
        expected[k].optional = 1;
  endfunction

  function void core_reset_rose();
    rst_rise_cyc = cyc;
    rst_rise_time = $realtime;
  endfunction

  // MAIN
  task main();
    ahb_rsp_t first;
    vif.rst_n = 0;
    vif.hresetn = 0;
    vif.hdr_valid = 0;
    vif.hdr_data = 0;
    vif.hdr_side = 0;
    vif.hsel = 0;
    vif.haddr = 0;
    vif.htrans = 0;
    vif.hwrite = 0;
    vif.hsize = 3'd2;
    vif.hwdata = 0;
    vif.scan_in = 0;
    vif.scan_en = 0;
    vif.test_mode = 0;
    for (int k = 0; k < 4; k++)
      pay_history[k] = 0;
    vif.pay_in = random_payload();
    pay_history[0] = vif.pay_in;
    started = 1;

    // The first transfer after hresetn rises meets the core in its start-up sweep
    fork
      begin
        ahb_one(req_read(ADDR_CTRL), first);
        if (!first.error)
          mismatch("first transfer after the start did not get ERROR");
      end
    join_none

    // Both resets at their minimum length from the start
    #16.0;
    vif.rst_n = 1;

    run_test();
    wait_idle();
    if (errors == 0 && !failing) begin
      $display("headers accepted %0d, verdicts %0d, largest latency %0d cycles, longest AHB wait %0d cycles",
               accept_count, verdict_count, latency_max, ahb_wait_max);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

  `include "cft_tb_frames.svh"

  `include "cft_tb_tests.svh"

endclass
