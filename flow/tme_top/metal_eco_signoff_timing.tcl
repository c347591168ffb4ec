# Metal-only ECO: the patch's endpoints timed on sign-off's own parasitics,
# of the start before the patch or of the patched top after it
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set reports_dir $build_dir/reports

set eco_patch {}
proc patch_connect {inst pin source} {
  lappend ::eco_patch [list $inst $pin $source]
}
source $::env(ECO_PATCH)

set parasitics $::env(ECO_SIGNOFF_PARASITICS)
foreach corner $corners {
  set spef $parasitics/$corner.spef
  if {![file exists $spef]} {
    error "eco: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
source $flow_dir/tme_top/metal_eco_timing.tcl
report_patch_timing $::env(ECO_TIMING_TAG) $::env(ECO_TIMING_LABEL)
