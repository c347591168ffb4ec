# tme_top, mode func (ps, fF)

# Core clock, 875 MHz
create_clock -name clk -period 1142.8 [get_ports clk]

# Register ring clock, 100 MHz, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Held low: functional mode shifts nothing. A layout flow that sets
# ::scan_en_free leaves it free, so that repair also sees the scan paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode: no shift
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The host queue block loads hp_ready and the completion port with 10 fF.
# The timing views are written without a driver on the clocks, because the
# model would add its delay to every arc.
if {[info exists ::timing_views] && $::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 10 [get_ports {hp_ready cpl_valid cpl_data[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Network header in, send header out: the transport engine abuts, 460 ps
set_input_delay {*}$core -max 460 [get_ports {nh_valid nh_data[*] sh_ready}]
set_input_delay {*}$core -min 0 [get_ports {nh_valid nh_data[*] sh_ready}]
set_output_delay {*}$core -max 460 [get_ports {nh_ready sh_valid sh_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {nh_ready sh_valid sh_data[*]}]

# Host post in, completion out: the host queue block, 570 ps
set_input_delay {*}$core -max 570 [get_ports {hp_valid hp_data[*] cpl_ready}]
set_input_delay {*}$core -min 0 [get_ports {hp_valid hp_data[*] cpl_ready}]
set_output_delay {*}$core -max 570 [get_ports {hp_ready cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hp_ready cpl_valid cpl_data[*]}]

# Register ring, 4 ns on its own clock
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports carry no function here and keep the host-side 570 ps.
# Chains 0 to 18 run on clk, chain 19 on ring_clk.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 570 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 570 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 570 [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 570 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# Crossings between clk and ring_clk
# The ring handshakes cross through two-flop synchronizers, with the data
# held until the far side has taken it. Each crossing is bounded to one core
# period, so that the held data lands before the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1142.8
# Ring to core, the same bound
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1142.8
# No hold check between the unrelated clocks, core to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between the unrelated clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n change at any time and enter a two-flop reset
# synchronizer in their own domain, bounded like the crossings.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1142.8
# No hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
