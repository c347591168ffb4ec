# Metal-only ECO: the patch's nets routed in a scratch session from the
# patched DEF, with every other net held
source [file join [file dirname [info script]] setup.tcl]

set release $::env(ECO_RELEASE)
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
# wiring made regular again. The patch file lists keep-outs (patch_keepouts,
# layer and box in um) where that check found a patch wire at a held wire's
# end or corner, so that the wire is routed round them.
set patch_keepouts {}
proc patch_connect {inst pin source} {}
source $::env(ECO_PATCH)
set to_dbu [$block getDbUnitsPerMicron]
foreach keepout $patch_keepouts {
  lassign $keepout layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
    [expr {round($x1 * $to_dbu)}] [expr {round($y1 * $to_dbu)}] [expr {round($x2 * $to_dbu)}] [expr {round($y2 * $to_dbu)}]
}

set_routing_layers -signal $patch_layers
set congestion_report $reports_dir/eco_${release}_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
set overflow [expr {[file exists $congestion_report] ? [count_violations $congestion_report] : 0}]
if {$overflow} {
  error "eco: $overflow congested gcell edges in $congestion_report"
}

set drc_report $reports_dir/eco_${release}_route_drc.rpt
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
set handle [open $reports_dir/eco_${release}_patch_drc.rpt w]
puts $handle [join $patch_violations \n]
close $handle
puts "eco: detailed route: [llength $entries] entries, [llength $patch_violations] of them on patch nets"
if {[llength $entries] != [count_violations $drc_report]} {
  error "eco: read [llength $entries] entries of [count_violations $drc_report] in $drc_report"
}
if {[llength $patch_violations]} {
  error "eco: the patch's route left [llength $patch_violations] violations, see $reports_dir/eco_${release}_patch_drc.rpt"
}

write_def $build_dir/6_2_patch_routed.def
