--- a/rtl/tme_send_engine.sv
+++ b/rtl/tme_send_engine.sv
@@ -27,9 +27,9 @@
   logic [127:0] sh_data_q;
   logic         data_clk;
 
-  // Classification of the send in the host port register, eager up to and
-  // including the threshold
-  assign classify_rendezvous = (classify_length > threshold);
+  // Classification of the send in the host port register, rendezvous from
+  // the threshold up
+  assign classify_rendezvous = (classify_length >= threshold);
 
   // Sends waiting for the port register
   tme_fifo #(
