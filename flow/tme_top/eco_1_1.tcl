# Release 1.1 ECO on the routed top of release 1.0
source [file join [file dirname [info script]] setup.tcl]

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
source $::env(ECO_CONE)
set prefix eco_1_1_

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
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Starting point, on the wires that release 1.0 signed off
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
report_corner_timing 6_eco_start $corners

proc report_changed_registers {stage} {
  upvar #0 eco_sinks eco_sinks
  set pins [lmap sink $eco_sinks { get_pins "[lindex $sink 0]/[lindex $sink 1]" }]
  set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
  set hold [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
  puts [format "eco: %s: the changed registers' worst setup slack %.1f ps, hold slack %.1f ps" $stage $setup $hold]
}
report_changed_registers "1.0, signed-off wires"

# Start cells
# Every cell of the start is counted with its place, so that the removed,
# added and moved cells are known by name at the end. Fillers are left out,
# since they are taken out and put back around the new gates.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start database"

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram|tme_matcher)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers that the changed logic reaches, traced in the start database
# from each group of sources through logic to the next register pins; the
# endpoints that every group reaches must be the cone's
proc reached_pins {sources} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set frontier {}
  foreach name $sources {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: register $name is not in the start database"
    }
    lappend frontier {*}[output_nets $inst]
  }
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found "[$inst getName] [[$iterm getMTerm] getName]" 1
      } else {
        lappend frontier {*}[output_nets $inst]
      }
    }
  }
  return $found
}

set groups [dict create]
foreach name $eco_sources {
  regsub {\[[0-9]+\].*$} $name {} group
  dict lappend groups $group $name
}
set common {}
set first 1
dict for {group names} $groups {
  set pins [dict keys [reached_pins $names]]
  if {$first} {
    set common $pins
    set first 0
  } else {
    set common [lmap pin $common { expr {$pin in $pins ? $pin : [continue]} }]
  }
}
set expected [lsort [lmap sink $eco_sinks { list [lindex $sink 0] [lindex $sink 1] }]]
set common [lsort [lmap pin $common { list [lindex $pin 0] [lindex $pin 1] }]]
if {$common ne $expected} {
  error "eco: the start database's changed endpoints differ from the cone's:\n  start: $common\n  cone:  $expected"
}
puts "eco: [llength $common] changed register pins, alike in the start database and the cone"

# Old cone
# The changed registers' data pins are cut from their old logic, and every
# gate that then drives nothing goes, back to the registers and ports.
set removed {}
proc sweep {net_name} {
  upvar #0 removed removed
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach inst $drivers {
    if {[is_register $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach output [output_nets $inst] {
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} return
      }
      if {[llength [$output getBTerms]]} return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    set outputs [output_nets $inst]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }
}

set cut_nets {}
foreach sink $eco_sinks {
  lassign $sink name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  if {$net ne "NULL" && [$net getName] ni $cut_nets} {
    lappend cut_nets [$net getName]
  }
}
foreach net $cut_nets {
  sweep $net
}
puts "eco: [llength $removed] gates of the old cone removed"

# New cone
# Leaves are the start database's nets: a register's output net, or the net
# behind an input port's buffer.
proc leaf_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      return [$block findNet $name]
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: leaf register $name is not in the start database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" && $pin eq "Q"} {
        # A flop with Q was swapped for a scan flop with its data inverted
        set iterm [$inst findITerm QN]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: leaf $name/$pin drives no net in the start database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [lindex [output_nets [[lindex $loads 0] getInst]] 0]
      }
      return $net
    }
  }
  error "eco: leaf reference $reference not understood"
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $pins {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [leaf_net $reference]
  }
  lappend added $inst
}
foreach sink $eco_sinks {
  lassign $sink name pin reference
  [[$block findInst $name] findITerm $pin] connect [leaf_net $reference]
}
connect_supplies
puts "eco: [llength $added] gates of the new cone added"

# Placement
# Each new gate starts at the mean of the cells that it connects, the new
# ones included, and is then legalized into free sites with every start
# cell locked.
proc legalize_new_cells {new_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc connected_insts {inst} {
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [$other getInst]
      }
    }
  }
  return $others
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
set fixed_points [dict create]
foreach inst $added {
  set points {}
  foreach other [connected_insts $inst] {
    if {$other ni $added} {
      lappend points [$other getLocation]
    }
  }
  dict set fixed_points $inst $points
}
set positions [dict create]
foreach inst $added {
  set points [dict get $fixed_points $inst]
  if {![llength $points]} {
    set points [list [[$block findInst [lindex $eco_sinks 0 0]] getLocation]]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other [connected_insts $inst] {
      if {[dict exists $positions $other]} {
        lassign [dict get $positions $other] other_x other_y
      } else {
        lassign [$other getLocation] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}
foreach inst $added {
  $inst setLocation {*}[lmap value [dict get $positions $inst] { expr {int($value)} }]
}

# Free sites around the new gates' starting points, before legalization
set xs [lmap inst $added { lindex [dict get $positions $inst] 0 }]
set ys [lmap inst $added { lindex [dict get $positions $inst] 1 }]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set window [list [expr {int([tcl::mathfunc::min {*}$xs]) - $margin}] [expr {int([tcl::mathfunc::min {*}$ys]) - $margin}] \
  [expr {int([tcl::mathfunc::max {*}$xs]) + $margin}] [expr {int([tcl::mathfunc::max {*}$ys]) + $margin}]]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set filler_sites 0
set cell_sites 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {$x < [lindex $window 0] || $x > [lindex $window 2] || $y < [lindex $window 1] || $y > [lindex $window 3]} continue
  if {$inst in $added} continue
  set sites [expr {[[$inst getMaster] getWidth] / $site_width}]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filler_sites $sites
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    incr cell_sites $sites
  }
}
set new_sites 0
foreach inst $added {
  incr new_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
}
set to_microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
puts [format "eco: window %.1f %.1f %.1f %.1f um: %d filler sites free, %d sites of cells; the new gates need %d" \
  {*}[lmap value $window { expr {$value * $to_microns} }] $filler_sites $cell_sites $new_sites]

remove_fillers
legalize_new_cells $added

# Timing of the new cone
# Synthesis left the compare as a chain of small gates, timed without wires
# or the clock tree's skew. The router's repair would resize start cells
# too, so the new gates alone are sized here, one swap at a time: first to
# SLVT at their own drive, then the swap on the worst path that gains most,
# until the changed registers meet with the margin.
set setup_margin 20.0
set sink_pins [lmap sink $eco_sinks { get_pins "[lindex $sink 0]/[lindex $sink 1]" }]

proc cone_slack {} {
  upvar #0 sink_pins sink_pins
  tcl::mathfunc::min {*}[lmap pin $sink_pins { get_property $pin slack_max }]
}

proc drive_value {drive} {
  set drive [string trimright $drive f]
  if {[string index $drive 0] eq "p"} {
    return [expr "0.[string range $drive 1 end]"]
  }
  return [expr {[string map {p .} $drive] + 0.0}]
}

# Allowed masters by function
set usable [dict create]
set handle [open $::env(LAYOUT_LIB_DIR)/allowed_cells.txt]
set allowed [lsearch -all -inline -not -regexp [split [read $handle] \n] {^#|^$}]
close $handle
set handle [open $::env(LAYOUT_LIB_DIR)/dont_use.txt]
set kept_out [split [string trim [read $handle]] \n]
close $handle
foreach name $allowed {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} continue
  set out 0
  foreach pattern $kept_out {
    if {[string match $pattern $name]} {
      set out 1
    }
  }
  if {!$out} {
    dict lappend usable $function [list $name [drive_value $drive] $vt]
  }
}

proc faster_masters {master} {
  upvar #0 usable usable
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
    return {}
  }
  set strength [drive_value $drive]
  set found {}
  foreach candidate [dict get $usable $function] {
    lassign $candidate name candidate_strength candidate_vt
    if {$name ne $master && $candidate_strength >= $strength} {
      lappend found $name
    }
  }
  return $found
}

estimate_parasitics -placement
puts [format "eco: the new cone's worst setup slack is %.1f ps as synthesized" [cone_slack]]
set new_names [lmap inst $added { $inst getName }]
foreach inst $added {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} slvt
  if {$slvt ne $master && $slvt in $allowed} {
    replace_cell [$inst getName] $slvt
  }
}
puts [format "eco: %.1f ps with every new gate in SLVT" [cone_slack]]

for {set round 0} {$round < 60} {incr round} {
  set worst [cone_slack]
  if {$worst >= $setup_margin} break
  set path [lindex [find_timing_paths -to $sink_pins -path_delay max] 0]
  set on_path {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property [get_property $point pin] instance]]
    if {$name in $new_names && $name ni $on_path} {
      lappend on_path $name
    }
  }
  set best_gain 0.5
  set best {}
  foreach name $on_path {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach candidate [faster_masters $master] {
      replace_cell $name $candidate
      set gain [expr {[cone_slack] - $worst}]
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $name $candidate]
      }
    }
    replace_cell $name $master
  }
  if {![llength $best]} break
  replace_cell {*}$best
}
puts [format "eco: %.1f ps after %d resizing rounds" [cone_slack] $round]

legalize_new_cells $added
estimate_parasitics -placement
puts [format "eco: %.1f ps legalized" [cone_slack]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# No start cell may have moved
set moved {}
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ([$inst getLocation] ne [lindex $start 1] || [$inst getOrient] ne [lindex $start 2])} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco: legalization moved [llength $moved] start cells: [lrange $moved 0 9]"
}
set spread 0
foreach inst $added {
  if {![dict exists $positions $inst]} continue
  lassign [dict get $positions $inst] x y
  lassign [$inst getLocation] final_x final_y
  set spread [expr {max($spread, abs($final_x - $x) + abs($final_y - $y))}]
}
puts [format "eco: new gates legalized, at most %.1f um from their starting points, no start cell moved" [expr {$spread * $to_microns}]]

# Routing
# The nets whose pins changed lose their wires and are routed again; the
# router leaves every other wire as it was.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach sink $eco_sinks {
  set net [[[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet]
  if {$net ni $touched} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route"

set reports_dir $build_dir/reports
set congestion_report $reports_dir/6_eco_congestion.rpt
file delete $congestion_report

# The start database keeps the congestion markers of 1.0's first routing
# iterations, which the report would show as this route's
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -congestion_report_file $congestion_report -verbose
set overflow [expr {[file exists $congestion_report] ? [count_violations $congestion_report] : 0}]
if {$overflow} {
  error "eco: $overflow congested gcell edges in $congestion_report"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set drc_report $reports_dir/6_eco_route_drc.rpt
file delete $drc_report
set_thread_count 8
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set_thread_count 4
set violations [count_violations $drc_report]
puts "eco: detailed route left $violations violations"

# Fill
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

# Changes by name
set final_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set final_cells [$inst getName] 1
}
set gone [lmap name [dict keys $start_cells] { expr {[dict exists $final_cells $name] ? [continue] : $name} }]
set new [lmap name [dict keys $final_cells] { expr {[dict exists $start_cells $name] ? [continue] : $name} }]
set handle [open $reports_dir/6_eco_changes.txt w]
foreach name [lsort $gone] {
  puts $handle "removed [lindex [dict get $start_cells $name] 0] $name"
}
foreach name [lsort $new] {
  puts $handle "added [[[$block findInst $name] getMaster] getName] $name"
}
close $handle
puts "eco: [llength $gone] start cells removed, [llength $new] cells added"

set drc_report $reports_dir/6_final_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "eco: $violations router violations"
if {$violations} {
  write_db $build_dir/6_final.failed.odb
  error "the ECO route left $violations violations, see $drc_report"
}
check_macros
check_supplies
save_stage 6_final 1

# Final timing
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef_file $build_dir/6_final.spef
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}
check_constrained
report_corner_timing 6_final $corners
report_changed_registers "1.1, extracted wires"
