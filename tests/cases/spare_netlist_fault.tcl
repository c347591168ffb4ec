# Plants one spare flop fault in a copy of a netlist, for the scan trace's self-test
#   tclsh tests/cases/spare_netlist_fault.tcl NETLIST COPY rename|enable|output
#
#   rename  the first spare flop renamed, so it is an unchained flop of the design
#   enable  its scan enable moved onto the net of the first chained flop's
#   output  its output put on a net of its own

if {[llength $argv] != 3} {
  puts stderr "usage: spare_netlist_fault.tcl NETLIST COPY rename|enable|output"
  exit 2
}
lassign $argv netlist copy kind

set file [open $netlist]
set text [read $file]
close $file

set spare [lindex [regexp -all -inline -indices {(?w)^\s*SDF\w+\s+\\?spare_\S+\s*\([^;]*;} $text] 0]
if {$spare eq ""} {
  puts stderr "spare fault: no spare flop in $netlist"
  exit 1
}
lassign $spare first last
set instance [string range $text $first $last]
regexp {^\s*\S+\s+(\S+)} $instance -> name

switch -- $kind {
  rename {
    set new [regsub {^(\\?)spare_} $name {\1unused_}]
    set changed [regsub {^(\s*\S+\s+)\S+} $instance "\\1$new"]
    puts "spare fault: $name renamed $new"
  }
  enable {
    set enable ""
    foreach range [regexp -all -inline -indices {(?w)^\s*SDF\w+\s+(?:\\\S+|\w+)\s*\([^;]*;} $text] {
      set other [string range $text {*}$range]
      if {![regexp {^\s*\S+\s+\\?spare_} $other] && [regexp {\.SE\(([^()]+)\)} $other -> enable]} break
    }
    if {$enable eq "" || ![regexp {\.SE\(([^()]*)\)} $instance -> was]} {
      puts stderr "spare fault: no scan enable net to move $name onto"
      exit 1
    }
    set changed [string map [list ".SE($was)" ".SE($enable)"] $instance]
    puts "spare fault: SE of $name moved from [string trim $was] to [string trim $enable]"
  }
  output {
    if {[regexp {\.QN\(} $instance]} {
      puts stderr "spare fault: $name already has a QN connection"
      exit 1
    }
    set changed " wire planted_spare_output;\n[regsub {\)\s*;$} $instance {,
    .QN(planted_spare_output));}]"
    puts "spare fault: QN of $name drives the new net planted_spare_output"
  }
  default {
    puts stderr "spare fault: unknown kind $kind"
    exit 2
  }
}
if {$changed eq $instance} {
  puts stderr "spare fault: $kind changed nothing in $name"
  exit 1
}

set file [open $copy w]
puts -nonewline $file [string replace $text $first $last $changed]
close $file
