#!/usr/bin/env tclsh
# Restricted ASAP7 Liberty: copies of the kit's NLDM libraries less the cells
# that the approved cell list leaves out
#
# tclsh flow/restricted_lib.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh restricted_lib.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform_dir out_dir
set kit_dir [file join $platform_dir lib NLDM]

# The list goes first, so that a run that stops leaves no list behind
file delete -force [file join $out_dir allowed_cells.txt]

set corners  {SS TT FF}
set flavours {RVT LVT SLVT}
set families {
    AO     211120 .lib.gz
    OA     211120 .lib.gz
    SIMPLE 211120 .lib.gz
    INVBUF 220122 .lib.gz
    SEQ    220123 .lib
}

# SRAMs stay as the kit gives them (typical view only)
set macros {fakeram_256x64 fakeram_256x128}

# Removal rules
# A drive strength of xp33, every 333 complex gate, and every SLVT storage
# cell (flop, latch, clock gate).
proc removal_reason {name flavour body} {
    set base [lindex [split $name _] 0]
    if {[string match *xp33 $base]} {
        return "xp33 drive strength"
    }
    if {[regexp {^(AO|OA|AOI|OAI)333} $base]} {
        return "333 complex gate"
    }
    if {$flavour eq "SLVT" && [regexp {(^|\n)\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell} $body]} {
        return "SLVT storage cell"
    }
    return ""
}

proc read_library {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set data [read $channel]
    close $channel
    return $data
}

# Offset just past the brace that closes the group opened at $open
proc group_end {data open} {
    set depth 0
    foreach pair [regexp -all -inline -indices -start $open {[{}]} $data] {
        set at [lindex $pair 0]
        if {[string index $data $at] eq "\{"} {
            incr depth
        } else {
            incr depth -1
            if {$depth == 0} {
                return [expr {$at + 1}]
            }
        }
    }
    error "group opened at offset $open is never closed"
}

proc filter_library {source target flavour} {
    set data [read_library $source]

    # Braces are counted plainly, so refuse a file that hides one in a string or comment
    set strings [regexp -all -inline {"[^"]*"} $data]
    if {[lsearch -regexp $strings {[{}]}] >= 0 || [regexp {/\*([^*]|\*+[^*/])*[{}]} $data]} {
        error "$source: a brace inside a string or comment; this filter can't split it safely"
    }

    set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $data]
    if {![llength $starts]} {
        error "$source: no cell groups found"
    }

    set kept {}
    set removed {}
    set pieces {}
    set from 0
    foreach {whole name_range} $starts {
        set start [lindex $whole 0]
        set open [lindex $whole 1]
        set name [string range $data {*}$name_range]
        set end [group_end $data $open]
        set reason [removal_reason $name $flavour [string range $data $start $end]]
        if {$reason eq ""} {
            lappend kept $name
            continue
        }
        lappend removed [list $name $reason]

        # Drop the group and the rest of its last line
        lappend pieces [string range $data $from [expr {$start - 1}]]
        set from $end
        if {[string index $data $from] eq "\n"} {
            incr from
        }
    }
    lappend pieces [string range $data $from end]

    if {[llength $kept]} {
        file mkdir [file dirname $target]
        set channel [open $target.tmp wb]
        puts -nonewline $channel [join $pieces ""]
        close $channel
        file rename -force $target.tmp $target
    }
    return [list $kept $removed]
}

# Build every corner
set allowed {}
set removed_lines {}
foreach corner $corners {
    set corner_cells {}
    file delete -force [file join $out_dir $corner]
    foreach flavour $flavours {
        foreach {family stamp suffix} $families {
            set name asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${stamp}
            set source [file join $kit_dir $name$suffix]
            if {![file readable $source]} {
                error "missing kit library $source"
            }
            set target [file join $out_dir $corner $name.lib]
            lassign [filter_library $source $target $flavour] kept removed
            lappend corner_cells {*}$kept
            foreach entry $removed {
                lappend removed_lines "$corner\t[lindex $entry 0]\t[lindex $entry 1]"
            }
            if {![llength $kept]} {
                lappend removed_lines "$corner\t$name\tno cell left, file not written"
            }
        }
    }
    foreach macro $macros {
        if {![file readable [file join $kit_dir $macro.lib]]} {
            error "missing SRAM library [file join $kit_dir $macro.lib]"
        }
    }
    set corner_cells [lsort -unique $corner_cells]
    if {$corner eq [lindex $corners 0]} {
        set allowed $corner_cells
    } elseif {$corner_cells ne $allowed} {
        error "corner $corner keeps another cell set than [lindex $corners 0]"
    }
    puts "restricted library $corner: [llength $corner_cells] cells"
}

# Physical cells (tap, fill, decap) have a LEF view and no Liberty
set physical {}
foreach {flavour tag} {RVT R LVT L SLVT SL} {
    set lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    if {![file readable $lef]} {
        error "missing kit LEF $lef"
    }
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && [removal_reason $name $flavour ""] eq ""} {
            lappend physical $name
        }
    }
}
if {![llength $physical]} {
    error "no tap, fill or decap cells found in the kit LEFs"
}

# Nothing barred may survive
foreach cell $allowed {
    regexp {_ASAP7_75t_([A-Z]+)$} $cell -> tag
    set flavour [dict get {R RVT L LVT SL SLVT} $tag]
    if {[removal_reason $cell $flavour ""] ne ""} {
        error "barred cell $cell survived"
    }
    if {$flavour eq "SLVT" && [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell]} {
        error "SLVT storage cell $cell survived"
    }
}

# Cell lists
set channel [open [file join $out_dir allowed_cells.txt] w]
puts $channel "# Cells of the restricted library, its physical cells, and the SRAM macros"
puts $channel [join [concat $allowed [lsort -unique $physical] $macros] \n]
close $channel

set channel [open [file join $out_dir removed_cells.txt] w]
puts $channel "# corner\tcell\treason"
puts $channel [join $removed_lines \n]
close $channel

# Cells that synthesis and repair must not choose, though the list allows them.
# The scan flops are swapped in by layout; DFFHQx4 and the falling-edge,
# set/reset and latch cells have no scan twin on the rising edge. Clock gates
# appear only where the RTL instantiates them, since synthesis infers none.
set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join {
    SDF*
    DFFHQx4_*
    DFFL*
    DFFASR*
    DHL*
    DLL*
} \n]
close $channel
