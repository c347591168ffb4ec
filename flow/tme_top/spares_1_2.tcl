# Release 1.2: spare clusters in the routed 1.1 top
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
set global_route_adjustments [list M2-M3 0.25 M4-$max_routing_layer 0.10]
set route_threads 8
source $flow_dir/spares/insert.tcl
