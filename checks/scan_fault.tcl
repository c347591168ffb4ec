# Plants one scan chain fault in a copy of a placed netlist, for the check's self-test
#   tclsh checks/scan_fault.tcl NETLIST COPY constant|open|skip INDEX

if {[llength $argv] != 4} {
  puts stderr "usage: scan_fault.tcl NETLIST COPY constant|open|skip INDEX"
  exit 2
}
lassign $argv netlist copy kind index

set file [open $netlist]
set text [read $file]
close $file

# The INDEX-th scan flop in netlist order. A skip takes the first from there
# whose QN drives the next SI pin without a buffer between.
set flops [regexp -all -inline -indices {(?w)^\s*SDF\w+\s+(?:\\\S+|\w+)\s*\([^;]*;} $text]
set found 0
for {} {$index < [llength $flops]} {incr index} {
  lassign [lindex $flops $index] first last
  set instance [string range $text $first $last]
  if {![regexp {\.SI\(([^()]*)\)} $instance -> scan_input] || ![regexp {\.QN\(([^()]*)\)} $instance -> output]} {
    puts stderr "scan fault: no SI or QN in\n$instance"
    exit 1
  }
  regexp {^\s*\S+\s+(\S+)} $instance -> name
  set pattern ".SI($output)"
  if {$kind ne "skip" || [regexp -all -- "***=$pattern" $text] == 1} {
    set found 1
    break
  }
}
if {!$found} {
  puts stderr "scan fault: no scan flop to take from [lindex $argv 3] on in $netlist ([llength $flops] scan flops)"
  exit 1
}

switch -- $kind {
  constant {
    # SI tied high
    set changed [string map [list ".SI($scan_input)" ".SI(1'b1)"] $instance]
    set text [string replace $text $first $last $changed]
    puts "scan fault: SI of $name tied to 1'b1 (was [string trim $scan_input])"
  }
  open {
    # SI unconnected
    set changed [string map [list ".SI($scan_input)" ".SI()"] $instance]
    set text [string replace $text $first $last $changed]
    puts "scan fault: SI of $name left open (was [string trim $scan_input])"
  }
  skip {
    # the next flop takes this flop's SI net
    set text [string map [list $pattern ".SI($scan_input)"] $text]
    puts "scan fault: chain bypasses $name ([string trim $scan_input] goes on to the next flop)"
  }
  default {
    puts stderr "scan fault: unknown kind $kind"
    exit 2
  }
}

set file [open $copy w]
puts -nonewline $file $text
close $file
