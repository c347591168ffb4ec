# Matcher settings shared by its stages

set design tme_matcher
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach script {libraries stages constraints checks supplies pins scan reports} {
  source $flow_dir/common/$script.tcl
}

set build_dir $::env(LAYOUT_BUILD_DIR)
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set block_lefs {}
set block_libs {}
set_thread_count 4

# Layers: signals on M2 to M5 over the M1 cell pins, supply pins and straps on M5
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5
set signal_pin_layer M5

# Ports in the order of the interface specification's port table, west to east on the south edge
set port_order {
  clk rst scan_en scan_in scan_out
  hdr_valid hdr_data hdr_credit
  post_valid post_data post_credit
  cpl_valid cpl_data cpl_credit
  cfg_inject_prq cfg_inject_umq evt_overflow evt_parity
  occ_prq occ_umq
}
