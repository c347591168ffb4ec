# Top placement: global placement, scan stitch, repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Delay cells are kept for hold repair. As repeaters they made a chain of
# 16 small stages, 870 ps on the 400 um from a north-row matcher's
# completion bus to the collector.
set_dont_use [get_lib_cells */HB*]

# The collector holds 48 completion entries of 128 bits, their clock gates
# and the output multiplexer. At the placer's density its wiring overflowed
# the strip's horizontal layers in the global route, so its cells keep three
# free sites on each side.
set_placement_padding -instances [get_cells u_collector.*] -left 3 -right 3

# Ports of the top's own chains take the free spot nearest to the chain's
# first and last flop, on the edge nearer to the flop
proc move_chain_ports {index chain} {
  global kept_groups signal_pin_layer
  set die [[ord::get_db_block] getDieArea]
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  foreach port [list scan_in\[$index\] scan_out\[$index\]] flop [list [lindex $chain 0] [lindex $chain end]] {
    lassign [centre $flop] x y
    set edge [expr {$y < $middle ? "bottom" : "top"}]
    set spot [free_spot $port $edge $signal_pin_layer $x $kept_groups]
    place_pin_at $port $edge $signal_pin_layer $spot
    puts [format "scan: %s on the %s edge at %.2f um, %.1f um along it from its flop" $port $edge $spot [expr {abs($spot - $x)}]]
  }
}

# Chains 16 to 18 share the core clock's flops west to east, chain 19 holds
# the ring clock's; they are stitched on a first placement by wire length.
# Their ports move once the chains are known, and again once the timing
# driven placement has settled the flops.
global_placement -skip_io -density 0.6
set core_chains [chains_by_location [scan_flops clk] 3]
set ring_chain [lindex [chains_by_location [scan_flops ring_clk] 1] 0]
set top_chains {}
foreach index {16 17 18 19} chain [concat $core_chains [list $ring_chain]] {
  set chain [keep_synchronizers_inside $chain]
  dict set top_chains $index $chain
  move_chain_ports $index $chain
  stitch_chain scan_in\[$index\] scan_out\[$index\] $chain
}
connect_supplies

global_placement -timing_driven -density 0.6
dict for {index chain} $top_chains {
  move_chain_ports $index $chain
}

# Repair builds the buffer trees of scan_en and the resets, and buffers
# the long wires to the north row and across the strip
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

# Annealing moves repaired cells, so slew and load are repaired once more on
# the final places. That repair buffers with the smallest cells that meet
# the slew limit, which took 40 ps from a ring crossing at the top, so
# timing is repaired after it.
#
# Each repair buffers on top of the buffers that the one before left, and
# the bus nets came out with chains of up to ten buffers next to their
# flop. The buffers are therefore taken out, and this round buffers every
# net afresh, which took the repeaters from 19,000 to 16,200.
remove_buffers
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Scan enable tree on the legal places, in place of the one that repair
# built, by region: the eight matchers' pins, the top's own flops and clock
# gates in the south and north strips, and whatever lies in the channels.
# As in the matcher, its buffers take free sites and its nets are
# dont_touch, so that the functional placement stays as it is and later
# repair leaves the tree alone. Its repeaters may stand in the channels,
# whose soft blockages keep only logic out. The legalizer kept the leaves
# of the ring node's flops out of the node's region, 20 um away at the top
# of the centre channel, and their nets overflowed the north strip's lower
# edge in the global route. A leaf therefore joins its sinks' placement
# group, and a buffer with no free site within 5 um goes where it belongs
# and is legalized.
source $flow_dir/common/scan_enable.tcl
set row_foot inf
set row_head 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row_foot [expr {min($row_foot, [microns [$box yMin]])}]
  set row_head [expr {max($row_head, [microns [$box yMax]])}]
}
build_scan_enable_tree scan_en [list \
  matchers {$kind eq "block"} \
  south_strip "\$y < $row_foot" \
  north_strip "\$y > $row_head" \
  channels 1] 0 5.0 1
connect_supplies

# The free sites take no account of the collector's padding either
detailed_placement
check_placement

check_macros
check_supplies
check_constrained
report_stage_timing 3_place
check_scan_enable_tree scan_en placement
save_stage 3_place 1
