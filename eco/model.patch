--- a/model/cft_model_pkg.sv
+++ b/model/cft_model_pkg.sv
@@ -672,6 +672,13 @@
       r.decoded = decodable && r.server_id < 512;
       r.looked_up = 1;
 
+      // Decode fields and tuple set, NO_BACKEND included
+      r.verdict[32] = r.decoded;
+      r.verdict[31:16] = r.server_id;
+      r.verdict[15:14] = setting;
+      r.verdict[13:9] = p.cid_len[4:0];
+      r.verdict[8:0] = r.tuple_set;
+
       // Matches
       for (int w = 0; w < 4; w++) begin
         session_match[w] = live(sess[r.cid_set][w], now, c.timeout) && sess[r.cid_set][w].tag == r.cid_tag;
@@ -793,11 +800,6 @@
       r.verdict[44:36] = r.cid_set;
       r.verdict[35:34] = 2'(r.sess_way);
       r.verdict[33] = e.bound;
-      r.verdict[32] = r.decoded;
-      r.verdict[31:16] = r.server_id;
-      r.verdict[15:14] = setting;
-      r.verdict[13:9] = p.cid_len[4:0];
-      r.verdict[8:0] = r.tuple_set;
       return r;
     endfunction
 
