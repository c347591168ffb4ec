# Top floorplan: matchers in two rows of four, strips, pins, regions and scan flops
source [file join [file dirname [info script]] setup.tcl]

read_physical $block_lefs
read_timing SS $block_libs
read_verilog $netlist
link_design $design
read_constraints $sdc_file
set_wire_values
restrict_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Matchers by their master, numbered by the digits of their names
set matchers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
      error "matcher [$inst getName] has no number"
    }
    dict set matchers $number $inst
  }
}
if {[lsort -integer [dict keys $matchers]] ne {0 1 2 3 4 5 6 7}} {
  error "expected matchers 0 to 7, found [lsort -integer [dict keys $matchers]]"
}
set block_width [microns [[$db findMaster $block_master] getWidth]]
set block_height [microns [[$db findMaster $block_master] getHeight]]

# Outline from the matcher: two rows of four with 12 um channels between
# them, a south strip of 50 um for the port registers, send engine,
# dispatcher, collector and status, and a north strip of 14 um for the clock
# entry and the ring node. The core sits one row inside the die, and the
# strips are rounded to whole rows.
set row_height [microns [[find_site $site] getHeight]]
set site_width [microns [[find_site $site] getWidth]]
set margin $row_height
set channel 12.0
set south_strip [expr {$row_height * ceil(50.0 / $row_height)}]
set north_strip [expr {$row_height * ceil(14.0 / $row_height)}]
set row_channel [expr {$row_height * ceil(($channel + $block_height) / $row_height) - $block_height}]
set core_width [expr {4 * $block_width + 3 * $channel}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set core_height [expr {$south_strip + 2 * $block_height + $row_channel + $north_strip}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: %.3f x %.3f um (%.2f:1), matcher %.3f x %.3f um, strips %.2f and %.2f um, row channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $block_width $block_height $south_strip $north_strip $row_channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Matchers 0 to 3 in the south row and 4 to 7 above them, west to east,
# upright so that every matcher's pins face the strip or channel below it.
# The origins fall on the M5 track pitch, so that the matchers' pins stay on
# the top's tracks.
set pitch 0.048
set south_row [expr {$margin + $south_strip}]
set north_row [expr {$south_row + $block_height + $row_channel}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$margin + $column * ($block_width + $channel)}]
  set x [expr {$pitch * round($x / $pitch)}]
  lappend columns $x
  foreach number [list $column [expr {$column + 4}]] y [list $south_row $north_row] {
    set y [expr {$pitch * round($y / $pitch)}]
    place_macro -macro_name [[dict get $matchers $number] getName] -location [list $x $y] -orientation R0 -exact
    [dict get $matchers $number] setPlacementStatus FIRM
  }
}

# Channels between matchers hold repeaters only: soft blockages keep the
# placer's logic out of them, and repair may still use them
for {set column 1} {$column < 4} {incr column} {
  set west [expr {[lindex $columns $column-1] + $block_width}]
  set east [lindex $columns $column]
  create_blockage -soft -region [list $west $south_row $east [expr {$north_row + $block_height}]]
}
create_blockage -soft -region [list $margin [expr {$south_row + $block_height}] [expr {$margin + $core_width}] $north_row]

tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 1.0 -halo_width_y 1.0

# Matcher scan ports. Each matcher's two chains come out on the die edge
# nearest its scan pins, straight below a south-row matcher and straight
# above a north-row one, at the x of the matcher's own pins. A matcher's
# scan_out leaves it late in the cycle, so a run along the edge to a shared
# scan group misses the 570 ps budget that the scan ports keep in mode func.
# The wire to the north edge runs up the channel west of the column, where
# its repeaters can stand. The west column has no such channel, and a run
# round through the next one is 500 um long, so the scan ports of the
# north-row matcher there stand on the west edge, in the row channel beside
# its pins. The port that each matcher pin reaches is found through its net.
proc port_on_net {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "net [$net getName] reaches no port"
}
set horizontal_pin_layer M4
set row_middle [expr {$south_row + $block_height + $row_channel / 2}]
set scan_clusters {}
dict for {number inst} $matchers {
  set box [$inst getBBox]
  set west_column [expr {[microns [$box xMin]] - $margin < $channel}]
  set edge [expr {$number < 4 ? "bottom" : ($west_column ? "left" : "top")}]
  set xs {}
  foreach pin {scan_in[0] scan_in[1] scan_out[0] scan_out[1]} offset {0.504 0.168 -0.168 -0.504} {
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set port [port_on_net [$iterm getNet]]
    if {$edge eq "left"} {
      place_pin_at $port left $horizontal_pin_layer [expr {$row_middle + $offset}]
    } else {
      place_pin_at $port $edge $signal_pin_layer $x
    }
    lappend xs $x
  }
  if {$edge eq "bottom"} {
    lappend scan_clusters [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
set scan_clusters [lsort -real -index 0 $scan_clusters]

# Wide groups. The four groups keep the order of the interface
# specification west to east, each in bit order, one below each column
# between the south-row matchers' scan ports. A gap of 4 um beside each
# cluster of scan ports leaves room for scan_en and the ports of the top's
# own chains.
set gap 4.0
set ends [concat [lrange [lmap cluster $scan_clusters { lindex $cluster 0 }] 1 end] [expr {$margin + $core_width}]]
foreach group $south_groups cluster $scan_clusters end $ends {
  set ports {}
  foreach name $group {
    lappend ports {*}[bus_bits $name]
  }
  place_pins_in_order $ports bottom $signal_pin_layer [expr {[lindex $cluster 1] + $gap}] [expr {$end - $gap}]
}

# The scan enable reaches every scan flop of the top and each matcher's
# scan_en pin at the west end of its column, so its tree starts at the
# middle of the south edge, beside the third column's scan ports
place_pin_at scan_en bottom $signal_pin_layer [expr {[lindex $scan_clusters 2 0] - $gap / 2}]

# The top's own chains are ordered on the first placement, which moves
# their ports next to their ends. Until then they wait in the east gap.
set waiting [expr {$margin + $core_width - $gap + 0.5}]
foreach index {16 17 18 19} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    place_pin_at $port bottom $signal_pin_layer $waiting
    set waiting [expr {$waiting + 0.336}]
  }
}

# Ring, clocks and resets on the north edge: the ring ports west of the
# centre and the core clock and reset east of it
set centre [expr {$die_width / 2}]
set ring_ports {}
foreach name $north_ring_ports {
  lappend ring_ports {*}[bus_bits $name]
}
place_pins_in_order $ring_ports top $signal_pin_layer [expr {$centre - 40.0}] [expr {$centre - 4.0}]
place_pins_in_order $north_core_ports top $signal_pin_layer $centre [expr {$centre + 4.0}]

# Scan flops in place of the plain ones, ahead of the regions, which take
# the new instances
swap_scan_flops scan_en

# Request bus registers. The flops that drive a matcher's inputs, found
# through the netlist, are placed in the strip below the matcher's column,
# next to the column's pins. The completion buffers that take the matchers'
# outputs stay free, near the collector's output multiplexer.
proc flops_driving {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[regexp {^(clk|scan_in|scan_en)} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach flop [net_drivers $net] {
      dict set found [$flop getName] $flop
    }
  }
  dict values $found
}
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}
proc net_drivers {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst] && $depth < 8} {
      lappend found {*}[net_drivers [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
set claims {}
for {set column 0} {$column < 4} {incr column} {
  foreach number [list $column [expr {$column + 4}]] {
    foreach flop [flops_driving [dict get $matchers $number]] {
      dict set claims [$flop getName] $column [list $flop]
    }
  }
}
# The 384 bus registers of a column take 140 um2, so a region 7 um tall
# holds them at an eighth. At 19 um it left the logic 30 um of the strip,
# where its horizontal wiring overflowed in the global route.
set bus_depth 8.0
set groups {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $columns $column]
  set region [odb::dbRegion_create $block bus_column_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x * 1000)}] [expr {round(($south_row - $bus_depth) * 1000)}] \
    [expr {round(($x + $block_width) * 1000)}] [expr {round(($south_row - 1.0) * 1000)}]
  lappend groups [odb::dbGroup_create $region bus_column_$column]
}
# A flop that serves several columns, such as a broadcast, stays free
set shared 0
set members [lrepeat 4 0]
dict for {name columns_of} $claims {
  if {[dict size $columns_of] > 1} {
    incr shared
    continue
  }
  set column [lindex [dict keys $columns_of] 0]
  [lindex $groups $column] addInst [lindex [dict get $columns_of $column] 0]
  lset members $column [expr {[lindex $members $column] + 1}]
}
puts "request bus registers by column: [join $members {, }] flops; $shared shared flops left free"

# Ring node in the north strip: the ring clock's flops, and the first stages
# of the core clock's synchronizers that take the ring's handshakes. The
# core's copies of ring registers and its status for the ring stay with their
# logic in the south strip, and their crossings keep the one-period bound.
proc flops_fed_by {iterm {depth 0}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_flop $inst]} {
      lappend found $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[flops_fed_by $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set ring_region [odb::dbRegion_create $block ring_node]
$ring_region setRegionType INCLUSIVE
odb::dbBox_create $ring_region [expr {round($margin * 1000)}] [expr {round(($margin + $core_height - $north_strip) * 1000)}] \
  [expr {round(($margin + $core_width) * 1000)}] [expr {round(($margin + $core_height) * 1000)}]
set ring_group [odb::dbGroup_create $ring_region ring_node]
set ring_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [clock_root $inst] eq "ring_clk"} {
    dict set ring_flops [$inst getName] $inst
  }
}
set crossing {}
dict for {name flop} $ring_flops {
  foreach taker [flops_fed_by [$flop findITerm QN]] {
    if {[string match *first_stage* [$taker getName]] && ![dict exists $ring_flops [$taker getName]] && [$taker getGroup] eq "NULL"} {
      dict set crossing [$taker getName] $taker
    }
  }
}
foreach inst [concat [dict values $ring_flops] [dict values $crossing]] {
  $ring_group addInst $inst
}
puts "ring node: [dict size $ring_flops] ring flops and [dict size $crossing] synchronizer stages in the north strip"

# The core reset synchronizer joins them beside the rst_n pin, so that the
# asynchronous wire stays short and the synchronized reset crosses the die
# as a register path. Left to the placer it went to the south strip, and
# the 400 um from the pin missed the one-period bound by 34 ps.
set reset_flops 0
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]] && [is_flop $inst] && [$inst getGroup] eq "NULL"} {
    $ring_group addInst $inst
    incr reset_flops
  }
}
puts "ring node: $reset_flops core reset synchronizer flops beside rst_n"

# Status counters and occupancy sums in the middle of the south strip,
# below the bus registers. Their values cross to the ring node in the north
# strip, and the placer drew the upper bits of the event counters up the
# channel towards it, 200 um from the adders that feed them, which missed
# the period by 300 ps. Regions are closed to other cells, so this one is
# sized for its flops alone at 60%, and their logic gathers round it.
#
# The region stands 40 um west of the foot of the centre channel, and its
# flops fill 40% of it. Right below the channel at 60%, its cells took the
# horizontal tracks where the collector's wiring and the buses that come
# down the channel cross, and 200 gcell edges there overflowed in the
# global route.
set status_flops {}
set status_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_status.* [$inst getName]] && [is_flop $inst] && [$inst getGroup] eq "NULL"} {
    lappend status_flops $inst
    set master [$inst getMaster]
    set status_area [expr {$status_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set status_height [expr {$south_strip - $bus_depth - 1.0}]
set status_width [expr {$site_width * ceil($status_area / 0.4 / $status_height / $site_width)}]
set status_east [expr {[lindex $columns 1] + $block_width - 40.0}]
set status_west [expr {$site_width * round(($status_east - $status_width) / $site_width)}]
set status_region [odb::dbRegion_create $block status]
$status_region setRegionType INCLUSIVE
odb::dbBox_create $status_region [expr {round($status_west * 1000)}] [expr {round($margin * 1000)}] \
  [expr {round(($status_west + $status_width) * 1000)}] [expr {round(($margin + $status_height) * 1000)}]
set status_group [odb::dbGroup_create $status_region status]
foreach inst $status_flops {
  $status_group addInst $inst
}
puts [format "status: %d flops in %.2f x %.2f um of the south strip" [llength $status_flops] $status_width $status_height]

check_macros
save_stage 2_1_floorplan
