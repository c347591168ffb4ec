// One ordered list (PRQ or UMQ) of 1,024 entries: head, next and tail row
// registers in front of five single-port SRAMs, with the valid bits in flops.
// Every cycle the comparator checks one request against the head, next and
// tail rows and the SRAM row being read; the searcher held in the resolve
// stage keeps those hits in the coordinates of the current rows, so a row
// that moves between compare and resolve keeps its hits. A searcher that
// misses the registers walks the occupied SRAM rows, and an append that finds
// no free SRAM row while entries are free compacts the SRAM rows in place.
module tme_list #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request compared this cycle
  input  logic [31:0] compare_tag,
  input  logic [15:0] compare_source,
  input  logic [11:0] compare_context,
  input  logic        compare_wild_source,
  input  logic        compare_wild_tag,

  // Searcher in the resolve stage
  input  logic [31:0] search_tag,
  input  logic [15:0] search_source,
  input  logic [11:0] search_context,
  input  logic        search_wild_source,
  input  logic        search_wild_tag,
  input  logic        search_load,
  input  logic        search_active,
  input  logic        search_enable,
  input  logic        search_hold,
  input  logic        search_inflight,
  output logic        result_found,
  output logic        result_bad,
  output logic        result_miss,
  output logic [63:0] result_key,
  output logic [31:0] result_descriptor,

  // Append into the tail row
  input  logic        append_request,
  input  logic        append_valid,
  input  logic [63:0] append_key,
  input  logic [31:0] append_descriptor,
  output logic        append_ready,

  // Occupancy
  output logic        full,
  output logic [10:0] count
);

  localparam int ENTRIES   = 1024;
  localparam int ROWS      = ENTRIES / LANES;
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int PTR_BITS  = ROW_BITS + 1;
  localparam int HALVES    = 4 / LANES;
  localparam int FILL_BITS = $clog2(LANES + 1);

  // Row registers
  logic                   head_present;
  logic [LANES-1:0][63:0] head_key;
  logic [LANES-1:0][31:0] head_descriptor;
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0]       head_bad;

  logic                   next_present;
  logic [LANES-1:0][63:0] next_key;
  logic [LANES-1:0][31:0] next_descriptor;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0]       next_bad;

  logic [LANES-1:0][63:0] tail_key;
  logic [LANES-1:0][31:0] tail_descriptor;
  logic [LANES-1:0]       tail_valid;
  logic [LANES-1:0]       tail_bad;
  logic [FILL_BITS-1:0]   tail_fill;
  logic                   tail_written;
  logic [PTR_BITS-1:0]    tail_row_pointer;
  logic                   tail_full;
  logic                   tail_restart;

  // SRAM ring and valid bits, one group of four per SRAM word
  logic [255:0][3:0]      word_valid;
  logic [ROWS-1:0]        row_occupied;
  logic                   any_occupied;
  logic                   set_enable;
  logic [PTR_BITS-1:0]    ring_head;
  logic [PTR_BITS-1:0]    ring_tail;
  logic [PTR_BITS-1:0]    ring_used;
  logic                   ring_space;

  // Read in flight
  localparam logic [1:0] READ_PREFETCH = 2'd0;
  localparam logic [1:0] READ_WALK     = 2'd1;
  localparam logic [1:0] READ_COMPACT  = 2'd2;

  logic                   read_pending;
  logic                   read_chained;
  logic                   chain_landed;
  logic [1:0]             read_kind;
  logic [PTR_BITS-1:0]    read_pointer;
  logic [LANES-1:0]       read_mask;
  logic [3:0]             read_word_valid;

  // SRAM ports
  logic [3:0]             key_access;
  logic [3:0]             key_write;
  logic [3:0][63:0]       key_write_data;
  logic [3:0][63:0]       key_read_data;
  logic                   descriptor_access;
  logic                   descriptor_write;
  logic [127:0]           descriptor_write_data;
  logic [127:0]           descriptor_read_data;
  logic [7:0]             port_address;
  logic [ROW_BITS-1:0]    port_row;
  logic                   port_read;

  logic [LANES-1:0][63:0] sram_key;
  logic [LANES-1:0][31:0] sram_descriptor;
  logic                   read_half;

  // Searcher state
  logic [LANES-1:0]       search_head_hit;
  logic [LANES-1:0]       search_next_hit;
  logic [LANES-1:0]       search_tail_hit;
  logic                   walk_active;
  logic                   walk_done;
  logic [PTR_BITS-1:0]    walk_pointer;
  logic                   walk_after;
  logic                   walk_loaded;
  logic [LANES-1:0][63:0] walk_key;
  logic [LANES-1:0][31:0] walk_descriptor;
  logic [LANES-1:0]       walk_mask;
  logic [LANES-1:0]       walk_hit;
  logic [LANES-1:0]       walk_bad;
  logic [PTR_BITS-1:0]    walk_row_pointer;
  logic                   prefetch_load;

  // Compaction state
  logic                   compact_active;
  logic [PTR_BITS-1:0]    compact_read_pointer;
  logic                   compact_after;
  logic [PTR_BITS-1:0]    compact_stop_pointer;
  logic [PTR_BITS-1:0]    compact_write_pointer;
  logic [3:0][63:0]       pack_key;
  logic [3:0][31:0]       pack_descriptor;
  logic [2:0]             pack_count;
  logic                   compact_start;

  logic [10:0]            entry_count;

  // Row occupancy
  always_comb begin
    for (int row = 0; row < ROWS; row++)
      row_occupied[row] = |word_valid[row / HALVES][LANES * (row % HALVES) +: LANES];
  end

  // Registered occupancy of the ring, which may still read one for a cycle
  // after its last row empties but never reads zero while a row is occupied:
  // the rows written at an edge are added in directly.
  always_ff @(posedge clk) begin
    if (rst)
      any_occupied <= 1'b0;
    else
      any_occupied <= (|row_occupied) | set_enable;
  end
  assign ring_used    = ring_tail - ring_head;

  // A half-row write also rewrites the other half's descriptors, so with two
  // lanes a write into the first half needs both rows of the word free
  generate
    if (LANES == 4) begin : g_space_four
      assign ring_space = (ring_used < PTR_BITS'(ROWS));
    end else begin : g_space_two
      assign ring_space = ring_tail[0] ? (ring_used < PTR_BITS'(ROWS)) : (ring_used < PTR_BITS'(ROWS - 1));
    end
  endgenerate

  // SRAM read data of the row read last cycle
  assign read_half = (LANES == 2) ? read_pointer[0] : 1'b0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sram_key[lane]        = key_read_data[(read_half ? LANES : 0) + lane];
      sram_descriptor[lane] = descriptor_read_data[32 * ((read_half ? LANES : 0) + lane) +: 32];
    end
  end

  // Compare
  logic [LANES-1:0] head_match;
  logic [LANES-1:0] next_match;
  logic [LANES-1:0] tail_match;
  logic [LANES-1:0] sram_match;
  logic [LANES-1:0] head_parity_unused;
  logic [LANES-1:0] next_parity_unused;
  logic [LANES-1:0] tail_parity_unused;
  logic [LANES-1:0] sram_bad;
  logic             append_bad;
  logic             append_match_unused;

  tme_list_compare #(.LANES(LANES)) u_compare_head (
    .request_tag (compare_tag), .request_source (compare_source), .request_context (compare_context),
    .request_wild_source (compare_wild_source), .request_wild_tag (compare_wild_tag),
    .row_key (head_key), .match (head_match), .parity_bad (head_parity_unused)
  );

  tme_list_compare #(.LANES(LANES)) u_compare_next (
    .request_tag (compare_tag), .request_source (compare_source), .request_context (compare_context),
    .request_wild_source (compare_wild_source), .request_wild_tag (compare_wild_tag),
    .row_key (next_key), .match (next_match), .parity_bad (next_parity_unused)
  );

  tme_list_compare #(.LANES(LANES)) u_compare_tail (
    .request_tag (compare_tag), .request_source (compare_source), .request_context (compare_context),
    .request_wild_source (compare_wild_source), .request_wild_tag (compare_wild_tag),
    .row_key (tail_key), .match (tail_match), .parity_bad (tail_parity_unused)
  );

  tme_list_compare #(.LANES(LANES)) u_compare_sram (
    .request_tag (compare_tag), .request_source (compare_source), .request_context (compare_context),
    .request_wild_source (compare_wild_source), .request_wild_tag (compare_wild_tag),
    .row_key (sram_key), .match (sram_match), .parity_bad (sram_bad)
  );

  // The searcher has its own compare of the SRAM row, for walks and for a
  // next row that arrives while it waits
  logic [LANES-1:0] search_sram_match;
  logic [LANES-1:0] search_sram_parity_unused;

  tme_list_compare #(.LANES(LANES)) u_compare_search (
    .request_tag (search_tag), .request_source (search_source), .request_context (search_context),
    .request_wild_source (search_wild_source), .request_wild_tag (search_wild_tag),
    .row_key (sram_key), .match (search_sram_match), .parity_bad (search_sram_parity_unused)
  );

  // Parity of the appended key as stored
  tme_list_compare #(.LANES(1)) u_compare_append (
    .request_tag (32'd0), .request_source (16'd0), .request_context (12'd0), .request_wild_source (1'b0), .request_wild_tag (1'b0),
    .row_key (append_key), .match (append_match_unused), .parity_bad (append_bad)
  );

  // Resolve: oldest candidate over head, next, walked SRAM row and tail
  logic [LANES-1:0] head_candidate;
  logic [LANES-1:0] next_candidate;
  logic [LANES-1:0] walk_candidate;
  logic [LANES-1:0] tail_candidate;
  logic             sram_pending;
  logic             take_head;
  logic             take_next;
  logic             take_walk;
  logic             take_tail;
  logic             stop_head;
  logic             stop_next;
  logic             stop_sram;
  logic [LANES-1:0] select_head;
  logic [LANES-1:0] select_next;
  logic [LANES-1:0] select_walk;
  logic [LANES-1:0] select_tail;
  logic             remove;
  logic [LANES-1:0] remove_head;
  logic [LANES-1:0] remove_next;
  logic [LANES-1:0] remove_walk;
  logic [LANES-1:0] remove_tail;
  logic             walk_start;

  function automatic logic [LANES-1:0] first_of(input logic [LANES-1:0] bits);
    logic [LANES-1:0] result;
    logic             seen;
    result = '0;
    seen   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      result[lane] = bits[lane] & ~seen;
      seen         = seen | bits[lane];
    end
    return result;
  endfunction

  assign head_candidate = head_valid & (head_bad | search_head_hit);
  assign next_candidate = next_valid & (next_bad | search_next_hit);
  assign walk_candidate = walk_mask & (walk_bad | walk_hit) & {LANES{walk_loaded}};
  assign tail_candidate = tail_valid & (tail_bad | search_tail_hit);
  // A compaction holds entries in its walk and word registers, whose rows no
  // longer count as occupied, so no search may miss or take the tail meanwhile
  assign sram_pending   = (~walk_done & any_occupied) | compact_active;

  assign take_head = |head_candidate;
  assign stop_head = take_head;
  assign take_next = ~stop_head & (|next_candidate);
  assign stop_next = stop_head | (|next_candidate);
  assign take_walk = ~stop_next & walk_active & (|walk_candidate);
  assign stop_sram = stop_next | walk_active | sram_pending;
  assign take_tail = ~stop_sram & (|tail_candidate);

  assign select_head = first_of(head_candidate) & {LANES{take_head}};
  assign select_next = first_of(next_candidate) & {LANES{take_next}};
  assign select_walk = first_of(walk_candidate) & {LANES{take_walk}};
  assign select_tail = first_of(tail_candidate) & {LANES{take_tail}};

  assign result_found = take_head | take_next | take_walk | take_tail;
  assign result_bad   = |((select_head & head_bad) | (select_next & next_bad) | (select_walk & walk_bad) | (select_tail & tail_bad));
  assign result_miss  = ~stop_sram & ~(|tail_candidate);

  always_comb begin
    result_key        = '0;
    result_descriptor = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result_key        = result_key | ({64{select_head[lane]}} & head_key[lane]) | ({64{select_next[lane]}} & next_key[lane])
                        | ({64{select_walk[lane]}} & walk_key[lane]) | ({64{select_tail[lane]}} & tail_key[lane]);
      result_descriptor = result_descriptor | ({32{select_head[lane]}} & head_descriptor[lane]) | ({32{select_next[lane]}} & next_descriptor[lane])
                        | ({32{select_walk[lane]}} & walk_descriptor[lane]) | ({32{select_tail[lane]}} & tail_descriptor[lane]);
    end
  end

  assign remove      = search_active & search_enable & result_found;
  assign remove_head = select_head & {LANES{remove}};
  assign remove_next = select_next & {LANES{remove}};
  assign remove_walk = select_walk & {LANES{remove}};
  assign remove_tail = select_tail & {LANES{remove}};

  // Shared first-row search: compaction, walk or prefetch range
  logic [PTR_BITS-1:0] find_start;
  logic [PTR_BITS-1:0] find_stop;
  logic                find_found;
  logic [ROW_BITS-1:0] find_row;
  logic [PTR_BITS-1:0] find_pointer;
  logic                find_wrapped;

  logic                find_after;
  logic                find_wraps;

  tme_list_find #(.ROWS(ROWS)) u_find (
    .occupied   (row_occupied),
    .start      (find_start[ROW_BITS-1:0]),
    .after      (find_after),
    .stop       (find_stop[ROW_BITS-1:0]),
    .wraps      (find_wraps),
    .found      (find_found),
    .wrapped    (find_wrapped),
    .row        (find_row)
  );

  // A row found below the start is on the next lap of the ring
  assign find_pointer = {find_start[ROW_BITS] ^ find_wrapped, find_row};

  // Port users, in priority order: compaction, walk, prefetch, tail write
  logic walk_pause;
  logic walk_want;
  logic walk_read;
  logic walk_end;
  logic prefetch_want;
  logic prefetch_read;
  logic tail_wants_write;
  logic tail_write;
  logic compact_write_full;
  logic compact_need_read;
  logic compact_read;
  logic read_want;
  logic compact_write_last;
  logic compact_write;
  logic compact_done;

  assign walk_pause = walk_loaded & (|walk_candidate);
  assign walk_want  = walk_active & ~walk_pause;
  assign walk_read  = walk_want & find_found;
  assign walk_end   = walk_active & ~walk_pause & ~find_found & ~read_pending;

  assign walk_start = search_active & search_enable & ~stop_next & ~walk_active & sram_pending & next_present
                    & ~read_pending & ~compact_active;

  // The next row is also read a cycle early when the searcher is about to
  // take the last entry of the head or next row; the data is dropped if the
  // next row is still in use when it arrives
  logic head_will_empty;
  logic next_will_empty;

  function automatic logic single(input logic [LANES-1:0] bits);
    return (bits != '0) & ((bits & (bits - 1'b1)) == '0);
  endfunction

  assign head_will_empty = search_active & single(head_valid) & (head_candidate == head_valid) & next_present;
  assign next_will_empty = search_active & ~(|head_candidate) & single(next_valid) & (next_candidate == next_valid);

  // A row with one entry is followed by the read of the row after it while it
  // lands, so that sparse rows stream at one a cycle. The read of a free next
  // row goes before the tail write; occupancy stands in for the search result
  // there to keep the search out of the append path.
  logic prefetch_first;

  assign prefetch_first = ~compact_active & ~walk_active & ~walk_done & ~read_pending & ~next_present & any_occupied;
  assign prefetch_want  = ~compact_active & ~walk_active & ~walk_done & any_occupied
                        & ((~read_pending & (~next_present | ((head_will_empty | next_will_empty) & ~tail_wants_write)))
                         | (read_pending & (read_kind == READ_PREFETCH) & single(read_mask) & ~tail_wants_write));
  assign prefetch_read  = prefetch_want & find_found;

  assign tail_wants_write = tail_full & ~tail_written & ~compact_active & ~walk_active & ring_space;
  assign tail_write       = tail_wants_write & ~prefetch_first;

  assign compact_write_full = compact_active & (pack_count == 3'd4);
  assign compact_need_read  = compact_active & ~compact_write_full & (walk_mask == '0) & ~read_pending;
  assign compact_read       = compact_need_read & find_found;
  assign compact_write_last = compact_need_read & ~find_found & (pack_count != 3'd0);
  assign compact_done       = compact_need_read & ~find_found & (pack_count == 3'd0);
  assign compact_write      = compact_write_full | compact_write_last;

  assign port_read = compact_read | walk_read | prefetch_read;

  // The SRAM clock gates see only the wish to read, never the search result,
  // because their enable is due well before a flop's input. A wish without an
  // occupied row reads a row nobody uses.
  assign read_want = compact_need_read | walk_want | prefetch_want;

  always_comb begin
    if (compact_write_full)
      port_row = compact_write_pointer[ROW_BITS-1:0];
    else if (~read_want)
      port_row = ring_tail[ROW_BITS-1:0];
    else if (find_found)
      port_row = find_row;
    else
      port_row = compact_write_pointer[ROW_BITS-1:0];
  end

  assign port_address = 8'(port_row >> (HALVES - 1));

  // Tail row moves on an append into a full tail row
  logic move_to_head;
  logic move_to_next;
  logic move_to_sram;
  logic move_tail;

  // A tail row whose entries have all been taken, and which has no SRAM row
  // yet, starts again at lane 0. A list that empties then puts its next
  // entries at the start of a row, so a few long-lived entries stay in the
  // head row and leave the next row to the traffic behind them.
  assign tail_restart = (tail_valid == '0) & ~tail_written & (tail_fill != '0);
  assign tail_full    = (tail_fill == FILL_BITS'(LANES)) & ~tail_restart;
  assign move_to_head = tail_full & ~head_present & ~next_present & ~any_occupied & ~read_pending;
  assign move_to_next = tail_full & head_present & ~next_present & ~any_occupied & ~read_pending;
  assign move_to_sram = tail_full & ~move_to_head & ~move_to_next & (tail_written | tail_write);
  assign move_tail    = append_valid & tail_full;
  assign append_ready = ~compact_active & (~tail_full | move_to_head | move_to_next | tail_written | tail_write);

  // A compaction waits for the read of a free next row: that row's landing
  // would move the ring head past the first word the compaction writes
  assign compact_start = append_request & ~append_ready & ~ring_space & ~full & ~compact_active
                       & ~read_pending & ~walk_active & ~prefetch_first;

  // Row moves at this edge
  logic [LANES-1:0] head_valid_left;
  logic [LANES-1:0] next_valid_left;
  logic [LANES-1:0] tail_valid_left;
  logic             head_empty_after;
  logic             retire;
  logic             walk_load;
  logic             compact_load;

  assign head_valid_left  = head_valid & ~remove_head;
  assign next_valid_left  = next_valid & ~remove_next;
  assign tail_valid_left  = tail_valid & ~remove_tail;
  assign head_empty_after = ~head_present | (head_valid_left == '0);
  assign retire           = next_present & head_empty_after;
  // An early read can be issued in the cycle a compaction starts, since the
  // start is known too late to stop it. Its row is dropped and left in the
  // ring for the compaction, which starts from the old ring head.
  assign prefetch_load    = read_pending & (read_kind == READ_PREFETCH) & (~read_chained | chain_landed) & ~compact_active
                          & (retire | (next_valid_left == '0));
  assign walk_load        = read_pending & (read_kind == READ_WALK) & ~(|walk_candidate);
  assign compact_load     = read_pending & (read_kind == READ_COMPACT);

  // Searcher hits follow their rows
  logic [LANES-1:0] base_head_hit;
  logic [LANES-1:0] base_next_hit;
  logic [LANES-1:0] base_tail_hit;
  logic [LANES-1:0] fill_lane;

  assign base_head_hit = search_load ? head_match : search_head_hit;
  assign base_next_hit = search_load ? next_match : search_next_hit;
  assign base_tail_hit = search_load ? tail_match : search_tail_hit;

  always_comb begin
    fill_lane = '0;
    for (int lane = 0; lane < LANES; lane++)
      fill_lane[lane] = tail_restart ? (lane == 0) : (tail_fill == FILL_BITS'(lane));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_head_hit <= '0;
      search_next_hit <= '0;
      search_tail_hit <= '0;
    end else begin
      if (retire) begin
        search_head_hit <= base_next_hit;
      end else if (append_valid & move_to_head) begin
        search_head_hit <= base_tail_hit;
      end else begin
        search_head_hit <= base_head_hit;
      end

      if (prefetch_load) begin
        search_next_hit <= search_load ? sram_match : search_sram_match;
      end else if (append_valid & move_to_next) begin
        search_next_hit <= base_tail_hit;
      end else if (retire) begin
        search_next_hit <= '0;
      end else begin
        search_next_hit <= base_next_hit;
      end

      if (move_tail) begin
        search_tail_hit <= {{(LANES-1){1'b0}}, search_inflight};
      end else if (append_valid) begin
        search_tail_hit <= (base_tail_hit & ~fill_lane) | (fill_lane & {LANES{search_inflight}});
      end else begin
        search_tail_hit <= base_tail_hit;
      end
    end
  end

  // Walk control
  logic                walk_active_next;
  logic                walk_done_next;
  logic [PTR_BITS-1:0] walk_pointer_next;
  logic                walk_after_next;

  always_comb begin
    walk_active_next  = walk_active;
    walk_done_next    = walk_done;
    walk_pointer_next = walk_pointer;
    walk_after_next   = walk_after;
    if (search_load | ~search_hold) begin
      walk_active_next = 1'b0;
      walk_done_next   = 1'b0;
    end else begin
      if (walk_start) begin
        walk_active_next  = 1'b1;
        walk_pointer_next = ring_head;
        walk_after_next   = 1'b0;
      end else if (walk_end) begin
        walk_active_next = 1'b0;
        walk_done_next   = 1'b1;
      end else if (walk_read) begin
        walk_pointer_next = find_pointer;
        walk_after_next   = 1'b1;
      end else if (walk_pause & read_pending & (read_kind == READ_WALK)) begin
        walk_pointer_next = walk_row_pointer;
        walk_after_next   = 1'b1;
      end
      if (append_valid & move_to_sram)
        walk_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active  <= 1'b0;
      walk_done    <= 1'b0;
      walk_pointer <= '0;
      walk_after   <= 1'b0;
    end else begin
      walk_active  <= walk_active_next;
      walk_done    <= walk_done_next;
      walk_pointer <= walk_pointer_next;
      walk_after   <= walk_after_next;
    end
  end

  // Walked SRAM row, also the source row of compaction
  logic walk_clk;
  logic walk_row_load;

  assign walk_row_load = walk_load | compact_load;

  tme_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_row_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_hit         <= search_sram_match;
    walk_bad         <= sram_bad;
    walk_key         <= sram_key;
    walk_descriptor  <= sram_descriptor;
    walk_row_pointer <= read_pointer;
  end

  logic [LANES-1:0] pack_lane;

  assign pack_lane = first_of(walk_mask) & {LANES{compact_active & ~compact_write_full}};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_loaded <= 1'b0;
      walk_mask   <= '0;
    end else if (compact_active) begin
      walk_loaded <= 1'b0;
      walk_mask   <= compact_load ? read_mask : (walk_mask & ~pack_lane);
    end else if (search_load | ~search_hold | walk_start) begin
      walk_loaded <= 1'b0;
      walk_mask   <= '0;
    end else if (walk_load) begin
      walk_loaded <= 1'b1;
      walk_mask   <= read_mask;
    end else begin
      walk_mask <= walk_mask & ~remove_walk;
    end
  end

  // Head row
  logic head_clk;
  logic head_load;

  assign head_load = retire | (append_valid & move_to_head);

  tme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_key        <= retire ? next_key : tail_key;
    head_descriptor <= retire ? next_descriptor : tail_descriptor;
    head_bad        <= retire ? next_bad : tail_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_present <= 1'b0;
      head_valid   <= '0;
    end else if (retire) begin
      head_present <= (next_valid_left != '0);
      head_valid   <= next_valid_left;
    end else if (append_valid & move_to_head) begin
      head_present <= 1'b1;
      head_valid   <= tail_valid_left;
    end else begin
      head_present <= head_present & ~head_empty_after;
      head_valid   <= head_valid_left;
    end
  end

  // Next row
  logic next_clk;
  logic next_load;

  assign next_load = prefetch_load | (append_valid & move_to_next);

  tme_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_key        <= prefetch_load ? sram_key : tail_key;
    next_descriptor <= prefetch_load ? sram_descriptor : tail_descriptor;
    next_bad        <= prefetch_load ? sram_bad : tail_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_present <= 1'b0;
      next_valid   <= '0;
    end else if (prefetch_load) begin
      next_present <= (read_mask != '0);
      next_valid   <= read_mask;
    end else if (append_valid & move_to_next) begin
      next_present <= 1'b1;
      next_valid   <= tail_valid_left;
    end else if (retire) begin
      next_present <= 1'b0;
      next_valid   <= '0;
    end else begin
      next_present <= next_present & (next_valid_left != '0);
      next_valid   <= next_valid_left;
    end
  end

  // Tail row, one clock gate per lane
  logic [LANES-1:0] tail_lane_load;

  assign tail_lane_load = {LANES{append_valid}} & (move_tail ? LANES'(1) : fill_lane);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tail_lane
    logic        lane_clk;
    logic [63:0] lane_key;
    logic [31:0] lane_descriptor;
    logic        lane_bad;

    tme_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_key        <= append_key;
      lane_descriptor <= append_descriptor;
      lane_bad        <= append_bad;
    end

    assign tail_key[lane]        = lane_key;
    assign tail_descriptor[lane] = lane_descriptor;
    assign tail_bad[lane]        = lane_bad;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid   <= '0;
      tail_fill    <= '0;
      tail_written <= 1'b0;
    end else if (move_tail) begin
      tail_valid   <= LANES'(1);
      tail_fill    <= FILL_BITS'(1);
      tail_written <= 1'b0;
    end else begin
      if (append_valid)
        tail_fill <= tail_restart ? FILL_BITS'(1) : tail_fill + 1'b1;
      tail_valid <= tail_valid_left | (fill_lane & {LANES{append_valid}});
      if (tail_write) begin
        tail_written     <= 1'b1;
        tail_row_pointer <= ring_tail;
      end
    end
  end

  // Read in flight; the row's valid bits are taken in the cycle its data
  // arrives, since only the row's own removal or landing changes them
  assign read_word_valid = word_valid[8'(read_pointer[ROW_BITS-1:0] / ROW_BITS'(HALVES))];
  assign read_mask       = read_word_valid[LANES * (int'(read_pointer[ROW_BITS-1:0]) % HALVES) +: LANES];

  logic [PTR_BITS-1:0] read_pointer_next;

  assign read_pointer_next = port_read ? find_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_chained <= 1'b0;
      chain_landed <= 1'b0;
      read_kind    <= READ_PREFETCH;
    end else begin
      read_pending <= port_read;
      read_chained <= prefetch_read & read_pending;
      chain_landed <= prefetch_load;
      if (port_read) begin
        read_pointer <= read_pointer_next;
        if (compact_read)
          read_kind <= READ_COMPACT;
        else if (walk_read)
          read_kind <= READ_WALK;
        else
          read_kind <= READ_PREFETCH;
      end
    end
  end

  // Compaction packs entries one a cycle into whole SRAM words, so a word is
  // written only after both of its rows have been read
  logic pack_clk;

  tme_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (|pack_lane),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (pack_lane[lane]) begin
        pack_key[pack_count[1:0]]        <= walk_key[lane];
        pack_descriptor[pack_count[1:0]] <= walk_descriptor[lane];
      end
    end
  end

  logic [PTR_BITS-1:0] head_word;

  assign head_word = ring_head & ~PTR_BITS'(HALVES - 1);

  logic                compact_active_next;
  logic [PTR_BITS-1:0] compact_read_pointer_next;
  logic                compact_after_next;
  logic [PTR_BITS-1:0] compact_stop_pointer_next;

  always_comb begin
    compact_active_next       = compact_active;
    compact_read_pointer_next = compact_read_pointer;
    compact_after_next        = compact_after;
    compact_stop_pointer_next = compact_stop_pointer;
    if (compact_start) begin
      compact_active_next       = 1'b1;
      compact_read_pointer_next = ring_head;
      compact_after_next        = 1'b0;
      compact_stop_pointer_next = ring_tail;
    end else if (compact_active) begin
      if (compact_read) begin
        compact_read_pointer_next = find_pointer;
        compact_after_next        = 1'b1;
      end
      if (compact_done)
        compact_active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compact_active        <= 1'b0;
      pack_count            <= '0;
      compact_read_pointer  <= '0;
      compact_after         <= 1'b0;
      compact_stop_pointer  <= '0;
      compact_write_pointer <= '0;
    end else begin
      compact_active       <= compact_active_next;
      compact_read_pointer <= compact_read_pointer_next;
      compact_after        <= compact_after_next;
      compact_stop_pointer <= compact_stop_pointer_next;
      if (compact_start) begin
        compact_write_pointer <= head_word;
        pack_count            <= '0;
      end else if (compact_active) begin
        if (compact_write) begin
          pack_count            <= '0;
          compact_write_pointer <= compact_write_pointer + PTR_BITS'(HALVES);
        end else if (|pack_lane) begin
          pack_count <= pack_count + 1'b1;
        end
      end
    end
  end

  // Ring pointers
  logic [PTR_BITS-1:0] ring_head_next;
  logic [PTR_BITS-1:0] ring_tail_next;

  logic [PTR_BITS-1:0] ring_tail_written;

  // No prefetch lands and no tail row is written while a compaction runs
  always_comb begin
    if (compact_start)
      ring_head_next = head_word;
    else if (prefetch_load)
      ring_head_next = read_pointer + 1'b1;
    else if (~any_occupied & ~read_pending & ~compact_active & ~walk_active)
      ring_head_next = tail_written ? tail_row_pointer : ring_tail;
    else
      ring_head_next = ring_head;
  end

  assign ring_tail_written = tail_write ? ring_tail + 1'b1 : ring_tail;
  assign ring_tail_next    = compact_done ? compact_write_pointer : ring_tail_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= '0;
      ring_tail <= '0;
    end else begin
      ring_head <= ring_head_next;
      ring_tail <= ring_tail_next;
    end
  end

  // Search range of the next cycle. The range is registered so that the
  // search starts from flops: its result reaches the SRAM address pins, which
  // want it well before the edge.
  logic [PTR_BITS-1:0] find_start_next;
  logic                find_after_next;
  logic [PTR_BITS-1:0] find_stop_next;
  logic                find_wraps_next;

  always_comb begin
    find_stop_next = ring_tail_next;
    if (compact_active_next) begin
      find_start_next = compact_read_pointer_next;
      find_after_next = compact_after_next;
      find_stop_next  = compact_stop_pointer_next;
    end else if (walk_active_next) begin
      find_start_next = walk_pointer_next;
      find_after_next = walk_after_next;
    end else if (port_read) begin
      find_start_next = read_pointer_next;
      find_after_next = 1'b1;
    end else begin
      find_start_next = ring_head_next;
      find_after_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      find_start <= '0;
      find_after <= 1'b0;
      find_stop  <= '0;
      find_wraps <= 1'b0;
    end else begin
      find_start <= find_start_next;
      find_after <= find_after_next;
      find_stop  <= find_stop_next;
      find_wraps <= find_wraps_next;
    end
  end

  // Wrap flag of the next range. A range that starts after the row found now
  // keeps its stop, so its flag follows from the search: it wraps only if the
  // row was found before the wrap. The other ranges are compared from flops.
  function automatic logic range_wraps(input logic [PTR_BITS-1:0] start_pointer, input logic [PTR_BITS-1:0] stop_pointer);
    return (stop_pointer[ROW_BITS-1:0] < start_pointer[ROW_BITS-1:0])
         | ((stop_pointer[ROW_BITS-1:0] == start_pointer[ROW_BITS-1:0]) & (stop_pointer[ROW_BITS] != start_pointer[ROW_BITS]));
  endfunction

  logic [PTR_BITS-1:0] walk_pointer_held;
  logic                wraps_after_found;
  logic                wraps_compact;
  logic                wraps_walk;
  logic                wraps_compacted;
  logic                wraps_ring;

  assign walk_pointer_held = walk_start ? ring_head
                           : (walk_pause & read_pending & (read_kind == READ_WALK)) ? walk_row_pointer : walk_pointer;

  assign wraps_after_found = find_wraps & ~find_wrapped;
  assign wraps_compact     = compact_start ? range_wraps(ring_head, ring_tail) : range_wraps(compact_read_pointer, compact_stop_pointer);
  assign wraps_walk        = range_wraps(walk_pointer_held, ring_tail_written);
  assign wraps_compacted   = range_wraps(ring_head, compact_write_pointer);
  // The ring head's candidates are compared in parallel, since the landing
  // of a prefetch is known late
  always_comb begin
    if (compact_start)
      wraps_ring = range_wraps(head_word, ring_tail_written);
    else if (prefetch_load)
      wraps_ring = range_wraps(read_pointer + 1'b1, ring_tail_written);
    else if (~any_occupied & ~read_pending & ~compact_active & ~walk_active)
      wraps_ring = range_wraps(tail_written ? tail_row_pointer : ring_tail, ring_tail_written);
    else
      wraps_ring = range_wraps(ring_head, ring_tail_written);
  end

  always_comb begin
    if (compact_active_next)
      find_wraps_next = (compact_active & compact_read) ? wraps_after_found : wraps_compact;
    else if (walk_active_next)
      find_wraps_next = walk_read ? wraps_after_found : wraps_walk;
    else if (port_read)
      find_wraps_next = wraps_after_found;
    else
      find_wraps_next = compact_done ? wraps_compacted : wraps_ring;
  end

  // Valid bits of the SRAM rows: one port clears, one sets
  logic [7:0] clear_word;
  logic [3:0] clear_lanes;
  logic       clear_enable;
  logic [7:0] set_word;
  logic [3:0] set_lanes;
  logic [3:0] set_value;
  logic [PTR_BITS-1:0] clear_row;
  logic [LANES-1:0]    clear_row_lanes;
  logic [PTR_BITS-1:0] set_row;

  // The rows and lanes come from flops wherever they can, so that the late
  // removal and landing decisions only enable the bits. A walked row is never
  // removed from while a prefetch or compaction read lands.
  logic clear_from_read;
  logic set_possible;
  logic clear_possible;

  assign clear_from_read = read_pending & (read_kind != READ_WALK);
  assign clear_row       = clear_from_read ? read_pointer : walk_row_pointer;
  assign clear_row_lanes = clear_from_read ? '1 : remove_walk;

  assign clear_enable = compact_load | prefetch_load | (remove & take_walk);
  assign clear_word   = 8'(clear_row[ROW_BITS-1:0] / ROW_BITS'(HALVES));
  assign clear_lanes  = 4'(clear_row_lanes) << (LANES * (int'(clear_row[ROW_BITS-1:0]) % HALVES));

  assign set_row    = compact_active ? compact_write_pointer : (tail_written ? tail_row_pointer : ring_tail);
  assign set_enable = compact_write | (append_valid & move_to_sram);
  assign set_word   = 8'(set_row[ROW_BITS-1:0] / ROW_BITS'(HALVES));

  always_comb begin
    if (compact_active) begin
      set_lanes = 4'b1111;
      for (int lane = 0; lane < 4; lane++)
        set_value[lane] = (3'(lane) < pack_count);
    end else begin
      set_lanes = 4'(LANES'('1)) << (LANES * (int'(set_row[ROW_BITS-1:0]) % HALVES));
      set_value = 4'(tail_valid_left) << (LANES * (int'(set_row[ROW_BITS-1:0]) % HALVES));
    end
  end

  // Groups of sixteen words, each behind a clock gate that runs in reset too.
  // The gate opens for any set or clear that may come in the cycle, since its
  // enable is due early.
  assign set_possible   = compact_active | tail_full;
  assign clear_possible = read_pending | walk_loaded;

  for (genvar group = 0; group < 16; group++) begin : g_valid_group
    logic             group_clk;
    logic             group_enable;
    logic [15:0][3:0] group_valid;

    assign group_enable = rst | (set_possible & (set_word[7:4] == 4'(group))) | (clear_possible & (clear_word[7:4] == 4'(group)));

    tme_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        group_valid <= '0;
      end else begin
        for (int word = 0; word < 16; word++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (set_enable & (set_word == 8'(16 * group + word)) & set_lanes[lane])
              group_valid[word][lane] <= set_value[lane];
            else if (clear_enable & (clear_word == 8'(16 * group + word)) & clear_lanes[lane])
              group_valid[word][lane] <= 1'b0;
          end
        end
      end
    end

    assign word_valid[16 * group +: 16] = group_valid;
  end

  // Entry count; the removal only selects a precomputed step, since it is
  // known late in the cycle
  logic [10:0] entry_count_up;
  logic [10:0] entry_count_down;
  logic [10:0] entry_count_next;

  assign entry_count_up   = entry_count + 1'b1;
  assign entry_count_down = entry_count - 1'b1;

  always_comb begin
    case ({append_valid, remove})
      2'b10:   entry_count_next = entry_count_up;
      2'b01:   entry_count_next = entry_count_down;
      default: entry_count_next = entry_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      entry_count <= '0;
    else
      entry_count <= entry_count_next;
  end

  assign count = entry_count;
  assign full  = (entry_count == 11'(ENTRIES));

  // SRAM port
  logic [127:0] tail_word;

  // With two lanes a tail row fills half a word and the descriptor SRAM has
  // no write mask, so the other half is rewritten from the previous write,
  // which always went to the same word when that half is in use
  generate
    if (LANES == 4) begin : g_tail_word_four
      assign tail_word = {tail_descriptor[3], tail_descriptor[2], tail_descriptor[1], tail_descriptor[0]};
    end else begin : g_tail_word_two
      logic [127:0] last_word;
      logic [7:0]   last_address;
      logic [63:0]  lower_half;

      always_ff @(posedge clk) begin
        if (rst) begin
          last_address <= '0;
          last_word    <= '0;
        end else if (descriptor_write) begin
          last_address <= port_address;
          last_word    <= descriptor_write_data;
        end
      end

      assign lower_half = (last_address == 8'(ring_tail[ROW_BITS-1:1])) ? last_word[63:0] : 64'd0;
      assign tail_word  = ring_tail[0] ? {tail_descriptor[1], tail_descriptor[0], lower_half}
                                       : {64'd0, tail_descriptor[1], tail_descriptor[0]};
    end
  endgenerate

  // No tail row is written while a compaction runs, so the write data is
  // chosen by the compaction's state rather than by its late write decision
  assign descriptor_write      = compact_write | tail_write;
  assign descriptor_access     = read_want | compact_write_full | tail_write;
  assign descriptor_write_data = compact_active ? {pack_descriptor[3], pack_descriptor[2], pack_descriptor[1], pack_descriptor[0]}
                                               : tail_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic in_half;
      in_half                = (LANES == 4) | ((lane / LANES) == int'(ring_tail[0]));
      key_write[lane]        = compact_write | (tail_write & in_half);
      key_access[lane]       = read_want | compact_write_full | (tail_write & in_half);
      key_write_data[lane]   = compact_active ? pack_key[lane] : tail_key[lane % LANES];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_key_sram
    tme_sram_256x64 u_key (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (key_access[lane]),
      .write      (key_write[lane]),
      .address    (port_address),
      .write_data (key_write_data[lane]),
      .read_data  (key_read_data[lane])
    );
  end

  tme_sram_256x128 u_descriptor (
    .clk        (clk),
    .scan_en    (scan_en),
    .access     (descriptor_access),
    .write      (descriptor_write),
    .address    (port_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_read_data)
  );

endmodule
