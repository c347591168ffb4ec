# Loading and saving the stages of a level

# A stage starts from the database of the one before it
proc load_stage {stage {corner SS}} {
  global build_dir design sdc_file
  read_physical $::block_lefs
  read_timing $corner $::block_libs
  read_db $build_dir/$stage.odb
  read_constraints $sdc_file
  set_wire_values
  restrict_cells
}

# Each stage leaves a database for the next one and a DEF for OpenROAD and sign-off
proc save_stage {stage {netlist 0}} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  if {$netlist} {
    write_verilog -remove_cells [list $::tap_cell] $build_dir/$stage.v
  }
}

# Stages that are not built yet stop here, so that make never takes a stub for a result
proc stage_not_built {stage} {
  error "$stage is not built yet"
}

# Steps that need the router's own commands come from the file that the
# make rules name
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
