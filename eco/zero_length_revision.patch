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
--- a/tb/tme_top_tb.sv
+++ b/tb/tme_top_tb.sv
@@ -12,12 +12,14 @@
   localparam logic [7:0]  REG_THRESH_HI     = 8'h02;
   localparam logic [7:0]  REG_INJECT        = 8'h03;
   localparam logic [7:0]  REG_SNAPSHOT      = 8'h04;
+  localparam logic [7:0]  REG_REVISION      = 8'h05;
   localparam logic [7:0]  REG_STAT_OVERFLOW = 8'h08;
   localparam logic [7:0]  REG_STAT_PARITY   = 8'h09;
   localparam logic [7:0]  REG_STAT_PRQ_OCC  = 8'h0A;
   localparam logic [7:0]  REG_STAT_UMQ_OCC  = 8'h0B;
   localparam logic [7:0]  REG_UNKNOWN       = 8'h06;
   localparam logic [15:0] ID_VALUE          = 16'h544D;
+  localparam logic [15:0] REVISION_VALUE    = 16'h0103;
   localparam logic [31:0] THRESHOLD_RESET   = 32'h0000_1000;
 
   // Reset lengths and ring timeout
@@ -465,6 +467,7 @@
     logic [31:0] length;
     logic [31:0] threshold;
     bit          rendezvous;
+    string       label;
   } edge_case_t;
 
   edge_case_t   edge_cases [$];
@@ -476,16 +479,38 @@
     return rendezvous ? "rendezvous" : "eager";
   endfunction
 
-  function automatic void check_edge(logic [127:0] word);
+  function automatic bit check_edge(logic [127:0] word);
     edge_case_t expected;
     expected = edge_cases.pop_front();
-    if (word[127:96] !== expected.length)
-      fail($sformatf("threshold edge: send header of length %08h where the case of length %08h was due",
-                     word[127:96], expected.length));
-    else if (word[60] !== expected.rendezvous)
-      fail($sformatf("threshold edge: send of length %08h at threshold %08h classified %s, expected %s",
-                     expected.length, expected.threshold, send_class(word[60]),
+    if (word[127:96] !== expected.length) begin
+      fail($sformatf("%s: send header of length %08h where the case of length %08h was due",
+                     expected.label, word[127:96], expected.length));
+      return 0;
+    end
+    if (word[60] !== expected.rendezvous) begin
+      fail($sformatf("%s: send of length %08h at threshold %08h classified %s, expected %s",
+                     expected.label, expected.length, expected.threshold, send_class(word[60]),
                      send_class(expected.rendezvous)));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  // Sends of a threshold write in mid-traffic, whose classes the test
+  // judges once the write has landed
+  bit           landing_record;
+  realtime      landing_accepted [$];
+  logic [127:0] landing_observed [$];
+
+  // A send whose class was judged by the rule has its other fields checked
+  // against the model, so that one wrong bit is reported once
+  function automatic void check_send_fields(logic [127:0] word, expected_send_t send);
+    logic [127:0] expected;
+    expected = send_header(send.post, send.threshold);
+    expected[60] = word[60];
+    if (word !== expected)
+      fail($sformatf("send header mismatch: got %032h, expected %032h (threshold %08h, length %08h)",
+                     word, expected, send.threshold, send.post[127:96]));
   endfunction
 
   function automatic void check_send(logic [127:0] word);
@@ -499,12 +524,20 @@
       return;
     end
     send = expected_sh.pop_front();
-    if (edge_cases.size() != 0)
-      check_edge(word);
     if (edge_record) begin
       edge_accepted.push_back(send.accepted);
       edge_observed.push_back(word);
     end
+    if (landing_record) begin
+      landing_accepted.push_back(send.accepted);
+      landing_observed.push_back(word);
+      check_send_fields(word, send);
+      return;
+    end
+    if (edge_cases.size() != 0 && !check_edge(word)) begin
+      check_send_fields(word, send);
+      return;
+    end
     if (send.window < 0) begin
       expected = send_header(send.post, send.threshold);
       if (word !== expected)
@@ -1235,9 +1268,13 @@
     percent = int'((headers_accepted + posts_accepted - start_count) * 100 / (2 * cycles));
   endtask
 
-  // A length that the two thresholds classify differently
+  // A length that the two thresholds classify differently. A zero-length
+  // send is eager at every threshold, so thresholds 0 and 1 are alike and
+  // get a send of one byte.
   function automatic logic [31:0] length_between(logic [31:0] first, logic [31:0] second);
-    return first < second ? first : second;
+    logic [31:0] lower;
+    lower = first < second ? first : second;
+    return lower == 32'd0 ? 32'd1 : lower;
   endfunction
 
   // After a core reset alone the configuration lands within 16 ring cycles
@@ -2029,7 +2066,8 @@
 
   // Sends at one threshold, each with the class that the rule gives its
   // length (1 rendezvous)
-  task automatic edge_sends(logic [31:0] threshold, logic [31:0] lengths [$], bit classes [$]);
+  task automatic edge_sends(logic [31:0] threshold, logic [31:0] lengths [$], bit classes [$],
+                            string label = "threshold edge");
     edge_case_t expected;
     if (threshold != ring_threshold())
       write_threshold(threshold);
@@ -2037,15 +2075,16 @@
       expected.length = lengths[index];
       expected.threshold = threshold;
       expected.rendezvous = classes[index];
+      expected.label = label;
       edge_cases.push_back(expected);
       hp_queue.push_back(send_word(context_pool[index % context_pool.size()], lengths[index]));
     end
     drain();
     if (edge_cases.size() != 0)
-      fail($sformatf("threshold edge: %0d sends at threshold %08h never left", edge_cases.size(), threshold));
+      fail($sformatf("%s: %0d sends at threshold %08h never left", label, edge_cases.size(), threshold));
   endtask
 
-  // A send is rendezvous when its length is at least the threshold
+  // A send is rendezvous when its length is at least the threshold and not 0
   task automatic test_threshold_edge();
     localparam logic [31:0] LOWERED = 32'h0000_0800;
     int before_ack;
@@ -2057,7 +2096,7 @@
 
     // One under, at and one over the threshold, the reset value first
     edge_sends(THRESHOLD_RESET, '{32'h0000_0FFF, 32'h0000_1000, 32'h0000_1001}, '{0, 1, 1});
-    edge_sends(32'h0000_0000, '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF}, '{1, 1, 1});
+    edge_sends(32'h0000_0000, '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF}, '{0, 1, 1});
     edge_sends(32'h0000_0001, '{32'h0000_0000, 32'h0000_0001, 32'h0000_0002}, '{0, 1, 1});
     edge_sends(32'h0001_0000, '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_0001}, '{0, 1, 1});
     edge_sends(32'h8000_0000, '{32'h7FFF_FFFF, 32'h8000_0000, 32'h8000_0001}, '{0, 1, 1});
@@ -2123,6 +2162,209 @@
     sends_after_landing = 0;
   endtask
 
+  // A threshold write in mid-traffic among sends of zero and one byte. The
+  // classes before and after are given for length 0 and 1 (1 rendezvous).
+  // A send accepted before the acknowledge has the old class and one after
+  // the landing the new class, and once a send of one byte has the new
+  // class no later one has the old.
+  task automatic zero_length_landing(logic [7:0] address, logic [15:0] value, bit old_class [2], bit new_class [2]);
+    logic [31:0] old_threshold;
+    logic [31:0] new_threshold;
+    realtime ack_time;
+    realtime land_time;
+    realtime switched;
+    int early [2];
+    int late [2];
+    old_threshold = ring_threshold();
+    new_threshold = address == REG_THRESH_LO ? {ring_hi, value} : {value, ring_lo};
+    landing_accepted.delete();
+    landing_observed.delete();
+    landing_record = 1;
+    send_percent = 0;
+    generator_running = 1;
+    fork
+      while (generator_running) begin
+        while (nh_queue.size() < 3)
+          nh_queue.push_back(random_header());
+        while (hp_queue.size() < 3)
+          hp_queue.push_back(chance(50) ? send_word(context_pool[random_below(context_pool.size())],
+                                                    32'(random_below(2)))
+                                        : random_post());
+        @(negedge clk);
+      end
+    join_none
+    repeat (150) @(negedge clk);
+    ring_write(address, value);
+    ack_time = ring_done_ack_time;
+    land_time = ack_time + 3 * RING_PERIOD_NS;
+    repeat (100) @(negedge clk);
+    stop_traffic();
+    drain();
+    landing_record = 0;
+
+    early = '{0, 0};
+    late = '{0, 0};
+    switched = -1.0;
+    foreach (landing_accepted[index]) begin
+      logic [31:0] length;
+      logic        seen;
+      int          size;
+      length = landing_observed[index][127:96];
+      seen = landing_observed[index][60];
+      if (length !== 32'd0 && length !== 32'd1) begin
+        fail($sformatf("zero length: send of length %08h in mid-traffic, only 00000000 and 00000001 are sent", length));
+        continue;
+      end
+      size = int'(length);
+      if (landing_accepted[index] < ack_time) begin
+        early[size]++;
+        if (seen !== old_class[size])
+          fail($sformatf("zero length: send of length %08h accepted at %0.3f ns at threshold %08h, before the write of %08h was acknowledged at %0.3f ns, classified %s, expected %s",
+                         length, landing_accepted[index], old_threshold, new_threshold, ack_time,
+                         send_class(seen), send_class(old_class[size])));
+      end else if (landing_accepted[index] > land_time) begin
+        late[size]++;
+        if (seen !== new_class[size])
+          fail($sformatf("zero length: send of length %08h accepted at %0.3f ns, after threshold %08h landed at %0.3f ns, classified %s, expected %s",
+                         length, landing_accepted[index], new_threshold, land_time, send_class(seen),
+                         send_class(new_class[size])));
+      end else if (old_class[size] == new_class[size] && seen !== old_class[size]) begin
+        fail($sformatf("zero length: send of length %08h accepted at %0.3f ns, while threshold %08h was landing after %08h, classified %s, expected %s",
+                       length, landing_accepted[index], new_threshold, old_threshold, send_class(seen),
+                       send_class(old_class[size])));
+      end
+      if (old_class[size] != new_class[size]) begin
+        if (seen === new_class[size] && switched < 0)
+          switched = landing_accepted[index];
+        else if (seen === old_class[size] && switched >= 0)
+          fail($sformatf("zero length: send of length %08h accepted at %0.3f ns classified %s by threshold %08h, after a send accepted at %0.3f ns had used %08h",
+                         length, landing_accepted[index], send_class(seen), old_threshold, switched,
+                         new_threshold));
+      end
+    end
+    if (early[0] == 0 || early[1] == 0 || late[0] == 0 || late[1] == 0)
+      fail($sformatf("zero length: the write of %08h in mid-traffic met %0d and %0d sends of length 0 and 1 before its acknowledge and %0d and %0d after it landed",
+                     new_threshold, early[0], early[1], late[0], late[1]));
+    $display("zero length: threshold %08h to %08h in mid-traffic, %0d and %0d sends of length 0 and 1 before the acknowledge, %0d and %0d after landing",
+             old_threshold, new_threshold, early[0], early[1], late[0], late[1]);
+  endtask
+
+  // A send is rendezvous when its length is at least the threshold and not
+  // 0, so a zero-length send is eager at every threshold
+  task automatic test_zero_length();
+    longint fixed;
+    make_pools(8, 6, 3);
+    set_pressure(0, 0);
+    fixed = sends_taken;
+
+    // Length 0 at the reset value and at the ends of the range, length 1 at
+    // thresholds 0 and 1
+    edge_sends(THRESHOLD_RESET, '{32'h0000_0000}, '{0}, "zero length");
+    edge_sends(32'h0000_0000, '{32'h0000_0000, 32'h0000_0001}, '{0, 1}, "zero length");
+    edge_sends(32'h0000_0001, '{32'h0000_0000, 32'h0000_0001}, '{0, 1}, "zero length");
+    edge_sends(32'hFFFF_FFFF, '{32'h0000_0000}, '{0}, "zero length");
+    fixed = sends_taken - fixed;
+    write_threshold(THRESHOLD_RESET);
+
+    // Lowered to 0 through THRESH_LO, then raised through THRESH_HI
+    zero_length_landing(REG_THRESH_LO, 16'h0000, '{0, 0}, '{0, 1});
+    zero_length_landing(REG_THRESH_HI, 16'h0001, '{0, 1}, '{0, 0});
+    write_threshold(THRESHOLD_RESET);
+    $display("zero length: %0d sends at thresholds 00001000, 00000000, 00000001 and ffffffff, and 2 writes in mid-traffic checked",
+             fixed);
+
+    // Leave the traffic and the counters of test_threshold as at power-up
+    send_percent = 20;
+    sends_before_ack = 0;
+    sends_after_landing = 0;
+  endtask
+
+  // Names and outcomes as strings of their own length, which a conditional
+  // operator on literals does not give in Verilator
+  function automatic string register_name(logic [7:0] address);
+    if (address == REG_REVISION)
+      return "REVISION at 05";
+    if (address == REG_ID)
+      return "ID at 00";
+    return $sformatf("unmapped %02h", address);
+  endfunction
+
+  function automatic string probe_outcome(bit taken);
+    if (taken)
+      return "taken";
+    return "refused";
+  endfunction
+
+  task automatic revision_read(logic [7:0] address, logic [15:0] expected, string when,
+                               output logic [15:0] value);
+    string name;
+    name = register_name(address);
+    ring_access(0, address, 16'h0000, value);
+    if (value !== expected)
+      fail($sformatf("revision: %s reads %04h%s, expected %04h", name, value, when, expected));
+  endtask
+
+  // A write followed at once by a SNAPSHOT write. The node takes a
+  // core-bound write only on an idle channel, so a refusal of the second
+  // shows that the first started a core-bound message. The wait before lets
+  // every earlier message finish.
+  task automatic revision_probe(logic [7:0] address, logic [15:0] value, bit message, string what,
+                                output bit taken);
+    bit returned;
+    logic [15:0] back_header;
+    logic [15:0] back_data;
+    repeat (16) @(negedge ring_clk);
+    ring_write(address, value);
+    ring_attempt(ring_header(1, REG_SNAPSHOT), 16'h0001, returned, back_header, back_data);
+    taken = returned && back_header[14];
+    if (!returned)
+      fail($sformatf("revision: the SNAPSHOT write right after a write of %s did not come back", what));
+    else if (message && taken)
+      fail($sformatf("revision: a SNAPSHOT write right after a write of %s was taken, so a busy channel is not seen", what));
+    else if (!message && !taken)
+      fail($sformatf("revision: a SNAPSHOT write right after a write of %s was refused, so that write started a core-bound message",
+                     what));
+  endtask
+
+  // REVISION at 0x05 reads 0x0103 and ignores a write, as ID does, and the
+  // addresses around it read as before
+  task automatic test_revision();
+    logic [15:0] revision [2];
+    logic [15:0] identity [2];
+    logic [15:0] unmapped_06 [2];
+    logic [15:0] unmapped_07 [2];
+    bit          after_snapshot;
+    bit          after_revision;
+    bit          after_id;
+    make_pools(8, 6, 3);
+    send_percent = 40;
+    set_pressure(10, 10);
+    start_traffic();
+
+    revision_read(REG_REVISION, REVISION_VALUE, "", revision[0]);
+    revision_read(REG_ID, ID_VALUE, "", identity[0]);
+    revision_read(8'h06, 16'h0000, "", unmapped_06[0]);
+    revision_read(8'h07, 16'h0000, "", unmapped_07[0]);
+
+    // A write of SNAPSHOT first, which must be seen to keep the channel busy
+    revision_probe(REG_SNAPSHOT, 16'h0001, 1, "SNAPSHOT", after_snapshot);
+    revision_probe(REG_REVISION, ~REVISION_VALUE, 0, "REVISION", after_revision);
+    revision_probe(REG_ID, ~ID_VALUE, 0, "ID", after_id);
+    repeat (16) @(negedge ring_clk);
+
+    revision_read(REG_REVISION, REVISION_VALUE, " after its write", revision[1]);
+    revision_read(REG_ID, ID_VALUE, " after its write", identity[1]);
+    revision_read(8'h06, 16'h0000, " after the writes", unmapped_06[1]);
+    revision_read(8'h07, 16'h0000, " after the writes", unmapped_07[1]);
+    stop_traffic();
+    drain();
+    $display("revision: REVISION read %04h and %04h after its write, ID %04h and %04h, 06 %04h and %04h, 07 %04h and %04h",
+             revision[0], revision[1], identity[0], identity[1], unmapped_06[0], unmapped_06[1], unmapped_07[0],
+             unmapped_07[1]);
+    $display("revision: a SNAPSHOT write right after a write was %s after SNAPSHOT, %s after REVISION and %s after ID",
+             probe_outcome(after_snapshot), probe_outcome(after_revision), probe_outcome(after_id));
+  endtask
+
   task automatic test_parity();
     key_t keys [8];
     logic [11:0] contexts [8][$];
@@ -2664,7 +2906,7 @@
     ring_read_check(REG_INJECT, 16'h0000, "INJECT");
     ring_read_check(REG_THRESH_LO, THRESHOLD_RESET[15:0], "THRESH_LO reset value");
     ring_read_check(REG_THRESH_HI, THRESHOLD_RESET[31:16], "THRESH_HI reset value");
-    unknown = '{8'h05, 8'h07, 8'h0C, 8'h10, 8'h81, 8'hFF};
+    unknown = '{8'h06, 8'h07, 8'h0C, 8'h10, 8'h81, 8'hFF};
     foreach (unknown[index]) begin
       ring_write(unknown[index], 16'hFFFF);
       ring_read_check(unknown[index], 16'h0000, "unknown address");
@@ -2785,6 +3027,8 @@
       "reset_both":     test_reset_both();
       "threshold":      test_threshold();
       "threshold_edge": test_threshold_edge();
+      "zero_length":    test_zero_length();
+      "revision":       test_revision();
       "parity":         test_parity();
       "overflow":       test_overflow();
       "drain":          test_drain();
@@ -2869,6 +3113,7 @@
     open_window = -1;
     sharp_before_ack = 0;
     edge_record = 0;
+    landing_record = 0;
     sends_before_ack = 0;
     sends_after_landing = 0;
     headers_enabled = 1;
