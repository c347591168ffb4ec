# Metal-only ECO on a routed top: the spares rewired. ECO_RELEASE names the
# release (1_3), whose new nets and reports take the prefix eco_<release>_.
source [file join [file dirname [info script]] setup.tcl]

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch_file $::env(ECO_PATCH)
set release $::env(ECO_RELEASE)

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $start_db
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set reports_dir $build_dir/reports
file mkdir $reports_dir

# Patch
set eco_patch {}
proc patch_connect {inst pin source} {
  lappend ::eco_patch [list $inst $pin $source]
}
source $patch_file

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# Sources on the start database, before any edit
set resolved {}
foreach entry $eco_patch {
  lassign $entry name pin source
  lassign $source kind first second
  switch $kind {
    net {
      if {![string match eco_${release}_* $first]} {
        error "eco: new net $first lacks the patch's prefix"
      }
      if {[$block findNet $first] ne "NULL"} {
        error "eco: new net $first is already in the start database"
      }
      set net_name $first
    }
    pin {
      set net [[find_iterm $first $second] getNet]
      if {$net eq "NULL"} {
        error "eco: $first/$second is on no net"
      }
      set net_name [$net getName]
    }
    default {
      error "eco: unknown source $source"
    }
  }
  lappend resolved [list $name $pin $net_name]
}

# Spares in use must be free: every input on a tie net of the cluster and
# the output open
set used_spares [lsort -unique [lmap entry $resolved { expr {[string match spare_* [lindex $entry 0]] ? [lindex $entry 0] : [continue]} }]]
foreach name $used_spares {
  regexp {^spare_(c[0-9]+)_} $name -> cluster
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "eco: spare $name drives [$net getName] already"
      }
    } elseif {$net eq "NULL" || ![string match spare_${cluster}_tie* [$net getName]]} {
      error "eco: spare $name has an input off its cluster's ties"
    }
  }
}

# Timing before, on the start's signed-off wires
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
source $flow_dir/tme_top/metal_eco_timing.tcl
report_patch_timing before "$::env(ECO_START_LABEL), signed-off wires"

# Edits
# The spares and their tie nets are dont_touch, which
# stops any edit of them, so that is cleared first and set again after.
set touched [dict create]
foreach name $used_spares {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
    }
  }
}
foreach entry $resolved {
  lassign $entry name pin net_name
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Nets of the patch lose their wiring, so the router connects them again;
# every other net keeps its own
set patch_nets [lsort [dict keys $touched]]
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $reports_dir/patch_nets.txt w]
puts $handle [join $patch_nets \n]
close $handle
puts "eco: [llength $used_spares] spares rewired, [llength $resolved] connections, [llength $patch_nets] patch nets"

# Every patch net has one driver and a load
foreach name $patch_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_c*_tie* $name])} {
    error "eco: patch net $name has $drivers drivers and $loads loads"
  }
}

write_db $build_dir/6_1_patched.odb
write_def $build_dir/6_1_patched.def
