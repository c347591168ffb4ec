# Technology, cells and SRAMs for both levels

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $::env(LAYOUT_LIB_DIR)
set sram_masters {fakeram_256x64 fakeram_256x128}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# LEF of the kit and the SRAMs, plus any hardened blocks below this level
proc read_physical {{blocks {}}} {
  global platform_dir sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
  }
  foreach lef $blocks {
    read_lef $lef
  }
}

# Liberty of one corner from the restricted library, and the hardened
# blocks' models of that corner (CORNER in their names). The SRAMs have one
# typical view only, which the constraints derate. In a session of several
# corners, each corner's files are read under its name.
proc read_timing {corner {blocks {}} {scene ""}} {
  global platform_dir lib_dir sram_masters
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set cells [lsort [glob -nocomplain -directory $lib_dir/$corner *.lib *.lib.gz]]
  if {![llength $cells]} {
    error "no restricted Liberty for corner $corner in $lib_dir/$corner"
  }
  foreach lib $cells {
    read_liberty {*}$options $lib
  }
  foreach sram $sram_masters {
    if {![llength [glob -nocomplain -directory $lib_dir/$corner $sram.lib*]]} {
      read_liberty {*}$options $platform_dir/lib/NLDM/$sram.lib
    }
  }
  foreach lib $blocks {
    read_liberty {*}$options [string map [list CORNER $corner] $lib]
  }
}

# A site of the cell libraries
proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no site $name"
}

# Wire values of the kit, and clock wires on M5, which is what the tree uses.
# The kit gives M8 and M9 no resistance, which stops the analysis of the
# top's supply mesh: they take the values of the extraction rules.
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Repair and tree cells come from the restricted library alone
proc restrict_cells {} {
  global lib_dir
  set allowed_file $lib_dir/allowed_cells.txt
  if {![file exists $allowed_file]} {
    error "missing $allowed_file"
  }
  set handle [open $allowed_file]
  set allowed {}
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      dict set allowed $name 1
    }
  }
  close $handle
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    set master [[ord::get_db] findMaster $name]
    if {![dict exists $allowed $name] && ($master eq "NULL" || ![$master isBlock])} {
      lappend barred $name
    }
  }
  if {[llength $barred]} {
    set_dont_use $barred
  }
  # Cells on the list that the flow keeps out: scan flops come only from the
  # swap, and the others have no scan twin
  set handle [open $lib_dir/dont_use.txt]
  set patterns [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*(#|$)}]
  close $handle
  set_dont_use $patterns
  puts "restricted library: [dict size $allowed] cells allowed, [llength $barred] barred, kept out: $patterns"
}
