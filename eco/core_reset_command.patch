--- a/rtl/tme_ring_node.sv
+++ b/rtl/tme_ring_node.sv
@@ -257,7 +257,12 @@
         resend_pending_q <= 1'b0;
       end
       command_load_q <= internal_start | frame_start;
-      if (command_load_q) begin
+      // A message that the core has not landed is dropped with the core's
+      // state: a core reset clears the acknowledge, so a request left up
+      // would land the old word again once the reset ends
+      if (!core_running_sync) begin
+        command_request_q <= 1'b0;
+      end else if (command_load_q) begin
         command_request_q <= 1'b1;
       end else if (command_acknowledge_sync) begin
         command_request_q <= 1'b0;
