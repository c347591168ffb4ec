# tme_matcher, mode func (ps, fF)

# Core clock, 875 MHz
create_clock -name clk -period 1142.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Held low: functional mode shifts nothing. A layout flow that sets
# ::scan_en_free leaves it free, so that repair also sees the scan paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode: no shift
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The timing views are written without a driver on the clock, because the
# model would add its delay to every arc.
if {[info exists ::timing_views] && $::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Partition pins
# Every pin sits on a bus from the top's south strip: inputs arrive 550 ps
# after the edge and outputs are due 550 ps before it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 550 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 550 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
