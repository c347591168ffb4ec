# Top ECO on the routed database: setup, hold and limits repaired on
# extracted wires at SS and FF, with the matchers by their timing models,
# rerouted, filled, and written as the final stage
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Starting point
define_process_corner -ext_model_index 0 X
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/6_eco_start.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco_start.spef
}
report_corner_timing 6_eco_start $corners

# Repair
# Fillers come out first and go back after the last round. Ports that
# meet logic straight away get a buffer first. Hold keeps
# 10 ps in hand for the difference between the matchers' models and flat
# timing, setup 5 ps for that between this extraction and sign-off's.
remove_fillers
buffer_bare_ports BUFx2_ASAP7_75t_R {clk ring_clk}
detailed_placement

# Delay cells serve hold alone. As slew repeaters of a first round they put
# two on the path to cpl_data[79], which then missed the flat timing's port
# budget by 9 ps, so setup and limits are repaired without them first.
set route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
set_dont_use [get_lib_cells */HB*]

# The functional mode holds scan_en by case analysis, which leaves its
# nets without slews, and sign-off read 0.55 ns on a branch of its tree.
# Its limits are repaired with the enable free.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

repair_routed_design $rules 5 10 $route_args 0
unset_dont_use [get_lib_cells */HB*]
repair_routed_design $rules 5 10 $route_args

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

# The router's checker runs on the whole filled layout
set drc_report $build_dir/reports/6_final_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "eco: $violations router violations"
report_wire_length -summary -detailed_route

# The database is written before extraction, which drops the router's patches
if {$violations} {
  write_db $build_dir/6_final.failed.odb
  error "the ECO route left $violations violations, see $drc_report"
}
check_macros
check_supplies
save_stage 6_final 1

# Final timing
extract_parasitics -ext_model_file $rules
set spef_file $build_dir/6_final.spef
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
check_constrained
report_corner_timing 6_final $corners
