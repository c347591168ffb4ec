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

# Nearest track of a layer to a position in um across its direction (x on a
# vertical layer, y on a horizontal one), or the track that many pitches on
proc track_position {layer position {steps 0}} {
  set block [ord::get_db_block]
  set routing_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $routing_layer]
  if {[$routing_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set offset [microns $origin]
  set pitch [microns $step]
  expr {$offset + (round(($position - $offset) / $pitch) + $steps) * $pitch}
}

# One port on a track at a position along an edge: x on the south (bottom)
# and north (top) edges, y on the west (left) and east (right) ones
proc place_pin_at {port edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set spot [track_position $layer $position]
  switch $edge {
    bottom { set location [list $spot [microns [$die yMin]]] }
    top { set location [list $spot [microns [$die yMax]]] }
    left { set location [list [microns [$die xMin]] $spot] }
    right { set location [list [microns [$die xMax]] $spot] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Edge and position along it of a placed port
proc pin_place {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[$block findBTerm $port] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] == [$die yMin]} {
    return [list $x bottom]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list $x top]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list $y left]
  }
  list $y right
}

# The free spot for a port on an edge nearest to x. Pins of a listed group
# stay together, so the span from a group's first pin to its last is taken,
# and any other pin keeps a clearance to its neighbours.
proc free_spot {port edge layer x groups {clearance 0.336}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  set grouped {}
  foreach group $groups {
    set xs {}
    foreach name $group {
      foreach member [bus_bits $name] {
        lassign [pin_place $member] px pedge
        if {$pedge eq $edge} {
          lappend xs $px
        }
        dict set grouped $member 1
      }
    }
    if {[llength $xs]} {
      lappend spans [list [expr {[tcl::mathfunc::min {*}$xs] - $clearance}] [expr {[tcl::mathfunc::max {*}$xs] + $clearance}]]
    }
  }
  foreach bterm [$block getBTerms] {
    set other [$bterm getName]
    if {$other eq $port || [dict exists $grouped $other] || [$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    lassign [pin_place $other] px pedge
    if {$pedge eq $edge} {
      lappend spans [list [expr {$px - $clearance}] [expr {$px + $clearance}]]
    }
  }
  set low [expr {[microns [$die xMin]] + 1.0}]
  set high [expr {[microns [$die xMax]] - 1.0}]
  set candidates [list [track_position $layer [expr {min($high, max($low, $x))}]]]
  foreach span $spans {
    lassign $span west east
    lappend candidates [track_position $layer $west -1] [track_position $layer $east 1]
  }
  set best ""
  foreach spot $candidates {
    if {$spot < $low || $spot > $high} continue
    set taken 0
    foreach span $spans {
      if {$spot >= [lindex $span 0] && $spot <= [lindex $span 1]} {
        set taken 1
        break
      }
    }
    if {!$taken && ($best eq "" || abs($spot - $x) < abs($best - $x))} {
      set best $spot
    }
  }
  if {$best eq ""} {
    error "no free spot on the $edge edge near $x um"
  }
  return $best
}

# The new buffer is placed where the tool inserted it, next to the logic,
# and then drove the wire to a distant pin itself. Placed at the pin, the
# long wire is on the logic's side, where repair can buffer it.
proc move_beside_pin {bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match port_buffer_* [$inst getName]]} continue
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Every switching port gets a buffer of its own. Ports whose nets meet
# logic straight away get one beside the pin, kept from later repair.
proc buffer_bare_ports {buffer_cell {skip {}}} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $skip} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
      -buffer_name port_buffer_$label -net_name port_net_$label]
    set_dont_touch $buffer
    move_beside_pin $bterm
    lappend added $name
  }
  puts "ports: [llength $added] buffered: $added"
  return $added
}
