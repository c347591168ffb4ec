# Scan enable tree of a level
#
# We build scan_en as a planned tree on the placed sinks. The sinks are
# grouped by region and then by location, each group gets a buffer at its
# centroid, and the groups' buffers are joined level by level up to one
# head per region and a trunk from the pin. The tree's cells and nets are
# dont_touch, because repair would otherwise rebuild them as a long chain.

# Tree cells and bounds, derived in the specification. The slew allows 40
# sinks a leaf, but with 40 the matcher's global route overflowed by three
# gcell edges in the list channels, and with 24 by none.
set scan_enable_leaf_cell BUFx6f_ASAP7_75t_R
set scan_enable_branch_cell BUFx12f_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_leaf_span 30.0
set scan_enable_branch_fanout 12
set scan_enable_hop 100.0
set scan_enable_insertion_budget 1000.0
set scan_enable_slew_limit 160.0

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [microns $x] [microns $y]]
  }
  centre [$iterm getInst]
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return block
  }
  switch -glob [$master getName] {
    SDF* { return flop }
    ICG* { return gate }
  }
  return other
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Cuts the loads across the longer side of their box until each group has
# at most bound members and spans at most span um. A cut falls where it
# leaves whole groups of the bound on its first side, so most groups come
# out full.
proc split_by_location {loads bound span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count == 1 || ($count <= $bound && max($width, $height) <= $span)} {
    return [list $loads]
  }
  set parts [expr {max(2, ($count + $bound - 1) / $bound)}]
  set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  concat [split_by_location [lrange $sorted 0 $cut-1] $bound $span] \
    [split_by_location [lrange $sorted $cut end] $bound $span]
}

# Free stretches of each row, on the site grid: the rows less every placed
# cell and every placement blockage. In the matcher the soft blockages
# count too. They keep room for hold buffers beside the SRAMs and keep the
# foot of the inner columns free, and that foot overflowed in the global
# route once tree buffers stood in it. The top's soft blockages keep only
# logic out of its channels, where repeaters belong.
proc free_sites {keep_out_soft} {
  global site
  set block [ord::get_db_block]
  set site_width [microns [[find_site $site] getWidth]]
  set row_height [[find_site $site] getHeight]
  set first_row [[$block getCoreArea] yMin]
  set rows {}
  set by_height [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend by_height [expr {([$box yMin] - $first_row) / $row_height}] [llength $rows]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
  }
  set taken {}
  foreach blockage [$block getBlockages] {
    if {$keep_out_soft || ![$blockage isSoft]} {
      lappend taken [$blockage getBBox]
    }
  }
  set blocked [llength $taken]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
      lappend taken [$inst getBBox]
    }
  }
  set spans [dict create]
  set open_spans [dict create]
  set count 0
  foreach box $taken {
    incr count
    set lowest [expr {int(floor(double([$box yMin] - $first_row) / $row_height))}]
    set highest [expr {int(ceil(double([$box yMax] - $first_row) / $row_height)) - 1}]
    for {set level $lowest} {$level <= $highest} {incr level} {
      if {![dict exists $by_height $level]} continue
      foreach index [dict get $by_height $level] {
        dict lappend spans $index [list [microns [$box xMin]] [microns [$box xMax]]]
        if {$count <= $blocked} {
          dict lappend open_spans $index [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  set free {}
  set index 0
  foreach row $rows {
    lassign $row bottom top left right orient
    set entry [list $bottom $top $orient]
    foreach taken_spans [list $spans $open_spans] {
      set gaps {}
      set start $left
      set row_spans [expr {[dict exists $taken_spans $index] ? [lsort -real -index 0 [dict get $taken_spans $index]] : {}}]
      foreach span [concat $row_spans [list [list $right $right]]] {
        lassign $span span_left span_right
        set gap_left [expr {$left + $site_width * ceil(($start - $left) / $site_width - 1e-6)}]
        set gap_right [expr {$left + $site_width * floor((min($span_left, $right) - $left) / $site_width + 1e-6)}]
        if {$gap_right > $gap_left} {
          lappend gaps [list $gap_left $gap_right]
        }
        set start [expr {max($start, $span_right)}]
      }
      lappend entry $gaps
    }
    lappend free $entry
    incr index
  }
  return $free
}

# The lower left corner and orientation of the free site nearest to a
# point, for a cell of one row's height, and its distance from the point.
# The site is taken, so that the next cell finds it full, unless only a
# look is asked for.
proc nearest_row_spot {x y width {look 0} {field 3}} {
  global scan_enable_rows site
  set site_width [microns [[find_site $site] getWidth]]
  set best ""
  set best_distance inf
  set index -1
  foreach row $scan_enable_rows {
    incr index
    lassign $row bottom top orient
    set gaps [lindex $row $field]
    set height_distance [expr {abs(($bottom + $top) / 2 - $y)}]
    if {$height_distance >= $best_distance} continue
    set gap_index -1
    foreach gap $gaps {
      incr gap_index
      lassign $gap gap_left gap_right
      if {$gap_right - $gap_left < $width - 1e-6} continue
      set spot_x [expr {$gap_left + $site_width * round(($x - $width / 2 - $gap_left) / $site_width)}]
      set spot_x [expr {min(max($spot_x, $gap_left), $gap_left + $site_width * floor(($gap_right - $width - $gap_left) / $site_width + 1e-6))}]
      set distance [expr {abs($spot_x + $width / 2 - $x) + $height_distance}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $spot_x $bottom $orient $index $gap_index]
      }
    }
  }
  if {$best eq ""} {
    error "scan enable: no free site for a buffer near $x, $y um"
  }
  lassign $best spot_x bottom orient index gap_index
  if {$look} {
    return [list $spot_x $bottom $orient $best_distance]
  }
  set row [lindex $scan_enable_rows $index]
  if {$field != 3} {
    return [list $spot_x $bottom $orient $best_distance]
  }
  lassign [lindex $row 3 $gap_index] gap_left gap_right
  set split {}
  if {$spot_x > $gap_left + 1e-6} {
    lappend split [list $gap_left $spot_x]
  }
  if {$gap_right > $spot_x + $width + 1e-6} {
    lappend split [list [expr {$spot_x + $width}] $gap_right]
  }
  lset row 3 [lreplace [lindex $row 3] $gap_index $gap_index {*}$split]
  lset scan_enable_rows $index $row
  list $spot_x $bottom $orient $best_distance
}

# A buffer on the free site nearest to a point, with a new output net
# named apart from it, since the simulator warns where an instance and a
# net share a name; returns the buffer's input as a load {x y iterm}. On taken sites the
# legalizer had moved tree buffers up to 60 um out of the crowded rows
# along the pins. Where no site is free within the reach, the buffer goes
# on the point itself and the caller legalizes it.
proc tree_buffer {cell x y} {
  global scan_enable_count scan_enable_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set name scan_enable_[incr scan_enable_count]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  if {[lindex [nearest_row_spot $x $y $width 1] 3] > $scan_enable_reach} {
    lassign [nearest_row_spot $x $y $width 0 4] left bottom orient
  } else {
    lassign [nearest_row_spot $x $y $width] left bottom orient
  }
  set dbu [$block getDbUnitsPerMicron]
  $buffer setOrient $orient
  $buffer setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
  $buffer setPlacementStatus PLACED
  list [expr {$left + $width / 2}] [expr {$bottom + $height / 2}] [$buffer findITerm A]
}

proc tree_net {load} {
  [[[lindex $load 2] getInst] findITerm Y] getNet
}

# Spots one hop apart on the way from a driver to a load, along x and then
# y, or along y and then x
proc hop_spots {x y load_x load_y order} {
  global scan_enable_hop
  set across [expr {abs($load_x - $x)}]
  set up [expr {abs($load_y - $y)}]
  set distance [expr {$across + $up}]
  set hops [expr {int(ceil($distance / $scan_enable_hop))}]
  set first [expr {$order eq "xy" ? $across : $up}]
  set spots {}
  for {set hop 1} {$hop < $hops} {incr hop} {
    set along [expr {$distance * $hop / $hops}]
    set step_x [expr {$order eq "xy" ? min($along, $across) : max(0.0, $along - $first)}]
    set step_y [expr {$order eq "xy" ? max(0.0, $along - $first) : min($along, $up)}]
    lappend spots [list [expr {$x + ($load_x > $x ? $step_x : -$step_x)}] [expr {$y + ($load_y > $y ? $step_y : -$step_y)}]]
  }
  return $spots
}

# Connects a load to the net of a tree buffer. A load farther than one hop
# gets repeaters, one a hop, along x from the driver and then along y to
# the load. On a straight line the repeaters fell on SRAMs and the trunk
# crossed the matcher's inner columns, and this path keeps to the matcher's
# south strip and then the load's own channel. Where its spots lie over
# blocks, as on the way to the top's north row, the path along y first is
# taken if its spots lie more than 10 um nearer to free sites in all.
proc connect_load {driver load} {
  global scan_enable_branch_cell
  lassign $driver x y
  lassign $load load_x load_y iterm
  set width [microns [[[ord::get_db] findMaster $scan_enable_branch_cell] getWidth]]
  foreach order {xy yx} {
    set spots($order) [hop_spots $x $y $load_x $load_y $order]
    set cost($order) 0.0
    foreach spot $spots($order) {
      set cost($order) [expr {$cost($order) + [lindex [nearest_row_spot {*}$spot $width 1] 3]}]
    }
  }
  set path [expr {$cost(yx) < $cost(xy) - 10.0 ? $spots(yx) : $spots(xy)}]
  set net [tree_net $driver]
  foreach spot $path {
    set repeater [tree_buffer $scan_enable_branch_cell {*}$spot]
    [lindex $repeater 2] connect $net
    set net [tree_net $repeater]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# One buffer for each group of loads, at the group's centroid; returns the
# buffers' inputs as the loads of the level above. Where asked, a buffer
# joins the placement group that most of its loads belong to, so that the
# legalizer keeps it in their region.
proc drive_groups {groups cell {join_groups 0}} {
  set inputs {}
  foreach group $groups {
    lassign [centroid $group] x y
    set buffer [tree_buffer $cell $x $y]
    foreach load $group {
      connect_load $buffer $load
    }
    if {$join_groups} {
      set counts {}
      foreach load $group {
        set member [[[lindex $load 2] getInst] getGroup]
        if {$member ne "NULL"} {
          dict incr counts [$member getName]
        }
      }
      set names [lsort -stride 2 -index 1 -integer -decreasing $counts]
      if {[llength $names] && 2 * [lindex $names 1] > [llength $group]} {
        [[ord::get_db_block] findGroup [lindex $names 0]] addInst [[lindex $buffer 2] getInst]
      }
    }
    lappend inputs $buffer
  }
  return $inputs
}

# The loads of a port's net, with the buffers and inverter pairs that
# repair put on it taken out
proc take_scan_enable_sinks {port_net} {
  set sinks {}
  set old_cells {}
  set front [list [list $port_net 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend old_cells $inst
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend front [list [[$inst findITerm Y] getNet] [expr {$inversions + $inverting}]]
      } elseif {$inversions % 2} {
        error "scan enable: [$inst getName] takes $port_net inverted"
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "scan enable: [llength $old_cells] cells of an earlier buffer tree taken out"
  return $sinks
}

# Builds the tree from the port. Regions are name and condition pairs, the
# condition an expression in x, y (um) and kind (flop, gate, block or
# other); a sink joins the first region whose condition holds. Tree cells
# keep out of soft blockages unless told otherwise, and take the nearest
# free site however far it is unless a reach in um is given. Leaves join
# their sinks' placement group if asked.
proc build_scan_enable_tree {port regions {keep_out_soft 1} {reach inf} {join_groups 0}} {
  global scan_enable_count scan_enable_leaf_cell scan_enable_branch_cell
  global scan_enable_leaf_fanout scan_enable_leaf_span scan_enable_branch_fanout
  global scan_enable_rows scan_enable_reach
  set scan_enable_count 0
  set scan_enable_reach $reach
  set scan_enable_rows [free_sites $keep_out_soft]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # Sinks by region
  set members {}
  foreach iterm [take_scan_enable_sinks $port_net] {
    lassign [pin_location $iterm] x y
    set kind [sink_kind $iterm]
    set region ""
    foreach {name condition} $regions {
      if $condition {
        set region $name
        break
      }
    }
    if {$region eq ""} {
      error "scan enable: [[$iterm getInst] getName] ($kind at $x, $y um) lies in no region"
    }
    dict lappend members $region [list $x $y $iterm]
  }
  if {![dict size $members]} {
    error "scan enable: $port has no sinks"
  }

  # Leaves and branches of each region
  set heads {}
  foreach {name condition} $regions {
    if {![dict exists $members $name]} continue
    set sinks [dict get $members $name]
    set loads [drive_groups [split_by_location $sinks $scan_enable_leaf_fanout $scan_enable_leaf_span] $scan_enable_leaf_cell $join_groups]
    set levels 1
    while {[llength $loads] > 1} {
      set loads [drive_groups [split_by_location $loads $scan_enable_branch_fanout inf] $scan_enable_branch_cell]
      incr levels
    }
    puts [format "scan enable: %s, %d sinks under %d levels" $name [llength $sinks] $levels]
    lappend heads {*}$loads
  }

  # Trunk from the pin
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set root [tree_buffer $scan_enable_branch_cell $pin_x $pin_y]
  foreach head $heads {
    connect_load $root $head
  }
  [lindex $root 2] connect $port_net

  # Connections are refused on a dont_touch net, so the marks come last
  for {set index 1} {$index <= $scan_enable_count} {incr index} {
    [$block findInst scan_enable_$index] setDoNotTouch 1
    [$block findNet scan_enable_${index}_net] setDoNotTouch 1
  }
  $port_net setDoNotTouch 1
  puts "scan enable: $scan_enable_count buffers from $port to [llength [concat {*}[dict values $members]]] sinks"
}

proc is_tree_cell {inst} {
  expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

# The tree as found: every net from the port down with its fanout and
# dont_touch mark, its cells, and every sink with its depth in cells. Any
# buffer or inverter counts as a cell of the tree, so that a tree that
# repair built is measured alike.
proc scan_enable_tree {port} {
  global scan_enable_leaf_fanout scan_enable_branch_fanout
  set block [ord::get_db_block]
  set nets {}
  set sinks {}
  set cells {}
  set front [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net depth
    set fanout 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        dict set cells [$inst getName] 1
        lappend front [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } else {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $depth]
        set leaf 1
      }
    }
    set bound [expr {$depth == 0 ? 1 : ($leaf ? $scan_enable_leaf_fanout : $scan_enable_branch_fanout)}]
    lappend nets [list [$net getName] $fanout [$net isDoNotTouch] $bound]
  }
  dict create nets $nets sinks $sinks cells $cells
}

# Insertion delay from the pin, and slew, at each sink of the tree in the
# current corner. The port's case analysis is lifted first, since a
# constant net has no arrival.
proc measure_scan_enable {port} {
  set tree [scan_enable_tree $port]
  set cells [dict get $tree cells]
  unset_case_analysis [get_ports $port]
  set port_late [get_property [get_ports $port] arrival_max]
  set port_early [get_property [get_ports $port] arrival_min]
  set figures {}
  foreach entry [dict get $tree nets] {
    lassign $entry name
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set late [get_property $pin arrival_max]
      set early [get_property $pin arrival_min]
      set slew [get_property $pin slew_max]
      set buffer [dict exists $cells [get_name [get_cells -of_objects $pin]]]
      lappend figures [list [get_full_name $pin] $buffer \
        [expr {$late - $port_late}] [expr {$early - $port_early}] $slew]
    }
  }
  dict set tree pins $figures
  return $tree
}

# Faults of a measured tree against the budget and bounds: each sink on the
# tree and timed, insertion and slew within their limits, fanout within the
# bound of its level, and every net of the tree kept out of repair
proc scan_enable_faults {tree expected_sinks} {
  global scan_enable_insertion_budget scan_enable_slew_limit
  set faults {}
  set sinks [llength [dict get $tree sinks]]
  if {$sinks != $expected_sinks} {
    lappend faults "$sinks sinks on the tree, $expected_sinks expected"
  }
  set timed 0
  foreach entry [dict get $tree pins] {
    lassign $entry name buffer late early slew
    if {![string is double -strict $late] || ![string is double -strict $early] || ![string is double -strict $slew]} {
      lappend faults "$name is not timed ($late, $early, $slew)"
      continue
    }
    if {!$buffer} {
      incr timed
      if {$late > $scan_enable_insertion_budget} {
        lappend faults [format "%s: insertion %.1f ps over the budget of %.0f ps" $name $late $scan_enable_insertion_budget]
      }
    }
    if {$slew > $scan_enable_slew_limit} {
      lappend faults [format "%s: slew %.1f ps over %.0f ps" $name $slew $scan_enable_slew_limit]
    }
  }
  if {$timed != $sinks} {
    lappend faults "$timed of $sinks sinks timed"
  }
  foreach entry [dict get $tree nets] {
    lassign $entry name fanout kept bound
    if {$fanout > $bound} {
      lappend faults "$name drives $fanout loads, over $bound"
    }
    if {!$kept} {
      lappend faults "$name is not dont_touch"
    }
  }
  return $faults
}

# Sinks that scan_en must reach, found by kind: the test enables of scan
# flops and clock gates, and the pin of that name on hardened blocks
proc scan_enable_expected {port} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm $port]
    } elseif {[regexp {^(SDF|ICG)} [$master getName]]} {
      set iterm [$inst findITerm SE]
    } else {
      continue
    }
    if {$iterm ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Reports the tree and stops on a fault. The check first runs on a copy of
# the figures with one sink planted over the budget, which must fail.
proc check_scan_enable_tree {port label} {
  global scan_enable_insertion_budget
  set expected_sinks [scan_enable_expected $port]
  set tree [measure_scan_enable $port]
  set pins [dict get $tree pins]
  set sinks [lsearch -all -inline -index 1 $pins 0]
  if {![llength $sinks]} {
    error "scan enable: no sink of $port was measured"
  }
  set late [lsort -real -index 2 $sinks]
  set early [lsort -real -index 3 $sinks]
  set slews [lsort -real -index 4 $pins]
  set depths [lsort -integer -index 2 [dict get $tree sinks]]
  set fanouts [lsort -integer -index 1 [dict get $tree nets]]
  puts [format "scan enable %s: insertion %.1f ps worst (%s), %.1f ps best (%s)" $label \
    [lindex $late end 2] [lindex $late end 0] [lindex $early 0 3] [lindex $early 0 0]]
  puts [format "scan enable %s: slew %.1f ps worst (%s), fanout %d worst (%s), %d to %d buffers deep, %d nets" $label \
    [lindex $slews end 4] [lindex $slews end 0] [lindex $fanouts end 1] [lindex $fanouts end 0] \
    [lindex $depths 0 2] [lindex $depths end 2] [llength $fanouts]]

  set planted $tree
  set index [lsearch -index 0 $pins [lindex $late 0 0]]
  dict set planted pins [lreplace $pins $index $index [lreplace [lindex $pins $index] 2 2 [expr {$scan_enable_insertion_budget + 1}]]]
  if {![llength [scan_enable_faults $planted $expected_sinks]]} {
    error "scan enable: the check passed a sink planted over the budget"
  }

  set faults [scan_enable_faults $tree $expected_sinks]
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "scan enable $label: [llength $faults] faults"
  }
  puts "scan enable $label: every sink within the budget"
}
