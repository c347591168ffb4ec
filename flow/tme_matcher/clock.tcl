# Matcher clock tree: one tree from the clk pin on the south edge, then setup
# and hold repair at SS and FF
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner {} $corner
}
read_db $build_dir/3_place.odb
read_constraints $sdc_file
set_wire_values
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Tree of LVT buffers. Every matcher input and output has its own register,
# and sign-off holds the registers on port paths within 30 ps of the mean
# arrival, so the skew is bounded to that.
#
# The SRAM clock pins stay on their nets while the tree is built. Each SRAM
# is clocked by a clock gate of its own and shares no net with registers, so
# the builder makes no separate tree for them, buffers each gate's output
# and balances the SRAM pin through the gate against the registers. With the
# pins taken off for the build and hung on their gates afterwards, each gate
# was balanced as a leaf and drove its SRAM pin (25 fF) alone: the SRAMs
# were clocked 300 ps after the registers at SS (90 ps with the gates sized
# up to ICGx4), where with the pins on they fall within the registers'
# spread.
#
# Sink clusters stay narrower than the inner SRAM columns. A cluster with
# flops in both list channels has a leaf net that must cross the columns,
# and the first route found such leaves in the congested margin above them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inner {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
    lappend inner [microns [$box xMin]] [microns [$box xMax]]
  }
}
set wall [expr {[tcl::mathfunc::max {*}$inner] - [tcl::mathfunc::min {*}$inner]}]
puts [format "clock: sink clusters under %.1f um, the width of the inner columns" $wall]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -max_skew 30 \
  -sink_clustering_max_diameter [expr {floor($wall)}]
connect_supplies

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock: mean arrival [format %.1f [mean_clock_arrival clk SS]] ps at SS, [format %.1f [mean_clock_arrival clk FF]] ps at FF"
report_clock_latency -digits 1
report_clock_skew -digits 1

# Setup at SS, then hold at SS and FF. Flat timing across the levels read
# hold inside a block a few ps worse than the block alone, so hold keeps a
# margin of 10 ps.
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies
check_constrained
report_corner_timing 4_cts $corners
save_stage 4_cts 1
