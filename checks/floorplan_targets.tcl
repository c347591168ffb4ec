# Floorplan and scan targets of a placed level, checked on its DEF
# (CHECK_LEVEL, CHECK_DEF and, for the top, CHECK_BLOCKS with the blocks' LEF)

set level $::env(CHECK_LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc note {text} {
  puts "     $text"
}

# Targets of each level
switch $level {
  tme_matcher {
    set utilization_band {46.0 54.0}
    set aspect_band {}
    set chain_groups {{clk {0 1}}}
    set hold_buffers_per_input 5
    set hold_fill 0.7
    set halo 1.0
    set pin_layers {M5}
    set stack_gap 0.48
    set passage 2.4
    set routing_channel 10.0
    set shared_group shared_stages
    set south_ports {
      clk rst scan_en scan_in scan_out hdr_valid hdr_data hdr_credit
      post_valid post_data post_credit cpl_valid cpl_data cpl_credit
      cfg_inject_prq cfg_inject_umq evt_overflow evt_parity occ_prq occ_umq
    }
    set north_ports {}
    set groups {}
  }
  tme_top {
    set utilization_band {0.0 100.0}
    set aspect_band {1.5 1.7}
    set chain_groups {{clk {16 17 18}} {ring_clk {19}}}
    set pin_layers {M4 M5 M7}
    set stack_gap {}
    set passage {}
    set routing_channel {}
    set shared_group {}
    set south_ports {}
    set north_ports {clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}
    set groups {
      {nh_valid nh_ready nh_data} {sh_valid sh_ready sh_data}
      {hp_valid hp_ready hp_data} {cpl_valid cpl_ready cpl_data}
    }
    # A wide group fills one column's width, so the nearest free spot on
    # the edge lies at most half a column and a gap from a chain's end
    set scan_reach 100.0
  }
  default {
    error "unknown level $level"
  }
}

# Layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
if {[info exists ::env(CHECK_BLOCKS)]} {
  foreach lef [split $::env(CHECK_BLOCKS)] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers: the flow's settings against the specification's limits
set limits [open $root/signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp -line {^\s*top_layer\s*=\s*"(M\d)"} $limit_text -> top_layer]} {
  error "no top_layer in the limits of $level"
}
regexp -line {^\s*top_supply_layer\s*=\s*"(M\d)"} $limit_text -> top_supply_layer
set settings [open $root/flow/$level/setup.tcl]
set setting_text [read $settings]
close $settings
foreach name {min_routing_layer max_routing_layer} {
  if {![regexp -line "^set $name (M\\d)" $setting_text -> value]} {
    miss "the flow of $level sets no $name"
    continue
  }
  set $name $value
}
proc layer_number {name} {
  string range $name 1 end
}
if {[info exists max_routing_layer]} {
  if {[layer_number $max_routing_layer] > [layer_number $top_layer]} {
    miss "the flow routes up to $max_routing_layer, above the limit $top_layer"
  } else {
    note "routing layers $min_routing_layer to $max_routing_layer, limit $top_layer"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $top_supply_layer]} {
        miss "supply net [$net getName] has wires on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}

# Utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_band low high
note [format "outline %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $cell_area $macro_area $utilization]
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}
if {[llength $aspect_band]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_band low high
  if {$aspect < $low || $aspect > $high} {
    miss [format "outline %.2f:1, outside %.1f to %.1f with the long edge south" $aspect $low $high]
  } else {
    note [format "outline %.2f:1, long edge south" $aspect]
  }
}

# Pins: side, layer and order
proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}
proc port_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layer ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set pin_layer [[$shape getTechLayer] getName]
    }
  }
  if {$pin_layer ni $pin_layers} {
    miss "pin $name is on $pin_layer, not on [join $pin_layers { or }]"
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  dict set pins $name [list $side [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc expect_side {names side} {
  foreach pin [dict keys $::pins] {
    if {[port_base $pin] in $names && [lindex [dict get $::pins $pin] 0] ne $side} {
      miss "pin $pin is on the [lindex [dict get $::pins $pin] 0] edge, not the $side"
    }
  }
}
# Pins of one group in the given port order, each bus in bit order, west to east
proc expect_order {names} {
  set expected {}
  foreach name $names {
    set bits {}
    foreach pin [dict keys $::pins] {
      if {[port_base $pin] eq $name} {
        lappend bits [list [port_bit $pin] $pin]
      }
    }
    if {![llength $bits]} {
      miss "no port $name"
    }
    lappend expected {*}[lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
  }
  set placed [lsort -integer -index 1 [lmap pin $expected { list $pin [lindex [dict get $::pins $pin] 1] }]]
  set order [lmap pair $placed { lindex $pair 0 }]
  if {$order ne $expected} {
    foreach want $expected have $order {
      if {$want ne $have} {
        miss "pin order of [lindex $names 0] group: $have stands where $want belongs"
        break
      }
    }
  }
  return [list [lindex $placed 0 1] [lindex $placed end 1]]
}
if {[llength $south_ports]} {
  set other {}
  foreach pin [dict keys $pins] {
    if {[port_base $pin] ni $south_ports} {
      lappend other $pin
    }
  }
  if {[llength $other]} {
    miss "ports outside the order: [lrange $other 0 9]"
  }
  expect_side $south_ports south
  expect_order $south_ports
  note "[dict size $pins] signal pins on the south edge in port-table order"
}
if {[llength $north_ports]} {
  expect_side $north_ports north
}
if {[llength $groups]} {
  set spans {}
  foreach group $groups {
    expect_side $group south
    lappend spans [list {*}[expect_order $group] [lindex $group 0]]
  }
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    if {[lindex $spans $index 0] < [lindex $spans $index-1 1]} {
      miss "pin groups [lindex $spans $index-1 2] and [lindex $spans $index 2] interleave"
    }
  }
  note "groups west to east: [lmap span $spans { lindex $span 2 }]"
  # Each group is contiguous: no other pin of the south edge stands inside it
  foreach span $spans {
    lassign $span west east first
    set members [concat {*}[lmap group $groups { expr {[lindex $group 0] eq $first ? $group : {}} }]]
    foreach pin [dict keys $pins] {
      lassign [dict get $pins $pin] side x
      if {$side eq "south" && $x > $west && $x < $east && [port_base $pin] ni $members} {
        miss "pin $pin stands inside the $first group"
      }
    }
  }
}

# SRAMs (matcher): upright or mirrored, flush with the die or a neighbour on
# the side without pins, the pin edge facing a channel, a halo free of cells,
# and a hold room beside the pins that placement left nearly empty
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
proc overlap {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  expr {max(0, min($a_x1, $b_x1) - max($a_x0, $b_x0)) * max(0, min($a_y1, $b_y1) - max($a_y0, $b_y0))}
}
# Cells that count in halos and hold rooms. Fillers are left out, so that a
# final database reads as a placed one.
set cell_boxes {}
if {[llength $srams]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set cell [$inst getBBox]
    lappend cell_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  }
}
foreach sram $srams {
  set name [$sram getName]
  set orient [$sram getOrient]
  set box [$sram getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$orient ni {R0 MY}} {
    miss "SRAM $name is in $orient, not upright or mirrored"
    continue
  }
  set pin_x {}
  set inputs 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      incr inputs
    }
  }
  set west_pins [expr {abs([tcl::mathfunc::min {*}$pin_x] - $x0) < abs($x1 - [tcl::mathfunc::max {*}$pin_x])}]
  set pin_side [expr {$west_pins ? "west" : "east"}]
  # The pin edge faces a channel: no macro and no die edge within 20 um
  set reach [expr {20 * $dbu}]
  set facing [expr {$west_pins ? [list [expr {$x0 - $reach}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $reach}] $y1]}]
  if {[lindex $facing 0] < [$core xMin] || [lindex $facing 2] > [$core xMax]} {
    miss "SRAM $name has its pins on the $pin_side edge, which faces the die edge"
  }
  foreach other $srams {
    if {$other eq $sram} continue
    set other_box [$other getBBox]
    if {[overlap {*}$facing [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] > 0} {
      miss "SRAM $name has its pins on the $pin_side edge, facing [$other getName]"
    }
  }
  # The back edge lies on the core's edge or against another SRAM
  set back [expr {$west_pins ? $x1 : $x0}]
  set backed [expr {$back == [$core xMin] || $back == [$core xMax]}]
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $sram && ([$other_box xMin] == $back || [$other_box xMax] == $back)} {
      set backed 1
    }
  }
  if {!$backed} {
    miss "SRAM $name stands free on its $pin_side side's back, so a row piece without taps is left"
  }
  # Halo
  set margin [expr {round($halo * $dbu) - 1}]
  set ring [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set intruders 0
  foreach cell $cell_boxes {
    if {[overlap {*}$ring {*}$cell] > 0} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "$intruders cells inside the halo of SRAM $name"
  }
  # Hold room beside the pins
  set needed [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area / ([um [expr {$y1 - $y0}]] * $hold_fill)}]
  set room 0.0
  set room_box {}
  foreach blockage $blockages {
    set covered [expr {$west_pins ? [$blockage xMax] <= $x0 && [$blockage xMax] >= $x0 - $margin - 1 : [$blockage xMin] >= $x1 && [$blockage xMin] <= $x1 + $margin + 1}]
    if {$covered && [$blockage yMin] <= $y0 && [$blockage yMax] >= $y1} {
      set room [um [expr {[$blockage xMax] - [$blockage xMin]}]]
      set room_box [list [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]]
    }
  }
  if {$room + 1e-3 < $needed} {
    miss [format "SRAM %s has %.2f um of hold room beside its pins, %.2f needed" $name $room $needed]
    continue
  }
  set used 0.0
  foreach cell $cell_boxes {
    set used [expr {$used + [overlap {*}$room_box {*}$cell]}]
  }
  lassign $room_box rx0 ry0 rx1 ry1
  set fill [expr {100.0 * $used / (($rx1 - $rx0) * double($ry1 - $ry0))}]
  if {$fill > 100.0 * (1 - $hold_fill)} {
    miss [format "hold room of SRAM %s is %.0f%% full" $name $fill]
  }
  note [format "SRAM %s %s, pins %s, hold room %.2f um, %.0f%% full" $name $orient $pin_side $room $fill]
}

# SRAM columns (matcher): stacked SRAMs stand the gap apart in the edge
# columns, and the passage apart in the inner ones, whose joints line up.
# The columns end below a routing channel at the north edge of the die that
# holds no cell, and the shared stages lie in the south strip below them.
# The channel has no rows, so it is measured to the die edge.
if {$stack_gap ne ""} {
  if {![llength $srams]} {
    miss "no SRAMs in $level"
  } else {
    set joints 0
    set passages {}
    foreach upper $srams {
      set a [$upper getBBox]
      set below ""
      foreach lower $srams {
        set b [$lower getBBox]
        if {$lower eq $upper || [$b xMin] >= [$a xMax] || [$b xMax] <= [$a xMin] || [$b yMax] > [$a yMin]} continue
        if {$below eq "" || [$b yMax] > [[$below getBBox] yMax]} {
          set below $lower
        }
      }
      if {$below eq ""} continue
      incr joints
      set edge_column [expr {[$a xMin] == [$core xMin] || [$a xMax] == [$core xMax]}]
      set wanted [expr {$edge_column ? $stack_gap : $passage}]
      set gap [expr {[$a yMin] - [[$below getBBox] yMax]}]
      if {$gap != round($wanted * $dbu)} {
        miss [format "SRAM %s stands %.3f um above %s, not %.3f um" [$upper getName] [um $gap] [$below getName] $wanted]
      }
      if {!$edge_column} {
        lappend passages [$a yMin]
      }
    }
    if {[llength $passages] != 2 || [llength [lsort -unique $passages]] != 1} {
      miss "the inner columns' joints do not line up into one passage: [lmap y $passages { um $y }]"
    }
    note [format "%d stacked SRAM joints checked, gaps of %.3f um and a passage of %.3f um" $joints $stack_gap $passage]
    set columns_top [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]]
    set columns_bottom [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]
    set channel [um [expr {[$die yMax] - $columns_top}]]
    if {$channel + 1e-3 < $routing_channel} {
      miss [format "routing channel above the SRAM columns is %.2f um, under %.2f" $channel $routing_channel]
    }
    set occupants 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      if {[[$inst getBBox] yMax] > $columns_top} {
        incr occupants
      }
    }
    if {$occupants} {
      miss "$occupants cells in the routing channel above the SRAM columns"
    }
    note [format "routing channel %.2f um above the SRAM columns, %d cells in it" $channel $occupants]
  }
  set group [$block findGroup $shared_group]
  if {$group eq "NULL" || ![llength [$group getInsts]]} {
    miss "no cells in the group $shared_group"
  } else {
    set strays 0
    foreach inst [$group getInsts] {
      if {[[$inst getBBox] yMax] > $columns_bottom - round($halo * $dbu)} {
        incr strays
      }
    }
    if {$strays} {
      miss "$strays cells of $shared_group stand above the south strip"
    }
    note "[llength [$group getInsts]] cells of $shared_group in the south strip"
  }
}

# Scan chains: traced from each scan_in through SI and QN to scan_out. Repair
# may have put buffers or pairs of inverters on the way, which the trace
# follows while the polarity stays the same.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc repeater_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return [list [[$inst findITerm Y] getNet] 0]
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return [list [[$inst findITerm Y] getNet] 1]
  }
  return {}
}
proc next_scan_input {net {depth 0} {inverted 0}} {
  if {!$inverted} {
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
  }
  if {$depth > 64} {
    return ""
  }
  foreach iterm [loads_of $net] {
    set step [repeater_output $iterm]
    if {[llength $step] && [lindex $step 0] ne "NULL"} {
      set found [next_scan_input [lindex $step 0] [expr {$depth + 1}] [expr {$inverted ^ [lindex $step 1]}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc reaches_port {net port {depth 0} {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  if {$depth > 64} {
    return 0
  }
  foreach iterm [loads_of $net] {
    set step [repeater_output $iterm]
    if {[llength $step] && [lindex $step 0] ne "NULL" && [reaches_port [lindex $step 0] $port [expr {$depth + 1}] [expr {$inverted ^ [lindex $step 1]}]]} {
      return 1
    }
  }
  return 0
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
set on_chain {}
set chain_ends {}
foreach group $chain_groups {
  lassign $group clock indexes
  set lengths {}
  foreach index $indexes {
    set scan_in [$block findBTerm scan_in\[$index\]]
    if {$scan_in eq "NULL"} {
      miss "no port scan_in\[$index\]"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {1} {
      set input [next_scan_input $net]
      if {$input eq ""} break
      set flop [$input getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        miss "chain $index meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $index
      if {[clock_port $flop] ne $clock} {
        miss "chain $index ($clock) holds [$flop getName] of clock [clock_port $flop]"
      }
      if {!$length} {
        set first $flop
      }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      incr length
      if {$net eq "NULL"} break
    }
    if {!$length} {
      miss "chain $index is not stitched"
      continue
    }
    if {![reaches_port $net scan_out\[$index\]]} {
      miss "chain $index does not end at scan_out\[$index\]"
    }
    if {[string match *first_stage* [$last getName]]} {
      miss "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    dict set chain_ends $index [list $first $last]
    note "chain $index ($clock): $length flops"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chains [join $indexes {, }] are unbalanced: [join $lengths {, }]"
  }
}
# Scan ports beside their chains (top). A matcher's four scan ports stand
# on the die edge nearest its scan pins that a buffered wire reaches without
# crossing a matcher: the south edge below a south-row matcher and the north
# edge above a north-row one, within the column and the channel west of it.
# A north-row matcher in the west column has no such channel, and its ports
# stand on the west edge in the row channel below it. A chain of the top's
# own has its ports on the edge nearer its first and last flop, along that
# edge at most scan_reach from the flop.
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$level eq "tme_top"} {
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set channel [expr {round(12.0 * $dbu)}]
  set matcher_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tme_matcher"} {
      lappend matcher_boxes [$inst getBBox]
    }
  }
  set matchers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tme_matcher"} continue
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
      miss "matcher [$inst getName] has no number"
      continue
    }
    incr matchers
    set box [$inst getBBox]
    set south_row [expr {[lindex [centre_of $box] 1] < $die_middle}]
    # The top edge of the matcher below, for the row channel
    set below [$core yMin]
    foreach other $matcher_boxes {
      if {[$other yMax] <= [$box yMin] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
        set below [expr {max($below, [$other yMax])}]
      }
    }
    foreach port [list scan_in\[[expr {2 * $number}]\] scan_in\[[expr {2 * $number + 1}]\] \
                       scan_out\[[expr {2 * $number}]\] scan_out\[[expr {2 * $number + 1}]\]] {
      if {![dict exists $pins $port]} {
        miss "no port $port"
        continue
      }
      lassign [dict get $pins $port] port_side x y
      if {$south_row} {
        set wanted "south edge within the column"
        set beside [expr {$port_side eq "south" && $x >= [$box xMin] && $x <= [$box xMax]}]
      } elseif {[$box xMin] - [$core xMin] < $channel} {
        set wanted "west edge in the row channel below it"
        set beside [expr {$port_side eq "west" && $y >= $below && $y <= [$box yMin]}]
      } else {
        set wanted "north edge within the column or the channel west of it"
        set beside [expr {$port_side eq "north" && $x >= [$box xMin] - $channel && $x <= [$box xMax]}]
      }
      if {!$beside} {
        miss [format "pin %s is on the %s edge at %.2f %.2f um, not on the %s of [$inst getName]" \
          $port $port_side [um $x] [um $y] $wanted]
      }
    }
  }
  if {$matchers != 8} {
    miss "$matchers matchers, not 8"
  }
  note "scan ports of $matchers matchers checked beside their pins"
  dict for {index ends} $chain_ends {
    foreach port [list scan_in\[$index\] scan_out\[$index\]] flop $ends {
      lassign [centre_of [$flop getBBox]] flop_x flop_y
      set side [expr {$flop_y < $die_middle ? "south" : "north"}]
      lassign [dict get $pins $port] port_side x
      set distance [um [expr {abs($x - $flop_x)}]]
      if {$port_side ne $side || $distance > $scan_reach} {
        miss [format "pin %s is on the %s edge %.1f um along it from its flop %s, not on the %s edge within %.0f um" \
          $port $port_side $distance [$flop getName] $side $scan_reach]
      } else {
        note [format "pin %s on the %s edge, %.1f um along it from its flop" $port $port_side $distance]
      }
    }
  }
}

# Spare flops (spare_*) stay off the chains with clock, data, scan input and
# scan enable tied low and the output open, so they are left out of the
# scan enable tree and of the chain count
proc tied_low {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set spares {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]] ||
      [dict exists $on_chain [$inst getName]]} continue
  incr spare_flops
  set faults {}
  foreach pin {CLK D SE SI} {
    if {![tied_low $inst $pin]} {
      set net [[$inst findITerm $pin] getNet]
      lappend faults "$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    lappend faults "QN drives [$output getName]"
  }
  if {[llength $faults]} {
    miss "spare flop [$inst getName] on no chain is not tied low and open: [join $faults {, }]"
  } else {
    dict set spares [$inst getName] 1
  }
}
if {$spare_flops} {
  note "[dict size $spares] spare flops on no chain, tied low and open:"
  set names [lsort [dict keys $spares]]
  for {set index 0} {$index < [llength $names]} {incr index 4} {
    note "  [join [lrange $names $index $index+3] { }]"
  }
}

# Scan enable: a buffer tree from the port to every scan flop and clock gate
proc driven_from_port {net port {depth 0} {inverted 0}} {
  foreach bterm [$net getBTerms] {
    return [expr {[$bterm getName] eq $port && !$inverted}]
  }
  if {$depth > 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [driven_from_port [[$inst findITerm A] getNet] $port [expr {$depth + 1}] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
    }
  }
  return 0
}
set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
  miss "no port scan_en"
} else {
  set direct [llength [[$enable getNet] getITerms]]
  if {$direct > 32} {
    miss "scan_en drives $direct pins without a buffer tree"
  }
  set loose 0
  set enables 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|ICG)} $master] || [dict exists $spares [$inst getName]]} continue
    incr enables
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq "NULL" || ![driven_from_port [$pin getNet] scan_en]} {
      if {$loose < 5} {
        miss "the scan enable of [$inst getName] does not come from scan_en"
      }
      incr loose
    }
  }
  if {$loose} {
    miss "$loose scan flops and clock gates in all are not enabled by scan_en"
  }
  note "scan_en reaches $enables scan flops and clock gates, $direct pins on the port's own net"
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![dict exists $spares [$inst getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      if {[string match DFF* $master]} {
        miss "[$inst getName] is no scan flop"
      } else {
        miss "[$inst getName] is on no chain"
      }
    }
  }
}
note "$flops flops, [dict size $on_chain] on chains[expr {$spare_flops ? ", and [dict size $spares] spare flops" : ""}]"

if {[llength $misses]} {
  puts "floorplan targets of $level: [llength $misses] missed"
  exit 1
}
puts "floorplan targets of $level: all met"
exit 0
