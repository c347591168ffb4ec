// Matcher partition testbench, every completion checked against the reference model
`timescale 1ns/1ps

// Matcher ports, and the counters that the monitor keeps for the stimulus
interface tme_matcher_tb_bus (input logic clk);
  logic         rst;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         hdr_valid;
  logic [127:0] hdr_data;
  logic         hdr_credit;
  logic         post_valid;
  logic [127:0] post_data;
  logic         post_credit;
  logic         cpl_valid;
  logic [127:0] cpl_data;
  logic         cpl_credit;
  logic         cfg_inject_prq;
  logic         cfg_inject_umq;
  logic         evt_overflow;
  logic         evt_parity;
  logic [10:0]  occ_prq;
  logic [10:0]  occ_umq;

  // Written by the monitor with nonblocking assignments only, so the
  // stimulus reads them as they were before the clock edge
  longint cycle;
  int     hdr_returned;
  int     post_returned;
  int     cpl_received;
  int     cpl_credit_given;
  int     cpl_buffer_count;
  int     evt_overflow_seen;
  int     evt_parity_seen;
  int     cpl_count;
  longint first_cpl_cycle;
  longint last_cpl_cycle;
  int     last_latency;

  // Percent of cycles in which the collector pops a completion
  int     cpl_pop_pct;
endinterface

package tme_matcher_tb_pkg;

  import tme_ref_pkg::*;

  // Depths and limits from the specification
  localparam int HDR_DEPTH    = 6;
  localparam int POST_DEPTH   = 6;
  localparam int CPL_CREDITS  = 6;
  localparam int ROWS         = 256;
  localparam int RESET_CYCLES = 16;
  localparam int DRAIN_LIMIT  = 20000;

  // rst is a registered copy of the core reset, so its minimum length is
  // the core reset's
  localparam int MIN_RESET_CYCLES = 48;

  // The latency is counted from the request bus register to the collector's
  // buffer. The top adds its port register, the dispatcher and the
  // arbitration to this span, so the 11-cycle first-row limit leaves 8 here.
  localparam int HIT_LATENCY_LIMIT = 8;

  // Rate floors in percent: 100 for head-row hits, four fifths for sparse
  // head rows and for a head row pinned by a long-lived entry, one
  // completion per cycle when draining. One lost cycle in a hundred is
  // allowed for the ends of a window.
  localparam int FULL_RATE_PCT        = 99;
  localparam int FOUR_FIFTHS_RATE_PCT = 79;
  localparam int DRAIN_CPL_PCT        = 95;

  // Contexts of the directed runs
  localparam logic [11:0] FILL_CONTEXT  = 12'h0F0;
  localparam logic [11:0] PIN_CONTEXT   = 12'h0F1;
  localparam logic [11:0] TRAFFIC       = 12'h021;
  localparam logic [11:0] OTHER_TRAFFIC = 12'h022;

  // Stimulus, the reference model and the expected completions. Methods of
  // a class are compiled once, where module tasks would be copied into
  // every caller.
  class tme_matcher_driver;

    virtual tme_matcher_tb_bus bus;

    // Run control
    string       test_name;
    int unsigned seed;
    longint      cycle_limit;
    bit          failed;

    // Reference model and the completions it expects, oldest first
    tme_ref_matcher model;
    logic [127:0]   expected[$];
    longint         expected_cycle[$];
    logic [127:0]   case_results[$];
    bit             case_active;

    // Requests and stalls
    int hdr_spent;
    int post_spent;
    int requests_sent;
    int stall_cycles;
    int longest_stall;

    // Occupancy bounds since the last idle point
    int occ_low_prq;
    int occ_high_prq;
    int occ_low_umq;
    int occ_high_umq;

    int unsigned stimulus_state;

    function new(virtual tme_matcher_tb_bus bus_handle);
      bus = bus_handle;
      model = new();
    endfunction

    task fail(string why);
      if (!failed)
        $display("BENCH FAIL %s seed %0d cycle %0d: %s", test_name, seed, bus.cycle, why);
      failed = 1;
      $finish;

      // Nothing more from this process, so the failure stays the last line
      wait (!failed);
    endtask

    // Random numbers, one generator per process so that runs repeat exactly
    function int unsigned stimulus_random();
      stimulus_state ^= stimulus_state << 13;
      stimulus_state ^= stimulus_state >> 17;
      stimulus_state ^= stimulus_state << 5;
      return stimulus_state;
    endfunction

    function int unsigned pick(int unsigned limit);
      return stimulus_random() % limit;
    endfunction

    function logic [127:0] random_word();
      return {stimulus_random(), stimulus_random(), stimulus_random(), stimulus_random()};
    endfunction

    // Request words
    function logic [127:0] header_word(logic [11:0] ctx, logic [15:0] source, logic [31:0] tag,
                                       logic [31:0] message);
      return {32'h0, message, 4'h0, ctx, source, tag};
    endfunction

    function logic [127:0] post_word(logic [11:0] ctx, logic [15:0] source, logic [31:0] tag,
                                     logic [31:0] buffer, bit any_source, bit any_tag);
      return {32'h0, buffer, 2'b00, any_tag, any_source, ctx, source, tag};
    endfunction

    function string describe(logic [127:0] word);
      return $sformatf("kind %0d list %0d ctx %03h source %04h tag %08h buffer %08h message %08h",
                       word[61:60], word[62], word[59:48], word[47:32], word[31:0], word[95:64],
                       word[127:96]);
    endfunction

    // Stimulus steps
    task next_edge();
      @(posedge bus.clk);
      bus.hdr_valid <= 1'b0;
      bus.post_valid <= 1'b0;
      bus.hdr_data <= random_word();
      bus.post_data <= random_word();
      bus.cfg_inject_prq <= 1'b0;
      bus.cfg_inject_umq <= 1'b0;
    endtask

    task idle(int cycles);
      repeat (cycles)
        next_edge();
    endtask

    function void note_occupancy();
      if (model.occupancy_prq() < occ_low_prq)
        occ_low_prq = model.occupancy_prq();
      if (model.occupancy_prq() > occ_high_prq)
        occ_high_prq = model.occupancy_prq();
      if (model.occupancy_umq() < occ_low_umq)
        occ_low_umq = model.occupancy_umq();
      if (model.occupancy_umq() > occ_high_umq)
        occ_high_umq = model.occupancy_umq();
    endfunction

    function void settle_occupancy();
      occ_low_prq = model.occupancy_prq();
      occ_high_prq = model.occupancy_prq();
      occ_low_umq = model.occupancy_umq();
      occ_high_umq = model.occupancy_umq();
    endfunction

    function bit credits_ready(bit with_header, bit with_post);
      return (!with_header || hdr_spent - bus.hdr_returned < HDR_DEPTH)
          && (!with_post || post_spent - bus.post_returned < POST_DEPTH);
    endfunction

    function string credit_state();
      return $sformatf("header credits %0d of %0d back, post credits %0d of %0d back", bus.hdr_returned,
                       hdr_spent, bus.post_returned, post_spent);
    endfunction

    // One slot: a header, a post or both in one cycle, header first
    task issue(bit with_header, logic [127:0] header, bit with_post, logic [127:0] post);
      logic [127:0] results[$];
      int waited;
      waited = 0;
      while (!credits_ready(with_header, with_post)) begin
        next_edge();
        waited++;
        if (waited > DRAIN_LIMIT)
          fail({$sformatf("no request credit for %0d cycles: ", waited), credit_state()});
      end
      stall_cycles += waited;
      if (waited > longest_stall)
        longest_stall = waited;
      if (with_header) begin
        bus.hdr_valid <= 1'b1;
        bus.hdr_data <= header;
        hdr_spent++;
        model.header(header, results);
        note_occupancy();
      end
      if (with_post) begin
        bus.post_valid <= 1'b1;
        bus.post_data <= post;
        post_spent++;
        model.post(post, results);
        note_occupancy();
      end
      foreach (results[i]) begin
        expected.push_back(results[i]);
        expected_cycle.push_back(bus.cycle);
        if (case_active)
          case_results.push_back(results[i]);
      end
      requests_sent += int'(with_header) + int'(with_post);
      next_edge();
    endtask

    task issue_header(logic [127:0] header);
      issue(1'b1, header, 1'b0, '0);
    endtask

    task issue_post(logic [127:0] post);
      issue(1'b0, '0, 1'b1, post);
    endtask

    // Idle point: every completion in, every credit back, occupancy and events
    // equal to the model for several cycles
    task drain();
      int stable;
      int waited;
      stable = 0;
      waited = 0;
      while (stable < 8) begin
        next_edge();
        waited++;
        if (expected.size() == 0 && bus.hdr_returned == hdr_spent && bus.post_returned == post_spent
            && bus.cpl_buffer_count == 0 && bus.cpl_credit_given == bus.cpl_received
            && int'(bus.occ_prq) == model.occupancy_prq() && int'(bus.occ_umq) == model.occupancy_umq()
            && bus.evt_overflow_seen == model.overflow_count && bus.evt_parity_seen == model.parity_count)
          stable++;
        else
          stable = 0;
        if (waited > DRAIN_LIMIT)
          fail({$sformatf("not idle: %0d completions due, ", expected.size()), credit_state(),
                $sformatf(", occupancy %0d/%0d against %0d/%0d", bus.occ_prq, bus.occ_umq,
                          model.occupancy_prq(), model.occupancy_umq()),
                $sformatf(", overflow events %0d of %0d, parity events %0d of %0d",
                          bus.evt_overflow_seen, model.overflow_count, bus.evt_parity_seen,
                          model.parity_count)});
      end
      settle_occupancy();
    endtask

    task reset_matcher(int cycles = RESET_CYCLES);
      bus.rst <= 1'b1;
      next_edge();
      model.reset();
      expected.delete();
      expected_cycle.delete();
      case_results.delete();
      hdr_spent = 0;
      post_spent = 0;
      settle_occupancy();
      idle(cycles - 1);
      bus.rst <= 1'b0;

      // The matcher registers rst once more at its pin, so the first request
      // goes one cycle after the release
      next_edge();
    endtask

    // Arm injection while the matcher is idle, so that "the next append" is
    // the next one this bench sends
    task inject(bit prq, bit umq);
      drain();
      bus.cfg_inject_prq <= prq;
      bus.cfg_inject_umq <= umq;
      model.arm_inject(prq, umq);
      next_edge();
      idle(3);
    endtask

    // Requests built from a stored entry, which they match
    function logic [127:0] header_for(tme_ref_entry_t entry, logic [31:0] message);
      return header_word(entry.key[59:48], entry.key[47:32], entry.key[31:0], message);
    endfunction

    function logic [127:0] post_for(tme_ref_entry_t entry, logic [31:0] buffer);
      return post_word(entry.key[59:48], entry.key[47:32], entry.key[31:0], buffer, 1'b0, 1'b0);
    endfunction

    // Remove every entry outside one context, oldest first
    task clean_lists(bit keep, logic [11:0] keep_context);
      int index;
      bit found;
      forever begin
        found = 0;
        for (index = 0; index < model.prq.size(); index++)
          if (!keep || model.prq[index].key[59:48] != keep_context) begin
            found = 1;
            break;
          end
        if (found) begin
          issue_header(header_for(model.prq[index], 32'hC1EA_0000 | index));
          continue;
        end
        for (index = 0; index < model.umq.size(); index++)
          if (!keep || model.umq[index].key[59:48] != keep_context) begin
            found = 1;
            break;
          end
        if (!found)
          break;
        issue_post(post_for(model.umq[index], 32'hC1EA_8000 | index));
      end
      drain();
    endtask

    task empty_lists();
      clean_lists(1'b0, '0);
    endtask

    // Fill one list with entries that nothing else in the run matches
    task fill(bit umq_side, int count, logic [11:0] ctx, int first_tag);
      for (int i = 0; i < count; i++)
        if (umq_side)
          issue_header(header_word(ctx, 16'h0F0F, first_tag + i, 32'h8000_0000 | (first_tag + i)));
        else
          issue_post(post_word(ctx, 16'h0F0F, first_tag + i, 32'h4000_0000 | (first_tag + i), 0, 0));
    endtask

    function int rate_pct(int requests, int lanes, longint cycles);
      if (cycles <= 0)
        return 0;
      return int'((longint'(requests) * 100) / (longint'(lanes) * cycles));
    endfunction

    task check_rate(string name, int pct, int floor_pct);
      $display("FIGURE %s %0d", name, pct);
      if (pct < floor_pct)
        fail($sformatf("%s is %0d%%, below %0d%%", name, pct, floor_pct));
    endtask

    // Directed case files, after a one-line header, one step per line (hex fields):
    //   hdr CTX SOURCE TAG MESSAGE, hraw WORD         a header in its own cycle
    //   post CTX SOURCE TAG BUFFER ANY_SOURCE ANY_TAG, praw WORD
    //   same                                          the next post joins the header's cycle
    //   gap N, drain, inject PRQ UMQ, fill prq|umq COUNT CTX
    //   expect KIND LIST CTX SOURCE TAG BUFFER MESSAGE  the model's next completion
    //   occ PRQ UMQ                                   the model's occupancy, no completion pending
    task run_case(string name);
      int file;
      int code;
      string op;
      string line;
      string list;
      logic [127:0] raw;
      logic [127:0] want;
      logic [31:0] field[7];
      bit pending_header;
      bit joined;
      logic [127:0] header;

      file = $fopen({"tests/cases/", name}, "r");
      if (file == 0)
        fail({"cannot open tests/cases/", name});
      code = $fgets(line, file);
      case_results.delete();
      case_active = 1;
      pending_header = 0;
      joined = 0;
      forever begin
        code = $fscanf(file, "%s", op);
        if (code != 1)
          break;
        if (op.substr(0, 0) == "#") begin
          code = $fgets(line, file);
          continue;
        end
        if (pending_header && op != "same" && op != "post" && op != "praw") begin
          issue_header(header);
          pending_header = 0;
        end
        if (pending_header && !joined && (op == "post" || op == "praw")) begin
          issue_header(header);
          pending_header = 0;
        end
        case (op)
          "hdr", "hraw": begin
            if (pending_header)
              issue_header(header);
            if (op == "hdr") begin
              code = $fscanf(file, "%h %h %h %h", field[0], field[1], field[2], field[3]);
              if (code != 4)
                fail({name, ": bad hdr line"});
              header = header_word(field[0][11:0], field[1][15:0], field[2], field[3]);
            end else begin
              code = $fscanf(file, "%h", raw);
              if (code != 1)
                fail({name, ": bad hraw line"});
              header = raw;
            end
            pending_header = 1;
            joined = 0;
          end
          "same": begin
            if (!pending_header)
              fail({name, ": same without a header before it"});
            joined = 1;
          end
          "post", "praw": begin
            if (op == "post") begin
              code = $fscanf(file, "%h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                             field[4], field[5]);
              if (code != 6)
                fail({name, ": bad post line"});
              raw = post_word(field[0][11:0], field[1][15:0], field[2], field[3], field[4][0],
                              field[5][0]);
            end else begin
              code = $fscanf(file, "%h", raw);
              if (code != 1)
                fail({name, ": bad praw line"});
            end
            if (pending_header)
              issue(1'b1, header, 1'b1, raw);
            else
              issue_post(raw);
            pending_header = 0;
            joined = 0;
          end
          "gap": begin
            code = $fscanf(file, "%d", field[0]);
            if (code != 1)
              fail({name, ": bad gap line"});
            idle(int'(field[0]));
          end
          "drain":
            drain();
          "inject": begin
            code = $fscanf(file, "%h %h", field[0], field[1]);
            if (code != 2)
              fail({name, ": bad inject line"});
            inject(field[0][0], field[1][0]);
          end
          "fill": begin
            code = $fscanf(file, "%s %d %h", list, field[0], field[1]);
            if (code != 3 || (list != "umq" && list != "prq"))
              fail({name, ": bad fill line"});
            fill(list == "umq", int'(field[0]), field[1][11:0], 0);
          end
          "expect": begin
            code = $fscanf(file, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                           field[4], field[5], field[6]);
            if (code != 7)
              fail({name, ": bad expect line"});
            want = completion(field[0][1:0], field[1][0], {field[3][15:0], field[4]},
                              field[2][11:0], field[5], field[6]);
            if (case_results.size() == 0)
              fail({name, ": the model gives no completion for ", describe(want)});
            if (case_results[0] !== want)
              fail({name, ": the model gives ", describe(case_results[0]), " for ", describe(want)});
            void'(case_results.pop_front());
          end
          "occ": begin
            code = $fscanf(file, "%d %d", field[0], field[1]);
            if (code != 2)
              fail({name, ": bad occ line"});
            if (case_results.size() != 0)
              fail({name, ": the model gives an extra completion ", describe(case_results[0])});
            if (model.occupancy_prq() != int'(field[0]) || model.occupancy_umq() != int'(field[1]))
              fail($sformatf("%s: the model holds %0d/%0d entries, the case %0d/%0d", name,
                             model.occupancy_prq(), model.occupancy_umq(), field[0], field[1]));
          end
          default:
            fail({name, ": unknown line ", op});
        endcase
      end
      if (pending_header)
        issue_header(header);
      $fclose(file);
      if (case_results.size() != 0)
        fail({name, ": the model gives an extra completion ", describe(case_results[0])});
      case_active = 0;
      drain();
    endtask

    // Counterexample cases of the pipeline and rule models: a request or a
    // fill per line at a cycle counted from the start of the case. Requests
    // of one cycle and kind that match moved_cycle are moved later by delay,
    // for the repeats that each case asks for.
    task run_counterexample(string name, int moved_cycle, string moved_kind, int delay);
      int file;
      int code;
      int count;
      int at;
      int due;
      string line;
      string word;
      string kind;
      logic [31:0] field[8];
      logic [127:0] want;
      bit have_header;
      logic [127:0] header;
      logic [127:0] request;
      longint start;

      reset_matcher();
      file = $fopen({"tests/cases/", name}, "r");
      if (file == 0)
        fail({"cannot open tests/cases/", name});
      case_results.delete();
      case_active = 1;
      have_header = 0;
      start = bus.cycle;
      while ($fgets(line, file) != 0) begin
        code = $sscanf(line, "%s", word);
        if (code != 1 || word.substr(0, 0) == "#")
          continue;

        // Requests of one cycle go out together, header first
        if (have_header && (word == "expect" || word == "inject")) begin
          issue_header(header);
          have_header = 0;
        end

        if (word == "inject") begin
          code = $sscanf(line, "%s %s", word, kind);
          if (code != 2 || (kind != "prq" && kind != "umq"))
            fail({name, ": bad line ", line});
          inject(kind == "prq", kind == "umq");
          start = bus.cycle;
        end else if ($sscanf(line, "%d %s", at, word) == 2 && word == "fill") begin
          code = $sscanf(line, "%d %s %s %d %h %h %h %h", at, word, kind, count, field[0], field[1],
                         field[2], field[3]);
          if (code != 8 || (kind != "h" && kind != "p"))
            fail({name, ": bad line ", line});
          if (have_header) begin
            issue_header(header);
            have_header = 0;
          end
          if (at < int'(bus.cycle - start))
            fail($sformatf("%s: the fill of cycle %0d could not start before cycle %0d", name, at,
                           bus.cycle - start));
          while (int'(bus.cycle - start) < at)
            next_edge();
          for (int i = 0; i < count; i++) begin
            if (kind == "h")
              issue_header(header_word(field[0][11:0], field[1][15:0], field[2] + i, field[3] + i));
            else
              issue_post(post_word(field[0][11:0], field[1][15:0], field[2] + i, field[3] + i, 0, 0));
          end
        end else if (word == "expect") begin
          code = $sscanf(line, "%s %h %h %h %h %h %h %h", word, field[0], field[1], field[2],
                         field[3], field[4], field[5], field[6]);
          if (code != 8)
            fail({name, ": bad line ", line});
          want = completion(field[0][1:0], field[1][0], {field[3][15:0], field[2]}, field[4][11:0],
                            field[5], field[6]);
          if (case_results.size() == 0)
            fail({name, ": the model gives no completion for ", describe(want)});
          if (case_results[0] !== want)
            fail({name, ": the model gives ", describe(case_results[0]), " for ", describe(want)});
          void'(case_results.pop_front());
        end else begin
          code = $sscanf(line, "%d %s %h %h %h %h %h %h", at, kind, field[0], field[1], field[2],
                         field[3], field[4], field[5]);
          if (code != 8 || (kind != "h" && kind != "p"))
            fail({name, ": bad line ", line});
          if (at == moved_cycle && (moved_kind == "any" || moved_kind == kind))
            at += delay;
          if (have_header && !(kind == "p" && at == due)) begin
            issue_header(header);
            have_header = 0;
          end
          if (kind == "h")
            request = header_word(field[0][11:0], field[1][15:0], field[2], field[5]);
          else
            request = post_word(field[0][11:0], field[1][15:0], field[2], field[5], field[3][0],
                                field[4][0]);

          // Keep the case's spacing exactly, or the case is not the one it names
          if (!have_header) begin
            if (at < int'(bus.cycle - start))
              fail($sformatf("%s: the request of cycle %0d could not go before cycle %0d", name, at,
                             bus.cycle - start));
            while (int'(bus.cycle - start) < at)
              next_edge();
          end
          if (kind == "h") begin
            header = request;
            have_header = 1;
            due = at;
          end else if (have_header) begin
            issue(1'b1, header, 1'b1, request);
            have_header = 0;
          end else begin
            issue_post(request);
          end
        end
      end
      if (have_header)
        issue_header(header);
      $fclose(file);
      if (case_results.size() != 0)
        fail({name, ": the model gives an extra completion ", describe(case_results[0])});
      case_active = 0;
      drain();
    endtask

    task run_counterexamples();
      run_counterexample("murphi_taken_twice.txt", -1, "any", 0);
      run_counterexample("murphi_taken_twice.txt", 1, "p", 1);
      run_counterexample("murphi_taken_twice.txt", 1, "p", 2);
      run_counterexample("murphi_inflight_parity.txt", -1, "any", 0);
      run_counterexample("murphi_inflight_parity.txt", 1, "h", 1);
      run_counterexample("murphi_inflight_parity.txt", 1, "h", 2);
      run_counterexample("murphi_freed_row.txt", -1, "any", 0);
      run_counterexample("murphi_freed_row.txt", 1201, "any", 1);
      run_counterexample("murphi_freed_row.txt", 1201, "any", 2);
      run_counterexample("murphi_overflow_inflight.txt", -1, "any", 0);
      for (int delay = 1; delay < 4; delay++)
        run_counterexample("murphi_overflow_inflight.txt", 2000, "p", delay);
    endtask

    // Streams at full rate
    // Each slot takes the oldest entry of one list and appends a new one, so
    // every search resolves in the head or next row. Pinned entries sit in the
    // head row and never match.
    task stream_rate(bit umq_side, int pinned, int depth, int slots, string figure, int floor_pct);
      longint start;
      int sent;
      int stalls;
      for (int i = 0; i < pinned; i++)
        if (umq_side)
          issue_header(header_word(PIN_CONTEXT, 16'h0F0F, 32'hFFFF_0000 + i, 32'hA000_0000 + i));
        else
          issue_post(post_word(PIN_CONTEXT, 16'h0F0F, 32'hFFFF_0000 + i, 32'hB000_0000 + i, 0, 0));
      for (int i = 0; i < depth; i++)
        if (umq_side)
          issue_header(header_word(TRAFFIC, 16'h0001, i, 32'hA100_0000 + i));
        else
          issue_post(post_word(TRAFFIC, 16'h0001, i, 32'hB100_0000 + i, 0, 0));
      drain();
      start = bus.cycle;
      sent = requests_sent;
      stalls = stall_cycles;
      for (int i = 0; i < slots; i++)
        if (umq_side)
          issue(1'b1, header_word(TRAFFIC, 16'h0001, depth + i, 32'hA100_0000 + depth + i),
               1'b1, post_word(TRAFFIC, 16'h0001, i, 32'hB200_0000 + i, 0, 0));
        else
          issue(1'b1, header_word(TRAFFIC, 16'h0001, i, 32'hA200_0000 + i),
               1'b1, post_word(TRAFFIC, 16'h0001, depth + i, 32'hB100_0000 + depth + i, 0, 0));
      check_rate(figure, rate_pct(requests_sent - sent, 2, bus.cycle - start), floor_pct);
      $display("FIGURE %s %0d", {figure.substr(0, figure.len() - 10), "_stall_cycles"}, stall_cycles - stalls);
      drain();
      empty_lists();
    endtask

    // One bus every cycle: the other list stays empty
    task one_bus_rate(int count);
      longint start;
      int worst;
      int pct;
      worst = 100;
      for (int phase = 0; phase < 4; phase++) begin
        start = bus.cycle;
        for (int i = 0; i < count; i++)
          case (phase)
            0: issue_post(post_word(TRAFFIC, 16'h0002, i, 32'hB300_0000 + i, 0, 0));
            1: issue_header(header_word(TRAFFIC, 16'h0002, i, 32'hA300_0000 + i));
            2: issue_header(header_word(OTHER_TRAFFIC, 16'h0003, i, 32'hA400_0000 + i));
            default: issue_post(post_word(OTHER_TRAFFIC, 16'h0003, i, 32'hB400_0000 + i, 0, 0));
          endcase
        pct = rate_pct(count, 1, bus.cycle - start);
        if (pct < worst)
          worst = pct;
        drain();
      end
      check_rate("one_bus_rate_pct", worst, FULL_RATE_PCT);
    endtask

    // First-row hit latency on both lists with nothing else in flight
    task hit_latency();
      int worst;
      issue_post(post_word(TRAFFIC, 16'h0004, 32'h44, 32'hB500_0000, 0, 0));
      drain();
      issue_header(header_word(TRAFFIC, 16'h0004, 32'h44, 32'hA500_0000));
      drain();
      worst = bus.last_latency;
      issue_header(header_word(TRAFFIC, 16'h0005, 32'h45, 32'hA500_0001));
      drain();
      issue_post(post_word(TRAFFIC, 16'h0005, 32'h45, 32'hB500_0001, 0, 0));
      drain();
      if (bus.last_latency > worst)
        worst = bus.last_latency;
      $display("FIGURE matcher_hit_latency_cycles %0d", worst);
      if (worst > HIT_LATENCY_LIMIT)
        fail($sformatf("first-row hit latency %0d cycles, above %0d", worst, HIT_LATENCY_LIMIT));
    endtask

    // Random traffic over a small key space, so that requests meet often
    task random_traffic(int slots, int gap_pct, bit wide);
      logic [127:0] header;
      logic [127:0] post;
      bit with_header;
      bit with_post;
      logic [11:0] ctx;
      for (int i = 0; i < slots; i++) begin
        // Keep both lists short, so that a miss walks a few rows at most
        if (model.occupancy_prq() + model.occupancy_umq() > 40) begin
          issue(model.occupancy_prq() > 0, header_for(model.prq[0], stimulus_random()),
               model.occupancy_umq() > 0, post_for(model.umq[0], stimulus_random()));
          continue;
        end
        with_header = pick(100) < 65;
        with_post = pick(100) < 65;
        ctx = wide ? {8'h3C, 4'(pick(16))} : (pick(4) == 0 ? OTHER_TRAFFIC : TRAFFIC);
        header = header_word(ctx, 16'(pick(4)), pick(100) < 90 ? 32'(pick(8)) : stimulus_random(),
                             stimulus_random());
        header[63:60] = 4'(stimulus_random());
        header[127:96] = stimulus_random();
        ctx = wide ? {8'h3C, 4'(pick(16))} : (pick(4) == 0 ? OTHER_TRAFFIC : TRAFFIC);
        post = post_word(ctx, 16'(pick(4)), pick(100) < 90 ? 32'(pick(8)) : stimulus_random(),
                         stimulus_random(), pick(100) < 15, pick(100) < 15);
        post[62] = 1'(stimulus_random());
        post[127:96] = stimulus_random();
        if (with_header || with_post)
          issue(with_header, header, with_post, post);
        if (pick(100) < gap_pct)
          idle(pick(100) < 90 ? 1 + pick(3) : 8 + pick(24));
      end
    endtask

    // Collisions of one header and one post, and of three requests
    int pattern_count;

    // kinds: bit n set when request n is a post; gaps in cycles between them
    task run_pattern(int count, int kinds, int gap1, int gap2, bit wildcards,
                     logic [11:0] keep_context, bit keep);
      logic [127:0] header;
      logic [127:0] post;
      logic [31:0] tag;
      int gaps[3];
      int request;
      tag = 32'h5000_0000 + pattern_count;
      gaps[0] = 0;
      gaps[1] = gap1;
      gaps[2] = gap2;
      request = 0;
      while (request < count) begin
        if (request > 0 && gaps[request] > 1)
          idle(gaps[request] - 1);
        header = header_word(TRAFFIC, wildcards ? 16'(16'h0010 + request) : 16'h0010,
                             wildcards ? tag + request : tag, 32'hA600_0000 + 16 * pattern_count + request);
        post = post_word(TRAFFIC, 16'h0010, tag, 32'hB600_0000 + 16 * pattern_count + request,
                         wildcards, wildcards);
        if (!kinds[request] && request + 1 < count && kinds[request + 1] && gaps[request + 1] == 0) begin
          post = post_word(TRAFFIC, 16'h0010, tag, 32'hB600_0000 + 16 * pattern_count + request + 1,
                           wildcards, wildcards);
          issue(1'b1, header, 1'b1, post);
          request += 2;
        end else begin
          if (kinds[request])
            issue_post(post);
          else
            issue_header(header);
          request += 1;
        end
      end
      pattern_count++;
      drain();
      clean_lists(keep, keep_context);
    endtask

    function bit pattern_valid(int count, int kinds, int gap1, int gap2);
      // Same cycle only for a header followed by a post
      if (gap1 == 0 && !(!kinds[0] && kinds[1]))
        return 0;
      if (count == 3 && gap2 == 0 && !(!kinds[1] && kinds[2]))
        return 0;
      if (count == 3 && gap1 == 0 && gap2 == 0)
        return 0;
      return 1;
    endfunction

    task collide_set(bit wildcards, logic [11:0] keep_context, bit keep, bit pairs_only);
      for (int kinds = 0; kinds < 4; kinds++)
        for (int gap = 0; gap < 4; gap++)
          if (kinds[0] != kinds[1] && pattern_valid(2, kinds, gap, 0))
            run_pattern(2, kinds, gap, 0, wildcards, keep_context, keep);
      if (pairs_only)
        return;
      for (int kinds = 0; kinds < 8; kinds++)
        for (int gap1 = 0; gap1 < 4; gap1++)
          for (int gap2 = 0; gap2 < 4; gap2++)
            if (pattern_valid(3, kinds, gap1, gap2))
              run_pattern(3, kinds, gap1, gap2, wildcards, keep_context, keep);
    endtask

    // Runs
    task test_basic();
      run_case("matcher_lists.txt");
      run_case("matcher_parity.txt");
      run_case("matcher_inflight.txt");
      empty_lists();
      random_traffic(300, 20, 0);
      bus.cpl_pop_pct = 30;
      random_traffic(300, 5, 0);
      drain();
      bus.cpl_pop_pct = 100;

      // Reset with requests and completions in flight, then an empty matcher
      random_traffic(40, 0, 0);
      reset_matcher();
      run_case("matcher_lists.txt");

      // Latency and rates, with lists that span several rows
      hit_latency();
      one_bus_rate(256);
      stream_rate(1'b0, 0, 32, 600, "rows_prq_rate_pct", FULL_RATE_PCT);
      stream_rate(1'b1, 0, 32, 600, "rows_umq_rate_pct", FULL_RATE_PCT);
    endtask

    task test_collide();
      collide_set(1'b0, '0, 1'b0, 1'b0);
      collide_set(1'b1, '0, 1'b0, 1'b0);

      // Header's append list full: a header that overflows is never taken
      fill(1'b1, 1024, FILL_CONTEXT, 0);
      drain();
      collide_set(1'b0, FILL_CONTEXT, 1'b1, 1'b0);
      empty_lists();

      // Post's append list full
      fill(1'b0, 1024, FILL_CONTEXT, 0);
      drain();
      collide_set(1'b0, FILL_CONTEXT, 1'b1, 1'b1);
      empty_lists();

      // Counterexamples of the protocol models, each from reset
      run_counterexamples();
    endtask

    task test_full();
      for (int side = 0; side < 2; side++) begin
        logic [127:0] request;
        bit umq_side;
        umq_side = side[0];

        // 1,023 entries, then the 1,024th is stored and the next overflows
        fill(umq_side, 1023, FILL_CONTEXT, 0);
        drain();
        for (int i = 0; i < 3; i++) begin
          request = umq_side ? header_word(TRAFFIC, 16'h0020, 32'h100 + i, 32'hA700_0000 + i)
                             : post_word(TRAFFIC, 16'h0020, 32'h100 + i, 32'hB700_0000 + i, 0, 0);
          issue(umq_side, request, !umq_side, request);
          drain();
        end

        // Take the oldest and append in one slot and in following cycles
        for (int gap = 0; gap < 3; gap++) begin
          if (umq_side) begin
            issue_post(post_for(model.umq[0], 32'hB710_0000 + gap));
            idle(gap);
            issue_header(header_word(TRAFFIC, 16'h0021, 32'h200 + gap, 32'hA710_0000 + gap));
            issue_header(header_word(TRAFFIC, 16'h0021, 32'h210 + gap, 32'hA720_0000 + gap));
          end else begin
            issue(1'b1, header_for(model.prq[0], 32'hA710_0000 + gap), 1'b1,
                 post_word(TRAFFIC, 16'h0021, 32'h200 + gap, 32'hB710_0000 + gap, 0, 0));
            idle(gap);
            issue_post(post_word(TRAFFIC, 16'h0021, 32'h210 + gap, 32'hB720_0000 + gap, 0, 0));
          end
          drain();
        end

        // Holes in the middle: the list must take exactly as many again
        for (int i = 0; i < 3; i++) begin
          if (umq_side)
            issue_post(post_for(model.umq[300 * i + 100], 32'hB730_0000 + i));
          else
            issue_header(header_for(model.prq[300 * i + 100], 32'hA730_0000 + i));
        end
        drain();
        for (int i = 0; i < 4; i++) begin
          request = umq_side ? header_word(TRAFFIC, 16'h0022, 32'h300 + i, 32'hA740_0000 + i)
                             : post_word(TRAFFIC, 16'h0022, 32'h300 + i, 32'hB740_0000 + i, 1, 0);
          issue(umq_side, request, !umq_side, request);
        end
        drain();

        // Injection armed across an overflow lands on the next stored entry
        inject(!umq_side, umq_side);
        request = umq_side ? header_word(TRAFFIC, 16'h0023, 32'h400, 32'hA750_0000)
                           : post_word(TRAFFIC, 16'h0023, 32'h400, 32'hB750_0000, 0, 0);
        issue(umq_side, request, !umq_side, request);
        if (umq_side)
          issue_post(post_for(model.umq[0], 32'hB750_0001));
        else
          issue_header(header_for(model.prq[0], 32'hA750_0001));
        issue(umq_side, request, !umq_side, request);
        drain();
        empty_lists();
      end
    endtask

    // One old entry pins the head row while thousands are matched behind it
    task test_longlived();
      for (int side = 0; side < 2; side++) begin
        longint start;
        int sent;
        int stalls;
        int count;
        bit umq_side;
        umq_side = side[0];
        count = umq_side ? 2000 : 3000;
        if (umq_side)
          issue_header(header_word(PIN_CONTEXT, 16'h0031, 32'hDEAD_0001, 32'hA800_0000));
        else
          issue_post(post_word(PIN_CONTEXT, 16'h0031, 32'hDEAD_0001, 32'hB800_0000, 0, 0));
        drain();
        start = bus.cycle;
        sent = requests_sent;
        stalls = stall_cycles;
        longest_stall = 0;
        for (int i = 0; i < count + 2; i++) begin
          logic [31:0] tag;
          tag = 32'h0010_0000 + i;
          if (umq_side)
            issue(i < count, header_word(TRAFFIC, 16'h0032, tag, 32'hA810_0000 + i),
                 i >= 2, post_word(TRAFFIC, 16'h0032, tag - 2, 32'hB810_0000 + i, 0, 0));
          else
            issue(i >= 2, header_word(TRAFFIC, 16'h0032, tag - 2, 32'hA810_0000 + i),
                 i < count, post_word(TRAFFIC, 16'h0032, tag, 32'hB810_0000 + i, 0, 0));
        end
        check_rate(umq_side ? "longlived_umq_rate_pct" : "longlived_prq_rate_pct",
                   rate_pct(requests_sent - sent, 2, bus.cycle - start), FOUR_FIFTHS_RATE_PCT);
        $display("FIGURE %s %0d", umq_side ? "longlived_umq_longest_stall" : "longlived_prq_longest_stall",
                 longest_stall);
        drain();

        // The old entry is still the first match
        if (umq_side)
          issue_post(post_word(PIN_CONTEXT, 16'h0031, 32'hDEAD_0001, 32'hB800_0001, 0, 0));
        else
          issue_header(header_word(PIN_CONTEXT, 16'h0031, 32'hDEAD_0001, 32'hA800_0001));
        drain();
        empty_lists();
      end

      // Head row pinned, every hit taken from the next row
      stream_rate(1'b0, 4, 8, 600, "longlived_next_row_prq_rate_pct", FOUR_FIFTHS_RATE_PCT);
      stream_rate(1'b1, 4, 8, 600, "longlived_next_row_umq_rate_pct", FOUR_FIFTHS_RATE_PCT);
    endtask

    // Both lists wrap three times, one append per list every second cycle
    task test_wrap();
      int distance;
      int prq_next;
      int umq_next;
      int prq_taken;
      int umq_taken;
      prq_next = 0;
      umq_next = 0;
      prq_taken = 0;
      umq_taken = 0;
      for (int i = 0; i < 3 * 1024 + 64; i++) begin
        distance = 1 + (i / 256) % 12;

        // PRQ slot: take an entry some appends back, append one
        issue(prq_next - prq_taken >= distance,
             header_word(TRAFFIC, 16'h0040, 32'h0100_0000 + prq_taken, 32'hA900_0000 + i),
             1'b1, post_word(TRAFFIC, 16'h0040, 32'h0100_0000 + prq_next, 32'hB900_0000 + prq_next, 0, 0));
        if (prq_next - prq_taken >= distance)
          prq_taken++;
        prq_next++;

        // UMQ slot
        issue(1'b1, header_word(OTHER_TRAFFIC, 16'h0041, 32'h0200_0000 + umq_next, 32'hAA00_0000 + umq_next),
             umq_next - umq_taken >= distance,
             post_word(OTHER_TRAFFIC, 16'h0041, 32'h0200_0000 + umq_taken, 32'hBA00_0000 + i, 0, 0));
        if (umq_next - umq_taken >= distance)
          umq_taken++;
        umq_next++;
      end
      drain();

      empty_lists();

      // Deep hits in wrapped rows, one list at a time so that misses stay short
      fill(1'b0, 700, FILL_CONTEXT, 0);
      drain();
      issue_header(header_for(model.prq[650], 32'hAB00_0000));
      issue_header(header_for(model.prq[5], 32'hAB00_0001));
      drain();
      empty_lists();
      fill(1'b1, 700, FILL_CONTEXT, 0);
      drain();
      issue_post(post_for(model.umq[650], 32'hBB00_0000));
      issue_post(post_for(model.umq[5], 32'hBB00_0001));
      drain();
      empty_lists();
    endtask

    // Parity errors from every compare source give the same completions
    task parity_probe(bit umq_side, int older, int younger, string where,
                      ref logic [127:0] first_seen[$]);
      logic [127:0] bad;
      logic [127:0] good;
      logic [127:0] probe;
      logic [127:0] seen[$];
      if (umq_side) begin
        bad = header_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hAC00_0001);
        good = header_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hAC00_0002);
        probe = post_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hBC00_0003, 0, 0);
      end else begin
        bad = post_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hBC00_0001, 0, 0);
        good = post_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hBC00_0002, 0, 0);
        probe = header_word(TRAFFIC, 16'h0050, 32'h0005_0505, 32'hAC00_0003);
      end
      fill(umq_side, older, FILL_CONTEXT, 0);
      inject(!umq_side, umq_side);
      issue(umq_side, bad, !umq_side, bad);
      issue(umq_side, good, !umq_side, good);
      fill(umq_side, younger, FILL_CONTEXT, older);
      drain();
      case_results.delete();
      case_active = 1;
      issue(!umq_side, probe, umq_side, probe);
      case_active = 0;
      seen = case_results;
      case_results.delete();
      if (seen.size() != 2 || seen[0][61:60] != KIND_PARITY_ERROR)
        fail({"parity probe ", where, ": the model gives no parity completion before the match"});
      if (first_seen.size() == 0)
        first_seen = seen;
      else if (seen[0] !== first_seen[0] || seen[1] !== first_seen[1])
        fail({"parity probe ", where, ": the model gives other completions than the short list"});
      drain();
      empty_lists();
    endtask

    task test_parity();
      logic [127:0] first_seen[$];
      run_case("matcher_parity.txt");
      for (int side = 0; side < 2; side++) begin
        first_seen.delete();
        parity_probe(side[0], 0, 0, "tail register", first_seen);
        parity_probe(side[0], 0, 12, "head register", first_seen);
        parity_probe(side[0], 4, 12, "next register", first_seen);
        parity_probe(side[0], 1, 14, "head register, lane 1", first_seen);
        parity_probe(side[0], 7, 3, "next register, lane 3", first_seen);
        parity_probe(side[0], 600, 100, "SRAM row", first_seen);
        parity_probe(side[0], 602, 100, "SRAM row, lane 2", first_seen);
        for (int lane = 0; lane < 3; lane++)
          parity_probe(side[0], 8 + lane, 12, $sformatf("walked row, lane %0d", lane), first_seen);
      end

      // Requests in flight with an injected key, both orders, offsets 0 to 3
      for (int side = 0; side < 2; side++)
        for (int gap = 0; gap < 4; gap++) begin
          logic [127:0] header;
          logic [127:0] post;
          header = header_word(TRAFFIC, 16'h0051, 32'h0005_1000 + gap, 32'hAD00_0000 + gap);
          post = post_word(TRAFFIC, 16'h0051, 32'h0005_1000 + gap, 32'hBD00_0000 + gap, 0, 0);
          inject(side == 0, side == 1);
          if (side == 1) begin
            if (gap == 0)
              issue(1'b1, header, 1'b1, post);
            else begin
              issue_header(header);
              idle(gap - 1);
              issue_post(post);
            end
          end else begin
            issue_post(post);
            idle(gap);
            issue_header(header);
          end
          drain();
          empty_lists();
        end

      // Several errors before one match, one after it, and a wildcard entry
      inject(1'b1, 1'b0);
      issue_post(post_word(TRAFFIC, 16'h0052, 32'h52, 32'hBE00_0001, 0, 0));
      issue_post(post_word(TRAFFIC, 16'h0053, 32'h53, 32'hBE00_0002, 0, 0));
      inject(1'b1, 1'b0);
      issue_post(post_word(TRAFFIC, 16'h0000, 32'h0, 32'hBE00_0003, 1, 1));
      issue_post(post_word(TRAFFIC, 16'h0052, 32'h52, 32'hBE00_0004, 0, 0));
      inject(1'b1, 1'b1);
      issue_post(post_word(TRAFFIC, 16'h0052, 32'h52, 32'hBE00_0005, 0, 0));
      issue_header(header_word(TRAFFIC, 16'h0052, 32'h52, 32'hAE00_0001));
      issue_header(header_word(TRAFFIC, 16'h0052, 32'h52, 32'hAE00_0002));
      issue_header(header_word(TRAFFIC, 16'h0054, 32'h54, 32'hAE00_0003));
      drain();
      empty_lists();
      random_traffic(300, 10, 0);
      inject(1'b1, 1'b1);
      random_traffic(300, 10, 0);
      drain();
    endtask

    // Whole-list walks and deep hits
    task test_walk();
      int pct;
      int longest;
      for (int side = 0; side < 2; side++) begin
        bit umq_side;
        umq_side = side[0];
        fill(umq_side, 1024, FILL_CONTEXT, 0);
        drain();

        // Entries in the last rows are found after walking every row
        longest = 0;
        for (int i = 0; i < 2; i++) begin
          if (umq_side)
            issue_post(post_for(model.umq[i == 0 ? 1018 : 1022], 32'hBF00_0000 + i));
          else
            issue_header(header_for(model.prq[i == 0 ? 1018 : 1022], 32'hAF00_0000 + i));
          drain();
          if (bus.last_latency > longest)
            longest = bus.last_latency;
        end
        $display("FIGURE %s %0d", umq_side ? "walk_umq_hit_cycles" : "walk_prq_hit_cycles", longest);
        if (longest > ROWS + HIT_LATENCY_LIMIT)
          fail($sformatf("a hit at the end of a full list took %0d cycles, above %0d", longest,
                         ROWS + HIT_LATENCY_LIMIT));

        // Deep hits back to back
        for (int i = 0; i < 4; i++)
          if (umq_side)
            issue_post(post_for(model.umq[800 - 250 * i], 32'hBF00_0010 + i));
          else
            issue_header(header_for(model.prq[800 - 250 * i], 32'hAF00_0010 + i));
        drain();

        // Misses that walk the whole list, then a head-row hit behind them
        for (int i = 0; i < 3; i++)
          if (umq_side)
            issue_post(post_word(TRAFFIC, 16'h0060, 32'h60 + i, 32'hBF00_0020 + i, 0, 0));
          else
            issue_header(header_word(TRAFFIC, 16'h0060, 32'h60 + i, 32'hAF00_0020 + i));
        if (umq_side)
          issue_post(post_for(model.umq[0], 32'hBF00_0030));
        else
          issue_header(header_for(model.prq[0], 32'hAF00_0030));
        drain();
        pct = bus.last_latency;
        $display("FIGURE %s %0d", umq_side ? "walk_umq_three_misses_cycles" : "walk_prq_three_misses_cycles",
                 pct);
        empty_lists();
      end

      deep_backpressure(1'b0);
      deep_backpressure(1'b1);
      walk_pause_full_queue(1'b0);
      walk_pause_full_queue(1'b1);
      walk_holes(1'b0);
      walk_holes(1'b1);

      // Reset in the middle of a whole-list walk, then an empty matcher
      fill(1'b0, 1024, FILL_CONTEXT, 0);
      drain();
      issue_header(header_word(TRAFFIC, 16'h0061, 32'h61, 32'hAF00_0040));
      idle(60);
      reset_matcher();
      run_case("matcher_lists.txt");
    endtask

    // Hit on the youngest entry, found after walking every occupied row
    task walk_to_end(bit umq_side, ref int cycles);
      if (umq_side)
        issue_post(post_for(model.umq[model.occupancy_umq() - 1], 32'hBF30_0000 + model.occupancy_umq()));
      else
        issue_header(header_for(model.prq[model.occupancy_prq() - 1], 32'hAF30_0000 + model.occupancy_prq()));
      drain();
      cycles = bus.last_latency;
    endtask

    // A walk skips empty rows without spending cycles on them, wherever they
    // sit in the ring. Entries are first cycled through the empty list from
    // reset, so that a full list then wraps past the last row of the ring,
    // and seven whole rows just after the wrap are emptied by deep hits. A
    // list filled from empty starts a row at every fourth entry from entry 8,
    // so entries 976 to 1003 fill seven rows. A hit at the end of the list
    // must then come exactly seven cycles sooner.
    task walk_holes(bit umq_side);
      localparam int CYCLED     = 48;
      localparam int WRAP_ENTRY = 976;
      localparam int EMPTIED    = 7;
      int full_walk;
      int holed_walk;
      reset_matcher();
      fill(umq_side, CYCLED, FILL_CONTEXT, 32'h0B00);
      drain();
      empty_lists();
      fill(umq_side, 1024, FILL_CONTEXT, 32'h1000);
      drain();
      walk_to_end(umq_side, full_walk);

      for (int i = 0; i < 4 * EMPTIED; i++)
        if (umq_side)
          issue_post(post_for(model.umq[WRAP_ENTRY], 32'hBF31_0000 + i));
        else
          issue_header(header_for(model.prq[WRAP_ENTRY], 32'hAF31_0000 + i));
      drain();
      walk_to_end(umq_side, holed_walk);
      $display("FIGURE %s %0d", umq_side ? "walk_umq_holes_saved_cycles" : "walk_prq_holes_saved_cycles",
               full_walk - holed_walk);
      if (full_walk - holed_walk != EMPTIED)
        fail($sformatf("a walk over %0d fewer rows took %0d cycles instead of %0d, %0d cycles less", EMPTIED,
                       holed_walk, full_walk, full_walk - holed_walk));
      empty_lists();
    endtask

    // Deep hits while the collector holds the completions back, so that each
    // walk starts as room comes back
    task deep_backpressure(bit umq_side);
      fill(umq_side, 200, FILL_CONTEXT, 32'h0900);
      drain();
      bus.cpl_pop_pct = 10;
      for (int i = 0; i < 60; i++) begin
        int index;
        index = 8 + pick((umq_side ? model.occupancy_umq() : model.occupancy_prq()) - 8);
        if (umq_side)
          issue_post(post_for(model.umq[index], 32'hBF10_0000 + i));
        else
          issue_header(header_for(model.prq[index], 32'hAF10_0000 + i));
      end
      drain();
      bus.cpl_pop_pct = 100;
      empty_lists();
    endtask

    // A walk that removes a bad entry fills the completion queue and then
    // pauses on its match with no room left; the match must still be taken
    // from the walked row once the collector takes completions again. The
    // collector is held with a few completions outstanding, made by hits in
    // the head row of the other list, so that room runs out at different
    // points of the walk.
    task walk_pause_full_queue(bit umq_side);
      logic [127:0] probe;
      for (int lane = 0; lane < 4; lane++)
        for (int waiting = 6; waiting < 10; waiting++) begin
          for (int i = 0; i < waiting; i++)
            if (umq_side)
              issue_post(post_word(OTHER_TRAFFIC, 16'h0063, 32'h63 + i, 32'hBF22_0000 + i, 0, 0));
            else
              issue_header(header_word(OTHER_TRAFFIC, 16'h0063, 32'h63 + i, 32'hAF22_0000 + i));
          fill(umq_side, 12, FILL_CONTEXT, 32'h0A00);
          inject(!umq_side, umq_side);
          fill(umq_side, 8 + lane, FILL_CONTEXT, 32'h0A10);
          if (umq_side)
            issue_header(header_word(TRAFFIC, 16'h0062, 32'h62, 32'hAF21_0000 + 4 * waiting + lane));
          else
            issue_post(post_word(TRAFFIC, 16'h0062, 32'h62, 32'hBF21_0000 + 4 * waiting + lane, 0, 0));
          fill(umq_side, 11 - lane, FILL_CONTEXT, 32'h0A20);
          drain();

          bus.cpl_pop_pct = 0;
          for (int i = 0; i < waiting; i++)
            if (umq_side)
              issue_header(header_word(OTHER_TRAFFIC, 16'h0063, 32'h63 + i, 32'hAF23_0000 + i));
            else
              issue_post(post_word(OTHER_TRAFFIC, 16'h0063, 32'h63 + i, 32'hBF23_0000 + i, 0, 0));
          idle(12);
          probe = umq_side ? post_word(TRAFFIC, 16'h0062, 32'h62, 32'hBF20_0000 + 4 * waiting + lane, 0, 0)
                           : header_word(TRAFFIC, 16'h0062, 32'h62, 32'hAF20_0000 + 4 * waiting + lane);
          issue(!umq_side, probe, umq_side, probe);
          idle(40);
          bus.cpl_pop_pct = 100;
          drain();
          empty_lists();
        end
    endtask

    // Compaction with holes in every lane, order kept across it
    task compact_holes(bit umq_side);
      int survivors;
      survivors = 0;

      // Sixteen rows, keeping lane sets 1 to 15 and one full row
      for (int row = 0; row < 16; row++)
        for (int lane = 0; lane < 4; lane++) begin
          bit keep;
          keep = row == 15 || ((row + 1) >> lane) % 2 == 1;
          if (keep) begin
            if (umq_side)
              issue_header(header_word(PIN_CONTEXT, 16'h0070, 32'h7000 + survivors, 32'hA900_1000 + survivors));
            else
              issue_post(post_word(PIN_CONTEXT, 16'h0070, 32'h0, 32'hB900_1000 + survivors, 0, 1));
            survivors++;
          end else begin
            if (umq_side)
              issue_header(header_word(PIN_CONTEXT, 16'h0071, 32'h7100 + 4 * row + lane, 32'hA900_2000 + 4 * row + lane));
            else
              issue_post(post_word(PIN_CONTEXT, 16'h0071, 32'h7100 + 4 * row + lane, 32'hB900_2000 + 4 * row + lane, 0, 0));
          end
        end
      for (int index = 0; index < 64; index++) begin
        int row;
        int lane;
        row = index / 4;
        lane = index % 4;
        if (!(row == 15 || ((row + 1) >> lane) % 2 == 1)) begin
          if (umq_side)
            issue_post(post_word(PIN_CONTEXT, 16'h0071, 32'h7100 + index, 32'hB900_3000 + index, 0, 0));
          else
            issue_header(header_word(PIN_CONTEXT, 16'h0071, 32'h7100 + index, 32'hA900_3000 + index));
        end
      end
      drain();

      // Fill the ring of rows: the last appends need a compaction
      longest_stall = 0;
      fill(umq_side, 1024 - survivors, FILL_CONTEXT, 0);
      drain();
      $display("FIGURE %s %0d", umq_side ? "compact_umq_stall_cycles" : "compact_prq_stall_cycles",
               longest_stall);

      // Full now: one more overflows
      if (umq_side)
        issue_header(header_word(TRAFFIC, 16'h0072, 32'h72, 32'hA900_4000));
      else
        issue_post(post_word(TRAFFIC, 16'h0072, 32'h72, 32'hB900_4000, 0, 0));
      drain();

      // Survivors come out oldest first
      for (int i = 0; i < survivors; i++)
        if (umq_side)
          issue_post(post_word(PIN_CONTEXT, 16'h0070, 32'h0, 32'hB900_5000 + i, 0, 1));
        else
          issue_header(header_word(PIN_CONTEXT, 16'h0070, 32'h7000 + i, 32'hA900_5000 + i));
      drain();
      empty_lists();
    endtask

    // Compaction of a ring whose rows are all in use but nearly all empty.
    // The head row is pinned, the next row keeps a single entry, one old
    // entry sits in the first SRAM row, and every later row is written out
    // and then emptied, until no row is free and a full tail row must
    // compact. In the UMQ the append that compacts is a header whose post
    // matches both the old entry and that header: the post must take the old
    // entry, and the header is stored. In the PRQ the header of the slot that
    // compacts takes the last entry of the next row, so the packed row is
    // read at once, and a header for the old entry follows.
    task compact_sparse(bit umq_side);
      reset_matcher();
      fill(umq_side, 4, PIN_CONTEXT, 32'h0C00);
      for (int lane = 0; lane < 4; lane++)
        if (umq_side)
          issue_header(header_word(TRAFFIC, 16'h0068, 32'h68 + lane, 32'hA98F_0000 + lane));
        else
          issue_post(post_word(TRAFFIC, 16'h0068, 32'h68 + lane, 32'hB98F_0000 + lane, 0, 0));
      if (umq_side)
        issue_header(header_word(TRAFFIC, 16'h0065, 32'h65, 32'hA990_0000));
      else
        issue_post(post_word(TRAFFIC, 16'h0065, 32'h65, 32'hB990_0000, 0, 0));
      for (int lane = 1; lane < 4; lane++)
        if (umq_side)
          issue_post(post_word(TRAFFIC, 16'h0068, 32'h68 + lane, 32'hB98F_0000 + lane, 0, 0));
        else
          issue_header(header_word(TRAFFIC, 16'h0068, 32'h68 + lane, 32'hA98F_0000 + lane));
      for (int row = 0; row < ROWS + 4; row++) begin
        for (int lane = row == 0 ? 1 : 0; lane < 4; lane++)
          if (umq_side)
            issue_header(header_word(FILL_CONTEXT, 16'h0066, 32'h6600 + 4 * row + lane, 32'hA991_0000 + 4 * row + lane));
          else
            issue_post(post_word(FILL_CONTEXT, 16'h0066, 32'h6600 + 4 * row + lane, 32'hB991_0000 + 4 * row + lane, 0, 0));
        idle(2);
        for (int lane = row == 0 ? 1 : 0; lane < 4; lane++)
          if (umq_side)
            issue_post(post_word(FILL_CONTEXT, 16'h0066, 32'h6600 + 4 * row + lane, 32'hB992_0000 + 4 * row + lane, 0, 0));
          else
            issue_header(header_word(FILL_CONTEXT, 16'h0066, 32'h6600 + 4 * row + lane, 32'hA992_0000 + 4 * row + lane));
      end
      drain();

      // A full tail row that cannot be written, then the append that compacts
      fill(umq_side, 4, FILL_CONTEXT, 32'h6700);
      drain();
      if (umq_side) begin
        issue(1'b1, header_word(TRAFFIC, 16'h0065, 32'h65, 32'hA993_0000),
              1'b1, post_word(TRAFFIC, 16'h0065, 32'h65, 32'hB993_0000, 0, 0));
        issue_post(post_word(TRAFFIC, 16'h0065, 32'h65, 32'hB993_0001, 0, 0));
      end else begin
        issue(1'b1, header_word(TRAFFIC, 16'h0068, 32'h68, 32'hA993_0000),
              1'b1, post_word(FILL_CONTEXT, 16'h0067, 32'h6710, 32'hB993_0000, 0, 0));
        issue_header(header_word(TRAFFIC, 16'h0065, 32'h65, 32'hA993_0001));
      end

      // The list must go on as before: more rows, then every entry in order
      fill(umq_side, 40, FILL_CONTEXT, 32'h6800);
      drain();
      empty_lists();
    endtask

    // A nearly full list under head-row hits must never compact
    task nearly_full(bit umq_side);
      longint start;
      int sent;
      int pct;
      fill(umq_side, 1022, FILL_CONTEXT, 0);
      drain();
      longest_stall = 0;
      start = bus.cycle;
      sent = requests_sent;
      for (int i = 0; i < 2500; i++)
        if (umq_side)
          issue(1'b1, header_word(FILL_CONTEXT, 16'h0F0F, 1022 + i, 32'h8000_0000 | (1022 + i)),
               1'b1, post_for(model.umq[0], 32'hB900_6000 + i));
        else
          issue(1'b1, header_for(model.prq[0], 32'hA900_6000 + i),
               1'b1, post_word(FILL_CONTEXT, 16'h0F0F, 1022 + i, 32'h4000_0000 | (1022 + i), 0, 0));
      pct = rate_pct(requests_sent - sent, 2, bus.cycle - start);
      $display("FIGURE %s %0d", umq_side ? "nearly_full_umq_longest_stall" : "nearly_full_prq_longest_stall",
               longest_stall);
      check_rate(umq_side ? "nearly_full_umq_rate_pct" : "nearly_full_prq_rate_pct", pct, FULL_RATE_PCT);
      drain();
      empty_lists();
    endtask

    // Reset during a compaction: one old entry and 63 holes behind it, then
    // appends until the first long stall, which is the compaction
    task compact_reset();
      int waited;
      issue_post(post_word(PIN_CONTEXT, 16'h0070, 32'h0, 32'hB900_7000, 0, 0));
      for (int i = 1; i < 64; i++)
        issue_post(post_word(PIN_CONTEXT, 16'h0071, 32'h7100 + i, 32'hB900_7000 + i, 0, 0));
      for (int i = 1; i < 64; i++)
        issue_header(header_word(PIN_CONTEXT, 16'h0071, 32'h7100 + i, 32'hA900_7000 + i));
      drain();
      for (int i = 0; i < 1100; i++) begin
        waited = 0;
        while (!credits_ready(1'b0, 1'b1) && waited < 20) begin
          next_edge();
          waited++;
        end
        if (waited >= 20)
          break;
        issue_post(post_word(FILL_CONTEXT, 16'h0F0F, i, 32'h4000_0000 | i, 0, 0));
      end
      idle(50);
      reset_matcher();
      run_case("matcher_lists.txt");
    endtask

    task test_compact();
      compact_holes(1'b0);
      compact_holes(1'b1);
      compact_reset();
      nearly_full(1'b0);
      nearly_full(1'b1);
      compact_sparse(1'b0);
      compact_sparse(1'b1);
    endtask

    // Rows that keep one entry each, lane 0 kept and lanes 1 to 3 taken
    task sparse_rows(bit umq_side, int rows, logic [31:0] first_tag);
      for (int row = 0; row < rows; row++) begin
        if (umq_side)
          issue_header(header_word(TRAFFIC, 16'h0083, first_tag + row, 32'hA983_0000 + row));
        else
          issue_post(post_word(TRAFFIC, 16'h0083, first_tag + row, 32'hB983_0000 + row, 0, 0));
        for (int lane = 1; lane < 4; lane++)
          if (umq_side)
            issue_header(header_word(OTHER_TRAFFIC, 16'h0084, first_tag + 4 * row + lane, 32'hA984_0000 + 4 * row + lane));
          else
            issue_post(post_word(OTHER_TRAFFIC, 16'h0084, first_tag + 4 * row + lane, 32'hB984_0000 + 4 * row + lane, 0, 0));
        for (int lane = 1; lane < 4; lane++)
          if (umq_side)
            issue_post(post_word(OTHER_TRAFFIC, 16'h0084, first_tag + 4 * row + lane, 32'hB984_8000 + 4 * row + lane, 0, 0));
          else
            issue_header(header_word(OTHER_TRAFFIC, 16'h0084, first_tag + 4 * row + lane, 32'hA984_8000 + 4 * row + lane));
      end
      drain();
    endtask

    // Single-entry rows taken oldest first while the collector holds the
    // completions back, so the searcher waits for room with an early or a
    // chained read of the next row on its way. A read whose row cannot be
    // used must leave that row in the list.
    task sparse_backpressure(bit umq_side);
      for (int pass = 0; pass < 3; pass++) begin
        sparse_rows(umq_side, 40, 32'h0840_0000 + 32'h1000 * pass);
        bus.cpl_pop_pct = 15 + 20 * pass;
        while (model.occupancy_prq() + model.occupancy_umq() > 0) begin
          if (umq_side)
            issue_post(post_for(model.umq[0], 32'hB985_0000 + model.occupancy_umq()));
          else
            issue_header(header_for(model.prq[0], 32'hA985_0000 + model.occupancy_prq()));
          if (pick(4) == 0)
            idle(1 + pick(3));
        end
        drain();
        bus.cpl_pop_pct = 100;
      end
    endtask

    // Head rows with one valid entry each, one append per cycle
    task test_sparse();
      localparam int SPARSE_ROWS = 64;
      longint start;
      int sent;

      // Each row keeps lane 0 after its other three entries are taken
      for (int row = 0; row < SPARSE_ROWS; row++) begin
        issue_post(post_word(TRAFFIC, 16'h0080, 32'h8000 + row, 32'hB980_0000 + row, 0, 0));
        for (int lane = 1; lane < 4; lane++)
          issue_post(post_word(OTHER_TRAFFIC, 16'h0081, 32'h8100 + 4 * row + lane, 32'hB981_0000 + 4 * row + lane, 0, 0));
        for (int lane = 1; lane < 4; lane++)
          issue_header(header_word(OTHER_TRAFFIC, 16'h0081, 32'h8100 + 4 * row + lane, 32'hA981_0000 + 4 * row + lane));
      end
      drain();

      start = bus.cycle;
      sent = requests_sent;
      for (int row = 0; row < SPARSE_ROWS; row++)
        issue(1'b1, header_word(TRAFFIC, 16'h0080, 32'h8000 + row, 32'hA980_0000 + row),
             1'b1, post_word(TRAFFIC, 16'h0082, 32'h8200 + row, 32'hB982_0000 + row, 0, 0));
      check_rate("sparse_rate_pct", rate_pct(requests_sent - sent, 2, bus.cycle - start), FOUR_FIFTHS_RATE_PCT);
      drain();
      empty_lists();

      sparse_backpressure(1'b0);
      sparse_backpressure(1'b1);
    endtask

    // Both lists drained at once: two completions due per slot
    task test_drain();
      localparam int DRAIN_ENTRIES = 128;
      longint start;
      int sent;
      int completions;
      int pct;
      for (int i = 0; i < DRAIN_ENTRIES; i++)
        issue_header(header_word(OTHER_TRAFFIC, 16'h0090, 32'h9000 + i, 32'hAA90_0000 + i));
      for (int i = 0; i < DRAIN_ENTRIES; i++)
        issue_post(post_word(TRAFFIC, 16'h0091, 32'h9100 + i, 32'hBA91_0000 + i, 0, 0));
      drain();
      start = bus.cycle;
      sent = requests_sent;
      completions = bus.cpl_count;
      bus.first_cpl_cycle = -1;
      for (int i = 0; i < DRAIN_ENTRIES; i++)
        issue(1'b1, header_word(TRAFFIC, 16'h0091, 32'h9100 + i, 32'hAA91_0000 + i),
             1'b1, post_word(OTHER_TRAFFIC, 16'h0090, 32'h9000 + i, 32'hBA90_0000 + i, 0, 0));
      $display("FIGURE drain_rate_pct %0d", rate_pct(requests_sent - sent, 2, bus.cycle - start));
      drain();
      pct = rate_pct(bus.cpl_count - completions, 1, bus.last_cpl_cycle - bus.first_cpl_cycle + 1);
      check_rate("drain_completion_pct", pct, DRAIN_CPL_PCT);

      // The same with the collector taking a completion every second cycle
      for (int i = 0; i < 32; i++)
        issue_header(header_word(OTHER_TRAFFIC, 16'h0092, 32'h9200 + i, 32'hAA92_0000 + i));
      for (int i = 0; i < 32; i++)
        issue_post(post_word(TRAFFIC, 16'h0093, 32'h9300 + i, 32'hBA93_0000 + i, 0, 0));
      drain();
      bus.cpl_pop_pct = 50;
      for (int i = 0; i < 32; i++)
        issue(1'b1, header_word(TRAFFIC, 16'h0093, 32'h9300 + i, 32'hAA93_0000 + i),
             1'b1, post_word(OTHER_TRAFFIC, 16'h0092, 32'h9200 + i, 32'hBA92_0000 + i, 0, 0));
      drain();
      bus.cpl_pop_pct = 100;
      empty_lists();
    endtask

    task test_random();
      for (int phase = 0; phase < 12; phase++) begin
        bus.cpl_pop_pct = seed % 2 == 0 ? 20 + pick(81) : (phase % 3 == 2 ? 40 : 100);
        if (pick(3) == 0)
          inject(pick(2) == 0, pick(2) == 0);
        random_traffic(1200, phase % 4 == 0 ? 0 : 15, phase == 5);
        if (seed % 2 == 0 && phase % 4 == 3) begin
          random_traffic(20 + pick(20), 0, 0);
          reset_matcher(phase == 7 ? RESET_CYCLES : MIN_RESET_CYCLES);
        end else begin
          drain();
        end
      end
      bus.cpl_pop_pct = 100;
      drain();
    endtask

    // Watchdog limits per run, in cycles
    function longint limit_of(string name);
      case (name)
        "collide":  return 400000;
        "full":     return 200000;
        "compact":  return 200000;
        "walk":     return 100000;
        default:    return 150000;
      endcase
    endfunction

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "basic";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      stimulus_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      cycle_limit = limit_of(test_name);
      failed = 0;
      case_active = 0;
      pattern_count = 0;
      requests_sent = 0;
      stall_cycles = 0;
      longest_stall = 0;
      bus.cpl_pop_pct = 100;
      bus.rst = 1'b1;
      bus.scan_en = 1'b0;
      bus.hdr_valid = 1'b0;
      bus.post_valid = 1'b0;
      bus.hdr_data = '0;
      bus.post_data = '0;
      bus.cfg_inject_prq = 1'b0;
      bus.cfg_inject_umq = 1'b0;
      settle_occupancy();

      reset_matcher();
      case (test_name)
        "basic":     test_basic();
        "collide":   test_collide();
        "full":      test_full();
        "longlived": test_longlived();
        "wrap":      test_wrap();
        "parity":    test_parity();
        "walk":      test_walk();
        "compact":   test_compact();
        "sparse":    test_sparse();
        "drain":     test_drain();
        "random":    test_random();
        default:     fail({"unknown test ", test_name});
      endcase
      drain();
      $display("FIGURE cycles %0d", bus.cycle);
      $display("FIGURE requests %0d", requests_sent);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage

module tme_matcher_tb;

  import tme_ref_pkg::*;
  import tme_matcher_tb_pkg::*;

  // Clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 1.1428;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  tme_matcher_tb_bus bus (.clk(clk));

  tme_matcher dut (
    .clk            (clk),
    .rst            (bus.rst),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out),
    .hdr_valid      (bus.hdr_valid),
    .hdr_data       (bus.hdr_data),
    .hdr_credit     (bus.hdr_credit),
    .post_valid     (bus.post_valid),
    .post_data      (bus.post_data),
    .post_credit    (bus.post_credit),
    .cpl_valid      (bus.cpl_valid),
    .cpl_data       (bus.cpl_data),
    .cpl_credit     (bus.cpl_credit),
    .cfg_inject_prq (bus.cfg_inject_prq),
    .cfg_inject_umq (bus.cfg_inject_umq),
    .evt_overflow   (bus.evt_overflow),
    .evt_parity     (bus.evt_parity),
    .occ_prq        (bus.occ_prq),
    .occ_umq        (bus.occ_umq)
  );

  tme_matcher_driver driver;

  // The top's credit input registers and the collector, seen from the matcher
  logic rst_q;
  logic rst_qq;
  logic hdr_credit_in;
  logic post_credit_in;
  int   hdr_taken;
  int   post_taken;
  int   hdr_pulses;
  int   post_pulses;
  logic cpl_pop;
  logic cpl_pop_now;
  int unsigned monitor_state;

  function automatic int unsigned monitor_random();
    monitor_state ^= monitor_state << 13;
    monitor_state ^= monitor_state >> 17;
    monitor_state ^= monitor_state << 5;
    return monitor_state;
  endfunction

  // Completion check against the model
  task automatic check_completion();
    logic [127:0] want;
    longint issued;
    if (driver.expected.size() == 0)
      driver.fail($sformatf("completion with none expected: got %s", driver.describe(bus.cpl_data)));
    want = driver.expected.pop_front();
    issued = driver.expected_cycle.pop_front();
    if (bus.cpl_data !== want)
      driver.fail($sformatf("completion mismatch: expected %s, got %s", driver.describe(want),
                            driver.describe(bus.cpl_data)));
    bus.last_latency <= int'(bus.cycle - issued);
    bus.cpl_count <= bus.cpl_count + 1;
    if (bus.first_cpl_cycle < 0)
      bus.first_cpl_cycle <= bus.cycle;
    bus.last_cpl_cycle <= bus.cycle;
  endtask

  initial begin
    rst_q = 1'b0;
    rst_qq = 1'b0;
    monitor_state = 32'h85EB_CA6B;
    void'($value$plusargs("seed=%d", monitor_state));
    monitor_state = monitor_state * 32'h0F0F_0101 + 32'h85EB_CA6B;
    bus.cycle = 0;
    bus.cpl_credit = 1'b0;
    bus.scan_in = 2'b00;
    bus.first_cpl_cycle = -1;
    bus.cpl_count = 0;
    driver = new(bus);
    driver.run();
  end

  // Monitor
  always @(posedge clk) begin
    bus.cycle <= bus.cycle + 1;
    bus.scan_in <= 2'(monitor_random());
    rst_q <= bus.rst;
    rst_qq <= rst_q;
    if (bus.cycle >= driver.cycle_limit)
      driver.fail("watchdog: the run did not finish in time");

    // Quiet outputs in reset
    if (rst_q && rst_qq) begin
      if ({bus.cpl_valid, bus.hdr_credit, bus.post_credit, bus.evt_overflow, bus.evt_parity} !== 5'b0)
        driver.fail("an output pulsed in reset");
      if (bus.occ_prq !== 11'd0 || bus.occ_umq !== 11'd0)
        driver.fail("occupancy not cleared in reset");
    end

    if (bus.rst) begin
      hdr_credit_in <= 1'b0;
      post_credit_in <= 1'b0;
      hdr_taken <= 0;
      post_taken <= 0;
      hdr_pulses <= 0;
      post_pulses <= 0;
      cpl_pop <= 1'b0;
      bus.hdr_returned <= 0;
      bus.post_returned <= 0;
      bus.cpl_received <= 0;
      bus.cpl_credit_given <= 0;
      bus.cpl_buffer_count <= 0;
      bus.cpl_credit <= 1'b0;
      bus.evt_overflow_seen <= 0;
      bus.evt_parity_seen <= 0;
    end else begin
      if ($isunknown({bus.cpl_valid, bus.hdr_credit, bus.post_credit, bus.evt_overflow, bus.evt_parity,
                      bus.occ_prq, bus.occ_umq}))
        driver.fail("an output is unknown out of reset");

      // Request credits: never more back than requests taken
      if (bus.hdr_credit && hdr_pulses >= hdr_taken)
        driver.fail("a header credit came back with no header taken");
      if (bus.post_credit && post_pulses >= post_taken)
        driver.fail("a post credit came back with no post taken");
      hdr_pulses <= hdr_pulses + int'(bus.hdr_credit);
      post_pulses <= post_pulses + int'(bus.post_credit);
      hdr_taken <= hdr_taken + int'(bus.hdr_valid);
      post_taken <= post_taken + int'(bus.post_valid);
      hdr_credit_in <= bus.hdr_credit;
      post_credit_in <= bus.post_credit;
      bus.hdr_returned <= bus.hdr_returned + int'(hdr_credit_in);
      bus.post_returned <= bus.post_returned + int'(post_credit_in);

      // Completions: credit, order and every bit
      if (bus.cpl_valid) begin
        if (bus.cpl_received >= CPL_CREDITS + bus.cpl_credit_given)
          driver.fail("a completion was sent without a completion credit");
        check_completion();
        bus.cpl_received <= bus.cpl_received + 1;
      end

      // Collector buffer: pop into the port register, then the credit register
      cpl_pop_now = bus.cpl_buffer_count > 0 && int'(monitor_random() % 100) < bus.cpl_pop_pct;
      cpl_pop <= cpl_pop_now;
      bus.cpl_credit <= cpl_pop;
      bus.cpl_credit_given <= bus.cpl_credit_given + int'(bus.cpl_credit);
      bus.cpl_buffer_count <= bus.cpl_buffer_count + int'(bus.cpl_valid) - int'(cpl_pop_now);

      // Event pulses in the cycle of the completion they count
      if (bus.evt_overflow !== (bus.cpl_valid && bus.cpl_data[61:60] == KIND_OVERFLOW))
        driver.fail($sformatf("evt_overflow %0d with cpl_valid %0d of kind %0d", bus.evt_overflow,
                              bus.cpl_valid, bus.cpl_data[61:60]));
      if (bus.evt_parity !== (bus.cpl_valid && bus.cpl_data[61:60] == KIND_PARITY_ERROR))
        driver.fail($sformatf("evt_parity %0d with cpl_valid %0d of kind %0d", bus.evt_parity,
                              bus.cpl_valid, bus.cpl_data[61:60]));
      bus.evt_overflow_seen <= bus.evt_overflow_seen + int'(bus.evt_overflow);
      bus.evt_parity_seen <= bus.evt_parity_seen + int'(bus.evt_parity);

      // Occupancy within the values that the issued requests pass through
      if (!rst_q && !rst_qq) begin
        if (int'(bus.occ_prq) < driver.occ_low_prq || int'(bus.occ_prq) > driver.occ_high_prq)
          driver.fail($sformatf("occ_prq %0d outside %0d to %0d", bus.occ_prq, driver.occ_low_prq,
                                driver.occ_high_prq));
        if (int'(bus.occ_umq) < driver.occ_low_umq || int'(bus.occ_umq) > driver.occ_high_umq)
          driver.fail($sformatf("occ_umq %0d outside %0d to %0d", bus.occ_umq, driver.occ_low_umq,
                                driver.occ_high_umq));
      end
    end
  end

endmodule
