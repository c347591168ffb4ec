--- a/model/tme_ref_model.sv
+++ b/model/tme_ref_model.sv
@@ -15,12 +15,13 @@
     return ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9];
   endfunction
 
-  // Send header: eager below the threshold, rendezvous from it up
+  // Send header: eager below the threshold, rendezvous from it up, and a
+  // zero-length send always eager
   function automatic logic [127:0] send_header(logic [127:0] post, logic [31:0] threshold);
     logic [127:0] header;
     header = '0;
     header[59:0]    = post[59:0];
-    header[60]      = post[127:96] >= threshold;
+    header[60]      = (post[127:96] >= threshold) && (post[127:96] != 32'd0);
     header[95:64]   = post[95:64];
     header[127:96]  = post[127:96];
     return header;
--- a/rtl/tme_ring_node.sv
+++ b/rtl/tme_ring_node.sv
@@ -32,11 +32,15 @@
   localparam logic [7:0] ADDRESS_THRESH_HI      = 8'h02;
   localparam logic [7:0] ADDRESS_INJECT         = 8'h03;
   localparam logic [7:0] ADDRESS_SNAPSHOT       = 8'h04;
+  localparam logic [7:0] ADDRESS_REVISION       = 8'h05;
   localparam logic [7:0] ADDRESS_STAT_OVERFLOW  = 8'h08;
   localparam logic [7:0] ADDRESS_STAT_PARITY    = 8'h09;
   localparam logic [7:0] ADDRESS_STAT_PRQ_OCC   = 8'h0A;
   localparam logic [7:0] ADDRESS_STAT_UMQ_OCC   = 8'h0B;
 
+  // Release of the function that software reads at REVISION: 1.3
+  localparam logic [15:0] REVISION_VALUE        = 16'h0103;
+
   logic        command_acknowledge_sync;
   logic        status_request_sync;
   logic        core_running_sync;
@@ -158,6 +162,7 @@
       ADDRESS_THRESH_LO:     read_value = thresh_lo_q;
       ADDRESS_THRESH_HI:     read_value = thresh_hi_q;
       ADDRESS_SNAPSHOT:      read_value = {15'd0, snapshot_pending_q};
+      ADDRESS_REVISION:      read_value = REVISION_VALUE;
       ADDRESS_STAT_OVERFLOW: read_value = stat_overflow_q;
       ADDRESS_STAT_PARITY:   read_value = stat_parity_q;
       ADDRESS_STAT_PRQ_OCC:  read_value = stat_prq_q;
--- a/rtl/tme_send_engine.sv
+++ b/rtl/tme_send_engine.sv
@@ -28,8 +28,9 @@
   logic         data_clk;
 
   // Classification of the send in the host port register, rendezvous from
-  // the threshold up
-  assign classify_rendezvous = (classify_length >= threshold);
+  // the threshold up. A zero-length send has no payload to pull, so it is
+  // eager whatever the threshold.
+  assign classify_rendezvous = (classify_length >= threshold) & (classify_length != 32'd0);
 
   // Sends waiting for the port register
   tme_fifo #(
