# Pins in a given order along one edge

# Ports of a bus in bit order, lowest bit first, or the single port
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }
}

# Places the ports in list order from start to end along a south or north
# edge, on tracks of a vertical layer at an even spacing
proc place_pins_in_order {ports edge layer start end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set pitch [microns $step]
  set offset [microns $origin]
  set y [expr {$edge eq "bottom" ? [microns [$die yMin]] : [microns [$die yMax]]}]
  set slots [expr {int(($end - $start) / $pitch)}]
  set spacing [expr {$slots / max(1, [llength $ports] - 1)}]
  if {$spacing < 2} {
    error "[llength $ports] pins do not fit between $start and $end um on $layer"
  }
  set first [expr {int(ceil(($start - $offset) / $pitch))}]
  set index 0
  foreach port $ports {
    set x [expr {$offset + ($first + $index * $spacing) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [expr {$offset + ($first + ($index - 1) * $spacing) * $pitch}]
}
