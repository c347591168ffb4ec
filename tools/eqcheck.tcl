# Inputs of an eqcheck job: netlist copies without the scan outputs and the
# physical cells, and the job file
#
# tclsh tools/eqcheck.tcl job_dir DIR top NAME netlist FILE [golden FILE]
#                         remove {PORT..} libraries {FILE..} golden_x free|dont_care
#                         budget_s N threads N
#
# Without a golden netlist the job compares with the RTL reference in/ref.v,
# which 'gatesyn ref' writes, and takes the synthesis stages in/stages as hints.

set options [dict create golden "" remove {} golden_x free budget_s 1800 threads 4]
set options [dict merge $options $argv]
foreach key {job_dir top netlist libraries} {
    if {![dict exists $options $key]} {
        puts stderr "eqcheck.tcl: '$key' is missing"
        exit 2
    }
}
dict with options {}

proc fail {message} {
    puts stderr "eqcheck.tcl: $message"
    exit 1
}

# Scan outputs are stitched in layout and have no function in the RTL, so
# they leave the port list and become plain wires. Tap, fill and decap cells
# have no function and no Liberty view.
proc copy_netlist {source target top remove} {
    if {![file isfile $source]} {
        fail "no netlist $source"
    }
    set channel [open $source r]
    set text [read $channel]
    close $channel

    if {![regexp -indices "module\\s+$top\\s*\\(\[^;\]*\\);" $text header]} {
        fail "no header of module $top in $source"
    }
    set head [string range $text {*}$header]
    foreach port $remove {
        set before $head
        regsub "\\s*\\m$port\\M\\s*," $head "" head
        if {$head eq $before} {
            regsub ",\\s*\\m$port\\M\\s*\\)" $head ")" head
        }
        if {$head eq $before} {
            fail "port $port not in the header of $top in $source"
        }
    }
    set text [string replace $text {*}$header $head]
    foreach port $remove {
        if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]} {
            fail "no output declaration of $port in $source"
        }
    }

    set dropped [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\s*$} $text "" text]
    puts "eqcheck.tcl: $source: [llength $remove] ports taken off, $dropped physical cells dropped"

    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

file mkdir [file join $job_dir in]
copy_netlist $netlist [file join $job_dir in net.v] $top $remove
if {$golden ne ""} {
    copy_netlist $golden [file join $job_dir in golden.v] $top $remove
}

# Job
set quoted [lmap library $libraries { string cat ' $library ' }]
set channel [open [file join $job_dir job.yaml] w]
if {$golden eq ""} {
    puts $channel "input_paths:"
    puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
} else {
    puts $channel "input_paths: \['in/golden.v', 'in/net.v'\]"
}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
if {$golden eq ""} {
    puts $channel "mode: replace"
    puts $channel "golden_x: $golden_x"
    puts $channel "coarse_cells: true"
    puts $channel "hints: \['in/stages'\]"
} else {
    # Layout keeps every register's name, so they pair one to one. Its scan
    # flops and rebuilt logic trip the control rule, which looks for new
    # pulses on clocks, clears and crossings (a scan flop's data "may pulse
    # where the golden's cannot"). The matcher has one clock and no
    # crossing, so the rule is off in this job.
    puts $channel "registers: paired"
    puts $channel "control_rule: off"
}
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "budget_wall_s: $budget_s"
puts $channel "threads: $threads"
close $channel
