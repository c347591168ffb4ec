# Synthesis of one level with gatesyn, on the restricted library at SS
#
# gatesyn tools/synth.tcl top NAME out DIR lib_dir DIR sdc FILE threads N resets {PORT..}
#                         [block_lib FILE] [block_lef FILE] [blackbox NAME] files FILE..

set options [dict create block_lib "" block_lef "" blackbox "" threads 4 resets ""]
set position [lsearch -exact $argv files]
if {$position < 0} {
    error "synth.tcl: no 'files' word among the arguments"
}
set options [dict merge $options [lrange $argv 0 [expr {$position - 1}]]]
set sources [lrange $argv [expr {$position + 1}] end]
foreach key {top out lib_dir sdc} {
    if {![dict exists $options $key]} {
        error "synth.tcl: '$key' is missing"
    }
}
set top [dict get $options top]
set out [dict get $options out]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [dict get $options threads]

# Libraries: restricted standard cells at SS first (they set ps and fF), macros last
set cell_libs [lsort [glob -directory [file join [dict get $options lib_dir] SS] *.lib]]
if {![llength $cell_libs]} {
    error "synth.tcl: no restricted library in [dict get $options lib_dir]/SS"
}
read_liberty {*}$cell_libs
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib
if {[dict get $options block_lib] ne ""} {
    read_liberty [dict get $options block_lib]
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
if {[dict get $options block_lef] ne ""} {
    read_lef -library [dict get $options block_lef]
}

# Cells that the list allows but the flow keeps out (scan twins, latches, gates)
set channel [open [file join [dict get $options lib_dir] dont_use.txt] r]
set dont_use [split [string trim [read $channel]] \n]
close $channel
set_dont_use $dont_use

# Sources
if {[dict get $options blackbox] ne ""} {
    read_rtl -top $top -blackbox [dict get $options blackbox] {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Registers stay one to one with the RTL, holding the RTL's value, so that
# sign-off's register comparison and equivalence can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[dict get $options resets] ne ""} {
    set_reset_inputs [dict get $options resets]
}

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Every instantiated clock gate stays, the always-enabled ones included
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

synthesize -stages [file join $out stages]

# Results, the netlist last so that it stands only for a whole run
report_results > [file join $out synth_results.txt]
report_estimate -path_count 4 > [file join $out synth_estimate.txt]
report_checks -path_count 20 > [file join $out synth_paths.txt]
report_checks -path_count 200 -format end > [file join $out synth_endpoints.txt]
report_cell_usage > [file join $out synth_cells.txt]
report_check_types > [file join $out synth_electrical.txt]
write_register_record [file join $out synth_registers.tsv]
report_results
write_netlist [file join $out 1_synth.v]
