// Mutant proofs in the list: an expression and its mutated form agree in
// every state that the matcher reaches after a reset. One of the defines
// below picks the pair. The _FAULT forms are changes that do alter the
// matcher, for the script's self-test.
module tme_list_props #(
  parameter int LANES    = 4,
  parameter int ROWS     = 1024 / LANES,
  parameter int ROW_BITS = $clog2(ROWS),
  parameter int PTR_BITS = ROW_BITS + 1
) (
  input logic                clk,
  input logic                rst,
  input logic                stop_next,
  input logic                walk_active,
  input logic [LANES-1:0]    walk_candidate,
  input logic                take_walk,
  input logic                walk_start,
  input logic                search_active,
  input logic                search_enable,
  input logic                sram_pending,
  input logic                next_present,
  input logic                read_pending,
  input logic                compact_active,
  input logic                compact_active_next,
  input logic                compact_read,
  input logic                compact_done,
  input logic                walk_active_next,
  input logic                walk_read,
  input logic                port_read,
  input logic                read_want,
  input logic                wraps_compact,
  input logic                wraps_walk,
  input logic                wraps_ring,
  input logic [PTR_BITS-1:0] ring_head,
  input logic [PTR_BITS-1:0] compact_write_pointer,
  input logic [ROWS-1:0]     row_occupied,
  input logic [PTR_BITS-1:0] find_start,
  input logic                find_after,
  input logic [PTR_BITS-1:0] find_stop,
  input logic                find_found,
  input logic                find_wrapped,
  input logic [ROW_BITS-1:0] find_row
);

  logic reset_seen = 1'b0;
  logic original;
  logic mutated;

  always_ff @(posedge clk)
    reset_seen <= reset_seen | rst;

`ifdef TAKE_WALK
  // take_walk with walk_active stuck at 1
  assign original = take_walk;
  assign mutated  = ~stop_next & (|walk_candidate);
`elsif TAKE_WALK_FAULT
  assign original = take_walk;
  assign mutated  = 1'b0;
`elsif WALK_START
  // walk_start with ~compact_active stuck at 1
  assign original = walk_start;
  assign mutated  = search_active & search_enable & ~stop_next & ~walk_active & sram_pending & next_present
                  & ~read_pending;
`elsif WALK_START_FAULT
  assign original = walk_start;
  assign mutated  = 1'b0;
`elsif WRAPS
  `define WRAPS_SHADOW
`elsif WRAPS_FAULT
  `define WRAPS_SHADOW
`else
  tme_list_props_needs_a_define u_none ();
`endif

`ifdef WRAPS_SHADOW
  // The mutant changes only the registered wrap flag of the row search. A
  // shadow flag follows the mutant's rules, feeding a second search over the
  // same rows and range, and the two searches must agree wherever the list
  // uses the result. The rest of the mutant's state then never leaves the
  // original's.
  logic                shadow_wraps;
  logic                shadow_wraps_next;
  logic                shadow_found;
  logic                shadow_wrapped;
  logic [ROW_BITS-1:0] shadow_row;
  logic                shadow_after_found;
  logic                shadow_compacted;

  tme_list_find #(.ROWS(ROWS)) u_shadow_find (
    .occupied (row_occupied),
    .start    (find_start[ROW_BITS-1:0]),
    .after    (find_after),
    .stop     (find_stop[ROW_BITS-1:0]),
    .wraps    (shadow_wraps),
    .found    (shadow_found),
    .wrapped  (shadow_wrapped),
    .row      (shadow_row)
  );

`ifdef WRAPS
  // wraps_compacted with its equal-row term inverted
  assign shadow_after_found = shadow_wraps & ~shadow_wrapped;
  assign shadow_compacted   = (compact_write_pointer[ROW_BITS-1:0] < ring_head[ROW_BITS-1:0])
                            | ~((compact_write_pointer[ROW_BITS-1:0] == ring_head[ROW_BITS-1:0])
                                & (compact_write_pointer[ROW_BITS] != ring_head[ROW_BITS]));
`else
  // wraps_after_found stuck at 1
  assign shadow_after_found = 1'b1;
  assign shadow_compacted   = (compact_write_pointer[ROW_BITS-1:0] < ring_head[ROW_BITS-1:0])
                            | ((compact_write_pointer[ROW_BITS-1:0] == ring_head[ROW_BITS-1:0])
                               & (compact_write_pointer[ROW_BITS] != ring_head[ROW_BITS]));
`endif

  always_comb begin
    if (compact_active_next)
      shadow_wraps_next = (compact_active & compact_read) ? shadow_after_found : wraps_compact;
    else if (walk_active_next)
      shadow_wraps_next = walk_read ? shadow_after_found : wraps_walk;
    else if (port_read)
      shadow_wraps_next = shadow_after_found;
    else
      shadow_wraps_next = compact_done ? shadow_compacted : wraps_ring;
  end

  always_ff @(posedge clk)
    if (rst)
      shadow_wraps <= 1'b0;
    else
      shadow_wraps <= shadow_wraps_next;

  assign original = 1'b1;
  assign mutated  = ~read_want | ((shadow_found == find_found)
                                  & (~find_found | ((shadow_row == find_row) & (shadow_wrapped == find_wrapped))));
`endif

  always_ff @(posedge clk)
    if (reset_seen & ~rst)
      assert (original == mutated);

endmodule

bind tme_list tme_list_props #(.LANES(LANES)) u_props (.*);
