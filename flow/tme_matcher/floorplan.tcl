# Matcher floorplan: outline, SRAM columns, keep-outs, taps, pins and scan flops
source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing SS
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values
restrict_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# SRAMs of each list, found by the list instance in their hierarchical names
set lists [dict create prq {} umq {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set owners [lsearch -all -inline -regexp [split [string tolower $name] ./] {prq|umq}]
  if {[llength $owners] != 1} {
    error "SRAM $name belongs to no single list"
  }
  set owner [expr {[string match *prq* [lindex $owners 0]] ? "prq" : "umq"}]
  dict lappend lists $owner $inst
}
foreach owner {prq umq} {
  set keys {}
  set descriptors {}
  set named [lmap inst [dict get $lists $owner] { list [$inst getName] $inst }]
  foreach inst [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }] {
    switch [[$inst getMaster] getName] {
      fakeram_256x64 { lappend keys $inst }
      fakeram_256x128 { lappend descriptors $inst }
    }
  }
  if {[llength $keys] != 4 || [llength $descriptors] != 1} {
    error "list $owner has [llength $keys] key and [llength $descriptors] descriptor SRAMs, not 4 and 1"
  }
  dict set lists $owner [dict create keys $keys descriptor [lindex $descriptors 0]]
}
set key_master [$db findMaster fakeram_256x64]
set column_width [microns [$key_master getWidth]]
set key_height [microns [$key_master getHeight]]

# Stacked SRAMs keep a gap of ten M4 tracks. Abutted, the router left M4
# spacing violations at the pin edge of every joint, where the lowest pin of
# the upper SRAM stands 0.36 um from the highest pin of the lower one.
set m4_pitch [microns [[[$db getTech] findLayer M4] getPitch]]
set stack_gap [expr {10 * $m4_pitch}]

# The inner columns' joints lie at one height, so their gaps line up into a
# passage across the wall. As wide as the pin gap, it drew crossing nets and
# overflowed, so it is widened to fifty M4 tracks.
set passage [expr {50 * $m4_pitch}]
set descriptor_height [microns [[$db findMaster fakeram_256x128] getHeight]]
set column_height [expr {max(3 * $key_height + 2 * $stack_gap, $key_height + $descriptor_height + $passage)}]

# Routing channel above the columns. The two inner columns stand back to
# back and block M1 to M4 over 33 um, so a net with pins in both list
# channels crosses them above or in the south strip. The first global route
# had 370 such nets and only the 0.27 um die margin above the columns, and
# overflowed there. The channel takes that many nets on the horizontal
# layers at the router's 25% capacity cut, and holds no cells.
set crossing_nets 370
set horizontal_tracks 0.0
foreach name {M2 M3 M4 M5} {
  set layer [[$db getTech] findLayer $name]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set horizontal_tracks [expr {$horizontal_tracks + 0.75 / [microns [$layer getPitch]]}]
  }
}
set north_channel [expr {$m4_pitch * ceil($crossing_nets / $horizontal_tracks / $m4_pitch)}]

# Outline from the placed cell area. The netlist's cells grow by the scan
# swap, by five hold buffers on each SRAM data, address and control input,
# and by repair and taps, which added 11 to 14% to the scan netlist at the
# first placements; with the SRAMs they fill 52% of the core.
set utilization 0.52
set repair_share 0.12
set hold_buffers_per_input 5
set cell_area 0.0
set sram_area 0.0
set flops 0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
        incr sram_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set hold_area [expr {$sram_inputs * $hold_buffers_per_input * [master_area $hold_buffer]}]
set placed_area [expr {(1 + $repair_share) * ($cell_area + $scan_area) + $hold_area}]

# Aspect. The top holds two rows of four matchers with 12 um channels, a
# south strip of 50 um and a north strip of 14 um, so a matcher of W x H
# gives a top core of (4W + 36) x (2H + 76). The matcher's outline is chosen
# so that the top comes out at 1.6:1 with its long edge south: W = kH + c.
set top_aspect 1.6
set slope [expr {$top_aspect / 2}]
set offset [expr {(76 * $top_aspect - 36) / 4}]

# The SRAM columns stand below the routing channel at the north edge of the
# core, above the south strip that holds the FIFOs, the order stage and the
# pins. The core sits one row inside the die, so that rails and straps end
# within it, and has 16k - 1 rows, so that its upper edge, and with the
# channel and gaps on the M4 pitch every SRAM's lower edge, fall on M4 tracks.
set row_height [microns [[find_site $site] getHeight]]
set site_width [microns [[find_site $site] getWidth]]
set margin $row_height
# The routing channel comes on top of the core that the utilization asks for.
set core_area [expr {($placed_area + $sram_area) / $utilization}]
set linear [expr {$offset - 2 * $margin - (2 * $margin + $north_channel) * $slope}]
set constant [expr {-(2 * $margin + $north_channel) * ($offset - 2 * $margin) - $core_area}]
set die_height [expr {(-$linear + sqrt($linear * $linear - 4 * $slope * $constant)) / (2 * $slope)}]
set rows [expr {16 * int(round(($die_height - 2 * $margin + $row_height) / (16 * $row_height))) - 1}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$site_width * ceil($core_area / ($core_height - $north_channel) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set channel [expr {($core_width - 4 * $column_width) / 2}]
set south_strip [expr {$core_height - $north_channel - $column_height}]
puts [format "outline: %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 (scan %.0f, hold %.0f, repair %.0f%%), SRAMs %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $scan_area $hold_area [expr {100 * $repair_share}] $sram_area]
puts [format "outline: channels %.2f um, south strip %.2f um, routing channel %.2f um for %d nets, stack gap %.3f um, top %.0f x %.0f um" \
  $channel $south_strip $north_channel $crossing_nets $stack_gap [expr {4 * $die_width + 36}] [expr {2 * $die_height + 76}]]
if {$channel < 30.0 || $south_strip < 30.0} {
  error "channels or south strip under 30 um"
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM columns, west to east: PRQ keys (mirrored, pins east), PRQ key 3 and
# descriptors (pins west), UMQ key 3 and descriptors (mirrored, pins east),
# UMQ keys (pins west). Each pair faces its list's channel, and the
# descriptors sit lowest, next to the completion logic in the south strip.
proc place_column {x orient srams top gap} {
  set y [expr {$top + $gap}]
  foreach sram $srams {
    set y [expr {$y - $gap - [microns [[$sram getMaster] getHeight]]}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient -exact
    $sram setPlacementStatus FIRM
  }
}
set prq_keys [dict get $lists prq keys]
set umq_keys [dict get $lists umq keys]
set top [expr {$margin + $core_height - $north_channel}]
set west_edge $margin
set inner_left [expr {$margin + $site_width * round(($column_width + $channel) / $site_width)}]
set inner_right [expr {$inner_left + $column_width}]
set east_edge [expr {$margin + $core_width - $column_width}]
place_column $west_edge MY [lrange $prq_keys 0 2] $top $stack_gap
place_column $inner_left R0 [list [lindex $prq_keys 3] [dict get $lists prq descriptor]] $top $passage
place_column $inner_right MY [list [lindex $umq_keys 3] [dict get $lists umq descriptor]] $top $passage
place_column $east_edge R0 [lrange $umq_keys 0 2] $top $stack_gap

# Keep-outs. Rows stop a micron short of every SRAM. Beside the pin edge a
# soft blockage keeps placement out of the room that the hold buffers of the
# SRAM inputs will need at the clock stage, where repair may use it. The room
# is sized for a fill of 70%.
set halo 1.0
set hold_fill 0.7
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [microns [$box dy]]
  set depth [expr {$inputs * $hold_buffers_per_input * [master_area $hold_buffer] / ($height * $hold_fill)}]
  set depth [expr {$site_width * ceil($depth / $site_width)}]
  set lower [expr {max(0.0, [microns [$box yMin]] - $halo)}]
  set upper [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $halo}]
    create_blockage -soft -region [list $edge $lower [expr {$edge + $depth}] $upper]
  } else {
    set edge [expr {[microns [$box xMin]] - $halo}]
    create_blockage -soft -region [list [expr {$edge - $depth}] $lower $edge $upper]
  }
  puts [format "keep-out: %s %s, %d inputs, hold room %.2f um beside a %.1f um halo" [$inst getName] [$inst getOrient] $inputs $depth $halo]
}

# Routing channel: its rows are taken out, so that it holds neither cells
# nor taps, and has no M1 and M2 rails
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMax]] > $top} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Pins in the port-table order along the south edge
set ports {}
foreach name $port_order {
  lappend ports {*}[bus_bits $name]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "port order names [llength $ports] of [llength [$block getBTerms]] ports"
}
place_pins_in_order $ports bottom $signal_pin_layer 1.0 [expr {$die_width - 1.0}]

# Scan flops in place of the plain ones
swap_scan_flops scan_en

# Shared stages in the south strip. Placed freely, most compare and resolve
# registers went up one list channel and drove the other list across the
# inner columns, and the gates that merge both lists' tail lanes went into
# the UMQ channel, so that a PRQ path crossed the columns twice. A cell
# outside the lists is held in the strip where its outputs reach, or its
# inputs come from, registers or SRAMs of both lists within a few gates.
# Note that holding every cell outside the lists there pushed the list
# logic out of the strip, and the strip's upper edge overflowed.
proc list_of {inst} {
  if {[regexp {^u_(prq|umq)[.]} [$inst getName] -> owner]} {
    return $owner
  }
  return ""
}
proc is_gate {inst} {
  regexp {^_\d+_$} [$inst getName]
}
proc neighbours {inst forward} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$forward && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend found [$load getInst]
        }
      }
    } elseif {!$forward && [$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend found [$driver getInst]
        }
      }
    }
  }
  return $found
}
proc lists_reached {inst depth forward} {
  set reached {}
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach other [neighbours $cell $forward] {
        set owner [list_of $other]
        if {$owner ne ""} {
          dict set reached $owner 1
        } elseif {[is_gate $other]} {
          lappend next $other
        }
      }
    }
    set front [lsort -unique $next]
  }
  dict keys $reached
}
set lowest [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [microns [[$inst getBBox] yMin]] : "inf"}
}]]
set strip_top [expr {$lowest - $halo}]
set dbu [$block getDbUnitsPerMicron]

# Foot of the inner columns. The strip's nets from one list channel to the
# other pass under the columns, and the descriptors' lowest pins are reached
# there too. With cells up to the halo, the gcells at the columns' lower
# corners were over capacity, so global placement leaves a band below them
# free. The blockage is soft, as taps stand in it.
set foot_band 4.0
set foot_reach 8.0
set foot [list [expr {$inner_left - $foot_reach}] [expr {$strip_top - $foot_band}] \
  [expr {$inner_right + $column_width + $foot_reach}] $strip_top]
create_blockage -soft -region $foot

# The shared stages' region is the strip without the foot band, since
# the legalizer and repair heed a region but not a soft blockage
lassign $foot foot_west foot_south foot_east
set strip [odb::dbRegion_create $block south_strip]
foreach box [list \
    [list $margin $margin [expr {$margin + $core_width}] $foot_south] \
    [list $margin $foot_south $foot_west $strip_top] \
    [list $foot_east $foot_south [expr {$margin + $core_width}] $strip_top]] {
  odb::dbBox_create $strip {*}[lmap value $box { expr {round($value * $dbu)} }]
}
set shared [odb::dbGroup_create $strip shared_stages]
set register_levels 8
set gate_levels 3
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE" || [list_of $inst] ne ""} continue
  set levels [expr {[is_gate $inst] ? $gate_levels : $register_levels}]
  if {[llength [lists_reached $inst $levels 1]] == 2 || [llength [lists_reached $inst $levels 0]] == 2} {
    $shared addInst $inst
  }
}
puts [format "south strip: %d cells of the shared stages held below %.2f um" [llength [$shared getInsts]] $strip_top]

check_macros
save_stage 2_1_floorplan
