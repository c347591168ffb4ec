# Metal-only ECO: the spliced DEF read back, checked, extracted and timed
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_def $build_dir/6_final.def
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set reports_dir $build_dir/reports
file mkdir $reports_dir

set eco_patch {}
proc patch_connect {inst pin source} {
  lappend ::eco_patch [list $inst $pin $source]
}
source $::env(ECO_PATCH)

# Spares and their tie nets are dont_touch again, used or not
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $spares spares dont_touch"

# Every connection of the patch is in the DEF
foreach entry $eco_patch {
  lassign $entry name pin source
  set net [[[$block findInst $name] findITerm $pin] getNet]
  if {[lindex $source 0] eq "net" && ($net eq "NULL" || [$net getName] ne [lindex $source 1])} {
    error "eco: $name/$pin is not on [lindex $source 1]"
  }
}

# The whole design, wiring regular again
set drc_report $reports_dir/6_final_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "eco: $violations router violations in the final design"
check_macros
check_supplies

# Timing after, on the flow's extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/6_final.spef
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
source $flow_dir/tme_top/metal_eco_timing.tcl
report_patch_timing after "$::env(ECO_LABEL), flow wires"
report_corner_timing 6_final $corners

# A design with violations is timed for the record, and leaves no database
if {$violations} {
  error "eco: the final design has $violations violations, see $drc_report"
}
write_db $build_dir/6_final.odb
write_verilog -remove_cells [list $::tap_cell] $build_dir/6_final.v
