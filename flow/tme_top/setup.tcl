# Top settings shared by its stages

set design tme_top
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach script {libraries stages constraints checks supplies pins scan reports} {
  source $flow_dir/common/$script.tcl
}

set build_dir $::env(LAYOUT_BUILD_DIR)
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set_thread_count 4

# The placed matcher's abstract and timing models
set block_dir $::env(LAYOUT_BLOCKS)
set block_master tme_matcher
set block_lefs [list $block_dir/$block_master.lef]
set block_libs [list $block_dir/${block_master}_CORNER.lib]

# Layers: signals on M2 to M7, the supply mesh on M8 and M9
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9
set signal_pin_layer M5

# The wide groups of the south edge, west to east, each in bit order, and
# the ports of the north edge. Scan ports stand beside their chains.
set south_groups {
  {nh_valid nh_ready nh_data}
  {sh_valid sh_ready sh_data}
  {hp_valid hp_ready hp_data}
  {cpl_valid cpl_ready cpl_data}
}
set north_ring_ports {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}
set north_core_ports {clk rst_n}
set kept_groups [concat $south_groups [list $north_ring_ports $north_core_ports]]
