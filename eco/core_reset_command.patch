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
--- a/tb/tme_top_tb.sv
+++ b/tb/tme_top_tb.sv
@@ -436,6 +436,12 @@
     end
   endfunction
 
+  // Completions that a test judges itself, each beside the one that the
+  // model has due (X where none is due)
+  bit           completion_record;
+  logic [127:0] recorded_cpl [$];
+  logic [127:0] recorded_due [$];
+
   function automatic void check_completion(logic [127:0] word);
     int part;
     logic [127:0] expected;
@@ -450,6 +456,14 @@
       probe_latency = int'(cycle - probe_header_cycle);
     if (part == burst_partition)
       burst_completed.push_back(cycle);
+    if (completion_record) begin
+      recorded_cpl.push_back(word);
+      if (expected_cpl[part].size() != 0)
+        recorded_due.push_back(expected_cpl[part].pop_front());
+      else
+        recorded_due.push_back(128'bx);
+      return;
+    end
     if (expected_cpl[part].size() == 0) begin
       fail($sformatf("completion with nothing due in partition %0d: %s", part, describe(word)));
       return;
@@ -1661,31 +1675,95 @@
     drain();
   endtask
 
-  // After a core reset inside a snapshot, SNAPSHOT reads 0 and the STAT
-  // registers hold one whole snapshot, never a mix: the last one, the one
-  // the write asked for, or, where the write lands only after the core's
-  // reset, one of the emptied core. Each round first stores offset + 1
-  // receives and waits the quiet time that makes the asked-for snapshot
-  // exact, so that the candidates differ.
-  task automatic core_reset_in_snapshot(int offset);
+  // Core reset of the minimum length whose rst_n falls at the first clk
+  // edge a delay after the ring edge that drives the header of one write
+  // attempt. A negative delay puts the fall ahead of the header. The reset
+  // ends on its own time, so a late write may outlast it.
+  task automatic core_reset_near_write(logic [7:0] address, logic [15:0] value, realtime delay, string what,
+                                       output bit taken);
+    bit returned;
+    logic [15:0] back_header;
+    logic [15:0] back_data;
+    longint start_cycle;
+    int lead;
+    lead = delay < 0 ? int'($ceil(-delay / RING_PERIOD_NS)) : 0;
+    fork
+      begin
+        @(negedge ring_clk);
+        repeat (lead) @(negedge ring_clk);
+        ring_task_time = $realtime;
+        ring_attempt(ring_header(1, address), value, returned, back_header, back_data);
+        if (!returned)
+          fail({what, ": the write did not come back"});
+      end
+      begin
+        @(negedge ring_clk);
+        #(lead * RING_PERIOD_NS + delay);
+        @(negedge clk);
+        rst_n = 0;
+        start_cycle = cycle;
+        generator_running = 0;
+        wait (core_phase == CORE_HELD);
+        flush_drivers = 1;
+        wait (!flush_drivers);
+        while (cycle - start_cycle < CORE_RESET_CYCLES)
+          @(negedge clk);
+        rst_n = 1;
+        wait_ready(configuration_limit());
+      end
+    join
+    taken = returned && back_header[14];
+  endtask
+
+  function automatic string ring_offset(real cycles);
+    return $sformatf("%0.1f ring cycles", cycles);
+  endfunction
+
+  // After a core reset around a snapshot, SNAPSHOT reads 0 and the STAT
+  // registers hold the last snapshot that landed or the one asked for.
+  // The emptied core's snapshot is an error, because a pending snapshot is
+  // lost with the core. Each round stores one more receive than the round
+  // before, so that the candidates differ, and waits the quiet time that
+  // makes the asked-for snapshot exact.
+  task automatic core_reset_in_snapshot(int round, real offset, ref int outcomes [3]);
     logic [15:0] held [4];
     logic [15:0] asked [4];
     logic [15:0] emptied [4];
     logic [15:0] read_back [4];
+    logic [15:0] zero [4];
     bit is_held;
     bit is_asked;
     bit is_emptied;
+    bit taken;
     string kept;
-    for (int count = 0; count <= offset; count++)
-      hp_queue.push_back(receive_word(context_of_partition(count % 8), 16'h5A00 + 16'(offset),
-                                      32'h5A00_0000 + 32'(offset * 16 + count), 0, 0, random_word()));
+    string when;
+    string outcome;
+    when = $sformatf("a core reset %s after the header of a SNAPSHOT write", ring_offset(offset));
+    zero = '{16'h0, 16'h0, 16'h0, 16'h0};
+    for (int count = 0; count <= round; count++)
+      hp_queue.push_back(receive_word(context_of_partition(count % 8), 16'h5A00 + 16'(round),
+                                      32'h5A00_0000 + 32'(round * 32 + count), 0, 0, random_word()));
     drain();
+
+    // An emptied core reads zero, which the last snapshot must not be
+    if (last_snapshot == zero) begin
+      check_status();
+      hp_queue.push_back(receive_word(context_of_partition(round % 8), 16'h5B00 + 16'(round),
+                                      32'h5B00_0000 + 32'(round), 0, 0, random_word()));
+      drain();
+    end
     repeat (STATUS_SETTLE_CYCLES) @(negedge clk);
     held = last_snapshot;
     model_status(asked);
-    core_reset_in_handshake(REG_SNAPSHOT, 16'h0001, offset, offset % 2 == 0);
+    if (offset >= 0) begin
+      core_reset_in_handshake(REG_SNAPSHOT, 16'h0001, int'(offset), round % 2 == 0);
+      outcome = "";
+    end else begin
+      core_reset_near_write(REG_SNAPSHOT, 16'h0001, offset * RING_PERIOD_NS, when, taken);
+      outcome = {", ", probe_outcome(taken)};
+    end
     model_status(emptied);
-    ring_read_check(REG_SNAPSHOT, 16'h0000, $sformatf("SNAPSHOT after a core reset %0d ring cycles into it", offset));
+    ring_read_check(REG_SNAPSHOT, 16'h0000, $sformatf("SNAPSHOT after %s", when));
     for (int index = 0; index < 4; index++)
       ring_access(0, REG_STAT_OVERFLOW + 8'(index), 16'h0, read_back[index]);
     is_held = 1;
@@ -1696,24 +1774,35 @@
       is_asked &= read_back[index] === asked[index];
       is_emptied &= read_back[index] === emptied[index];
     end
-    if (is_held)
+    if (is_held) begin
       kept = "the last snapshot";
-    else if (is_asked)
+      outcomes[0]++;
+    end else if (is_asked) begin
       kept = "the one asked for";
-    else
+      outcomes[1]++;
+    end else if (is_emptied) begin
       kept = "the emptied core's";
-    $display("%0.3f ns: STAT after a core reset %0d ring cycles into a snapshot: %s", $realtime, offset, kept);
-    if (!is_held && !is_asked && !is_emptied)
-      fail($sformatf("STAT registers %04h %04h %04h %04h after a core reset %0d ring cycles into a snapshot, not the last snapshot %04h %04h %04h %04h, the one asked for %04h %04h %04h %04h or the emptied core's %04h %04h %04h %04h",
-                     read_back[0], read_back[1], read_back[2], read_back[3], offset, held[0], held[1], held[2],
-                     held[3], asked[0], asked[1], asked[2], asked[3], emptied[0], emptied[1], emptied[2],
-                     emptied[3]));
+      outcomes[2]++;
+    end else begin
+      kept = "none of them";
+    end
+    $display("%0.3f ns: STAT after %s%s: %s", $realtime, when, outcome, kept);
+    if (is_emptied && !is_held && !is_asked)
+      fail($sformatf("STAT registers %04h %04h %04h %04h after %s are the emptied core's snapshot, not the last snapshot %04h %04h %04h %04h or the one asked for %04h %04h %04h %04h",
+                     read_back[0], read_back[1], read_back[2], read_back[3], when, held[0], held[1], held[2],
+                     held[3], asked[0], asked[1], asked[2], asked[3]));
+    else if (!is_held && !is_asked)
+      fail($sformatf("STAT registers %04h %04h %04h %04h after %s, not the last snapshot %04h %04h %04h %04h or the one asked for %04h %04h %04h %04h",
+                     read_back[0], read_back[1], read_back[2], read_back[3], when, held[0], held[1], held[2],
+                     held[3], asked[0], asked[1], asked[2], asked[3]));
     last_snapshot = read_back;
     snapshot_known = 1;
   endtask
 
   task automatic test_reset_core();
     logic [15:0] value;
+    real snapshot_offsets [14];
+    int snapshot_outcomes [3];
     int rate_before;
     int rate_after;
     int probe_part;
@@ -1752,8 +1841,14 @@
     settle_threshold(40);
     ring_read_check(REG_THRESH_LO, ring_lo, "THRESH_LO after core resets in its writes");
     check_status();
-    for (int offset = 0; offset < 8; offset++)
-      core_reset_in_snapshot(offset);
+    // Snapshots, the reset from three ring cycles ahead of the header to
+    // seven after it
+    snapshot_offsets = '{-3.0, -2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0};
+    snapshot_outcomes = '{0, 0, 0};
+    foreach (snapshot_offsets[round])
+      core_reset_in_snapshot(round, snapshot_offsets[round], snapshot_outcomes);
+    $display("snapshot in reset: %0d core resets around a SNAPSHOT write, STAT kept the last snapshot %0d times, the one asked for %0d times and the emptied core's %0d times",
+             $size(snapshot_offsets), snapshot_outcomes[0], snapshot_outcomes[1], snapshot_outcomes[2]);
     check_status();
 
     // Long core reset: the ring serves its own registers, refuses the core's
@@ -1791,6 +1886,160 @@
       fail($sformatf("ID reads %04h", value));
   endtask
 
+  // First requests after a core reset: a header and a receive of different
+  // keys in every matcher, then a receive for each header and a header for
+  // each receive. The completions are judged here rather than by the
+  // monitor, because an injected entry leaves the model behind the design
+  // and the rest would only repeat that.
+  task automatic injection_probe(string what, output int bad_prq, output int bad_umq);
+    logic [11:0] single_context [$];
+    key_t messages [8];
+    key_t receives [8];
+    int differ;
+    int missing;
+    recorded_cpl.delete();
+    recorded_due.delete();
+    completion_record = 1;
+    for (int part = 0; part < 8; part++) begin
+      single_context.delete();
+      single_context.push_back(context_of_partition(part));
+      messages[part] = fresh_key(part, single_context);
+      receives[part] = fresh_key(part, single_context);
+      nh_queue.push_back(header_word(messages[part].ctx, messages[part].source, messages[part].tag, random_word()));
+      hp_queue.push_back(receive_word(receives[part].ctx, receives[part].source, receives[part].tag, 0, 0,
+                                      random_word()));
+    end
+    wait_requests();
+    for (int part = 0; part < 8; part++) begin
+      nh_queue.push_back(header_word(receives[part].ctx, receives[part].source, receives[part].tag, random_word()));
+      hp_queue.push_back(receive_word(messages[part].ctx, messages[part].source, messages[part].tag, 0, 0,
+                                      random_word()));
+    end
+    wait_requests();
+    completion_record = 0;
+
+    bad_prq = 0;
+    bad_umq = 0;
+    differ = 0;
+    foreach (recorded_cpl[index]) begin
+      if (recorded_cpl[index][61:60] === KIND_PARITY_ERROR && recorded_cpl[index][62])
+        bad_umq++;
+      else if (recorded_cpl[index][61:60] === KIND_PARITY_ERROR)
+        bad_prq++;
+      else if (recorded_cpl[index] !== recorded_due[index])
+        differ++;
+    end
+    missing = 0;
+    for (int part = 0; part < 8; part++) begin
+      missing += expected_cpl[part].size();
+      expected_cpl[part].delete();
+    end
+    if (bad_prq + bad_umq == 0 && differ + missing != 0)
+      fail($sformatf("%s: %0d completions after the reset differ from the model and %0d due did not come",
+                     what, differ, missing));
+  endtask
+
+  // Requests all taken, and their completions out
+  task automatic wait_requests();
+    while (nh_queue.size() + hp_queue.size() + nh_valid + hp_valid != 0)
+      @(negedge clk);
+    repeat (settle_cycles + HIT_LATENCY_CYCLES) @(negedge clk);
+  endtask
+
+  // An INJECT write with a core reset near it, then the probe. A message
+  // taken before the node sees the reset must not act after it.
+  task automatic inject_near_reset(logic [15:0] command, realtime delay, string what, output bit taken,
+                                   output bit injected);
+    int bad_prq;
+    int bad_umq;
+    core_reset_near_write(REG_INJECT, command, delay, what, taken);
+    injection_probe(what, bad_prq, bad_umq);
+    injected = bad_prq + bad_umq != 0;
+    if (injected)
+      fail($sformatf("%s, %s: %0d PRQ and %0d UMQ entries stored after the reset came back as parity errors, expected none",
+                     what, probe_outcome(taken), bad_prq, bad_umq));
+  endtask
+
+  // INJECT writes around core resets of the minimum length. The first sweep
+  // moves rst_n in half ring cycles from three and a half before the
+  // header to three and a half after it, for both lists and each alone.
+  // The second moves it in clk cycles across the landing of the message, so
+  // that the reset also clears the core's acknowledge before the ring has
+  // sampled it.
+  task automatic test_reset_inject();
+    localparam int  HALF_CYCLES = 7;
+    localparam real LANDING_FIRST_NS = 16.0;
+    localparam int  LANDING_STEPS = 18;
+    logic [15:0] commands [3];
+    string taken_at;
+    string refused_at;
+    string what;
+    realtime delay;
+    bit taken;
+    bit injected;
+    int resets;
+    int taken_count;
+    int injected_count;
+    int landing_injected;
+    make_pools(8, 6, 3);
+    set_pressure(0, 0);
+
+    // Half ring cycles around the header
+    commands = '{16'h0003, 16'h0001, 16'h0002};
+    resets = 0;
+    taken_count = 0;
+    injected_count = 0;
+    foreach (commands[index]) begin
+      taken_at = "";
+      refused_at = "";
+      for (int half = -HALF_CYCLES; half <= HALF_CYCLES; half++) begin
+        delay = half * RING_PERIOD_NS / 2.0;
+        what = $sformatf("INJECT around reset: INJECT %04h with rst_n %s after the header", commands[index],
+                         ring_offset(half / 2.0));
+        inject_near_reset(commands[index], delay, what, taken, injected);
+        resets++;
+        taken_count += taken;
+        injected_count += injected;
+        if (taken)
+          taken_at = {taken_at, $sformatf(" %0.1f", half / 2.0)};
+        else
+          refused_at = {refused_at, $sformatf(" %0.1f", half / 2.0)};
+        if (!taken && half >= 0)
+          fail({what, ": refused, although the header reached the node before the core reset could be seen"});
+        if (taken && half <= -6)
+          fail({what, ": taken, although the header reached the node three ring cycles into the reset"});
+      end
+      $display("INJECT around reset: INJECT %04h taken with rst_n at%s and refused at%s ring cycles after the header",
+               commands[index], taken_at, refused_at);
+    end
+    $display("INJECT around reset: %0d core resets, %0d writes taken, %0d refused, %0d with an injection after the reset",
+             resets, taken_count, resets - taken_count, injected_count);
+
+    // Clock cycles across the landing
+    resets = 0;
+    taken_count = 0;
+    landing_injected = 0;
+    for (int step = 0; step < LANDING_STEPS; step++) begin
+      delay = LANDING_FIRST_NS + step * period_ns;
+      what = $sformatf("INJECT landing in reset: INJECT 0003 with rst_n %0d clk cycles from %0.1f ns after the header",
+                       step, LANDING_FIRST_NS);
+      inject_near_reset(16'h0003, delay, what, taken, injected);
+      resets++;
+      taken_count += taken;
+      landing_injected += injected;
+      if (!taken)
+        fail({what, ": refused, although the header reached the node before the core reset could be seen"});
+    end
+    $display("INJECT landing in reset: %0d core resets in clk steps from %0.1f ns after the header, %0d writes taken, %0d with an injection after the reset",
+             resets, LANDING_FIRST_NS, taken_count, landing_injected);
+
+    // A design that armed an injection keeps entries that the models lack
+    if (injected_count + landing_injected != 0) begin
+      core_reset_with_first_send(CORE_RESET_CYCLES, 0);
+      drain();
+    end
+  endtask
+
   // Ring reset alone, with a frame in its first cycle afterwards
   task automatic ring_reset_first_frame(logic [15:0] first_value);
     bit returned;
@@ -3029,6 +3278,7 @@
       "threshold_edge": test_threshold_edge();
       "zero_length":    test_zero_length();
       "revision":       test_revision();
+      "reset_inject":   test_reset_inject();
       "parity":         test_parity();
       "overflow":       test_overflow();
       "drain":          test_drain();
@@ -3114,6 +3364,7 @@
     sharp_before_ack = 0;
     edge_record = 0;
     landing_record = 0;
+    completion_record = 0;
     sends_before_ack = 0;
     sends_after_landing = 0;
     headers_enabled = 1;
