# Steps of the layout flow that use laypnr's own commands. The stages call
# them by these names, so another router needs only its own copy of this file.

# Setup, hold and limits repaired on extracted wires, rerouted and extracted
# again after each round; margins in the library's time unit. With hold 0
# the rounds leave hold alone.
proc repair_routed_design {rules setup_margin hold_margin route_args {hold 1}} {
  set options [expr {$hold ? {} : {-skip_hold}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args {*}$options
}
