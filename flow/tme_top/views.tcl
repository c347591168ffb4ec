# Top views for chip integration: abstract and one timing model per corner,
# from the final database and its extracted wires, one corner a session
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(LAYOUT_CORNER)
read_physical $block_lefs
read_timing $corner $block_libs
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
read_spef $build_dir/6_final.spef
report_parasitic_annotation

set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
