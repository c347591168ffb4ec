// The list's registered search range always describes the range that the
// current state asks for: compaction first, then a walk, a read in flight,
// and the ring head otherwise
module tme_list_checker #(
  parameter  int LANES    = 4,
  localparam int ROW_BITS = $clog2(1024 / LANES),
  localparam int PTR_BITS = ROW_BITS + 1
) (
  input logic                clk,
  input logic                rst,
  input logic [PTR_BITS-1:0] find_start,
  input logic                find_after,
  input logic [PTR_BITS-1:0] find_stop,
  input logic                find_wraps,
  input logic                compact_active,
  input logic [PTR_BITS-1:0] compact_read_pointer,
  input logic                compact_after,
  input logic [PTR_BITS-1:0] compact_stop_pointer,
  input logic                walk_active,
  input logic [PTR_BITS-1:0] walk_pointer,
  input logic                walk_after,
  input logic                read_pending,
  input logic [PTR_BITS-1:0] read_pointer,
  input logic [PTR_BITS-1:0] ring_head,
  input logic [PTR_BITS-1:0] ring_tail
);

  // A run can start from a random state, so nothing is judged before the
  // first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  // A range wraps when its stop row lies before its start row, or on it a lap later
  function automatic logic wraps(input logic [PTR_BITS-1:0] start, input logic [PTR_BITS-1:0] stop);
    return (stop[ROW_BITS-1:0] < start[ROW_BITS-1:0])
         | ((stop[ROW_BITS-1:0] == start[ROW_BITS-1:0]) & (stop[ROW_BITS] != start[ROW_BITS]));
  endfunction

  logic [PTR_BITS-1:0] expected_start;
  logic                expected_after;
  logic [PTR_BITS-1:0] expected_stop;

  assign expected_start = compact_active ? compact_read_pointer : walk_active ? walk_pointer : read_pending ? read_pointer : ring_head;
  assign expected_after = compact_active ? compact_after : walk_active ? walk_after : read_pending;
  assign expected_stop  = compact_active ? compact_stop_pointer : ring_tail;

  find_range_current : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    (find_start == expected_start) && (find_after == expected_after) && (find_stop == expected_stop)
    && (find_wraps == wraps(find_start, find_stop)))
    else $error("CHECKER find_range_current: range %0h/%0b to %0h wraps %0b, expected %0h/%0b to %0h in %m",
                find_start, find_after, find_stop, find_wraps, expected_start, expected_after, expected_stop);

  initial begin
    if ($test$plusargs("checkers_list"))
      $display("CHECKER bound tme_list_checker %m");
  end

endmodule

bind tme_list tme_list_checker #(.LANES(LANES)) u_list_checker (
  .clk                  (clk),
  .rst                  (rst),
  .find_start           (find_start),
  .find_after           (find_after),
  .find_stop            (find_stop),
  .find_wraps           (find_wraps),
  .compact_active       (compact_active),
  .compact_read_pointer (compact_read_pointer),
  .compact_after        (compact_after),
  .compact_stop_pointer (compact_stop_pointer),
  .walk_active          (walk_active),
  .walk_pointer         (walk_pointer),
  .walk_after           (walk_after),
  .read_pending         (read_pending),
  .read_pointer         (read_pointer),
  .ring_head            (ring_head),
  .ring_tail            (ring_tail)
);
