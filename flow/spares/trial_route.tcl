# Trial global route of a matcher database from scratch, every signal
# wire taken out, to compare congestion with and without the spares
source [file join [file dirname [info script]] .. tme_matcher setup.tcl]

read_physical
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set report $::env(TRIAL_REPORT)
file delete $report
global_route -congestion_report_file $report -allow_congestion -verbose
puts "trial: [expr {[file exists $report] ? [count_violations $report] : 0}] congested gcell edges"
