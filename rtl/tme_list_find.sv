// First occupied row in ring order from start (or after it), before stop; masks and
// priority are built from groups of sixteen rows to keep the depth low
module tme_list_find #(
  parameter int ROWS = 256
) (
  input  logic [ROWS-1:0]         occupied,
  input  logic [$clog2(ROWS)-1:0] start,
  input  logic                    after,
  input  logic [$clog2(ROWS)-1:0] stop,
  input  logic                    range_full,
  output logic                    found,
  output logic                    wrapped,
  output logic [$clog2(ROWS)-1:0] row
);

  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int GROUPS     = ROWS / 16;
  localparam int GROUP_BITS = ROW_BITS - 4;

  logic [GROUPS-1:0] start_group_above;
  logic [GROUPS-1:0] start_group_equal;
  logic [GROUPS-1:0] stop_group_below;
  logic [GROUPS-1:0] stop_group_equal;
  logic [15:0]       start_bit_at_or_above;
  logic [15:0]       stop_bit_below;
  logic [ROWS-1:0]   at_or_after_start;
  logic [ROWS-1:0]   before_stop;
  logic [ROWS-1:0]   upper;
  logic [ROWS-1:0]   lower;
  logic [ROWS-1:0]   candidates;
  logic              wraps;

  // Range masks
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      start_group_above[group] = (GROUP_BITS'(group) > start[ROW_BITS-1:4]);
      start_group_equal[group] = (GROUP_BITS'(group) == start[ROW_BITS-1:4]);
      stop_group_below[group]  = (GROUP_BITS'(group) < stop[ROW_BITS-1:4]);
      stop_group_equal[group]  = (GROUP_BITS'(group) == stop[ROW_BITS-1:4]);
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      start_bit_at_or_above[bit_index] = after ? (4'(bit_index) > start[3:0]) : (4'(bit_index) >= start[3:0]);
      stop_bit_below[bit_index]        = (4'(bit_index) < stop[3:0]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        at_or_after_start[16 * group + bit_index] = start_group_above[group] | (start_group_equal[group] & start_bit_at_or_above[bit_index]);
        before_stop[16 * group + bit_index]       = stop_group_below[group] | (stop_group_equal[group] & stop_bit_below[bit_index]);
      end
    end
  end

  // A range that wraps is split into its upper and lower part
  assign wraps      = range_full | (stop < start);
  assign upper      = wraps ? (occupied & at_or_after_start) : (occupied & at_or_after_start & before_stop);
  assign lower      = wraps ? (occupied & before_stop) : '0;
  assign wrapped    = ~(|upper);
  assign candidates = wrapped ? lower : upper;
  assign found      = |candidates;

  // First group with a candidate, then the first row in it, each found with
  // a prefix OR of logarithmic depth
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_before;
  logic [GROUPS-1:0]     group_first;
  logic [GROUP_BITS-1:0] group_index;
  logic [15:0]           group_rows;
  logic [15:0]           row_before;
  logic [15:0]           row_first;
  logic [3:0]            row_index;

  always_comb begin
    for (int group = 0; group < GROUPS; group++)
      group_any[group] = |candidates[16 * group +: 16];

    group_before = group_any << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2)
      group_before = group_before | (group_before << shift);
    group_first = group_any & ~group_before;

    group_index = '0;
    group_rows  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_index = group_index | (group_first[group] ? GROUP_BITS'(group) : '0);
      group_rows  = group_rows | ({16{group_first[group]}} & candidates[16 * group +: 16]);
    end

    row_before = group_rows << 1;
    for (int shift = 1; shift < 16; shift = shift * 2)
      row_before = row_before | (row_before << shift);
    row_first = group_rows & ~row_before;

    row_index = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      row_index = row_index | (row_first[bit_index] ? 4'(bit_index) : 4'd0);
  end

  assign row = {group_index, row_index};

endmodule
