# Top placement: global placement, scan stitch, repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Chains 16 to 18 share the core clock's flops west to east, chain 19 holds
# the ring clock's; they are stitched on a first placement by wire length
global_placement -skip_io -density 0.6
set core_chains [chains_by_location [scan_flops clk] 3]
foreach index {16 17 18} chain $core_chains {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [keep_synchronizers_inside $chain]
}
set ring_chain [lindex [chains_by_location [scan_flops ring_clk] 1] 0]
stitch_chain scan_in\[19\] scan_out\[19\] [keep_synchronizers_inside $ring_chain]
connect_supplies

global_placement -timing_driven -density 0.6

# Repair builds the buffer trees of scan_en and the resets, and buffers
# the long wires to the north row and across the strip
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

# Annealing moves repaired cells, so slew and load are repaired once more on
# the final places
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

check_macros
check_supplies
check_constrained
report_stage_timing 3_place
save_stage 3_place 1
