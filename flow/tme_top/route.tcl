# Top routing: global route, detailed route and fill on M2 to M7 under the
# M8 and M9 mesh, timed at SS and FF
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Global route
# Every entry of the congestion report is overflow, and detailed routing
# starts only on a report without any. M2 and M3 hold the cells' pin access
# and keep the platform's 25% of their tracks in hand. M4 to M7 carry no
# cell pins, and keep 10%: at 25% the strip's horizontal layers overflowed
# by 50 tracks, each edge with free tracks left.
set reports_dir $build_dir/reports
file mkdir $reports_dir
set congestion_report $reports_dir/5_1_congestion.rpt
file delete $congestion_report
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -congestion_report_file $congestion_report -verbose
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

set overflow [expr {[file exists $congestion_report] ? [count_violations $congestion_report] : 0}]
if {$overflow} {
  error "global route: $overflow congested gcell edges in $congestion_report, detailed routing not started"
}
puts "global route: no overflow"

# Antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing today.
# It stays so that a kit with rules stops here rather than at sign-off.
set antenna_nets [check_antennas -report_file $reports_dir/5_1_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after global routing"
}

# Detailed route
# A route that no longer converges is ended by creating the stop file. The
# violations left are then reported and the stage fails.
set drc_report $reports_dir/5_2_route_drc.rpt
set stop_file $build_dir/5_route.stop
file delete $drc_report $stop_file
set_thread_count 8
detailed_route -output_drc $drc_report -droute_stop_file $stop_file \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set_thread_count 4
set violations [count_violations $drc_report]
puts "detailed route: $violations violations"

# Fill
# Decap cells placed after routing can break spacing to the wires, so the
# gaps get plain fillers only, of every threshold voltage for the implants
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

report_wire_length -summary -detailed_route

# The database is written before extraction, which drops the router's patches.
# A route with violations is kept under another name for debugging, so that
# make never takes it for the stage.
if {$violations} {
  write_db $build_dir/5_route.failed.odb
  write_def $build_dir/5_route.failed.def
} else {
  check_macros
  check_supplies
  save_stage 5_route 1
}

# Timing on extracted wires
# The rules hold one model, read for both corners. M8 and M9 carry only the
# supply mesh, and their resistance comes from the wire values read above.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/5_route.spef
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
check_constrained
report_corner_timing 5_route $corners

if {$violations} {
  error "detailed route left $violations violations, see $drc_report"
}
