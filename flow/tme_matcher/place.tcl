# Matcher placement: global placement, scan stitch, repair and legal placement
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Delay cells are kept for hold repair at the clock stage
set_dont_use [get_lib_cells */HB*]

# Two chains of equal length, the west half of the flops and the east half,
# stitched on a first placement by wire length alone
global_placement -skip_io -density 0.6
set chains [chains_by_location [scan_flops clk] 2]
foreach index {0 1} chain $chains {
  stitch_chain scan_in\[$index\] scan_out\[$index\] [keep_synchronizers_inside $chain]
}
connect_supplies

global_placement -timing_driven -density 0.6

# Repair builds the buffer trees of scan_en and rst, and buffers long wires
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

# Annealing moves repaired cells, so slew and load are repaired once more on
# the final places, and timing after them, as at the top
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

check_macros
check_supplies
check_constrained
report_stage_timing 3_place
save_stage 3_place 1
