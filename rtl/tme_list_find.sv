// First occupied row in ring order from start (or after it), before stop; the
// range wraps past the last row when stop is below start or the range is the
// whole ring. The range is resolved per group of sixteen rows, so only the
// start and stop groups need row masks, and the first row of every group is
// found while the first group is being chosen.
module tme_list_find #(
  parameter int ROWS = 256
) (
  input  logic [ROWS-1:0]         occupied,
  input  logic [$clog2(ROWS)-1:0] start,
  input  logic                    after,
  input  logic [$clog2(ROWS)-1:0] stop,
  input  logic                    wraps,
  output logic                    found,
  output logic                    wrapped,
  output logic [$clog2(ROWS)-1:0] row
);

  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int GROUPS     = ROWS / 16;
  localparam int GROUP_BITS = ROW_BITS - 4;

  function automatic logic [GROUPS-1:0] first_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] earlier;
    earlier = bits << 1;
    for (int shift = 1; shift < GROUPS; shift = shift * 2)
      earlier = earlier | (earlier << shift);
    return bits & ~earlier;
  endfunction

  function automatic logic [15:0] first_row(input logic [15:0] bits);
    logic [15:0] earlier;
    earlier = bits << 1;
    for (int shift = 1; shift < 16; shift = shift * 2)
      earlier = earlier | (earlier << shift);
    return bits & ~earlier;
  endfunction

  // Row masks of the start and stop groups
  logic [15:0] start_mask;
  logic [15:0] stop_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      start_mask[bit_index] = after ? (4'(bit_index) > start[3:0]) : (4'(bit_index) >= start[3:0]);
      stop_mask[bit_index]  = (4'(bit_index) < stop[3:0]);
    end
  end

  // Candidates per group: the upper part runs from start to the end of the
  // ring (or to stop), the lower part from row 0 to stop when the range wraps
  logic [GROUPS-1:0] is_start;
  logic [GROUPS-1:0] is_stop;
  logic [GROUPS-1:0] upper;
  logic [GROUPS-1:0] lower;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] rows;
      logic        above_start;
      logic        below_stop;
      logic        any;
      logic        from_start;
      logic        to_stop;
      logic        between;
      rows        = occupied[16 * group +: 16];
      above_start = (GROUP_BITS'(group) > start[ROW_BITS-1:4]);
      below_stop  = (GROUP_BITS'(group) < stop[ROW_BITS-1:4]);
      is_start[group] = (GROUP_BITS'(group) == start[ROW_BITS-1:4]);
      is_stop[group]  = (GROUP_BITS'(group) == stop[ROW_BITS-1:4]);
      any         = |rows;
      from_start  = |(rows & start_mask);
      to_stop     = |(rows & stop_mask);
      between     = |(rows & start_mask & stop_mask);
      if (is_start[group])
        upper[group] = (~wraps & is_stop[group]) ? between : from_start;
      else
        upper[group] = above_start & ((wraps | below_stop) ? any : (is_stop[group] & to_stop));
      lower[group] = wraps & (below_stop ? any : (is_stop[group] & to_stop));
    end
  end

  // First group, upper part first; both parts are encoded before the choice
  logic [GROUPS-1:0]     upper_first;
  logic [GROUPS-1:0]     lower_first;
  logic                  any_upper;
  logic [GROUP_BITS-1:0] upper_group;
  logic [GROUP_BITS-1:0] lower_group;

  assign upper_first = first_group(upper);
  assign lower_first = first_group(lower);
  assign any_upper   = |upper;
  assign wrapped     = ~any_upper;
  assign found       = any_upper | (|lower);

  always_comb begin
    upper_group = '0;
    lower_group = '0;
    for (int group = 0; group < GROUPS; group++) begin
      upper_group = upper_group | (upper_first[group] ? GROUP_BITS'(group) : '0);
      lower_group = lower_group | (lower_first[group] ? GROUP_BITS'(group) : '0);
    end
  end

  // First row of every group under its upper mask, found in parallel with
  // the group search, so that the chosen group only selects an index. The
  // lower part differs only in the stop group when it is also the start group.
  logic [GROUPS-1:0][3:0] upper_row;
  logic [15:0]            stop_rows;
  logic [3:0]             upper_index;
  logic [3:0]             lower_index;

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      index = index | (one_hot[bit_index] ? 4'(bit_index) : 4'd0);
    return index;
  endfunction

  always_comb begin
    stop_rows = '0;
    for (int group = 0; group < GROUPS; group++) begin
      logic [15:0] mask;
      mask = (is_start[group] ? start_mask : 16'hFFFF) & ((~wraps & is_stop[group]) ? stop_mask : 16'hFFFF);
      upper_row[group] = encode(first_row(occupied[16 * group +: 16] & mask));
      stop_rows        = stop_rows | ({16{is_stop[group]}} & occupied[16 * group +: 16]);
    end
  end

  always_comb begin
    upper_index = '0;
    lower_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      upper_index = upper_index | (upper_first[group] ? upper_row[group] : 4'd0);
      lower_index = lower_index | (lower_first[group] ? upper_row[group] : 4'd0);
    end
    if (|(lower_first & is_stop))
      lower_index = encode(first_row(stop_rows & stop_mask));
  end

  assign row = any_upper ? {upper_group, upper_index} : {lower_group, lower_index};

endmodule
