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
--- a/model/tme_ref_model.sv
+++ b/model/tme_ref_model.sv
@@ -15,12 +15,12 @@
     return ctx[2:0] ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9];
   endfunction
 
-  // Send header: eager up to the threshold, rendezvous above it
+  // Send header: eager below the threshold, rendezvous from it up
   function automatic logic [127:0] send_header(logic [127:0] post, logic [31:0] threshold);
     logic [127:0] header;
     header = '0;
     header[59:0]    = post[59:0];
-    header[60]      = post[127:96] > threshold;
+    header[60]      = post[127:96] >= threshold;
     header[95:64]   = post[95:64];
     header[127:96]  = post[127:96];
     return header;
--- a/tb/tme_top_tb.sv
+++ b/tb/tme_top_tb.sv
@@ -458,6 +458,36 @@
                      part, describe(word), describe(expected)));
   endfunction
 
+  // Classifications that the threshold edge test expects, in send order.
+  // They are checked ahead of the model, so that a wrong bit is reported
+  // against the rule rather than as a header mismatch.
+  typedef struct {
+    logic [31:0] length;
+    logic [31:0] threshold;
+    bit          rendezvous;
+  } edge_case_t;
+
+  edge_case_t   edge_cases [$];
+  bit           edge_record;
+  realtime      edge_accepted [$];
+  logic [127:0] edge_observed [$];
+
+  function automatic string send_class(bit rendezvous);
+    return rendezvous ? "rendezvous" : "eager";
+  endfunction
+
+  function automatic void check_edge(logic [127:0] word);
+    edge_case_t expected;
+    expected = edge_cases.pop_front();
+    if (word[127:96] !== expected.length)
+      fail($sformatf("threshold edge: send header of length %08h where the case of length %08h was due",
+                     word[127:96], expected.length));
+    else if (word[60] !== expected.rendezvous)
+      fail($sformatf("threshold edge: send of length %08h at threshold %08h classified %s, expected %s",
+                     expected.length, expected.threshold, send_class(word[60]),
+                     send_class(expected.rendezvous)));
+  endfunction
+
   function automatic void check_send(logic [127:0] word);
     expected_send_t send;
     threshold_window window;
@@ -469,6 +499,12 @@
       return;
     end
     send = expected_sh.pop_front();
+    if (edge_cases.size() != 0)
+      check_edge(word);
+    if (edge_record) begin
+      edge_accepted.push_back(send.accepted);
+      edge_observed.push_back(word);
+    end
     if (send.window < 0) begin
       expected = send_header(send.post, send.threshold);
       if (word !== expected)
@@ -1201,9 +1237,7 @@
 
   // A length that the two thresholds classify differently
   function automatic logic [31:0] length_between(logic [31:0] first, logic [31:0] second);
-    if (first == second)
-      return first;
-    return first < second ? first + 32'd1 : second + 32'd1;
+    return first < second ? first : second;
   endfunction
 
   // After a core reset alone the configuration lands within 16 ring cycles
@@ -1993,6 +2027,102 @@
     check_status();
   endtask
 
+  // Sends at one threshold, each with the class that the rule gives its
+  // length (1 rendezvous)
+  task automatic edge_sends(logic [31:0] threshold, logic [31:0] lengths [$], bit classes [$]);
+    edge_case_t expected;
+    if (threshold != ring_threshold())
+      write_threshold(threshold);
+    foreach (lengths[index]) begin
+      expected.length = lengths[index];
+      expected.threshold = threshold;
+      expected.rendezvous = classes[index];
+      edge_cases.push_back(expected);
+      hp_queue.push_back(send_word(context_pool[index % context_pool.size()], lengths[index]));
+    end
+    drain();
+    if (edge_cases.size() != 0)
+      fail($sformatf("threshold edge: %0d sends at threshold %08h never left", edge_cases.size(), threshold));
+  endtask
+
+  // A send is rendezvous when its length is at least the threshold
+  task automatic test_threshold_edge();
+    localparam logic [31:0] LOWERED = 32'h0000_0800;
+    int before_ack;
+    int after_landing;
+    realtime ack_time;
+    realtime land_time;
+    make_pools(8, 6, 3);
+    set_pressure(0, 0);
+
+    // One under, at and one over the threshold, the reset value first
+    edge_sends(THRESHOLD_RESET, '{32'h0000_0FFF, 32'h0000_1000, 32'h0000_1001}, '{0, 1, 1});
+    edge_sends(32'h0000_0000, '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF}, '{1, 1, 1});
+    edge_sends(32'h0000_0001, '{32'h0000_0000, 32'h0000_0001, 32'h0000_0002}, '{0, 1, 1});
+    edge_sends(32'h0001_0000, '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_0001}, '{0, 1, 1});
+    edge_sends(32'h8000_0000, '{32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001}, '{0, 1, 1});
+    edge_sends(32'h0000_2A5C, '{32'h0000_2A5B, 32'h0000_2A5C, 32'h0000_2A5D}, '{0, 1, 1});
+    edge_sends(32'hFFFF_FFFF, '{32'h0000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF}, '{0, 0, 1});
+    write_threshold(THRESHOLD_RESET);
+
+    // Threshold lowered in mid-traffic. Every send has the new value as its
+    // length, so it is eager before the write and rendezvous once it lands.
+    edge_accepted.delete();
+    edge_observed.delete();
+    edge_record = 1;
+    send_percent = 0;
+    generator_running = 1;
+    fork
+      while (generator_running) begin
+        while (nh_queue.size() < 3)
+          nh_queue.push_back(random_header());
+        while (hp_queue.size() < 3)
+          hp_queue.push_back(chance(50) ? send_word(context_pool[random_below(context_pool.size())], LOWERED)
+                                        : random_post());
+        @(negedge clk);
+      end
+    join_none
+    repeat (150) @(negedge clk);
+    ring_write(REG_THRESH_LO, LOWERED[15:0]);
+    ack_time = ring_done_ack_time;
+    land_time = ack_time + 3 * RING_PERIOD_NS;
+    repeat (100) @(negedge clk);
+    stop_traffic();
+    drain();
+    edge_record = 0;
+    before_ack = 0;
+    after_landing = 0;
+    foreach (edge_accepted[index]) begin
+      if (edge_observed[index][127:96] !== LOWERED) begin
+        fail($sformatf("threshold edge: send of length %08h in the mid-traffic case, only %08h is sent",
+                       edge_observed[index][127:96], LOWERED));
+      end else if (edge_accepted[index] < ack_time) begin
+        before_ack++;
+        if (edge_observed[index][60] !== 1'b0)
+          fail($sformatf("threshold edge: send of length %08h accepted at %0.3f ns, before the acknowledge at %0.3f ns, classified %s, expected eager",
+                         LOWERED, edge_accepted[index], ack_time, send_class(edge_observed[index][60])));
+      end else if (edge_accepted[index] > land_time) begin
+        after_landing++;
+        if (after_landing == 1)
+          $display("threshold edge: first send after the landing at %0.3f ns accepted at %0.3f ns",
+                   land_time, edge_accepted[index]);
+        if (edge_observed[index][60] !== 1'b1)
+          fail($sformatf("threshold edge: send of length %08h accepted at %0.3f ns, after threshold %08h landed at %0.3f ns, classified %s, expected rendezvous",
+                         LOWERED, edge_accepted[index], LOWERED, land_time, send_class(edge_observed[index][60])));
+      end
+    end
+    if (before_ack == 0 || after_landing == 0)
+      fail($sformatf("threshold edge: the write in mid-traffic met %0d sends before its acknowledge and %0d after it landed",
+                     before_ack, after_landing));
+    $display("threshold edge: %0d sends before the acknowledge, %0d after landing", before_ack, after_landing);
+
+    // Leave the threshold and the counters of test_threshold as at power-up
+    write_threshold(THRESHOLD_RESET);
+    send_percent = 20;
+    sends_before_ack = 0;
+    sends_after_landing = 0;
+  endtask
+
   task automatic test_parity();
     key_t keys [8];
     logic [11:0] contexts [8][$];
@@ -2643,6 +2773,26 @@
 
   // Run
   int watchdog_us;
+  string next_name;
+
+  // Sign-off takes twelve runs at most, so +next=NAME lets one run hold a
+  // second test
+  task automatic run_test(string name);
+    case (name)
+      "workload":       test_workload();
+      "reset_core":     test_reset_core();
+      "reset_ring":     test_reset_ring();
+      "reset_both":     test_reset_both();
+      "threshold":      test_threshold();
+      "threshold_edge": test_threshold_edge();
+      "parity":         test_parity();
+      "overflow":       test_overflow();
+      "drain":          test_drain();
+      "ring_cut":       test_ring_cut();
+      "random":         test_random();
+      default:          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
 
   initial begin
     int seed_value;
@@ -2718,6 +2868,7 @@
     tag_counter = 0;
     open_window = -1;
     sharp_before_ack = 0;
+    edge_record = 0;
     sends_before_ack = 0;
     sends_after_landing = 0;
     headers_enabled = 1;
@@ -2781,19 +2932,13 @@
     ring_task_time = -1.0;
     wait_ready(4000);
 
-    case (test_name)
-      "workload":   test_workload();
-      "reset_core": test_reset_core();
-      "reset_ring": test_reset_ring();
-      "reset_both": test_reset_both();
-      "threshold":  test_threshold();
-      "parity":     test_parity();
-      "overflow":   test_overflow();
-      "drain":      test_drain();
-      "ring_cut":   test_ring_cut();
-      "random":     test_random();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if ($value$plusargs("next=%s", next_name)) begin
+      stop_traffic();
+      drain();
+      $display("run %s continues with %s", test_name, next_name);
+      run_test(next_name);
+    end
 
     // Closing checks: nothing left due, nothing extra, status agrees
     stop_traffic();
