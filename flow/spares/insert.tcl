# Spare cells into a routed level (release 1.2), sourced by the level's
# spare stage after its settings. The plan gives every cell its site.

set start_db $::env(SPARES_START_DB)
set start_spef $::env(SPARES_START_SPEF)
source $::env(SPARES_PLAN)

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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set reports_dir $build_dir/reports
file mkdir $reports_dir

# Starting point, on the signed-off wires
foreach corner $corners {
  read_spef -corner $corner $start_spef
}
report_corner_timing 6_spares_start $corners

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "spares: [dict size $start_cells] cells in the start database"

# Spares and their ties
set orients {N R0 FS MX}
set spares {}
foreach cell $spare_cells {
  lassign $cell name master_name cluster x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name is already in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}

set tie_nets {}
foreach tie $spare_ties {
  lassign $tie net_name driver pin loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $driver] findITerm $pin] connect $net
  foreach load $loads {
    lassign $load name load_pin
    [[$block findInst $name] findITerm $load_pin] connect $net
  }
  lappend tie_nets $net
}
connect_supplies

# A spare inside a placement region joins the region's group, since the
# legalizer keeps every other cell out of it
set joined [dict create]
foreach inst $spares {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
        $group addInst $inst
        dict incr joined [$group getName]
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} break
  }
}
dict for {group count} $joined {
  puts "spares: $count spares join group $group"
}

# Later repair must leave the spares and their ties alone
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spares] cells in [llength $spare_clusters] clusters, [llength $tie_nets] tie nets"

# Legal places
# The plan's sites hold only fillers in the start, so with every start cell
# locked the legalizer must leave all cells where they are.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $spares} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set planned [dict create]
foreach inst $spares {
  dict set planned [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
dict for {name start} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: start cell $name is gone"
  }
  if {[$inst getLocation] ne [lindex $start 1] || [$inst getOrient] ne [lindex $start 2]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "spares: legalization moved [llength $moved] start cells: [lrange $moved 0 9]"
}
set shifted {}
foreach inst $spares {
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    lappend shifted [$inst getName]
  }
}
if {[llength $shifted]} {
  error "spares: legalization moved [llength $shifted] spares off their planned sites: [lrange $shifted 0 9]"
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
puts "spares: every spare on its planned site, no start cell moved"

# Routing
# Only the tie nets are new. The start database keeps the congestion
# markers of its first routing, which the report would show as this one's.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set congestion_report $reports_dir/6_spares_congestion.rpt
file delete $congestion_report
foreach {layers value} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $value
}
global_route -congestion_report_file $congestion_report -verbose
set overflow [expr {[file exists $congestion_report] ? [count_violations $congestion_report] : 0}]
if {$overflow} {
  error "spares: $overflow congested gcell edges in $congestion_report"
}

set drc_report $reports_dir/6_spares_route_drc.rpt
file delete $drc_report
set_thread_count $route_threads
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set_thread_count 4
puts "spares: detailed route left [count_violations $drc_report] violations"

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
puts "spares: [llength $gone] start cells removed, [llength $new] cells added"
if {[llength $gone] || [llength $new] != [llength $spares]} {
  error "spares: the change list is not the plan's"
}

set drc_report $reports_dir/6_final_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set violations [count_violations $drc_report]
puts "spares: $violations router violations"
if {$violations} {
  write_db $build_dir/6_final.failed.odb
  error "the spare route left $violations violations, see $drc_report"
}
check_macros
check_supplies
save_stage 6_final 1

# Spare map
set to_microns [expr {1.0 / [$block getDbUnitsPerMicron]}]
set cluster_of [dict create]
foreach cell $spare_cells {
  dict set cluster_of [lindex $cell 0] [lindex $cell 2]
}
set handle [open $reports_dir/spare_map.csv w]
puts $handle "# Spare cells of $design, release 1.2, written by the spare stage (flow/spares/insert.tcl)"
puts $handle "name,master,vt,cluster,x_um,y_um"
foreach inst $spares {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  set vt [dict get {R RVT L LVT SL SLVT} $vt]
  lassign [$inst getLocation] x y
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $master $vt [dict get $cluster_of [$inst getName]] \
    [expr {$x * $to_microns}] [expr {$y * $to_microns}]]
}
close $handle

# Final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_file $build_dir/6_final.spef
write_spef $spef_file
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

# The spare flops are the only unclocked registers, each with its clock
# pin on a tie net of its cluster
set spare_clocks [lsort [lmap inst $spares { expr {[string match SDF* [[$inst getMaster] getName]] ? "[$inst getName]/CLK" : [continue]} }]]
with_output_to_variable text {check_setup -verbose -no_clock}
if {![regexp {There (?:are|is) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n?)*)} $text -> count pins]} {
  error "spares: check_setup lists no unclocked registers, [llength $spare_clocks] spare flops expected"
}
if {[lsort $pins] ne $spare_clocks || $count != [llength $spare_clocks]} {
  puts $text
  error "spares: the unclocked registers are not the spare flops"
}
foreach pin $spare_clocks {
  lassign [split $pin /] name
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getType] ne "CORE_TIELOW"} {
    error "spares: the clock of $name is not tied low"
  }
}
if {[catch {check_constrained} message] && $message ne "$count unclocked registers"} {
  error $message
}
puts "spares: every endpoint timed; the [llength $spare_clocks] unclocked registers are the spare flops, clocks tied low"
report_corner_timing 6_final $corners
