#!/usr/bin/env tclsh
# Cell-list audit of a gate netlist: instances outside the approved list, and the SLVT share
#
# tclsh checks/cell_audit.tcl [-top MODULE] [-block NAME].. [-max_slvt_pct 35] NETLIST ALLOWED_LIST
#
# A -block is a hardened partition that its own audit covers.

proc fail {message} {
    puts stderr "AUDIT ERROR: $message"
    puts "AUDIT FAIL"
    exit 1
}

set top ""
set blocks {}
set max_slvt_pct 35.0
set files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top { set argv [lassign $argv top] }
        -block { set argv [lassign $argv name]; lappend blocks $name }
        -max_slvt_pct { set argv [lassign $argv max_slvt_pct] }
        default {
            if {[string match -* $word]} {
                fail "unknown option $word"
            }
            lappend files $word
        }
    }
}
if {[llength $files] != 2} {
    fail "usage: cell_audit.tcl \[-top MODULE\] \[-block NAME\].. \[-max_slvt_pct N\] NETLIST ALLOWED_LIST"
}
lassign $files netlist_path allowed_path
foreach path $files {
    if {![file isfile $path] || ![file readable $path]} {
        fail "missing file $path"
    }
}

# Allowed cells
set allowed [dict create]
set channel [open $allowed_path r]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $line]} {
        close $channel
        fail "$allowed_path:$number: not a cell name: $line"
    }
    dict set allowed $line 1
}
close $channel
if {![dict size $allowed]} {
    fail "$allowed_path holds no cell"
}

# Netlist text
set channel [open $netlist_path r]
set text [read $channel]
close $channel
if {[string trim $text] eq ""} {
    fail "$netlist_path is empty"
}

# Escaped identifiers can hold any character, so swap them for plain tokens first
set pieces {}
set from 0
set escaped 0
foreach range [regexp -all -inline -indices {\\[^\s]+} $text] {
    lassign $range first last
    lappend pieces [string range $text $from [expr {$first - 1}]] "escaped_name_[incr escaped]"
    set from [expr {$last + 1}]
}
lappend pieces [string range $text $from end]
set text [join $pieces ""]

# Comments and attributes, keeping the line count
foreach pattern {{/\*.*?\*/} {\(\*.*?\*\)}} {
    set pieces {}
    set from 0
    foreach range [regexp -all -inline -indices $pattern $text] {
        lassign $range first last
        set inner [string range $text $first $last]
        lappend pieces [string range $text $from [expr {$first - 1}]] [string repeat \n [regexp -all \n $inner]]
        set from [expr {$last + 1}]
    }
    lappend pieces [string range $text $from end]
    set text [join $pieces ""]
}
regsub -all -line {//.*$} $text "" text
regsub -all -line {^\s*`(timescale|default_nettype|celldefine|endcelldefine)\M.*$} $text "" text
regsub -all {\mendmodule\M} $text "endmodule;" text

# Statements
set modules [dict create]
set current ""
set line 1
foreach statement [split $text ";"] {
    set start $line
    incr line [regexp -all \n $statement]
    set body [string trim $statement]
    if {$body eq ""} {
        continue
    }
    incr start [regexp -all \n [string range $statement 0 [expr {[string first [string index $body 0] $statement] - 1}]]]
    set flat [regsub -all {\s+} $body " "]

    if {[regexp {^module ([A-Za-z_][\w$]*)( ?\(.*\))?$} $flat -> name]} {
        if {$current ne ""} {
            fail "$netlist_path:$start: module $name inside module $current"
        }
        if {[dict exists $modules $name]} {
            fail "$netlist_path:$start: module $name defined twice"
        }
        set current $name
        dict set modules $name {}
        continue
    }
    if {$current eq ""} {
        fail "$netlist_path:$start: statement outside a module: [string range $flat 0 80]"
    }
    if {$flat eq "endmodule"} {
        set current ""
        continue
    }
    if {[regexp {^(input|output|inout|wire|tri|supply0|supply1)( |\[)} $flat]} {
        continue
    }
    if {[regexp {^assign [^=]+=.+$} $flat]} {
        continue
    }
    if {[regexp {^([A-Za-z_][\w$]*) (#\(.*\) )?([A-Za-z_][\w$]*(\[\d+\])?) ?\((.*)\)$} $flat -> cell params instance index pins]} {
        if {$cell in {module input output inout wire assign reg always initial}} {
            fail "$netlist_path:$start: unparsed statement: [string range $flat 0 80]"
        }
        set cells [dict get $modules $current]
        dict incr cells $cell
        dict set modules $current $cells
        continue
    }
    fail "$netlist_path:$start: unparsed statement: [string range $flat 0 80]"
}
if {$current ne ""} {
    fail "$netlist_path: module $current has no endmodule"
}
if {![dict size $modules]} {
    fail "$netlist_path holds no module"
}

# Top module: the one that no other instantiates, unless named
set instantiated {}
dict for {name cells} $modules {
    lappend instantiated {*}[dict keys $cells]
}
if {$top eq ""} {
    set candidates {}
    foreach name [dict keys $modules] {
        if {$name ni $instantiated} {
            lappend candidates $name
        }
    }
    if {[llength $candidates] != 1} {
        fail "$netlist_path: cannot tell the top among {$candidates}; give -top"
    }
    set top [lindex $candidates 0]
} elseif {![dict exists $modules $top]} {
    fail "$netlist_path: no module $top"
}

# Leaf cells under the top, through every level of the file's own modules
proc leaf_counts {module depth} {
    global modules
    if {$depth > 64} {
        fail "module hierarchy deeper than 64 levels at $module"
    }
    set counts [dict create]
    dict for {cell count} [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            dict for {leaf inner} [leaf_counts $cell [expr {$depth + 1}]] {
                dict incr counts $leaf [expr {$count * $inner}]
            }
        } else {
            dict incr counts $cell $count
        }
    }
    return $counts
}
set counts [leaf_counts $top 0]

# Audit
set outside 0
set outside_cells {}
set block_count 0
set standard 0
set slvt 0
set physical 0
set macro 0
set buffers 0
dict for {cell count} $counts {
    if {$cell in $blocks} {
        incr block_count $count
        continue
    }
    if {![dict exists $allowed $cell]} {
        incr outside $count
        lappend outside_cells "$cell $count"
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical $count
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> tag]} {
        incr standard $count
        if {[regexp {^(BUF|HB|TIEHI|TIELO)} $cell]} {
            incr buffers $count
        }
        if {$tag eq "SL"} {
            incr slvt $count
        }
    } else {
        incr macro $count
    }
}
set slvt_pct [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]

puts "netlist          $netlist_path (top $top)"
puts "standard cells   $standard"
puts "  buffers, ties  $buffers"
puts "physical cells   $physical"
puts "macros, others   $macro"
puts "hardened blocks  $block_count"
puts "outside the list $outside"
foreach entry [lsort $outside_cells] {
    puts "  outside: $entry"
}
puts [format "SLVT share       %.2f%% (%d of %d, at most %s%%)" $slvt_pct $slvt $standard $max_slvt_pct]

if {$standard == 0} {
    fail "no standard cell found under $top"
}
if {$outside > 0 || $slvt_pct > $max_slvt_pct} {
    puts "AUDIT FAIL"
    exit 1
}
puts "AUDIT PASS"
