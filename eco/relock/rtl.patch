--- a/rtl/column/tmt_ingress_distributor.sv
+++ b/rtl/column/tmt_ingress_distributor.sv
@@ -50,17 +50,18 @@
   assign in_packet_next = !cold & (accept ? !s_axis_tlast : in_packet);
   assign discard_next = rst_n ? discard & !(accept & s_axis_tlast) : in_packet;
 
-  // Accept a beat when the buffer will be empty, or its high half leaves in that cycle. Stop at a
-  // packet boundary while a relock is pending, and drop the rest of a packet cut by a core reset.
-  assign ready_next = rst_n & (discard_next
-                               | (!(quiesce & !in_packet_next)
-                                  & (!beat_valid_next | (half_next & link_ready_next))));
+  // Accept a beat when the buffer will be empty, or its high half leaves in that cycle, and drop the
+  // rest of a packet cut by a core reset. Take nothing while a relock is pending, in a packet or not:
+  // the relock's reset clears the tiles anyway, and the in-packet flag, which the reset keeps, drops
+  // the rest of a cut packet after the release.
+  assign ready_next = rst_n & !quiesce
+                      & (discard_next | !beat_valid_next | (half_next & link_ready_next));
 
   always_ff @(posedge clk) begin
     ready <= ready_next;
     in_packet <= in_packet_next;
     discard <= discard_next;
-    stopped <= quiesce & !in_packet_next;
+    stopped <= quiesce;
   end
 
   always_ff @(posedge clk) begin
