# Release 1.2: spare clusters in the routed 1.0 matcher
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
set global_route_adjustments [list $min_routing_layer-$max_routing_layer 0.25]
set route_threads 8
source $flow_dir/spares/insert.tcl
