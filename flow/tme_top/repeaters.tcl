# Repeaters of the top by net class, region and length
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(REPORT_STAGE)
read_physical $block_lefs
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_port {term} {
  string match *BTerm [$term getTypeName]
}

proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_xy {bterm} {
  set box [$bterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters below a net and the pins that they finally reach
proc walk_tree {net} {
  set repeaters {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend repeaters $inst
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [walk_tree [$output getNet]] below_repeaters below_sinks
        lappend repeaters {*}$below_repeaters
        lappend sinks {*}$below_sinks
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  list $repeaters $sinks
}

# Regions: the south strip below the south row, the north strip above the
# north row, and the channels between and beside the matchers
set south_row 1e9
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  set box [$inst getBBox]
  set south_row [expr {min($south_row, [microns [$box yMin]])}]
  set north_top [expr {max($north_top, [microns [$box yMax]])}]
}

proc region_of {inst} {
  global south_row north_top
  set y [lindex [centre $inst] 1]
  expr {$y < $south_row ? "south" : ($y > $north_top ? "north" : "channels")}
}

proc net_class {root sinks} {
  global block_master
  set name ""
  if {[is_port $root]} {
    set name [$root getName]
  } elseif {[[[$root getInst] getMaster] getName] eq $block_master} {
    return "completion buses"
  }
  if {[regexp {^(scan_en)$} $name]} { return "scan enable" }
  foreach sink $sinks {
    if {![is_port $sink] && [[[$sink getInst] getMaster] getName] eq $block_master} {
      return "request buses"
    }
  }
  if {[llength $sinks] > 64} { return "high fanout" }
  if {$name ne ""} { return "input ports" }
  foreach sink $sinks {
    if {[is_port $sink]} { return "output ports" }
  }
  return "strip logic"
}

set classes {"request buses" "completion buses" "input ports" "output ports" "scan enable" "high fanout" "strip logic"}
foreach class $classes {
  dict set nets $class 0
  dict set counts $class 0
  dict set delay_cells $class 0
  dict set length $class 0.0
  foreach region {south channels north} {
    dict set placed $class $region 0
  }
}

# Trees from every driver that is not itself a repeater
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set root ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set root $iterm }
  }
  if {$root eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root $bterm }
    }
  }
  if {$root eq ""} continue
  if {![is_port $root] && [is_repeater [$root getInst]]} continue
  lassign [walk_tree $net] repeaters sinks
  if {[llength $repeaters] == 0} continue
  lassign [expr {[is_port $root] ? [port_xy $root] : [pin_xy $root]}] x0 y0
  set reach 0.0
  foreach sink $sinks {
    lassign [expr {[is_port $sink] ? [port_xy $sink] : [pin_xy $sink]}] x y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  set class [net_class $root $sinks]
  dict incr nets $class
  dict incr counts $class [llength $repeaters]
  dict set length $class [expr {[dict get $length $class] + $reach}]
  foreach inst $repeaters {
    if {[string match HB* [[$inst getMaster] getName]]} {
      dict incr delay_cells $class
    }
    set region [region_of $inst]
    dict set placed $class $region [expr {[dict get $placed $class $region] + 1}]
  }
  incr total [llength $repeaters]
}

set all 0
foreach inst [$block getInsts] {
  if {[is_repeater $inst]} { incr all }
}

puts "repeaters of $stage: $total in trees, $all cells"
puts [format "%-18s %6s %9s %6s %8s %8s %8s %11s %11s" class nets repeaters "of HB" south channels north "mean reach" "per 100 um"]
foreach class $classes {
  set count [dict get $nets $class]
  if {$count == 0} continue
  set reach [expr {[dict get $length $class] / $count}]
  puts [format "%-18s %6d %9d %6d %8d %8d %8d %8.0f um %11.2f" $class $count [dict get $counts $class] [dict get $delay_cells $class] \
    [dict get $placed $class south] [dict get $placed $class channels] [dict get $placed $class north] \
    $reach [expr {100.0 * [dict get $counts $class] / [dict get $length $class]}]]
}
if {$total != $all} {
  puts "note: [expr {$all - $total}] repeaters drive clock nets or hang on no tree from a driver"
}
