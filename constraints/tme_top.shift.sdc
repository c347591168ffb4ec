# tme_top, mode shift (ps, fF)

# Scan clocks, 100 MHz on both
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# The host queue block loads hp_ready and the completion port with 10 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {hp_ready cpl_valid cpl_data[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every timed port has 4 ns in shift, on the clock of its domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs {scan_en nh_valid nh_data[*] sh_ready hp_valid hp_data[*] cpl_ready}
set core_outputs {nh_ready sh_valid sh_data[*] hp_ready cpl_valid cpl_data[*]}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

set ring_inputs {ring_in_valid ring_in_data[*] scan_in[19]}
set ring_outputs {ring_out_valid ring_out_data[*] scan_out[19]}
set_input_delay {*}$ring -max 4000 [get_ports $ring_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_outputs]

# Crossings between clk and ring_clk
# The clocks stay unrelated in shift, so the functional crossings keep
# their one-period bound.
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
# rst_n and ring_rst_n enter a two-flop reset synchronizer in their own
# domain and keep the one-period bound.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1142.8
# No hold relation to any clock edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
