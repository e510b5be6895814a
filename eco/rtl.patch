--- a/rtl/cft_verdict.v
+++ b/rtl/cft_verdict.v
@@ -97,10 +97,14 @@
   wire [3:0]  code    = tracked ? result_code : code_b;
   wire [59:0] detail  = {result_port, result_backend, result_state, result_location, result_bound, decoded_b, sid_b, setting_b, length_b, result_tuple_set};
 
-  // Slow-path codes (8 to 15) carry only side and code.
+  // Slow-path codes (8 to 15) carry only side and code, except that NO_BACKEND
+  // also carries the decode fields and the tuple set in bits 32:0.
+  wire keep_session = ~code[3];
+  wire keep_decode  = ~code[3] | code == 4'd14;
+
   always @(posedge clk) begin
     if (valid_s8) begin
-      vrd_data <= {side_b, code, {60{~code[3]}} & detail};
+      vrd_data <= {side_b, code, {27{keep_session}} & detail[59:33], {33{keep_decode}} & detail[32:0]};
     end
   end
 
