--- a/tb/cft_tb_env.svh
+++ b/tb/cft_tb_env.svh
@@ -291,6 +291,82 @@
 
   endfunction
 
+  // VERDICT FIELD RULE
+  // Slow-path verdicts are checked a second time from the header and configuration
+  // alone, apart from the model's decision.
+  int no_backend_decoded;       // index from the decoded server ID
+  int no_backend_undecodable;   // index from the hash, server ID 0
+  int no_backend_high_id;       // index from the hash, server ID of 512 or above
+  int slow_path_checked;
+
+  // Bits 32:0 of a tracked header, or 0 when the header does not reach the tables.
+  function bit header_fields(bit [511:0] data, cfg_t c, output bit [32:0] fields);
+    parse_t    p;
+    bit [1:0]  setting;
+    int        field_len;
+    bit        decodable;
+    bit [15:0] server_id;
+    bit [63:0] tuple_mix;
+    fields = 0;
+    p = cft_ref::parse_slice(data, c.service_port, c.len);
+    if (!c.enable || p.code != 0)
+      return 0;
+    setting = p.cid[159:158];
+    field_len = (setting == 3) ? 0 : c.len[setting];
+    decodable = setting != 3 && field_len >= 8 && field_len <= 16 && p.cid_len >= 1 + field_len;
+    server_id = decodable ? cft_ref::decode_field(p.cid[151:24], field_len, c.key[setting]) : 16'd0;
+    tuple_mix = cft_ref::tuple_hash(p.src, p.dst, p.sport, p.dport, p.v6);
+    fields = {decodable && server_id < 512, server_id, setting, 5'(p.cid_len), tuple_mix[8:0]};
+    return 1;
+  endfunction
+
+  function string fields_text(bit [32:0] f);
+    return $sformatf("decoded=%0d sid=%0d setting=%0d len=%0d tuple_set=%0d", f[32], f[31:16], f[15:14],
+                     f[13:9], f[8:0]);
+  endfunction
+
+  function void check_field_rule(expect_t x, bit [95:0] seen);
+    bit [3:0]  code;
+    bit [32:0] fields;
+    bit        found;
+    cfg_t      c;
+
+    code = seen[63:60];
+    if (code < 8)
+      return;
+    if (code != CODE_NO_BACKEND) begin
+      slow_path_checked++;
+      if (seen[59:0] != 0)
+        mismatch($sformatf("%s verdict of the header accepted at cycle %0d has %015h in bits 59:0, not zero",
+                           cft_ref::code_name(code), x.accept, seen[59:0]));
+      return;
+    end
+
+    if (seen[59:33] != 0)
+      mismatch($sformatf("NO_BACKEND verdict of the header accepted at cycle %0d has %07h in bits 59:33, not zero",
+                         x.accept, seen[59:33]));
+
+    // A register write still open at acceptance allows either value.
+    found = 0;
+    for (int m = 0; m < (1 << x.alt_count) && !found; m++) begin
+      c = x.cfg;
+      for (int a = 0; a < x.alt_count; a++)
+        if (m[a] && x.alt_addr[a] < ADDR_MAP)
+          c = cft_ref::cfg_write(c, x.alt_addr[a], x.alt_data[a]);
+      found = header_fields(x.data, c, fields) && fields == seen[32:0];
+    end
+    if (!found) begin
+      void'(header_fields(x.data, x.cfg, fields));
+      mismatch($sformatf("NO_BACKEND verdict of the header accepted at cycle %0d\n  header fields %s\n  bits 32:0     %s",
+                         x.accept, fields_text(fields), fields_text(seen[32:0])));
+    end else if (seen[32])
+      no_backend_decoded++;
+    else if (seen[31:16] == 0)
+      no_backend_undecodable++;
+    else
+      no_backend_high_id++;
+  endfunction
+
   // CORE CLOCK SIDE
   function logic [575:0] random_payload();
     logic [575:0] p;
@@ -354,6 +430,7 @@
         verdict_count++;
         if (int'(cyc - x.accept) > latency_max)
           latency_max = int'(cyc - x.accept);
+        check_field_rule(x, vif.vrd_data);
         check_verdict(x, vif.vrd_data);
       end else if (!x.optional)
         mismatch($sformatf("no verdict nine cycles after the header accepted at cycle %0d", x.accept));
--- a/tb/cft_tb_tests.svh
+++ b/tb/cft_tb_tests.svh
@@ -1838,6 +1838,140 @@
     print_summary("both_resets");
   endtask
 
+  // NO BACKEND
+  localparam int UNMAPPED_DECODED     = 0;
+  localparam int UNMAPPED_UNDECODABLE = 1;
+  localparam int UNMAPPED_HIGH_ID     = 2;
+
+  function int no_backend_count(int kind);
+    case (kind)
+      UNMAPPED_DECODED:     return no_backend_decoded;
+      UNMAPPED_UNDECODABLE: return no_backend_undecodable;
+      default:              return no_backend_high_id;
+    endcase
+  endfunction
+
+  // A new flow whose backend-map entry is invalid, with the index of the given kind.
+  function frame_t unmapped_flow(int kind);
+    frame_t f;
+    int     r;
+    case (kind)
+      UNMAPPED_DECODED:
+        return give_server_cid(make_flow(KIND_SERVER), pick_sid_invalid(), rng.chance(30));
+      UNMAPPED_UNDECODABLE: begin
+        // Setting 3, or a usable setting with an ID too short for its field
+        f = make_flow(KIND_CLIENT);
+        r = rng.below(4);
+        if (r < 3 && f.cid_len > model.cfg.len[r])
+          f.cid_len = 4 + rng.below(model.cfg.len[r] - 3);
+        f.cid = random_cid(f.cid_len);
+        f.cid[159:158] = 2'(r);
+      end
+      default:
+        f = give_server_cid(make_flow(KIND_SERVER), 16'(512 + rng.below(65024)), rng.chance(30));
+    endcase
+    return in_cid_set(f, int'(pick_sid_invalid()));
+  endfunction
+
+  task test_no_backend();
+    frame_t    f;
+    frame_t    g;
+    frame_t    unmapped [$];
+    int        earlier;
+    int        set;
+    int        index;
+    bit [95:0] first;
+    bit [31:0] word;
+
+    bring_up(1);
+    shuffle_pools();
+
+    // A live session and an unmapped flow in one set, back to back
+    for (int k = 0; k < 8; k++) begin
+      set = next_set();
+      f = flow_at(set, next_tuple_set(-1), KIND_SERVER);
+      g = in_cid_set(unmapped_flow(UNMAPPED_DECODED), set);
+      result_log.delete();
+      send(f);
+      send(g);
+      send(f);
+      send(g);
+      send(flow_at(set, next_tuple_set(-1), KIND_SERVER));
+      wait_idle();
+      expect_result(0, CODE_NEW, 0, 1, "live session");
+      expect_result(1, CODE_NO_BACKEND, -1, -1, "unmapped flow behind a new session");
+      expect_result(2, CODE_HIT, 0, 1, "live session again");
+      expect_result(3, CODE_NO_BACKEND, -1, -1, "unmapped flow behind a hit");
+      expect_result(4, CODE_NEW, 1, 1, "set untouched by the unmapped flow");
+    end
+
+    // The slow path installs the missing entry: at the server ID of the verdict when decoded, else at the CID set
+    for (int kind = 0; kind < 3; kind++) begin
+      f = unmapped_flow(kind);
+      result_log.delete();
+      send_wait(f);
+      expect_result(0, CODE_NO_BACKEND, -1, -1, "unmapped flow before the install");
+      first = result_log[0].verdict;
+      index = first[32] ? int'(first[24:16]) : int'(frame_cid_set(f));
+      word = {1'b1, 18'd0, 3'(rng.below(8)), 10'(rng.below(1024))};
+      reg_write(ADDR_MAP + 12'(4 * index), word);
+      send_wait(f);
+      expect_result(1, CODE_NEW, -1, -1, "unmapped flow after the install");
+      if (result_log[1].verdict[59:47] != word[12:0] || result_log[1].verdict[32:0] != first[32:0])
+        mismatch($sformatf("install at map index %0d: NEW verdict %s after %s", index,
+                           cft_ref::verdict_text(result_log[1].verdict), cft_ref::verdict_text(first)));
+      reg_write(ADDR_MAP + 12'(4 * index), map_image[index]);
+    end
+
+    // Each kind of index, back to back
+    for (int kind = 0; kind < 3; kind++) begin
+      earlier = no_backend_count(kind);
+      for (int k = 0; k < 40; k++) begin
+        f = unmapped_flow(kind);
+        intend(f, 0, "unmapped flow");
+        unmapped.push_back(f);
+        send(f);
+        wait_source(8);
+      end
+      wait_idle();
+      if (no_backend_count(kind) - earlier != 40)
+        mismatch($sformatf("%0d of 40 unmapped flows of kind %0d gave NO_BACKEND with that kind of index",
+                           no_backend_count(kind) - earlier, kind));
+    end
+
+    // Mixed with tracked traffic and with slow-path headers that carry decode fields
+    for (int k = 0; k < 800; k++) begin
+      case (rng.below(10))
+        0, 1, 2: send(unmapped_flow(rng.below(3)));
+        3: begin
+          do
+            f = corrupt(unmapped[rng.below(unmapped.size())]);
+          while (cft_ref::parse_slice(build_slice(f), model.cfg.service_port, model.cfg.len).code == 0);
+          send(f);
+        end
+        default: send(workload_frame());
+      endcase
+      wait_source(24);
+    end
+    wait_idle();
+
+    // DISABLED clears every field
+    reg_write(ADDR_CTRL, 0);
+    for (int k = 0; k < 60; k++)
+      send((k % 2) ? unmapped[rng.below(unmapped.size())] : workload_frame());
+    wait_idle();
+    reg_write(ADDR_CTRL, 1);
+
+    wait_idle();
+    check_model();
+    check_counters("no_backend");
+    print_summary("no_backend");
+    $display("no_backend: NO_BACKEND by decoded ID %0d, by hash with ID 0 %0d, by hash with ID 512 or above %0d, other slow-path verdicts %0d",
+             no_backend_decoded, no_backend_undecodable, no_backend_high_id, slow_path_checked);
+    if (no_backend_decoded == 0 || no_backend_undecodable == 0 || no_backend_high_id == 0)
+      mismatch("a kind of NO_BACKEND index was not seen");
+  endtask
+
   task run_test();
     len_default = {5'd16, 5'd12, 5'd8};
     traffic_stop = 0;
@@ -1854,6 +1988,7 @@
       "reset_xfer":   test_reset_xfer();
       "both_resets":  test_both_resets();
       "backpressure": test_backpressure();
+      "no_backend":   test_no_backend();
       default:        fatal({"unknown test ", test_name});
     endcase
   endtask
