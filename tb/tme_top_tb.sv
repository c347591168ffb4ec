// Self-checking testbench of tme_top against the reference model
`timescale 1ns/1ps

module tme_top_tb;

  import tme_ref_pkg::*;

  // Ring node and register map
  localparam logic [5:0]  NODE_ID           = 6'h01;
  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_THRESH_LO     = 8'h01;
  localparam logic [7:0]  REG_THRESH_HI     = 8'h02;
  localparam logic [7:0]  REG_INJECT        = 8'h03;
  localparam logic [7:0]  REG_SNAPSHOT      = 8'h04;
  localparam logic [7:0]  REG_STAT_OVERFLOW = 8'h08;
  localparam logic [7:0]  REG_STAT_PARITY   = 8'h09;
  localparam logic [7:0]  REG_STAT_PRQ_OCC  = 8'h0A;
  localparam logic [7:0]  REG_STAT_UMQ_OCC  = 8'h0B;
  localparam logic [7:0]  REG_UNKNOWN       = 8'h06;
  localparam logic [15:0] ID_VALUE          = 16'h544D;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0000_1000;

  // Reset lengths and ring timeout
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_TIMEOUT      = 64;
  localparam real RING_PERIOD_NS   = 10.0;

  // A walk of a full list takes about 256 cycles and a compaction about two
  // per occupied row
  localparam int STATUS_SETTLE_CYCLES = 800;

  // First-row hit, from the transfer at nh or hp to the transfer at cpl,
  // with every stage of the specification's pipeline table and no contention
  localparam int HIT_LATENCY_CYCLES = 9;

  // Edges counted from the first edge that sees a reset input change. The
  // synchronizer takes two, so the third edge is the first that resets (or
  // runs) the logic. A completion or send header may still leave at the
  // fourth. The core cannot raise ready before the configuration has
  // crossed to the ring and back, which takes more than a ring period.
  localparam int CORE_ENTRY_EDGES = 3;
  localparam int CORE_QUIET_EDGES = 8;
  localparam int RING_RESET_EDGE  = 3;

  // Clocks, resets and ports
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         nh_valid;
  logic         nh_ready;
  logic [127:0] nh_data;
  logic         hp_valid;
  logic         hp_ready;
  logic [127:0] hp_data;
  logic         sh_valid;
  logic         sh_ready;
  logic [127:0] sh_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  real period_ns;
  real ring_phase_ns;
  string test_name;

  tme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .nh_valid       (nh_valid),
    .nh_ready       (nh_ready),
    .nh_data        (nh_data),
    .hp_valid       (hp_valid),
    .hp_ready       (hp_ready),
    .hp_data        (hp_data),
    .sh_valid       (sh_valid),
    .sh_ready       (sh_ready),
    .sh_data        (sh_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Core clock from +period_ns
  initial begin
    clk = 0;
    period_ns = 1.1428;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock, 10 ns, with a start phase taken from the seed so that the
  // two clocks meet at a different offset in every run
  initial begin
    int phase_seed;
    ring_clk = 0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = 0.5 + real'((phase_seed * 7919) % 4000) / 1000.0;
    #(ring_phase_ns);
    forever #5 ring_clk = ~ring_clk;
  end

  // Random numbers, own generator so that runs repeat on any simulator
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Last status snapshot read back, while no other snapshot can have landed
  logic [15:0] last_snapshot [4];
  bit          snapshot_known;

  // Failure reporting
  int    settle_cycles;
  int    trace_partition;
  int    error_count;
  int    max_errors;
  longint cycle;

  function automatic void fail(string why);
    error_count++;
    $display("ERROR at %0.3f ns, clk cycle %0d, run %s: %s", $realtime, cycle, test_name, why);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s", why);
      $finish;
    end
  endfunction

  function automatic string describe(logic [127:0] word);
    return $sformatf("%032h (tag %08h source %04h context %03h kind %0d list %0d buffer %08h message %08h)",
                     word, word[31:0], word[47:32], word[59:48], word[61:60], word[62],
                     word[95:64], word[127:96]);
  endfunction

  // Request words; reserved fields carry random bits, which the design ignores
  function automatic logic [11:0] context_of_partition(int part);
    logic [11:0] ctx;
    ctx = 12'(random_word());
    ctx[2:0] = 3'(part) ^ ctx[5:3] ^ ctx[8:6] ^ ctx[11:9];
    return ctx;
  endfunction

  function automatic logic [127:0] header_word(logic [11:0] ctx, logic [15:0] source,
                                               logic [31:0] tag, logic [31:0] message);
    logic [127:0] word;
    word = random_wide();
    word[31:0] = tag;
    word[47:32] = source;
    word[59:48] = ctx;
    word[95:64] = message;
    return word;
  endfunction

  function automatic logic [127:0] receive_word(logic [11:0] ctx, logic [15:0] source,
                                                logic [31:0] tag, bit any_source, bit any_tag,
                                                logic [31:0] buffer);
    logic [127:0] word;
    word = random_wide();
    word[31:0] = tag;
    word[47:32] = source;
    word[59:48] = ctx;
    word[60] = any_source;
    word[61] = any_tag;
    word[63] = 1'b0;
    word[95:64] = buffer;
    return word;
  endfunction

  function automatic logic [127:0] send_word(logic [11:0] ctx, logic [31:0] length);
    logic [127:0] word;
    word = random_wide();
    word[63] = 1'b1;
    word[59:48] = ctx;
    word[127:96] = length;
    return word;
  endfunction

  // Reference models, one per partition
  tme_ref_matcher model [8];

  // Expected completions per partition, and sends in acceptance order
  logic [127:0] expected_cpl [8][$];

  typedef struct {
    logic [127:0] post;
    logic [31:0]  threshold;
    int           window;
    realtime      accepted;
  } expected_send_t;

  expected_send_t expected_sh [$];

  // Threshold tracking. While a change is on its way to the core, a send
  // may see any value of the window, but only in the order of the window.
  class threshold_window;
    logic [31:0]  values [$];
    int           position;
    realtime      accepted [$];
    logic [127:0] posts [$];
    logic [127:0] observed [$];
  endclass

  threshold_window windows [$];
  int              open_window;
  logic [31:0]     thr_core;
  logic [15:0]     ring_lo;
  logic [15:0]     ring_hi;
  logic [31:0]     length_hints [$];

  function automatic logic [31:0] ring_threshold();
    return {ring_hi, ring_lo};
  endfunction

  // Core-side phase, seen from the rst_n pin
  typedef enum int {CORE_RUN, CORE_ENTER, CORE_HELD} core_phase_t;

  core_phase_t core_phase;
  int          core_edges;
  logic        rst_n_seen;

  function automatic void threshold_change(logic [31:0] value);
    threshold_window window;
    length_hints.push_back(value);
    if (core_phase != CORE_RUN)
      return;
    if (open_window < 0) begin
      window = new;
      window.values.push_back(thr_core);
      window.position = 0;
      windows.push_back(window);
      open_window = windows.size() - 1;
    end
    if (windows[open_window].values[$] != value)
      windows[open_window].values.push_back(value);
  endfunction

  // A frame that came back without acknowledge changed nothing
  function automatic void threshold_abandon(logic [31:0] value);
    threshold_window window;
    if (open_window < 0)
      return;
    window = windows[open_window];
    if (window.values.size() > 1 && window.values[$] == value) begin
      if (window.position == window.values.size() - 1)
        fail($sformatf("threshold %08h used although its frame was not acknowledged", value));
      else
        void'(window.values.pop_back());
    end
  endfunction

  function automatic void threshold_settled();
    if (open_window >= 0 && windows[open_window].values[$] != ring_threshold())
      windows[open_window].values.push_back(ring_threshold());
    open_window = -1;
    thr_core = ring_threshold();
  endfunction

  // A write acknowledged at ring edge A has landed by A plus three ring
  // periods. Sends accepted after that must use the new value, and with
  // nothing held back, sends accepted before A the old one.
  bit sharp_before_ack;
  int sends_before_ack;
  int sends_after_landing;

  function automatic void threshold_landed(realtime ack_time, realtime land_time);
    threshold_window window;
    logic [31:0] old_value;
    logic [31:0] new_value;
    if (open_window < 0)
      return;
    window = windows[open_window];
    if (window.values.size() != 2)
      return;
    old_value = window.values[0];
    new_value = window.values[1];
    foreach (window.accepted[index]) begin
      if (window.accepted[index] > land_time)
        sends_after_landing++;
      if (sharp_before_ack && window.accepted[index] < ack_time)
        sends_before_ack++;
      if (window.accepted[index] > land_time && window.observed[index] !== send_header(window.posts[index], new_value))
        fail($sformatf("send accepted at %0.3f ns, after the threshold %08h landed at %0.3f ns, gave %032h",
                       window.accepted[index], new_value, land_time, window.observed[index]));
      if (sharp_before_ack && window.accepted[index] < ack_time
          && window.observed[index] !== send_header(window.posts[index], old_value))
        fail($sformatf("send accepted at %0.3f ns, before the acknowledge at %0.3f ns, gave %032h, not of threshold %08h",
                       window.accepted[index], ack_time, window.observed[index], old_value));
    end
    foreach (expected_sh[index]) begin
      if (expected_sh[index].window == open_window) begin
        if (expected_sh[index].accepted > land_time) begin
          sends_after_landing++;
          expected_sh[index].window = -1;
          expected_sh[index].threshold = new_value;
        end else if (sharp_before_ack && expected_sh[index].accepted < ack_time) begin
          sends_before_ack++;
          expected_sh[index].window = -1;
          expected_sh[index].threshold = old_value;
        end
      end
    end
    open_window = -1;
    thr_core = new_value;
  endfunction

  // The ring register changed while the core waits for its configuration
  function automatic void ring_value_changed();
    if (core_phase != CORE_RUN)
      thr_core = ring_threshold();
  endfunction

  // Statistics of the monitor
  longint headers_accepted;
  longint posts_accepted;
  longint completions_taken;
  longint sends_taken;
  longint last_completion_cycle;
  longint first_completion_cycle;
  bit     probe_active;
  longint probe_header_cycle;
  int     probe_latency;
  bit     first_post_pending;
  logic [127:0] first_post_word;
  int     burst_partition;
  longint burst_accepted [$];
  longint burst_completed [$];

  // Output hold tracking
  logic         cpl_hold;
  logic [127:0] cpl_hold_data;
  logic         sh_hold;
  logic [127:0] sh_hold_data;

  function automatic void clear_core_state();
    for (int part = 0; part < 8; part++) begin
      model[part].reset();
      expected_cpl[part].delete();
    end
    expected_sh.delete();
    open_window = -1;
    thr_core = ring_threshold();
    cpl_hold = 0;
    sh_hold = 0;
    first_post_pending = 1;
  endfunction

  // An overflow completion hands the refused request's own descriptor back
  // (interface specification, completion contents per kind): a header's
  // message descriptor in [127:96], a post's buffer in [95:64]. The two
  // fields are set here from that table.
  function automatic logic [127:0] overflow_fields(logic [127:0] completion, logic [127:0] request,
                                                   bit is_header);
    if (completion[61:60] != 2'd2)
      return completion;
    completion[95:64] = is_header ? 32'h0 : request[95:64];
    completion[127:96] = is_header ? request[95:64] : 32'h0;
    return completion;
  endfunction

  function automatic void accept_header(logic [127:0] word);
    logic [127:0] produced [$];
    int part;
    part = int'(partition_of(word[59:48]));
    if (part == trace_partition)
      $display("trace cycle %0d: header accepted %032h", cycle, word);
    model[part].header(word, produced);
    foreach (produced[index])
      expected_cpl[part].push_back(overflow_fields(produced[index], word, 1));
    headers_accepted++;
    if (probe_active)
      probe_header_cycle = cycle;
    if (part == burst_partition)
      burst_accepted.push_back(cycle);
  endfunction

  function automatic void accept_post(logic [127:0] word);
    logic [127:0] produced [$];
    expected_send_t send;
    int part;
    posts_accepted++;
    if (first_post_pending) begin
      first_post_pending = 0;
      first_post_word = word;
    end
    if (word[63]) begin
      send.post = word;
      send.threshold = thr_core;
      send.window = open_window;
      send.accepted = $realtime;
      expected_sh.push_back(send);
    end else begin
      part = int'(partition_of(word[59:48]));
      if (part == trace_partition)
        $display("trace cycle %0d: receive accepted %032h", cycle, word);
      model[part].post(word, produced);
      foreach (produced[index])
        expected_cpl[part].push_back(overflow_fields(produced[index], word, 0));
      if (probe_active)
        probe_header_cycle = cycle;
    end
  endfunction

  function automatic void check_completion(logic [127:0] word);
    int part;
    logic [127:0] expected;
    part = int'(partition_of(word[59:48]));
    if (part == trace_partition)
      $display("trace cycle %0d: completion %s", cycle, describe(word));
    completions_taken++;
    if (first_completion_cycle < 0)
      first_completion_cycle = cycle;
    last_completion_cycle = cycle;
    if (probe_active)
      probe_latency = int'(cycle - probe_header_cycle);
    if (part == burst_partition)
      burst_completed.push_back(cycle);
    if (expected_cpl[part].size() == 0) begin
      fail($sformatf("completion with nothing due in partition %0d: %s", part, describe(word)));
      return;
    end
    expected = expected_cpl[part].pop_front();
    if (word !== expected)
      fail($sformatf("completion mismatch in partition %0d: got %s, expected %s",
                     part, describe(word), describe(expected)));
  endfunction

  function automatic void check_send(logic [127:0] word);
    expected_send_t send;
    threshold_window window;
    logic [127:0] expected;
    bit found;
    sends_taken++;
    if (expected_sh.size() == 0) begin
      fail($sformatf("send header with no send accepted: %032h", word));
      return;
    end
    send = expected_sh.pop_front();
    if (send.window < 0) begin
      expected = send_header(send.post, send.threshold);
      if (word !== expected)
        fail($sformatf("send header mismatch: got %032h, expected %032h (threshold %08h, length %08h)",
                       word, expected, send.threshold, send.post[127:96]));
      return;
    end
    window = windows[send.window];
    window.accepted.push_back(send.accepted);
    window.posts.push_back(send.post);
    window.observed.push_back(word);
    found = 0;
    for (int index = window.position; index < window.values.size(); index++) begin
      if (send_header(send.post, window.values[index]) === word) begin
        window.position = index;
        found = 1;
        break;
      end
    end
    if (!found) begin
      string values;
      values = "";
      foreach (window.values[index])
        values = {values, $sformatf(" %08h", window.values[index])};
      fail($sformatf("send header %032h (length %08h) fits no threshold from position %0d of the sequence%s",
                     word, send.post[127:96], window.position, values));
    end
  endfunction

  // Core monitor: transfers happen on the rising edge, and every value read
  // here is the one from before the edge
  bit nh_taken;
  bit hp_taken;

  always @(posedge clk) begin
    bit header_taken;
    bit post_taken;
    bit completion_taken;
    bit send_taken;
    cycle++;
    header_taken = nh_valid && nh_ready;
    post_taken = hp_valid && hp_ready;
    completion_taken = cpl_valid && cpl_ready;
    send_taken = sh_valid && sh_ready;
    if (header_taken)
      nh_taken = 1;
    if (post_taken)
      hp_taken = 1;

    if (rst_n !== rst_n_seen) begin
      core_edges = 0;
      rst_n_seen = rst_n;
    end
    core_edges++;
    if (!rst_n && core_phase == CORE_RUN)
      core_phase = CORE_ENTER;
    if (core_phase == CORE_ENTER && !rst_n && core_edges > CORE_ENTRY_EDGES) begin
      clear_core_state();
      core_phase = CORE_HELD;
    end

    case (core_phase)
      CORE_RUN: begin
        if (cpl_hold && (!cpl_valid || cpl_data !== cpl_hold_data))
          fail($sformatf("cpl output changed before it was taken: was %032h, now valid %0d data %032h",
                         cpl_hold_data, cpl_valid, cpl_data));
        if (sh_hold && (!sh_valid || sh_data !== sh_hold_data))
          fail($sformatf("sh output changed before it was taken: was %032h, now valid %0d data %032h",
                         sh_hold_data, sh_valid, sh_data));
        if (header_taken)
          accept_header(nh_data);
        if (post_taken)
          accept_post(hp_data);
        if (completion_taken)
          check_completion(cpl_data);
        if (send_taken)
          check_send(sh_data);
        cpl_hold = cpl_valid && !cpl_ready;
        cpl_hold_data = cpl_data;
        sh_hold = sh_valid && !sh_ready;
        sh_hold_data = sh_data;
      end
      CORE_HELD: begin
        if (nh_ready || hp_ready)
          fail($sformatf("ready high during core reset (nh %0d, hp %0d), %0d edges after rst_n %s",
                         nh_ready, hp_ready, core_edges, rst_n ? "rose" : "fell"));
        if ((cpl_valid || sh_valid) && (rst_n || core_edges > CORE_ENTRY_EDGES + 1))
          fail($sformatf("output valid during core reset (cpl %0d, sh %0d)", cpl_valid, sh_valid));
        if (rst_n && core_edges >= CORE_QUIET_EDGES)
          core_phase = CORE_RUN;
      end
      default: begin
      end
    endcase
  end

  // Drivers, on the falling edge so that nothing races the design's edge
  logic [127:0] nh_queue [$];
  logic [127:0] hp_queue [$];
  int nh_gap_percent;
  int hp_gap_percent;
  int cpl_stall_percent;
  int sh_stall_percent;
  bit cpl_block;
  bit sh_block;
  bit drivers_enabled;
  bit flush_drivers;
  int nh_bubble_after;

  always @(negedge clk) begin
    if (flush_drivers) begin
      nh_queue.delete();
      hp_queue.delete();
      nh_valid = 0;
      hp_valid = 0;
      flush_drivers = 0;
    end
    if (!nh_valid || nh_taken) begin
      if (nh_bubble_after == 0) begin
        nh_bubble_after = -1;
        nh_valid = 0;
        nh_data = random_wide();
      end else if (drivers_enabled && nh_queue.size() != 0 && !chance(nh_gap_percent)) begin
        nh_valid = 1;
        nh_data = nh_queue.pop_front();
        if (nh_bubble_after > 0)
          nh_bubble_after--;
      end else begin
        nh_valid = 0;
        nh_data = random_wide();
      end
    end
    if (!hp_valid || hp_taken) begin
      if (drivers_enabled && hp_queue.size() != 0 && !chance(hp_gap_percent)) begin
        hp_valid = 1;
        hp_data = hp_queue.pop_front();
      end else begin
        hp_valid = 0;
        hp_data = random_wide();
      end
    end
    nh_taken = 0;
    hp_taken = 0;
    cpl_ready = !cpl_block && !chance(cpl_stall_percent);
    sh_ready = !sh_block && !chance(sh_stall_percent);
  end

  // Ring monitor. The node answers a beat captured at one edge on ring_out
  // after that edge, so each edge checks ring_out against the beat captured
  // at the edge before. A beat captured while the node is in reset, or
  // after a reset before the node has seen an idle cycle, must be dropped.
  int unsigned ring_in_frame;
  int unsigned ring_frame_count;
  realtime     ring_task_time;

  logic        ring_cap_valid;
  logic [15:0] ring_cap_data;
  int          ring_cap_beat;
  int unsigned ring_cap_frame;
  logic [15:0] ring_cap_header;
  bit          ring_cap_dropped;
  bit          ring_frame_dropped;
  logic [15:0] ring_back_header;
  bit          ring_back_header_seen;
  realtime     ring_back_header_time;
  int unsigned ring_done_frame;
  logic [15:0] ring_done_header;
  logic [15:0] ring_done_data;
  realtime     ring_done_ack_time;
  int          ring_edges;
  logic        ring_rst_seen;
  bit          ring_armed;
  bit          ring_synced;
  realtime     ring_last_edge_time;

  function automatic void ring_check(logic out_valid, logic [15:0] out_data);
    bit for_node;
    bit is_read;
    bit normal_ok;
    string beat_text;
    beat_text = $sformatf("beat %0d of frame %0d (sent %04h%s), returned valid %0d data %04h",
                          ring_cap_beat, ring_cap_frame, ring_cap_data,
                          ring_cap_beat == 1 ? $sformatf(" after header %04h", ring_cap_header) : "",
                          out_valid, out_data);
    if (out_valid && !ring_cap_valid) begin
      fail($sformatf("ring beat %04h out with no beat in", out_data));
      return;
    end
    if (!ring_cap_valid)
      return;
    if (ring_cap_dropped) begin
      if (out_valid)
        fail($sformatf("ring beat forwarded while the node is in reset or not yet synchronized: %s",
                       beat_text));
      return;
    end
    if (!out_valid) begin
      fail($sformatf("ring beat lost: %s", beat_text));
      return;
    end

    // Forwarding rules
    for_node = ring_cap_header[13:8] == NODE_ID;
    is_read = !ring_cap_header[15];
    normal_ok = 1;
    if (ring_cap_beat == 0) begin
      ring_back_header = out_data;
      ring_back_header_seen = 1;
      ring_back_header_time = ring_last_edge_time;
      if (!for_node)
        normal_ok = out_data === ring_cap_data;
      else
        normal_ok = ((out_data ^ ring_cap_data) & 16'hBFFF) == 0
                    && (!ring_cap_data[14] || out_data[14]);
    end else begin
      if (!for_node)
        normal_ok = out_data === ring_cap_data;
      else if (ring_back_header_seen && !ring_back_header[14])
        normal_ok = out_data === ring_cap_data;
      else if (ring_back_header_seen && !is_read && !ring_cap_header[14])
        normal_ok = out_data === ring_cap_data;
      if (ring_back_header_seen) begin
        ring_done_frame = ring_cap_frame;
        ring_done_header = ring_back_header;
        ring_done_data = out_data;
        ring_done_ack_time = ring_back_header_time;
      end
    end
    if (!normal_ok)
      fail($sformatf("ring frame altered against the forwarding rules: %s", beat_text));
  endfunction

  always @(posedge ring_clk) begin
    logic out_valid;
    logic [15:0] out_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    if (ring_rst_n !== ring_rst_seen) begin
      ring_edges = 0;
      ring_rst_seen = ring_rst_n;
    end
    ring_edges++;

    if (ring_armed)
      ring_check(out_valid, out_data);
    else if (!ring_rst_n && ring_edges >= RING_RESET_EDGE)
      ring_armed = 1;

    // Node state for the beat captured at this edge
    if (ring_in_valid && !ring_cap_valid) begin
      ring_cap_beat = 0;
      ring_cap_header = ring_in_data;
      ring_back_header_seen = 0;
    end else if (ring_in_valid) begin
      ring_cap_beat = 1;
    end
    if (!ring_rst_n) begin
      snapshot_known = 0;
      if (ring_edges >= RING_RESET_EDGE)
        ring_synced = 0;
    end else if (!ring_synced && ring_edges >= RING_RESET_EDGE && !ring_in_valid) begin
      ring_synced = 1;
    end
    if (ring_cap_beat == 0 || !ring_in_valid)
      ring_frame_dropped = !ring_synced;
    ring_cap_dropped = ring_frame_dropped || !ring_synced;
    ring_cap_valid = ring_in_valid;
    ring_cap_data = ring_in_data;
    ring_cap_frame = ring_in_frame;
    ring_last_edge_time = $realtime;
  end

  // Ring master: one attempt is a header and a data beat followed by idle.
  // It waits for the frame to come back, at most RING_TIMEOUT cycles.
  task automatic ring_drive(input logic [15:0] header, input logic [15:0] data,
                            output bit returned, output logic [15:0] back_header,
                            output logic [15:0] back_data);
    int unsigned frame;
    if ($realtime != ring_task_time || ring_in_valid)
      @(negedge ring_clk);
    ring_frame_count++;
    frame = ring_frame_count;
    if (header[15] && header[13:0] == {NODE_ID, REG_SNAPSHOT})
      snapshot_known = 0;
    ring_in_frame = frame;
    ring_in_valid = 1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(random_word());
    for (int waited = 2; waited < RING_TIMEOUT && ring_done_frame != frame; waited++)
      @(negedge ring_clk);
    returned = ring_done_frame == frame;
    back_header = ring_done_header;
    back_data = ring_done_data;
    ring_task_time = $realtime;
  endtask

  function automatic logic [15:0] ring_header(bit write, logic [7:0] address);
    return {write, 1'b0, NODE_ID, address};
  endfunction

  // Access with retries until the node acknowledges
  task automatic ring_serve_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                                   output logic [15:0] read_value, input int max_attempts);
    bit returned;
    bit taken;
    logic [15:0] back_header;
    logic [15:0] back_data;
    logic [31:0] new_threshold;
    bit threshold_write;
    realtime land_time;
    threshold_write = write && (address == REG_THRESH_LO || address == REG_THRESH_HI);
    new_threshold = address == REG_THRESH_LO ? {ring_hi, value} : {value, ring_lo};
    taken = 0;
    for (int attempt = 0; attempt < max_attempts && !taken; attempt++) begin
      if (threshold_write)
        threshold_change(new_threshold);
      ring_drive(ring_header(write, address), write ? value : 16'(random_word()),
                 returned, back_header, back_data);
      taken = returned && back_header[14];
      if (returned && !taken && threshold_write)
        threshold_abandon(new_threshold);
    end
    if (!taken) begin
      fail($sformatf("ring %s of register %02h not acknowledged in %0d attempts",
                     write ? "write" : "read", address, max_attempts));
      read_value = 16'hxxxx;
      return;
    end
    read_value = back_data;
    if (threshold_write) begin
      if (address == REG_THRESH_LO)
        ring_lo = value;
      else
        ring_hi = value;
      ring_value_changed();
      land_time = ring_done_ack_time + 3 * RING_PERIOD_NS;
      while ($realtime <= land_time)
        @(negedge clk);
      repeat (20) @(negedge clk);
      threshold_landed(ring_done_ack_time, land_time);
    end
  endtask

  // The master runs as one process, and the tests hand it requests, so that
  // its code exists once rather than at every call
  bit          ring_request;
  bit          ring_request_single;
  bit          ring_request_write;
  logic [7:0]  ring_request_address;
  logic [15:0] ring_request_header;
  logic [15:0] ring_request_data;
  int          ring_request_attempts;
  bit          ring_reply_returned;
  logic [15:0] ring_reply_header;
  logic [15:0] ring_reply_data;

  initial begin
    ring_request = 0;
    forever begin
      wait (ring_request);
      if (ring_request_single)
        ring_drive(ring_request_header, ring_request_data, ring_reply_returned, ring_reply_header,
                   ring_reply_data);
      else
        ring_serve_access(ring_request_write, ring_request_address, ring_request_data,
                          ring_reply_data, ring_request_attempts);
      ring_request = 0;
    end
  end

  task automatic ring_attempt(input logic [15:0] header, input logic [15:0] data,
                              output bit returned, output logic [15:0] back_header,
                              output logic [15:0] back_data);
    ring_request_single = 1;
    ring_request_header = header;
    ring_request_data = data;
    ring_request = 1;
    wait (!ring_request);
    returned = ring_reply_returned;
    back_header = ring_reply_header;
    back_data = ring_reply_data;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] value,
                             output logic [15:0] read_value, input int max_attempts = 24);
    ring_request_single = 0;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = value;
    ring_request_attempts = max_attempts;
    ring_request = 1;
    wait (!ring_request);
    read_value = ring_reply_data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    ring_access(1, address, value, ignored);
  endtask

  task automatic ring_read_check(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_access(0, address, 16'h0000, value);
    if (value !== expected)
      fail($sformatf("ring read of %s (register %02h): got %04h, expected %04h", what, address, value, expected));
  endtask

  // One attempt whose outcome is known in advance
  task automatic ring_expect(input bit write, input logic [7:0] address, input logic [15:0] value,
                             input int expect_taken, input string what);
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    logic [15:0] sent;
    sent = write ? value : 16'(random_word());
    ring_attempt(ring_header(write, address), sent, returned, back_header, back_data);
    if (!returned)
      fail($sformatf("%s: frame did not come back", what));
    else if (expect_taken < 2 && back_header[14] != expect_taken[0])
      fail($sformatf("%s: acknowledge %0d, expected %0d", what, back_header[14], expect_taken));
    else if (back_header[14] && !write && back_data !== value)
      fail($sformatf("%s: read %04h, expected %04h", what, back_data, value));
    else if (!back_header[14] && back_data !== sent)
      fail($sformatf("%s: data %04h of a frame not taken differs from %04h as sent", what, back_data, sent));
  endtask

  // Ring reset; frames cut by it are the master's to retry
  task automatic ring_reset_pulse(int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_lo = THRESHOLD_RESET[15:0];
    ring_hi = THRESHOLD_RESET[31:16];
    snapshot_known = 0;
    threshold_change(THRESHOLD_RESET);
    ring_value_changed();
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_task_time = $realtime;
  endtask

  // A later core-bound write is taken only when the channel is idle, so its
  // acknowledge shows that every earlier message has landed
  task automatic confirm_channel();
    snapshot_known = 0;
    ring_write(REG_SNAPSHOT, 16'(random_word()));
    repeat (20) @(negedge clk);
  endtask

  task automatic serve_settle_threshold(int ring_cycles);
    repeat (ring_cycles) @(negedge ring_clk);
    confirm_channel();
    threshold_settled();
  endtask

  task automatic serve_write_threshold(logic [31:0] value);
    if (value[15:0] != ring_lo) begin
      ring_write(REG_THRESH_LO, value[15:0]);
      serve_settle_threshold(0);
    end
    if (value[31:16] != ring_hi) begin
      ring_write(REG_THRESH_HI, value[31:16]);
      serve_settle_threshold(0);
    end
    ring_read_check(REG_THRESH_LO, ring_lo, "THRESH_LO");
    ring_read_check(REG_THRESH_HI, ring_hi, "THRESH_HI");
  endtask

  task automatic inject(bit prq, bit umq);
    ring_write(REG_INJECT, {14'h0, umq, prq});
    confirm_channel();
    for (int part = 0; part < 8; part++)
      model[part].arm_inject(prq, umq);
  endtask

  // Waiting
  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(nh_ready && hp_ready && core_phase == CORE_RUN) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("nh_ready and hp_ready did not rise after reset");
  endtask

  function automatic int outstanding();
    int count;
    count = nh_queue.size() + hp_queue.size() + expected_sh.size() + nh_valid + hp_valid;
    for (int part = 0; part < 8; part++)
      count += expected_cpl[part].size();
    return count;
  endfunction

  task automatic serve_drain(int limit);
    int waited;
    bit saved_cpl_block;
    bit saved_sh_block;
    saved_cpl_block = cpl_block;
    saved_sh_block = sh_block;
    cpl_block = 0;
    sh_block = 0;
    waited = 0;
    while (outstanding() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      for (int part = 0; part < 8; part++)
        if (expected_cpl[part].size() != 0)
          $display("  partition %0d still expects %0d completions, first %s", part,
                   expected_cpl[part].size(), describe(expected_cpl[part][0]));
      $display("  %0d sends due, %0d headers and %0d posts not taken", expected_sh.size(),
               nh_queue.size() + nh_valid, hp_queue.size() + hp_valid);
      fail("traffic did not drain");
    end
    // Requests that append without a completion settle after the last one
    repeat (settle_cycles) @(negedge clk);
    cpl_block = saved_cpl_block;
    sh_block = saved_sh_block;
  endtask

  // Status through the ring, against the models

  task automatic serve_check_status();
    logic [15:0] value;
    int overflows;
    int parities;
    int prq_sum;
    int umq_sum;
    int polls;

    // A last append may still wait behind a full-list walk and a compaction
    repeat (STATUS_SETTLE_CYCLES) @(negedge clk);
    ring_write(REG_SNAPSHOT, 16'(random_word()));
    polls = 0;
    do begin
      ring_access(0, REG_SNAPSHOT, 16'h0, value);
      polls++;
      if (value !== 16'h0000 && value !== 16'h0001)
        fail($sformatf("SNAPSHOT reads %04h, only bit 0 may be set", value));
    end while (value === 16'h0001 && polls < 40);
    if (value !== 16'h0000)
      fail("status snapshot still pending after 40 reads");
    overflows = 0;
    parities = 0;
    prq_sum = 0;
    umq_sum = 0;
    for (int part = 0; part < 8; part++) begin
      overflows += model[part].overflow_count;
      parities += model[part].parity_count;
      prq_sum += model[part].occupancy_prq();
      umq_sum += model[part].occupancy_umq();
    end
    ring_read_check(REG_STAT_OVERFLOW, 16'(overflows), "STAT_OVERFLOW");
    ring_read_check(REG_STAT_PARITY, 16'(parities), "STAT_PARITY");
    ring_read_check(REG_STAT_PRQ_OCC, 16'(prq_sum), "STAT_PRQ_OCC");
    ring_read_check(REG_STAT_UMQ_OCC, 16'(umq_sum), "STAT_UMQ_OCC");
    last_snapshot = '{16'(overflows), 16'(parities), 16'(prq_sum), 16'(umq_sum)};
    snapshot_known = 1;
  endtask

  // The STAT registers change only when a snapshot lands, so without a new
  // snapshot they read the last one whatever happened since
  task automatic check_snapshot_held(string what);
    if (!snapshot_known)
      return;
    $display("%0.3f ns: STAT registers read without a new snapshot, %s", $realtime, what);
    ring_read_check(REG_STAT_OVERFLOW, last_snapshot[0], {"STAT_OVERFLOW held ", what});
    ring_read_check(REG_STAT_PARITY, last_snapshot[1], {"STAT_PARITY held ", what});
    ring_read_check(REG_STAT_PRQ_OCC, last_snapshot[2], {"STAT_PRQ_OCC held ", what});
    ring_read_check(REG_STAT_UMQ_OCC, last_snapshot[3], {"STAT_UMQ_OCC held ", what});
  endtask

  // Service process for the longer steps, for the same reason as the ring
  // master
  typedef enum int {SERVICE_DRAIN, SERVICE_STATUS, SERVICE_THRESHOLD, SERVICE_SETTLE} service_t;

  bit          service_request;
  service_t    service_command;
  int          service_argument;
  logic [31:0] service_value;

  initial begin
    service_request = 0;
    forever begin
      wait (service_request);
      case (service_command)
        SERVICE_DRAIN:     serve_drain(service_argument);
        SERVICE_STATUS:    serve_check_status();
        SERVICE_THRESHOLD: serve_write_threshold(service_value);
        default:           serve_settle_threshold(service_argument);
      endcase
      service_request = 0;
    end
  end

  task automatic service(service_t command, int argument, logic [31:0] value);
    service_command = command;
    service_argument = argument;
    service_value = value;
    service_request = 1;
    wait (!service_request);
  endtask

  task automatic drain(int limit = 20000);
    service(SERVICE_DRAIN, limit, 0);
  endtask

  task automatic check_status();
    service(SERVICE_STATUS, 0, 0);
  endtask

  task automatic write_threshold(logic [31:0] value);
    service(SERVICE_THRESHOLD, 0, value);
  endtask

  task automatic settle_threshold(int ring_cycles = 0);
    service(SERVICE_SETTLE, ring_cycles, 0);
  endtask

  // Random traffic
  logic [11:0] context_pool [$];
  logic [31:0] tag_pool [$];
  logic [15:0] source_pool [$];
  bit          generator_running;
  bit          headers_enabled;
  int          send_percent;

  function automatic logic [31:0] pick_length();
    logic [31:0] hint;
    int choice;
    choice = random_below(10);
    if (choice < 5 && length_hints.size() != 0) begin
      hint = length_hints[random_below(length_hints.size())];
      return hint + 32'(random_below(3)) - 32'd1;
    end else if (choice < 8) begin
      return 32'(random_below(32'h2400));
    end
    return random_word();
  endfunction

  // Random traffic may keep one partition free for a rate probe
  int avoid_partition;

  function automatic void make_pools(int contexts, int tags, int sources);
    int part;
    context_pool.delete();
    tag_pool.delete();
    source_pool.delete();
    for (int index = 0; index < contexts; index++) begin
      part = index % 8;
      if (part == avoid_partition)
        part = (part + 1 + index / 8) % 8;
      if (part == avoid_partition)
        part = (part + 1) % 8;
      context_pool.push_back(context_of_partition(part));
    end
    for (int index = 0; index < tags; index++)
      tag_pool.push_back(random_word());
    for (int index = 0; index < sources; index++)
      source_pool.push_back(16'(random_word()));
  endfunction

  function automatic logic [127:0] random_header();
    return header_word(context_pool[random_below(context_pool.size())],
                       source_pool[random_below(source_pool.size())],
                       tag_pool[random_below(tag_pool.size())], random_word());
  endfunction

  function automatic logic [127:0] random_post();
    logic [11:0] ctx;
    ctx = context_pool[random_below(context_pool.size())];
    if (chance(send_percent))
      return send_word(ctx, pick_length());
    return receive_word(ctx, source_pool[random_below(source_pool.size())],
                        tag_pool[random_below(tag_pool.size())], chance(8), chance(8), random_word());
  endfunction

  task automatic random_traffic();
    while (generator_running) begin
      while (headers_enabled && nh_queue.size() < 3)
        nh_queue.push_back(random_header());
      while (hp_queue.size() < 3)
        hp_queue.push_back(random_post());
      @(negedge clk);
    end
  endtask

  task automatic start_traffic();
    generator_running = 1;
    fork
      random_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    generator_running = 0;
    @(negedge clk);
  endtask

  task automatic set_pressure(int gap, int stall);
    nh_gap_percent = gap;
    hp_gap_percent = gap;
    cpl_stall_percent = stall;
    sh_stall_percent = stall;
  endtask

  // Hold both outputs for a while so that buffers and credits fill up
  task automatic backpressure_burst(int cycles);
    cpl_block = 1;
    sh_block = 1;
    repeat (cycles) @(negedge clk);
    cpl_block = 0;
    sh_block = 0;
  endtask

  // Accepted headers plus posts over a window, in percent of two per cycle
  task automatic measure_rate(int cycles, output int percent);
    longint start_count;
    @(negedge clk);
    start_count = headers_accepted + posts_accepted;
    repeat (cycles) @(negedge clk);
    percent = int'((headers_accepted + posts_accepted - start_count) * 100 / (2 * cycles));
  endtask

  // A length that the two thresholds classify differently
  function automatic logic [31:0] length_between(logic [31:0] first, logic [31:0] second);
    if (first == second)
      return first;
    return first < second ? first + 32'd1 : second + 32'd1;
  endfunction

  // After a core reset alone the configuration lands within 16 ring cycles
  function automatic int configuration_limit();
    return int'(16.0 * RING_PERIOD_NS / period_ns) + 6;
  endfunction

  // Core reset with a send and a header waiting at the ports for the first
  // accepted cycle afterwards
  task automatic core_reset_with_first_send(int cycles, bit keep_traffic);
    logic [127:0] first_send;
    longint limit;
    longint start_cycle;
    @(negedge clk);
    rst_n = 0;
    start_cycle = cycle;
    generator_running = 0;
    wait (core_phase == CORE_HELD);
    flush_drivers = 1;
    wait (!flush_drivers);
    first_send = send_word(context_pool[0], length_between(ring_threshold(), THRESHOLD_RESET));
    hp_queue.push_back(first_send);
    nh_queue.push_back(random_header());
    while (cycle - start_cycle < cycles)
      @(negedge clk);
    rst_n = 1;
    wait_ready(configuration_limit());
    limit = cycle + 20;
    while (first_post_pending && cycle < limit)
      @(negedge clk);
    if (first_post_pending || first_post_word !== first_send)
      fail("the send waiting at hp was not the first post accepted after reset");
    if (keep_traffic)
      start_traffic();
  endtask

  // Figures
  int hit_rate_several;
  int hit_rate_single;
  int hit_latency;

  typedef struct {
    logic [11:0] ctx;
    logic [15:0] source;
    logic [31:0] tag;
  } key_t;

  int unsigned tag_counter;

  function automatic key_t fresh_key(int part, logic [11:0] contexts [$]);
    key_t key;
    key.ctx = contexts[random_below(contexts.size())];
    key.source = 16'(random_word());
    tag_counter++;
    key.tag = {tag_counter[15:0], 16'(random_word())};
    return key;
  endfunction

  // Workload: matched pairs and sends, every search resolving in the head
  // or next row, at most one completion due per cycle
  task automatic test_workload();
    logic [11:0] contexts [8][$];
    key_t stored_receive [8][$];
    key_t stored_message [8][$];
    key_t key;
    int prq_parts [4];
    int umq_parts [4];
    int turn;
    int part;
    int steady;
    int window;
    int single_part;
    logic [11:0] single_context [$];
    int latency_max;

    set_pressure(0, 0);
    for (int index = 0; index < 8; index++)
      for (int count = 0; count < 3; count++)
        contexts[index].push_back(context_of_partition(index));
    prq_parts = '{0, 3, 5, 6};
    umq_parts = '{1, 2, 4, 7};
    length_hints.push_back(thr_core);

    // Isolated first-row hits for the latency
    latency_max = 0;
    for (int index = 0; index < 16; index++) begin
      part = index % 8;
      key = fresh_key(part, contexts[part]);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      drain();
      probe_active = 1;
      probe_latency = -1;
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      drain();
      probe_active = 0;
      if (probe_latency < 0)
        fail("no completion for an isolated hit");
      if (probe_latency > latency_max)
        latency_max = probe_latency;
    end

    // The same with the message stored and the receive searching
    for (int index = 0; index < 8; index++) begin
      key = fresh_key(index, contexts[index]);
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      drain();
      probe_active = 1;
      probe_latency = -1;
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      drain();
      probe_active = 0;
      if (probe_latency < 0)
        fail("no completion for an isolated hit");
      if (probe_latency > latency_max)
        latency_max = probe_latency;
    end
    hit_latency = latency_max;
    if (hit_latency > HIT_LATENCY_CYCLES)
      fail($sformatf("an isolated first-row hit took %0d cycles, the pipeline gives %0d", hit_latency,
                     HIT_LATENCY_CYCLES));

    // Several contexts: four partitions keep receives, four keep messages
    for (int index = 0; index < 4; index++) begin
      for (int count = 0; count < 140; count++) begin
        key = fresh_key(prq_parts[index], contexts[prq_parts[index]]);
        stored_receive[prq_parts[index]].push_back(key);
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      end
      for (int count = 0; count < 16; count++) begin
        key = fresh_key(umq_parts[index], contexts[umq_parts[index]]);
        stored_message[umq_parts[index]].push_back(key);
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      end
    end
    drain();

    steady = 2600;
    window = 2400;
    turn = 0;
    for (int step = 0; step < steady; step++) begin
      bit any_source;
      bit any_tag;
      if (step % 2 == 0) begin
        part = prq_parts[turn % 4];
        key = stored_receive[part].pop_front();
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
        if (chance(25)) begin
          hp_queue.push_back(send_word(contexts[part][0], pick_length()));
        end else begin
          part = prq_parts[(turn + 1) % 4];
          key = fresh_key(part, contexts[part]);
          stored_receive[part].push_back(key);
          hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
        end
      end else begin
        part = umq_parts[turn % 4];
        key = fresh_key(part, contexts[part]);
        stored_message[part].push_back(key);
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
        if (chance(25)) begin
          hp_queue.push_back(send_word(contexts[part][1], pick_length()));
        end else begin
          part = umq_parts[(turn + 2) % 4];
          key = stored_message[part].pop_front();
          any_source = chance(10);
          any_tag = chance(10);
          hp_queue.push_back(receive_word(key.ctx, any_source ? 16'(random_word()) : key.source,
                                          any_tag ? random_word() : key.tag, any_source, any_tag,
                                          random_word()));
        end
        turn++;
      end
    end
    repeat (100) @(negedge clk);
    measure_rate(window, hit_rate_several);
    drain();

    // Single context: every request goes to one matcher
    single_part = 5;
    single_context.push_back(contexts[single_part][0]);
    for (int count = 0; count < 280; count++) begin
      key = fresh_key(single_part, single_context);
      stored_receive[single_part].push_back(key);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    while (stored_receive[single_part].size() != 0) begin
      key = stored_receive[single_part].pop_front();
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      if (nh_queue.size() < 1000 && chance(75)) begin
        key = fresh_key(single_part, single_context);
        stored_receive[single_part].push_back(key);
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, chance(5), chance(5), random_word()));
      end else begin
        hp_queue.push_back(send_word(single_context[0], pick_length()));
      end
    end
    for (int count = 0; count < 1016; count++) begin
      key = fresh_key(single_part, single_context);
      stored_message[single_part].push_back(key);
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      if (count < 16 || chance(25)) begin
        hp_queue.push_back(send_word(single_context[0], pick_length()));
      end else begin
        key = stored_message[single_part].pop_front();
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      end
    end
    repeat (20) @(negedge clk);
    measure_rate(2000, hit_rate_single);
    drain();
    while (stored_message[single_part].size() != 0) begin
      key = stored_message[single_part].pop_front();
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();

    // Sanity of the stream: no header was stored where receives are kept
    for (int index = 0; index < 4; index++)
      if (model[prq_parts[index]].occupancy_umq() != 0)
        fail($sformatf("workload stream left messages in partition %0d", prq_parts[index]));

    $display("FIGURE hit_rate_several_pct %0d", hit_rate_several);
    $display("FIGURE hit_rate_single_pct %0d", hit_rate_single);
    $display("FIGURE hit_rate_pct %0d", hit_rate_several < hit_rate_single ? hit_rate_several : hit_rate_single);
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
  endtask

  // One matcher fed a header hit and an append every cycle. After a reset
  // it must run as fast as before, or credits were lost.
  task automatic full_rate_probe(string what, int part, output int percent);
    logic [11:0] single_context [$];
    key_t stored [$];
    key_t key;
    single_context.push_back(context_of_partition(part));
    set_pressure(0, 0);
    for (int count = 0; count < 24; count++) begin
      key = fresh_key(part, single_context);
      stored.push_back(key);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    for (int count = 0; count < 400; count++) begin
      key = stored.pop_front();
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      key = fresh_key(part, single_context);
      stored.push_back(key);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    repeat (30) @(negedge clk);
    measure_rate(300, percent);
    drain();
    while (stored.size() != 0) begin
      key = stored.pop_front();
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    end
    drain();
    $display("FIGURE %s_rate_pct %0d", what, percent);
  endtask

  task automatic compare_rates(int earlier, int later, string what);
    if (later < earlier)
      fail($sformatf("one matcher took %0d%% of the full rate %s, %0d%% before", later, what, earlier));
  endtask

  // A STAT_* read inside a core reset of the minimum length is not taken
  task automatic status_read_in_short_reset(logic [7:0] address, int ring_cycles);
    realtime fall;
    fork
      core_reset_with_first_send(CORE_RESET_CYCLES, 0);
      begin
        wait (!rst_n);
        fall = $realtime;
        @(negedge ring_clk);
        while ($realtime < fall + ring_cycles * RING_PERIOD_NS)
          @(negedge ring_clk);
        ring_task_time = $realtime;
        ring_expect(0, address, 16'h0, 0,
                    $sformatf("STAT read %0d ring cycles into a core reset of %0d cycles", ring_cycles,
                              CORE_RESET_CYCLES));
      end
    join
    drain();
  endtask

  // Status of the models, in the order of the STAT registers
  function automatic void model_status(output logic [15:0] status [4]);
    int sums [4];
    sums = '{0, 0, 0, 0};
    for (int part = 0; part < 8; part++) begin
      sums[0] += model[part].overflow_count;
      sums[1] += model[part].parity_count;
      sums[2] += model[part].occupancy_prq();
      sums[3] += model[part].occupancy_umq();
    end
    foreach (sums[index])
      status[index] = 16'(sums[index]);
  endfunction

  // Core reset of the minimum length that falls a number of ring cycles
  // after the header of a core-bound write (THRESH_LO or SNAPSHOT). Two
  // sends wait at hp for the first cycles after the reset, one telling the
  // ring's threshold from the reset value and one from the value the write
  // did not leave, and a ring access goes out in the first ring cycle after
  // rst_n rises: a STAT read, which must be refused while the configuration
  // is still on its way, or an ID read, which must be taken.
  task automatic core_reset_in_handshake(logic [7:0] address, logic [15:0] value, int offset,
                                         bit status_read);
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    logic [31:0] previous;
    logic [31:0] other;
    logic [127:0] first_send;
    longint start_cycle;
    longint limit;
    realtime header_time;
    realtime ready_time;
    string what;
    what = $sformatf("core reset %0d ring cycles after a write of register %02h", offset, address);
    previous = ring_threshold();
    if (address == REG_THRESH_LO)
      threshold_change({ring_hi, value});
    fork
      begin
        ring_attempt(ring_header(1, address), value, returned, back_header, back_data);
        if (!returned)
          fail({what, ": the write did not come back"});
        if (address == REG_THRESH_LO && returned && back_header[14]) begin
          ring_lo = value;
          ring_value_changed();
        end else if (address == REG_THRESH_LO) begin
          threshold_abandon({ring_hi, value});
        end
      end
      begin
        @(negedge ring_clk);
        repeat (offset) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 0;
        start_cycle = cycle;
        generator_running = 0;
        wait (core_phase == CORE_HELD);
        flush_drivers = 1;
        wait (!flush_drivers);
        if (address == REG_THRESH_LO)
          nh_queue.push_back(random_header());
        while (cycle - start_cycle < CORE_RESET_CYCLES - 1)
          @(negedge clk);
      end
    join
    if (cycle - start_cycle != CORE_RESET_CYCLES - 1)
      fail($sformatf("%s: the write outlasted the reset", what));
    other = ring_threshold() == previous ? {ring_hi, value} : previous;
    first_send = send_word(context_pool[0], length_between(ring_threshold(), THRESHOLD_RESET));
    hp_queue.push_back(first_send);
    hp_queue.push_back(send_word(context_pool[1], length_between(ring_threshold(), other)));
    @(negedge clk);
    rst_n = 1;

    fork
      begin
        @(negedge ring_clk);
        header_time = $realtime + RING_PERIOD_NS / 2.0;
        ring_task_time = $realtime;
        if (status_read)
          ring_expect(0, REG_STAT_OVERFLOW + 8'(offset % 4), 16'h0, 0, {"STAT read just after a ", what});
        else
          ring_expect(0, REG_ID, ID_VALUE, 1, {"ID read just after a ", what});
      end
      begin
        wait_ready(configuration_limit());
        ready_time = $realtime;
      end
    join
    if (status_read && header_time + period_ns >= ready_time)
      fail($sformatf("%s: the STAT read reached the node at %0.3f ns, not before the configuration landed (ready at %0.3f ns)",
                     what, header_time, ready_time));
    limit = cycle + 20;
    while (first_post_pending && cycle < limit)
      @(negedge clk);
    if (first_post_pending || first_post_word !== first_send)
      fail({what, ": the send waiting at hp was not the first post accepted after reset"});
    drain();
  endtask

  // After a core reset inside a snapshot, SNAPSHOT reads 0 and the STAT
  // registers hold one whole snapshot, never a mix: the last one, the one
  // the write asked for, or, where the write lands only after the core's
  // reset, one of the emptied core. Each round first stores offset + 1
  // receives and waits the quiet time that makes the asked-for snapshot
  // exact, so that the candidates differ.
  task automatic core_reset_in_snapshot(int offset);
    logic [15:0] held [4];
    logic [15:0] asked [4];
    logic [15:0] emptied [4];
    logic [15:0] read_back [4];
    bit is_held;
    bit is_asked;
    bit is_emptied;
    string kept;
    for (int count = 0; count <= offset; count++)
      hp_queue.push_back(receive_word(context_of_partition(count % 8), 16'h5A00 + 16'(offset),
                                      32'h5A00_0000 + 32'(offset * 16 + count), 0, 0, random_word()));
    drain();
    repeat (STATUS_SETTLE_CYCLES) @(negedge clk);
    held = last_snapshot;
    model_status(asked);
    core_reset_in_handshake(REG_SNAPSHOT, 16'h0001, offset, offset % 2 == 0);
    model_status(emptied);
    ring_read_check(REG_SNAPSHOT, 16'h0000, $sformatf("SNAPSHOT after a core reset %0d ring cycles into it", offset));
    for (int index = 0; index < 4; index++)
      ring_access(0, REG_STAT_OVERFLOW + 8'(index), 16'h0, read_back[index]);
    is_held = 1;
    is_asked = 1;
    is_emptied = 1;
    for (int index = 0; index < 4; index++) begin
      is_held &= read_back[index] === held[index];
      is_asked &= read_back[index] === asked[index];
      is_emptied &= read_back[index] === emptied[index];
    end
    if (is_held)
      kept = "the last snapshot";
    else if (is_asked)
      kept = "the one asked for";
    else
      kept = "the emptied core's";
    $display("%0.3f ns: STAT after a core reset %0d ring cycles into a snapshot: %s", $realtime, offset, kept);
    if (!is_held && !is_asked && !is_emptied)
      fail($sformatf("STAT registers %04h %04h %04h %04h after a core reset %0d ring cycles into a snapshot, not the last snapshot %04h %04h %04h %04h, the one asked for %04h %04h %04h %04h or the emptied core's %04h %04h %04h %04h",
                     read_back[0], read_back[1], read_back[2], read_back[3], offset, held[0], held[1], held[2],
                     held[3], asked[0], asked[1], asked[2], asked[3], emptied[0], emptied[1], emptied[2],
                     emptied[3]));
    last_snapshot = read_back;
    snapshot_known = 1;
  endtask

  task automatic test_reset_core();
    logic [15:0] value;
    int rate_before;
    int rate_after;
    int probe_part;
    probe_part = random_below(8);
    avoid_partition = probe_part;
    full_rate_probe("before_core_reset", probe_part, rate_before);
    make_pools(10, 6, 3);
    send_percent = 25;
    write_threshold(32'h0000_0800);
    for (int round = 0; round < 4; round++) begin
      set_pressure(round * 10, round * 15);
      start_traffic();
      repeat (300 + random_below(600)) @(negedge clk);
      if (round == 2)
        backpressure_burst(150);
      core_reset_with_first_send(CORE_RESET_CYCLES, 1);
      repeat (200 + random_below(300)) @(negedge clk);
      stop_traffic();
      drain();
      check_snapshot_held("over a core reset");
      check_status();
      if (round == 1)
        write_threshold(32'h0001_0000 + random_below(32'h100));
    end
    full_rate_probe("after_core_reset", probe_part, rate_after);
    compare_rates(rate_before, rate_after, "after core resets");

    // Status reads in core resets of the minimum length, with the header at
    // the node three or four ring cycles after rst_n falls
    for (int round = 0; round < 8; round++)
      status_read_in_short_reset(REG_STAT_OVERFLOW + 8'(round % 4), 3 + round / 4);

    // Core resets in each ring cycle of a threshold write and of a snapshot
    for (int offset = 0; offset < 8; offset++)
      core_reset_in_handshake(REG_THRESH_LO, 16'h0500 + 16'(offset * 16'h0021), offset, offset % 2 == 1);
    settle_threshold(40);
    ring_read_check(REG_THRESH_LO, ring_lo, "THRESH_LO after core resets in its writes");
    check_status();
    for (int offset = 0; offset < 8; offset++)
      core_reset_in_snapshot(offset);
    check_status();

    // Long core reset: the ring serves its own registers, refuses the core's
    start_traffic();
    repeat (200) @(negedge clk);
    @(negedge clk);
    rst_n = 0;
    generator_running = 0;
    repeat (8) @(negedge ring_clk);
    ring_expect(0, REG_STAT_PARITY, 16'h0, 0, "STAT_PARITY read in core reset");
    ring_expect(0, REG_STAT_PRQ_OCC, 16'h0, 0, "STAT_PRQ_OCC read in core reset");
    ring_expect(1, REG_THRESH_LO, 16'h0123, 0, "THRESH_LO write in core reset");
    ring_expect(1, REG_SNAPSHOT, 16'h0001, 0, "SNAPSHOT write in core reset");
    ring_expect(1, REG_INJECT, 16'h0003, 0, "INJECT write in core reset");
    ring_expect(0, REG_ID, ID_VALUE, 1, "ID read in core reset");
    ring_expect(0, REG_THRESH_LO, ring_lo, 1, "THRESH_LO read in core reset");
    ring_expect(0, REG_THRESH_HI, ring_hi, 1, "THRESH_HI read in core reset");
    ring_expect(0, REG_INJECT, 16'h0000, 1, "INJECT read in core reset");
    ring_expect(0, REG_SNAPSHOT, 16'h0000, 1, "SNAPSHOT read in core reset");
    ring_expect(1, REG_STAT_OVERFLOW, 16'h0000, 0, "STAT_OVERFLOW write in core reset");
    ring_expect(0, REG_UNKNOWN, 16'h0000, 1, "unknown register read in core reset");
    flush_drivers = 1;
    wait (!flush_drivers);
    hp_queue.push_back(send_word(context_pool[1], length_between(ring_threshold(), THRESHOLD_RESET)));
    @(negedge clk);
    rst_n = 1;
    wait_ready(configuration_limit());
    start_traffic();
    repeat (400) @(negedge clk);
    stop_traffic();
    drain();
    check_status();
    ring_access(0, REG_ID, 16'h0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %04h", value));
  endtask

  // Ring reset alone, with a frame in its first cycle afterwards
  task automatic ring_reset_first_frame(logic [15:0] first_value);
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_attempt(ring_header(1, REG_THRESH_LO), first_value, returned, back_header, back_data);
    if (returned && back_header[14])
      fail("a frame in the first ring cycle after reset was acknowledged");
    ring_write(REG_THRESH_LO, first_value);
    ring_read_check(REG_SNAPSHOT, 16'h0000, "SNAPSHOT after ring reset");
    ring_read_check(REG_STAT_OVERFLOW, 16'h0000, "STAT_OVERFLOW after ring reset");
    ring_read_check(REG_STAT_PARITY, 16'h0000, "STAT_PARITY after ring reset");
    ring_read_check(REG_STAT_PRQ_OCC, 16'h0000, "STAT_PRQ_OCC after ring reset");
    ring_read_check(REG_STAT_UMQ_OCC, 16'h0000, "STAT_UMQ_OCC after ring reset");
    settle_threshold(40);
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    make_pools(12, 6, 3);
    send_percent = 40;
    write_threshold(32'h0000_0600);
    set_pressure(10, 10);
    start_traffic();

    // Alone, in mid-traffic, at the minimum length
    for (int round = 0; round < 3; round++) begin
      repeat (100 + random_below(200)) @(negedge clk);
      $display("%0.3f ns: ring reset alone in mid-traffic, then a write in the first ring cycle", $realtime);
      ring_reset_first_frame(16'h0300 + 16'(round * 16'h0111));
      ring_read_check(REG_THRESH_LO, ring_lo, "THRESH_LO after ring reset");
      ring_read_check(REG_THRESH_HI, ring_hi, "THRESH_HI after ring reset");
    end

    // In each cycle of a core-bound handshake
    for (int offset = 0; offset < 16; offset++) begin
      value = 32'h0000_0200 + 32'(offset * 32'h0101);
      $display("%0.3f ns: ring reset %0d ring cycles after a THRESH_LO write of %04h", $realtime, offset + 1,
               value[15:0]);
      fork
        begin
          threshold_change({ring_hi, value[15:0]});
          ring_attempt(ring_header(1, REG_THRESH_LO), value[15:0], returned, back_header, back_data);
        end
        begin
          @(negedge ring_clk);
          repeat (offset) @(negedge ring_clk);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      settle_threshold(40);
      ring_read_check(REG_THRESH_LO, THRESHOLD_RESET[15:0], "THRESH_LO after a reset in the handshake");
      write_threshold(32'h0000_0180 + 32'(offset * 32'h10));
    end

    // In each cycle of a status handshake, and the next snapshot after it
    stop_traffic();
    drain();
    for (int offset = 0; offset < 12; offset++) begin
      $display("%0.3f ns: ring reset %0d ring cycles after a SNAPSHOT write", $realtime, offset + 1);
      fork
        ring_attempt(ring_header(1, REG_SNAPSHOT), 16'h0001, returned, back_header, back_data);
        begin
          @(negedge ring_clk);
          repeat (offset) @(negedge ring_clk);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      settle_threshold(40);
      check_status();
    end
  endtask

  task automatic test_reset_both();
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    logic [127:0] first_send;
    longint limit;
    longint fall_cycle;
    int rate_before;
    int rate_after;
    int probe_part;
    probe_part = random_below(8);
    avoid_partition = probe_part;
    full_rate_probe("before_both_resets", probe_part, rate_before);
    make_pools(10, 5, 3);
    send_percent = 30;
    for (int round = 0; round < 5; round++) begin
      write_threshold(32'h0000_0400 + 32'(round * 32'h0123));
      set_pressure(round * 5, round * 10);
      start_traffic();
      repeat (300 + random_below(500)) @(negedge clk);

      // Both at their minimum lengths from the same instant. The core is
      // released first and must keep ready low until the ring is back.
      if (round == 3) begin
        @(negedge clk);
        generator_running = 0;
        rst_n = 0;
        ring_rst_n = 0;
        fall_cycle = cycle;
        ring_lo = THRESHOLD_RESET[15:0];
        ring_hi = THRESHOLD_RESET[31:16];
        fork
          begin
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_rst_n = 1;
            ring_task_time = $realtime;
            ring_attempt(ring_header(0, REG_ID), 16'h0000, returned, back_header, back_data);
            if (returned && back_header[14])
              fail("a frame in the first ring cycle after reset was acknowledged");
          end
          begin
            wait (core_phase == CORE_HELD);
            thr_core = THRESHOLD_RESET;
            flush_drivers = 1;
            wait (!flush_drivers);
            first_send = send_word(context_pool[0], length_between(32'h0000_0400 + 32'(round * 32'h0123),
                                                                    THRESHOLD_RESET));
            hp_queue.push_back(first_send);
            nh_queue.push_back(random_header());
            while (cycle - fall_cycle < CORE_RESET_CYCLES)
              @(negedge clk);
            rst_n = 1;
            while (!ring_rst_n) begin
              @(negedge clk);
              if (nh_ready || hp_ready)
                fail("ready rose after a core reset of the minimum length while the ring was still in reset");
            end
            wait_ready(4000);
          end
        join
      end else begin
        // Both together, or overlapping in either order
        @(negedge clk);
        generator_running = 0;
        case (round % 3)
          0: begin
            rst_n = 0;
            ring_rst_n = 0;
          end
          1: begin
            rst_n = 0;
            repeat (3) @(negedge ring_clk);
            ring_rst_n = 0;
          end
          default: begin
            ring_rst_n = 0;
            repeat (2) @(negedge ring_clk);
            rst_n = 0;
          end
        endcase
        ring_lo = THRESHOLD_RESET[15:0];
        ring_hi = THRESHOLD_RESET[31:16];
        wait (core_phase == CORE_HELD);
        thr_core = THRESHOLD_RESET;
        flush_drivers = 1;
        wait (!flush_drivers);
        first_send = send_word(context_pool[0], length_between(32'h0000_0400 + 32'(round * 32'h0123),
                                                                THRESHOLD_RESET));
        hp_queue.push_back(first_send);
        nh_queue.push_back(random_header());
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);

        // Release in the same or opposite order, with a ring frame in the
        // first ring cycle afterwards, which must not be taken
        fork
          begin
            @(negedge ring_clk);
            if (round % 3 == 2)
              repeat (2) @(negedge ring_clk);
            ring_rst_n = 1;
            ring_task_time = $realtime;
            ring_attempt(ring_header(0, REG_ID), 16'h0000, returned, back_header, back_data);
            if (returned && back_header[14])
              fail("a frame in the first ring cycle after reset was acknowledged");
          end
          begin
            @(negedge ring_clk);
            if (round % 3 == 1)
              repeat (2) @(negedge ring_clk);
            rst_n = 1;
            while (!ring_rst_n) begin
              @(negedge clk);
              if (nh_ready || hp_ready)
                fail("ready rose after the core reset while the ring was still in reset");
            end
            wait_ready(4000);
          end
        join
      end
      limit = cycle + 20;
      while (first_post_pending && cycle < limit)
        @(negedge clk);
      if (first_post_pending || first_post_word !== first_send)
        fail("the send waiting at hp was not the first post accepted after reset");
      start_traffic();
      ring_read_check(REG_ID, ID_VALUE, "ID");
      ring_read_check(REG_THRESH_LO, THRESHOLD_RESET[15:0], "THRESH_LO after both resets");
      repeat (300) @(negedge clk);
      stop_traffic();
      drain();
      check_status();
    end
    full_rate_probe("after_both_resets", probe_part, rate_after);
    compare_rates(rate_before, rate_after, "after both resets");
  endtask

  task automatic test_threshold();
    logic [31:0] values [$];
    make_pools(8, 6, 3);
    send_percent = 60;
    set_pressure(5, 0);
    values = '{32'h0000_0800, 32'h0000_2000, 32'h0001_0800, 32'h0000_0000, 32'hFFFF_FFFF,
               32'h0000_0001, 32'h8000_0000, 32'h0000_1000};
    start_traffic();
    repeat (200) @(negedge clk);
    foreach (values[index]) begin
      write_threshold(values[index]);
      repeat (100 + random_below(200)) @(negedge clk);
    end

    // Two writes back to back: the second waits for the channel
    for (int round = 0; round < 6; round++) begin
      ring_write(REG_THRESH_LO, 16'(random_word()));
      ring_write(REG_THRESH_HI, 16'(random_below(3)));
      settle_threshold();
      ring_read_check(REG_THRESH_LO, ring_lo, "THRESH_LO");
      ring_read_check(REG_THRESH_HI, ring_hi, "THRESH_HI");
      repeat (random_below(200)) @(negedge clk);
    end

    // Sends alone, nothing held back: sends before the acknowledge keep the
    // old value
    stop_traffic();
    drain();
    headers_enabled = 0;
    send_percent = 100;
    set_pressure(0, 0);
    sharp_before_ack = 1;
    start_traffic();
    for (int round = 0; round < 8; round++) begin
      ring_write(round % 3 == 2 ? REG_THRESH_HI : REG_THRESH_LO, 16'(random_word()));
      settle_threshold();
      repeat (random_below(100)) @(negedge clk);
    end
    sharp_before_ack = 0;
    $display("threshold writes: %0d sends held to the old value before the acknowledge, %0d to the new one after landing",
             sends_before_ack, sends_after_landing);
    if (sends_before_ack == 0 || sends_after_landing == 0)
      fail("the threshold writes met no send on either side of their window");
    stop_traffic();
    headers_enabled = 1;
    send_percent = 60;
    start_traffic();

    // Sends held back by sh backpressure while the threshold moves
    sh_stall_percent = 60;
    for (int round = 0; round < 3; round++) begin
      ring_write(REG_THRESH_LO, 16'(random_word()));
      settle_threshold();
    end
    stop_traffic();
    drain();
    check_status();
  endtask

  task automatic test_parity();
    key_t keys [8];
    logic [11:0] contexts [8][$];
    key_t key;
    logic [127:0] words [$];
    make_pools(8, 6, 3);
    send_percent = 10;
    for (int part = 0; part < 8; part++)
      contexts[part].push_back(context_of_partition(part));

    // PRQ injection: the next receive of every matcher is stored damaged
    inject(1, 0);
    for (int part = 0; part < 8; part++) begin
      keys[part] = fresh_key(part, contexts[part]);
      hp_queue.push_back(receive_word(keys[part].ctx, keys[part].source, keys[part].tag, 0, 0, random_word()));
    end
    drain();
    for (int part = 0; part < 8; part++)
      nh_queue.push_back(header_word(keys[part].ctx, keys[part].source, keys[part].tag, random_word()));
    drain();
    for (int part = 0; part < 8; part++)
      hp_queue.push_back(receive_word(keys[part].ctx, keys[part].source, keys[part].tag, 0, 0, random_word()));
    drain();
    check_status();

    // UMQ injection
    inject(0, 1);
    for (int part = 0; part < 8; part++) begin
      keys[part] = fresh_key(part, contexts[part]);
      nh_queue.push_back(header_word(keys[part].ctx, keys[part].source, keys[part].tag, random_word()));
    end
    drain();
    for (int part = 0; part < 8; part++)
      hp_queue.push_back(receive_word(keys[part].ctx, keys[part].source, keys[part].tag, 0, chance(50), random_word()));
    drain();
    for (int part = 0; part < 8; part++)
      nh_queue.push_back(header_word(keys[part].ctx, keys[part].source, keys[part].tag, random_word()));
    drain();

    // A damaged entry and a match side by side in an SRAM row that a walk
    // reads, in lanes 0 to 2 and on both lists of every matcher
    for (int lane = 0; lane < 3; lane++)
      for (int side = 0; side < 2; side++) begin
        key_t fillers [8][$];
        for (int count = 0; count < 8 + lane; count++)
          for (int part = 0; part < 8; part++) begin
            key = fresh_key(part, contexts[part]);
            fillers[part].push_back(key);
            if (side == 0)
              hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
            else
              nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
          end
        drain();
        inject(side == 0, side == 1);
        for (int part = 0; part < 8; part++) begin
          keys[part] = fresh_key(part, contexts[part]);
          for (int copy = 0; copy < 2; copy++)
            if (side == 0)
              hp_queue.push_back(receive_word(keys[part].ctx, keys[part].source, keys[part].tag, 0, 0, random_word()));
            else
              nh_queue.push_back(header_word(keys[part].ctx, keys[part].source, keys[part].tag, random_word()));
        end
        for (int count = 0; count < 12; count++)
          for (int part = 0; part < 8; part++) begin
            key = fresh_key(part, contexts[part]);
            fillers[part].push_back(key);
            if (side == 0)
              hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
            else
              nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
          end
        drain();
        for (int part = 0; part < 8; part++)
          if (side == 0)
            nh_queue.push_back(header_word(keys[part].ctx, keys[part].source, keys[part].tag, random_word()));
          else
            hp_queue.push_back(receive_word(keys[part].ctx, keys[part].source, keys[part].tag, 0, 0, random_word()));
        drain();
        for (int part = 0; part < 8; part++)
          foreach (fillers[part][index])
            if (side == 0)
              nh_queue.push_back(header_word(fillers[part][index].ctx, fillers[part][index].source,
                                             fillers[part][index].tag, random_word()));
            else
              hp_queue.push_back(receive_word(fillers[part][index].ctx, fillers[part][index].source,
                                              fillers[part][index].tag, 0, 0, random_word()));
        drain();
      end
    check_status();

    // Long lists: the damaged entry sits behind 30 good ones
    for (int count = 0; count < 30; count++) begin
      key = fresh_key(4, contexts[4]);
      words.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    inject(1, 1);
    inject(1, 1);
    key = fresh_key(4, contexts[4]);
    hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    drain();
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    drain();
    hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 1, 1, random_word()));
    drain();
    foreach (words[index])
      nh_queue.push_back(words[index]);
    drain();
    check_status();

    // Injection into a header and a receive that meet in flight, 0 to 3
    // cycles apart in either order
    for (int offset = 0; offset < 8; offset++) begin
      key_t first;
      key_t second;
      inject(1, 1);
      first = fresh_key(2, contexts[2]);
      second = fresh_key(2, contexts[2]);
      if (offset < 4) begin
        nh_queue.push_back(header_word(first.ctx, first.source, first.tag, random_word()));
        repeat (offset) @(negedge clk);
        hp_queue.push_back(receive_word(second.ctx, second.source, second.tag, 0, 0, random_word()));
      end else begin
        hp_queue.push_back(receive_word(second.ctx, second.source, second.tag, 0, 0, random_word()));
        repeat (offset - 4) @(negedge clk);
        nh_queue.push_back(header_word(first.ctx, first.source, first.tag, random_word()));
      end
      drain();
      nh_queue.push_back(header_word(second.ctx, second.source, second.tag, random_word()));
      hp_queue.push_back(receive_word(first.ctx, first.source, first.tag, 0, 0, random_word()));
      drain();
    end
    check_status();

    // Random traffic takes the flags still armed in the other matchers
    set_pressure(10, 10);
    start_traffic();
    repeat (1500) @(negedge clk);
    stop_traffic();
    drain();
    check_status();
  endtask

  // One list of one matcher taken through its whole life: filled to 1,024
  // entries, an overflow, a hit and an append in one slot at the limit,
  // two laps of the SRAM rows at full rate with the list full, holes made
  // by hits deep in the list and the compaction that the appends behind
  // them need, then drained oldest first. The UMQ side stores headers and
  // searches with receives, the PRQ side the other way round.
  task automatic list_life(int part, bit umq_side, bit keep_full);
    logic [11:0] single_context [$];
    key_t stored [$];
    key_t key;
    single_context.push_back(context_of_partition(part));

    // To the limit, and one more that overflows
    for (int count = 0; count < 1025; count++) begin
      key = fresh_key(part, single_context);
      if (count < 1024)
        stored.push_back(key);
      if (umq_side)
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      else
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();

    // Take the oldest and append, in one slot, for two laps of the rows
    for (int count = 0; count < 2 * 1024; count++) begin
      key = stored.pop_front();
      if (umq_side)
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      else
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      key = fresh_key(part, single_context);
      stored.push_back(key);
      if (umq_side)
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      else
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();

    // Holes in the oldest SRAM rows, then appends up to the limit
    for (int count = 0; count < 48; count++) begin
      key = stored[8 + 2 * count];
      stored.delete(8 + 2 * count);
      if (umq_side)
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      else
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    end
    drain();
    while (stored.size() < 1024) begin
      key = fresh_key(part, single_context);
      stored.push_back(key);
      if (umq_side)
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      else
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    if (keep_full)
      return;

    while (stored.size() != 0) begin
      key = stored.pop_front();
      if (umq_side)
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      else
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    end
    drain();
  endtask

  // A walk skips emptied rows at no cost. Each list of every matcher is
  // filled from reset with 548 entries, so that a list begins a row at every
  // fourth entry from entry 8 and rows 0 to 134 of its ring are written, and
  // an isolated hit on the youngest entry is timed. Rows 120 to 131 are then
  // emptied by hits deep in the list, and the same hit must come exactly
  // twelve cycles sooner. One list at a time, so that the requests that fill
  // a list never walk the other.
  task automatic walk_over_holes();
    localparam int FILLED     = 548;
    localparam int FIRST_HOLE = 488;
    localparam int HOLE_ROWS  = 12;
    logic [11:0] contexts [8][$];
    key_t stored [8][$];
    int timed [2][8];
    key_t key;
    set_pressure(0, 0);
    for (int part = 0; part < 8; part++)
      contexts[part].push_back(context_of_partition(part));
    for (int side = 0; side < 2; side++) begin
      for (int count = 0; count < FILLED; count++)
        for (int part = 0; part < 8; part++) begin
          key = fresh_key(part, contexts[part]);
          stored[part].push_back(key);
          if (side == 0)
            hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
          else
            nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
        end
      drain();

      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          for (int count = 0; count < 4 * HOLE_ROWS; count++)
            for (int part = 0; part < 8; part++) begin
              key = stored[part][FIRST_HOLE];
              stored[part].delete(FIRST_HOLE);
              if (side == 0)
                nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
              else
                hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
            end
          drain(40000);
        end
        for (int part = 0; part < 8; part++) begin
          key = stored[part].pop_back();
          probe_active = 1;
          probe_latency = -1;
          if (side == 0)
            nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
          else
            hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
          drain();
          probe_active = 0;
          timed[pass][part] = probe_latency;
        end
      end
      for (int part = 0; part < 8; part++)
        if (timed[0][part] - timed[1][part] != HOLE_ROWS)
          fail($sformatf("partition %0d, %s: a hit behind %0d emptied rows took %0d cycles, %0d before", part,
                         side == 0 ? "PRQ" : "UMQ", HOLE_ROWS, timed[1][part], timed[0][part]));

      for (int part = 0; part < 8; part++)
        while (stored[part].size() != 0) begin
          key = stored[part].pop_front();
          if (side == 0)
            nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
          else
            hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
        end
      drain();
    end
  endtask

  // The head skips emptied rows at no cost, also where the row after a
  // landed next row lies past the wrap of the SRAM ring. From reset every
  // PRQ takes 808 receives: entry 0 stays in the head row as a long-lived
  // entry, entries 4 to 7 are the next row, and from entry 8 every four
  // entries fill one SRAM row (rows 0 to 199). Rows 0 to 149 are taken
  // through the next row, 264 more receives carry the tail past row 255 to
  // row 9 of the next lap, and hits deep in the list empty rows 153 to 169, a
  // whole group of sixteen rows among them. A burst then takes the last entry
  // of the next row (row 151), the long-lived entry in the cycle after row
  // 152 lands, and the first entry of row 170. Each is a head or next row hit
  // and must complete in exactly the pipeline's latency.
  task automatic head_over_holes();
    localparam int POSTED      = 808;
    localparam int PASSED      = 608;
    localparam int WRAPPED     = 264;
    localparam int HOLE_FIRST  = 620;
    localparam int HOLE_LAST   = 687;
    localparam int NEXT_LAST   = 615;
    logic [11:0] contexts [8][$];
    key_t entries [8][$];
    int burst [$];
    key_t key;
    core_reset_with_first_send(CORE_RESET_CYCLES, 0);
    drain();
    set_pressure(0, 0);
    for (int part = 0; part < 8; part++)
      contexts[part].push_back(context_of_partition(part));

    // Fill, pass the first rows through the next row, wrap the tail
    for (int count = 0; count < POSTED + WRAPPED; count++) begin
      if (count == POSTED) begin
        drain();
        for (int index = 1; index < PASSED; index++)
          for (int part = 0; part < 8; part++)
            nh_queue.push_back(header_word(entries[part][index].ctx, entries[part][index].source,
                                           entries[part][index].tag, random_word()));
        drain();
      end
      for (int part = 0; part < 8; part++) begin
        key = fresh_key(part, contexts[part]);
        entries[part].push_back(key);
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      end
    end
    drain();

    // Empty rows 153 to 169, then leave one entry in the next row
    for (int index = HOLE_FIRST; index <= HOLE_LAST; index++)
      for (int part = 0; part < 8; part++)
        nh_queue.push_back(header_word(entries[part][index].ctx, entries[part][index].source,
                                       entries[part][index].tag, random_word()));
    drain();
    for (int index = PASSED; index < NEXT_LAST; index++)
      for (int part = 0; part < 8; part++)
        nh_queue.push_back(header_word(entries[part][index].ctx, entries[part][index].source,
                                       entries[part][index].tag, random_word()));
    drain();

    // One matcher at a time; the cycle without a header lets row 152 land
    // before the long-lived entry is taken
    burst = '{NEXT_LAST, 0, NEXT_LAST + 1, HOLE_LAST + 1, NEXT_LAST + 2, NEXT_LAST + 3, NEXT_LAST + 4,
              HOLE_LAST + 2};
    for (int part = 0; part < 8; part++) begin
      burst_accepted.delete();
      burst_completed.delete();
      burst_partition = part;
      nh_bubble_after = 1;
      foreach (burst[index]) begin
        key = entries[part][burst[index]];
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      end
      drain();
      burst_partition = -1;
      if (burst_accepted.size() != burst.size() || burst_completed.size() != burst.size()) begin
        fail($sformatf("partition %0d: %0d of %0d burst headers taken, %0d completed", part,
                       burst_accepted.size(), burst.size(), burst_completed.size()));
        continue;
      end
      for (int index = 1; index < burst.size(); index++)
        if (burst_accepted[index] - burst_accepted[index - 1] != (index == 1 ? 2 : 1)) begin
          fail($sformatf("partition %0d: burst header %0d taken %0d cycles after the one before", part,
                         index, burst_accepted[index] - burst_accepted[index - 1]));
          break;
        end
      foreach (burst_completed[index])
        if (burst_completed[index] - burst_accepted[index] != HIT_LATENCY_CYCLES) begin
          fail($sformatf("partition %0d: hit %0d of the burst across the emptied rows at the ring's wrap took %0d cycles, not %0d",
                         part, index, burst_completed[index] - burst_accepted[index], HIT_LATENCY_CYCLES));
          break;
        end
    end
    check_status();
  endtask

  task automatic test_overflow();
    logic [11:0] contexts [$];
    key_t receives [$];
    key_t messages [$];
    key_t key;
    int part;
    make_pools(8, 6, 3);
    send_percent = 10;
    set_pressure(0, 0);

    walk_over_holes();
    head_over_holes();

    // From reset again, so that every ring starts at its first row
    core_reset_with_first_send(CORE_RESET_CYCLES, 0);
    drain();

    // Both lists of every matcher through their whole life
    for (int index = 0; index < 8; index++) begin
      list_life(index, 0, 0);
      list_life(index, 1, 0);
    end
    check_status();

    // PRQ of one matcher to 1,023, then 1,024, then overflow
    part = random_below(8);
    contexts.push_back(context_of_partition(part));
    for (int count = 0; count < 1023; count++) begin
      key = fresh_key(part, contexts);
      receives.push_back(key);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    check_status();
    for (int count = 0; count < 3; count++) begin
      key = fresh_key(part, contexts);
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, count == 2, 0, random_word()));
    end
    drain();
    key = receives.pop_front();
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    key = fresh_key(part, contexts);
    hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    drain();
    key = fresh_key(part, contexts);
    hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    key = fresh_key(part, contexts);
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    drain();
    key = receives[500];
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    drain();
    check_status();

    // UMQ of another matcher
    part = (part + 3) % 8;
    contexts.delete();
    contexts.push_back(context_of_partition(part));
    for (int count = 0; count < 1024; count++) begin
      key = fresh_key(part, contexts);
      messages.push_back(key);
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    end
    for (int count = 0; count < 2; count++) begin
      key = fresh_key(part, contexts);
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    end
    drain();
    key = messages.pop_front();
    hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    key = fresh_key(part, contexts);
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    drain();
    key = fresh_key(part, contexts);
    nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
    drain();
    check_status();

    // Other traffic still flows past the full lists
    set_pressure(5, 20);
    start_traffic();
    repeat (1000) @(negedge clk);
    stop_traffic();
    drain();
    check_snapshot_held("over traffic");
  endtask

  // Two hits due per cycle drain at one completion per cycle
  task automatic drain_run(int receive_parts [$], int message_parts [$], int per_part, output int percent);
    logic [11:0] contexts [8][$];
    key_t receives [8][$];
    key_t messages [8][$];
    key_t key;
    longint start_count;
    int total;
    for (int part = 0; part < 8; part++)
      contexts[part].push_back(context_of_partition(part));
    foreach (message_parts[index])
      for (int count = 0; count < per_part; count++) begin
        key = fresh_key(message_parts[index], contexts[message_parts[index]]);
        messages[message_parts[index]].push_back(key);
        nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      end
    drain();
    foreach (receive_parts[index])
      for (int count = 0; count < per_part; count++) begin
        key = fresh_key(receive_parts[index], contexts[receive_parts[index]]);
        receives[receive_parts[index]].push_back(key);
        hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
      end
    drain();
    first_completion_cycle = -1;
    start_count = completions_taken;
    total = per_part * receive_parts.size();
    for (int count = 0; count < total; count++) begin
      key = receives[receive_parts[count % receive_parts.size()]].pop_front();
      nh_queue.push_back(header_word(key.ctx, key.source, key.tag, random_word()));
      key = messages[message_parts[count % message_parts.size()]].pop_front();
      hp_queue.push_back(receive_word(key.ctx, key.source, key.tag, 0, 0, random_word()));
    end
    drain();
    percent = int'((completions_taken - start_count) * 100 / (last_completion_cycle - first_completion_cycle + 1));
  endtask

  task automatic test_drain();
    int one_matcher;
    int spread;
    set_pressure(0, 0);
    drain_run('{6}, '{6}, 48, one_matcher);
    drain_run('{0, 1, 2, 3}, '{4, 5, 6, 7}, 64, spread);
    $display("FIGURE drain_one_matcher_pct %0d", one_matcher);
    $display("FIGURE drain_spread_pct %0d", spread);
    $display("FIGURE drain_rate_pct %0d", one_matcher < spread ? one_matcher : spread);
    make_pools(8, 4, 2);
    send_percent = 20;
    start_traffic();
    repeat (500) @(negedge clk);
    stop_traffic();
    drain();
  endtask

  task automatic test_ring_cut();
    bit returned;
    logic [15:0] back_header;
    logic [15:0] back_data;
    logic [15:0] value;
    logic [7:0] unknown [6];
    make_pools(8, 6, 3);
    send_percent = 40;
    set_pressure(10, 10);
    start_traffic();

    // Registers and unknown addresses
    ring_read_check(REG_ID, ID_VALUE, "ID");
    ring_read_check(REG_INJECT, 16'h0000, "INJECT");
    ring_read_check(REG_THRESH_LO, THRESHOLD_RESET[15:0], "THRESH_LO reset value");
    ring_read_check(REG_THRESH_HI, THRESHOLD_RESET[31:16], "THRESH_HI reset value");
    unknown = '{8'h05, 8'h07, 8'h0C, 8'h10, 8'h81, 8'hFF};
    foreach (unknown[index]) begin
      ring_write(unknown[index], 16'hFFFF);
      ring_read_check(unknown[index], 16'h0000, "unknown address");
    end
    write_threshold(32'h0000_0900);

    // Frames for other nodes pass unchanged, acknowledge kept
    for (int round = 0; round < 16; round++) begin
      logic [15:0] header;
      logic [15:0] data;
      header = 16'(random_word());
      header[13:8] = 6'(round < 8 ? 6'h00 + round[1:0] * 6'h02 + round[2] * 6'h3D : random_word());
      while (header[13:8] == NODE_ID)
        header[13:8] = 6'(random_word());
      data = 16'(random_word());
      ring_attempt(header, data, returned, back_header, back_data);
      if (!returned || back_header !== header || back_data !== data)
        fail($sformatf("frame %04h %04h for node %02h came back as %04h %04h (returned %0d)",
                       header, data, header[13:8], back_header, back_data, returned));
    end

    // Own frame with the acknowledge already set keeps it
    ring_attempt({1'b0, 1'b1, NODE_ID, REG_ID}, 16'h1234, returned, back_header, back_data);
    if (!returned || !back_header[14])
      fail("the node cleared an acknowledge that was set");

    // Reset asserted around a frame, from five cycles before its header to
    // two after it
    for (int offset = -5; offset <= 2; offset++) begin
      @(negedge ring_clk);
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(negedge ring_clk);
          ring_task_time = $realtime;
          threshold_change({ring_hi, 16'h0A00 + 16'(offset + 5)});
          ring_attempt(ring_header(1, REG_THRESH_LO), 16'h0A00 + 16'(offset + 5), returned, back_header, back_data);
        end
        begin
          if (offset > 0)
            repeat (offset) @(negedge ring_clk);
          ring_reset_pulse(RING_RESET_CYCLES);
        end
      join
      ring_read_check(REG_THRESH_LO, THRESHOLD_RESET[15:0], "THRESH_LO after a cut frame");
      settle_threshold(40);
    end

    // Reset released while a frame arrives: its data beat looks like a write
    // header and must not be decoded as one
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          @(negedge ring_clk);
          ring_rst_n = 0;
          ring_lo = THRESHOLD_RESET[15:0];
          ring_hi = THRESHOLD_RESET[31:16];
          threshold_change(THRESHOLD_RESET);
          repeat (RING_RESET_CYCLES) @(negedge ring_clk);
          ring_rst_n = 1;
        end
        begin
          @(negedge ring_clk);
          repeat (RING_RESET_CYCLES - 2 + offset) @(negedge ring_clk);
          ring_task_time = $realtime;
          ring_attempt(ring_header(1, REG_THRESH_HI), ring_header(1, REG_THRESH_LO), returned,
                       back_header, back_data);
        end
      join
      // The master's next frame right after; a node out of step would take
      // this header as the data of the cut frame
      ring_access(0, REG_THRESH_LO, 16'h0, value);
      if (value !== THRESHOLD_RESET[15:0])
        fail($sformatf("THRESH_LO reads %04h after a frame cut by reset release, expected %04h",
                       value, THRESHOLD_RESET[15:0]));
      ring_read_check(REG_THRESH_HI, THRESHOLD_RESET[31:16], "THRESH_HI after a cut frame");
      settle_threshold(40);
    end
    stop_traffic();
    drain();
    check_status();
  endtask

  task automatic test_random();
    make_pools(6 + random_below(8), 4 + random_below(6), 2 + random_below(3));
    send_percent = 15 + random_below(20);
    for (int phase = 0; phase < 6; phase++) begin
      set_pressure(random_below(40), random_below(50));
      start_traffic();
      repeat (1500 + random_below(1500)) @(negedge clk);
      if (chance(50))
        backpressure_burst(100 + random_below(300));
      if (phase % 2 == 1) begin
        ring_write(REG_THRESH_LO, 16'(random_word()));
        settle_threshold();
      end
      stop_traffic();
      drain();
      if (phase != 0)
        check_snapshot_held("over traffic");
      check_status();
      if (phase == 3)
        inject(chance(50), 1);
    end
  endtask

  // Run
  int watchdog_us;

  initial begin
    int seed_value;
    rst_n = 0;
    ring_rst_n = 0;
    rst_n_seen = 0;
    ring_rst_seen = 0;
    core_phase = CORE_ENTER;
    core_edges = 0;
    ring_edges = 0;
    ring_armed = 0;
    ring_synced = 0;
    nh_valid = 0;
    hp_valid = 0;
    nh_data = '0;
    hp_data = '0;
    cpl_ready = 0;
    sh_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_in_frame = 0;
    ring_frame_count = 0;
    ring_task_time = -1.0;
    ring_cap_valid = 0;
    ring_cap_data = '0;
    ring_cap_beat = 0;
    ring_cap_frame = 0;
    ring_cap_header = '0;
    ring_cap_dropped = 1;
    ring_frame_dropped = 1;
    ring_back_header_time = 0;
    ring_done_ack_time = 0;
    ring_last_edge_time = 0;
    ring_back_header = '0;
    ring_back_header_seen = 0;
    ring_done_frame = 0;
    ring_done_header = '0;
    ring_done_data = '0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    max_errors = 1;
    headers_accepted = 0;
    posts_accepted = 0;
    completions_taken = 0;
    sends_taken = 0;
    last_completion_cycle = 0;
    first_completion_cycle = -1;
    probe_active = 0;
    probe_header_cycle = 0;
    probe_latency = -1;
    first_post_pending = 1;
    first_post_word = '0;
    burst_partition = -1;
    nh_bubble_after = -1;
    cpl_hold = 0;
    sh_hold = 0;
    cpl_hold_data = '0;
    sh_hold_data = '0;
    nh_taken = 0;
    hp_taken = 0;
    nh_gap_percent = 0;
    hp_gap_percent = 0;
    cpl_stall_percent = 0;
    sh_stall_percent = 0;
    cpl_block = 0;
    sh_block = 0;
    drivers_enabled = 1;
    flush_drivers = 0;
    generator_running = 0;
    send_percent = 20;
    tag_counter = 0;
    open_window = -1;
    sharp_before_ack = 0;
    sends_before_ack = 0;
    sends_after_landing = 0;
    headers_enabled = 1;
    avoid_partition = -1;
    ring_lo = THRESHOLD_RESET[15:0];
    ring_hi = THRESHOLD_RESET[31:16];
    thr_core = THRESHOLD_RESET;
    last_snapshot = '{16'h0, 16'h0, 16'h0, 16'h0};
    snapshot_known = 0;
    for (int part = 0; part < 8; part++)
      model[part] = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_partition = -1;
    settle_cycles = 40;
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("trace_partition=%d", trace_partition));
    random_state = 32'h2545_F491 ^ (seed_value * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("run %s, seed %0d, clk period %0.4f ns, ring phase %0.3f ns", test_name, seed_value,
             period_ns, ring_phase_ns);

    fork
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Power-up: both resets low from the start, each released after its
    // minimum length. The core comes out first and must wait for the ring.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
      end
      begin
        wait (rst_n);
        while (!ring_rst_n) begin
          @(negedge clk);
          if (nh_ready || hp_ready)
            fail("ready rose at power-up while the ring was still in reset");
        end
      end
    join
    ring_task_time = -1.0;
    wait_ready(4000);

    case (test_name)
      "workload":   test_workload();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "threshold":  test_threshold();
      "parity":     test_parity();
      "overflow":   test_overflow();
      "drain":      test_drain();
      "ring_cut":   test_ring_cut();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Closing checks: nothing left due, nothing extra, status agrees
    stop_traffic();
    drain();
    repeat (200) @(negedge clk);
    if (outstanding() != 0)
      fail("transfers still due at the end of the run");
    check_status();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d headers, %0d posts, %0d completions, %0d send headers, %0d ring frames",
             test_name, headers_accepted, posts_accepted, completions_taken, sends_taken, ring_frame_count);
    if (error_count != 0)
      $display("BENCH FAIL %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
