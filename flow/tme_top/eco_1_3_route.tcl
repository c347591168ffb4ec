# Release 1.3: the patch's nets routed in a scratch session from the
# patched DEF, with every other net held
source [file join [file dirname [info script]] setup.tcl]

set patch_layers M2-M4
set route_threads 8

# The router moves neighbours and clock trunks even when their wires are
# fixed, so each routed net but the patch's becomes a special net with its
# own shapes as special wires, which the router leaves alone. A session read
# from the database stops in this step, so it reads the DEF.
read_physical $block_lefs
read_def $build_dir/6_1_patched.def
set block [ord::get_db_block]
set reports_dir $build_dir/reports

set handle [open $reports_dir/patch_nets.txt]
set patch_nets [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set patch_nets $name 1
}
close $handle

set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# Only the patch's nets are left to route
set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    if {![dict exists $patch_nets [$net getName]]} {
      error "eco: [$net getName] is open and not in the patch"
    }
    incr open
  }
}
puts "eco: $open patch nets to route on $patch_layers"

# The router judges a new wire against special wiring without the
# line-end and corner rules of M4, which the final check applies to the
# wiring made regular again. Each keep-out, in um, covers a place where
# that check found a patch wire at a held wire's end or corner in one of
# the stage's runs, grown by 0.2 um, so that the wire is routed round it.
set patch_keepouts {
  {M4 336.58 436.02 337.01 436.45}
  {M4 337.36 4.84 337.80 5.26}
  {M4 341.33 6.33 341.76 6.75}
  {M4 346.43 7.72 346.87 8.14}
  {M4 352.05 424.29 352.49 424.71}
  {M4 352.05 434.06 352.49 434.48}
  {M4 354.83 29.08 355.26 29.50}
  {M4 356.66 26.92 357.09 27.34}
  {M4 377.62 26.49 378.05 26.91}
  {M4 380.90 30.14 381.32 30.56}
  {M4 400.58 25.41 401.01 25.83}
}
set to_dbu [$block getDbUnitsPerMicron]
foreach keepout $patch_keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    [expr {round($x1 * $to_dbu)}] [expr {round($y1 * $to_dbu)}] [expr {round($x2 * $to_dbu)}] [expr {round($y2 * $to_dbu)}]
}

set_routing_layers -signal $patch_layers
set congestion_report $reports_dir/eco_1_3_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflow [expr {[file exists $congestion_report] ? [count_violations $congestion_report] : 0}]
if {$overflow} {
  error "eco: $overflow congested gcell edges in $congestion_report"
}

set drc_report $reports_dir/eco_1_3_route_drc.rpt
file delete $drc_report
lassign [split $patch_layers -] bottom top
set_thread_count $route_threads
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# The report also lists the held nets' special wiring against itself,
# which the router judges by rules of its own for special wires. Only
# the entries that name a patch net are the patch's. The final session
# checks the whole design with the wiring made regular again.
set handle [open $drc_report]
set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} [read $handle]]
close $handle
set patch_violations {}
foreach entry $entries {
  regexp {srcs: ([^\n]*)} $entry -> sources
  foreach source $sources {
    if {[string match net:* $source] && [dict exists $patch_nets [string range $source 4 end]]} {
      lappend patch_violations $entry
      break
    }
  }
}
set handle [open $reports_dir/eco_1_3_patch_drc.rpt w]
puts $handle [join $patch_violations \n]
close $handle
puts "eco: detailed route: [llength $entries] entries, [llength $patch_violations] of them on patch nets"
if {[llength $entries] != [count_violations $drc_report]} {
  error "eco: read [llength $entries] entries of [count_violations $drc_report] in $drc_report"
}
if {[llength $patch_violations]} {
  error "eco: the patch's route left [llength $patch_violations] violations, see $reports_dir/eco_1_3_patch_drc.rpt"
}

write_def $build_dir/6_2_patch_routed.def
