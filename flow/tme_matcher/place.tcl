# Matcher placement: global placement, scan stitch, repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Delay cells are kept for hold repair at the clock stage
set_dont_use [get_lib_cells */HB*]

# Two chains of equal length, the west half of the flops and the east half,
# stitched on a first placement by wire length alone
global_placement -skip_io -density 0.6
set chains [chains_by_location [scan_flops clk] 2]
foreach index {0 1} chain $chains {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [keep_synchronizers_inside $chain]
}
connect_supplies

global_placement -timing_driven -density 0.6

# Repair builds the buffer trees of scan_en and rst, and buffers long wires
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

# Annealing moves repaired cells, so slew and load are repaired once more on
# the final places, and timing after them, as at the top
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement

# Scan enable tree on the legal places, in place of the one that repair
# built, by region: each list's channel between its SRAM columns, the south
# strip below them, and the clock gates of each. The gates are split by
# side, because a branch that joined gates of both channels crossed the
# inner columns and overflowed the passage between their SRAMs in the
# global route. Its buffers take free sites, so that no other cell moves,
# and its nets are dont_touch, so that later repair leaves them alone.
# Built before the last repair, it moved the functional placement, and
# each of five such placements overflowed the global route by one or two
# gcell edges.
source $flow_dir/common/scan_enable.tcl
set prq_east 0.0
set umq_west inf
set column_foot inf
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_foot [expr {min($column_foot, [microns [$box yMin]])}]
  if {[string match u_prq.* [$inst getName]]} {
    set prq_east [expr {max($prq_east, [microns [$box xMax]])}]
  } else {
    set umq_west [expr {min($umq_west, [microns [$box xMin]])}]
  }
}
set middle [expr {($prq_east + $umq_west) / 2}]
set prq_side "\$y > $column_foot && \$x < $middle"
set umq_side "\$y > $column_foot"
build_scan_enable_tree scan_en [list \
  prq_gates "\$kind eq {gate} && $prq_side" \
  umq_gates "\$kind eq {gate} && $umq_side" \
  strip_gates {$kind eq "gate"} \
  prq_channel $prq_side \
  umq_channel $umq_side \
  south_strip 1]
connect_supplies

check_placement

check_macros
check_supplies
check_constrained
report_stage_timing 3_place
check_scan_enable_tree scan_en placement
save_stage 3_place 1
