# Matcher views for the top: abstract and one timing model per corner.
# Each corner gets a session of its own, because with several corners loaded
# every model would take the slow corner's clock-to-output delays.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(LAYOUT_CORNER)
load_stage 3_place $corner
estimate_parasitics -placement

set views_dir $build_dir/views
file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
