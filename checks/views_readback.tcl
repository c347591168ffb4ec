# Read-back of one level's hand-off views in a fresh session: LEF and Liberty, or the netlist's link

proc fail {message} {
  puts "readback: $message"
  puts "READBACK FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing view $path"
  }
  return $path
}

set level [setting READBACK_LEVEL]
set part [setting READBACK_PART]
set handoff [setting READBACK_DIR]
# A later release of a level keeps the design's name in a folder of its own
set folder $handoff/[expr {[info exists ::env(READBACK_FOLDER)] && $::env(READBACK_FOLDER) ne "" ? $::env(READBACK_FOLDER) : $level}]
set corners {SS TT FF}
source [file join [file dirname [info script]] .. flow common libraries.tcl]
set_thread_count [setting READBACK_THREADS]

# The top links its matchers by the matcher's own hand-off views, from the
# folder of the matcher's release
set block_folder $handoff/[expr {[info exists ::env(READBACK_BLOCK_FOLDER)] && $::env(READBACK_BLOCK_FOLDER) ne "" ? $::env(READBACK_BLOCK_FOLDER) : "tme_matcher"}]
if {$level eq "tme_top"} {
  set block_lefs [list [require_file $block_folder/tme_matcher.lef]]
  set block_libs [list $block_folder/tme_matcher_CORNER.lib]
  foreach corner $corners {
    require_file $block_folder/tme_matcher_$corner.lib
  }
} else {
  set block_lefs {}
  set block_libs {}
}

switch -- $part {
  views {
    # Abstract
    read_physical $block_lefs
    set lef [require_file $folder/$level.lef]
    if {[catch {read_lef $lef} message]} {
      fail "$lef does not load: $message"
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fail "$lef holds no macro $level"
    }
    if {![$master isBlock] || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
      fail "$lef: $level is no block with an outline"
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "readback: %s, %s %.3f x %.3f um, %d signal pins" $lef $level \
      [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength $lef_pins]]

    # Timing models, one scene a corner, each with the LEF's pins
    define_corners {*}$corners
    foreach corner $corners {
      read_timing $corner $block_libs $corner
      set lib [require_file $folder/${level}_$corner.lib]
      if {[catch {read_liberty -corner $corner $lib} message]} {
        fail "$lib does not load: $message"
      }
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {![llength $cell]} {
        fail "$lib holds no cell $level in a library ${level}_$corner"
      }
      set lib_pins [lsort [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] { get_name $pin }]]
      if {$lib_pins ne $lef_pins} {
        set missing [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
        set extra [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
        fail "$lib: pins differ from the LEF's, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
      }
      puts "readback: $lib, cell $level with [llength $lib_pins] pins"
    }
    if {$level ne "tme_top"} {
      puts "READBACK PASS $level views"
      exit 0
    }

    # The top's models time a wrapper with registers on a few of its ports
    set wrapper [require_file [setting READBACK_WRAPPER]]
    read_verilog $wrapper
    if {[catch {link_design -no_black_boxes tme_top_wrapper} linked] || $linked eq "0"} {
      fail "the wrapper $wrapper does not link: $linked"
    }
    create_clock -name clk -period 1142.8 [get_ports clk]
    set paths {
      max u_top/nh_valid u_top/nh_valid
      max u_top/hp_valid u_top/hp_valid
      max u_top/nh_ready capture_nh_ready/D
      max u_top/cpl_valid capture_cpl_valid/D
      min u_top/nh_valid u_top/nh_valid
      min u_top/cpl_valid capture_cpl_valid/D
    }
    foreach corner $corners {
      set slacks {}
      foreach {side through to} $paths {
        with_output_to_variable text {
          report_checks -path_delay $side -scenes $corner -through [get_pins $through] -to [get_pins $to] -digits 1
        }
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
          puts $text
          fail "no $side path through $through to $to at $corner in the top's model"
        }
        lappend slacks "[expr {$side eq "max" ? "setup" : "hold"}] $to $slack"
      }
      puts "readback: wrapper at $corner: [join $slacks {, }] ps"
    }
    puts "READBACK PASS $level views"
  }

  netlist {
    # The audit and the chain trace that came with the netlist
    set handle [open [require_file $folder/$level.audit.txt]]
    set audit [string trim [read $handle]]
    close $handle
    if {[lindex [split $audit \n] end] ne "AUDIT PASS"} {
      fail "$folder/$level.audit.txt does not end in AUDIT PASS"
    }
    set handle [open [require_file $folder/$level.scan_chains.txt]]
    set trace [read $handle]
    close $handle
    # Spare flops (release 1.2) are the only scan flops on no chain
    set spares 0
    if {![regexp -line {^scan: (\d+) scan flops in the netlist, (\d+) on chains(?:, (\d+) spare flops on no chain, tied low and open)?$} $trace -> flops chained spares]
        || $flops != $chained + ($spares eq "" ? 0 : $spares)} {
      fail "$folder/$level.scan_chains.txt does not put every scan flop but the spares on a chain"
    }
    if {$spares eq ""} {
      set spares 0
    }
    puts "readback: audit passed, $chained scan flops on [regexp -all -line {^scan: chain \d+:} $trace] chains, $spares spare flops on none"

    # Fillers, decaps and taps have no timing view and are left out of a
    # copy, so that every other cell must resolve by a Liberty view
    set netlist [require_file $folder/$level.v]
    set copy [setting READBACK_WORK]/$level.linked.v
    file mkdir [file dirname $copy]
    set input [open $netlist]
    set output [open $copy w]
    set physical 0
    set masters {}
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*(FILLER|DECAP|TAPCELL)\S*\s+\S+\s*\(\);\s*$} $line]} {
        incr physical
        continue
      }
      if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master]} {
        if {$master ni {module input output inout wire assign}} {
          dict incr masters $master
        }
      }
      puts $output $line
    }
    close $input
    close $output

    read_timing SS $block_libs
    set unresolved {}
    dict for {master count} $masters {
      if {$master ne $level && ![llength [get_lib_cells -quiet */$master]]} {
        lappend unresolved "$master ($count)"
      }
    }
    if {[llength $unresolved]} {
      fail "$netlist: [llength $unresolved] cells in no Liberty view: [join [lrange $unresolved 0 9] {, }]"
    }
    read_verilog $copy
    if {[catch {link_design -no_black_boxes $level} linked] || $linked eq "0"} {
      fail "$netlist does not link: $linked"
    }
    set instances [llength [get_cells *]]
    file delete $copy
    puts "readback: $netlist, [dict size $masters] cells in $instances instances linked, $physical physical-only cells left out"
    puts "READBACK PASS $level netlist"
  }

  default {
    fail "part $part is not views or netlist"
  }
}
