# Traces the scan chains of a placed netlist into plusargs for the shift bench
#   tclsh checks/scan_chains.tcl NETLIST CHAINS PLUSARGS [BLOCK_PLUSARGS]

if {[llength $argv] < 3} {
  puts stderr "usage: scan_chains.tcl NETLIST CHAINS PLUSARGS \[BLOCK_PLUSARGS\]"
  exit 2
}
lassign $argv netlist chain_count plusargs block_plusargs

# Chains of the hardened block
set block_length {}
set block_inverted {}
if {$block_plusargs ne ""} {
  set file [open $block_plusargs]
  foreach line [split [read $file] \n] {
    if {[regexp {^\+scan_length(\d+)=(\d+)$} $line -> chain value]} {
      dict set block_length $chain $value
    } elseif {[regexp {^\+scan_inverted(\d+)=([01])$} $line -> chain value]} {
      dict set block_inverted $chain $value
    }
  }
  close $file
  if {[dict size $block_length] == 0} {
    puts stderr "scan: no chain lengths in $block_plusargs"
    exit 1
  }
}

# Instances and their pin nets
set file [open $netlist]
set text [read $file]
close $file
set modules [regexp -all {(?n)^\s*module\s} $text]
if {$modules != 1} {
  puts stderr "scan: $netlist holds $modules modules, expected one"
  exit 1
}

proc net_name {text} {
  string trim $text
}

set type [dict create]
set pins [dict create]
set driver [dict create]
set scan_flops {}
set statements 0
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  if {$cell in {module input output inout wire}} {
    continue
  }
  incr statements
  dict set type $name $cell
  set connections [dict create]
  foreach {-> pin value} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $body] {
    set value [string trim $value]
    if {[string index $value 0] eq "\{"} {
      # concatenation, most significant bit first
      set bits [lreverse [lmap bit [split [string trim $value "\{\}"] ,] { net_name $bit }]]
      for {set index 0} {$index < [llength $bits]} {incr index} {
        dict set connections "$pin\[$index\]" [lindex $bits $index]
      }
    } else {
      dict set connections $pin [net_name $value]
    }
  }
  dict set pins $name $connections

  # Drivers of the nets that a chain can pass. A spare flop has no net on
  # its output.
  if {[regexp {^SDF} $cell]} {
    lappend scan_flops $name
    if {[dict exists $connections QN] && [dict get $connections QN] ne ""} {
      dict set driver [dict get $connections QN] [list $name QN]
    }
  } elseif {[regexp {^(BUF|HB|INV|CKINVDC|TIE|ICG)} $cell]} {
    foreach output {Y H L GCLK} {
      if {[dict exists $connections $output]} {
        dict set driver [dict get $connections $output] [list $name $output]
      }
    }
  } elseif {$block_plusargs ne ""} {
    dict for {pin net} $connections {
      if {[regexp {^scan_out\[(\d+)\]$} $pin]} {
        dict set driver $net [list $name $pin]
      }
    }
  }
}
if {$statements == 0} {
  puts stderr "scan: no instances read from $netlist"
  exit 1
}

# The port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  global driver type pins
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $driver $net]} {
      return $net
    }
    set source [lindex [dict get $driver $net] 0]
    set connections [dict get $pins $source]
    if {[regexp {^ICG} [dict get $type $source]]} {
      set net [dict get $connections CLK]
    } elseif {[dict exists $connections A]} {
      set net [dict get $connections A]
    } else {
      return $net
    }
  }
  return $net
}

# Walk each chain back from its output port
set visited [dict create]
set failures 0
set output [open $plusargs w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_out\[$chain\]"
  set length 0
  set inversions 0
  set top_flops 0
  set blocks {}
  set clocks {}
  set fault ""
  while {$net ne "scan_in\[$chain\]"} {
    if {[regexp {^scan_in\[\d+\]$} $net]} {
      set fault "reaches $net"
      break
    }
    if {![dict exists $driver $net]} {
      set fault "net $net has no buffer, inverter or scan flop driving it"
      break
    }
    lassign [dict get $driver $net] name pin
    set cell [dict get $type $name]
    set connections [dict get $pins $name]
    if {[regexp {^SDF} $cell]} {
      if {[dict exists $visited $name]} {
        set fault "passes $name a second time (already on chain [dict get $visited $name])"
        break
      }
      dict set visited $name $chain
      dict incr clocks [clock_port [dict get $connections CLK]]
      incr length
      incr top_flops
      incr inversions
      set net [dict get $connections SI]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [dict get $connections A]
    } elseif {[regexp {^(INV|CKINVDC)} $cell]} {
      incr inversions
      set net [dict get $connections A]
    } elseif {[regexp {^TIE} $cell]} {
      set fault "is driven by the constant $name"
      break
    } else {
      regexp {^scan_out\[(\d+)\]$} $pin -> block_chain
      if {![dict exists $block_length $block_chain] || ![dict exists $block_inverted $block_chain]} {
        set fault "passes $name chain $block_chain, whose length is not known"
        break
      }
      if {[dict exists $visited $name/$block_chain]} {
        set fault "passes $name chain $block_chain a second time"
        break
      }
      dict set visited $name/$block_chain $chain
      incr length [dict get $block_length $block_chain]
      incr inversions [dict get $block_inverted $block_chain]
      lappend blocks "$name/$block_chain"
      dict incr clocks [clock_port [dict get $connections clk]]
      set net [dict get $connections "scan_in\[$block_chain\]"]
    }
    if {$net eq ""} {
      set fault "ends on an unconnected pin of $name"
      break
    }
  }
  if {$fault eq "" && [dict size $clocks] != 1} {
    set fault "mixes clocks: $clocks"
  }
  if {$fault ne ""} {
    puts "scan: chain $chain $fault"
    incr failures
    continue
  }
  set inverted [expr {$inversions % 2}]
  puts $output "+scan_length$chain=$length"
  puts $output "+scan_inverted$chain=$inverted"
  puts "scan: chain $chain: $length flops ($top_flops here[expr {[llength $blocks] ? ", [join $blocks {, }]" : ""}]), [expr {$inverted ? "inverting" : "not inverting"}], on [dict keys $clocks]"
}
close $output

# Every scan flop on exactly one chain, but for the spares. A spare flop
# (spare_*) stays off the chains with its clock, data, scan input and scan
# enable tied low and its output open, until a metal change stitches it in.
proc tied_low {net} {
  global driver type
  if {$net eq "" || ![dict exists $driver $net]} {
    return 0
  }
  regexp {^TIELO} [dict get $type [lindex [dict get $driver $net] 0]]
}
set unchained {}
set spares {}
set bad_spares {}
foreach flop $scan_flops {
  if {[dict exists $visited $flop]} continue
  if {![regexp {^\\?spare_} $flop]} {
    lappend unchained $flop
    continue
  }
  set connections [dict get $pins $flop]
  set faults {}
  foreach pin {CLK D SE SI} {
    set net [expr {[dict exists $connections $pin] ? [dict get $connections $pin] : ""}]
    if {![tied_low $net]} {
      lappend faults "$pin [expr {$net eq "" ? "open" : "on $net"}], not tied low"
    }
  }
  if {[dict exists $connections QN] && [dict get $connections QN] ne ""} {
    lappend faults "QN drives [dict get $connections QN]"
  }
  if {[llength $faults]} {
    lappend bad_spares "$flop: [join $faults {, }]"
  } else {
    lappend spares $flop
  }
}
set chained [expr {[llength $scan_flops] - [llength $unchained] - [llength $spares] - [llength $bad_spares]}]
if {[llength $spares] + [llength $bad_spares]} {
  puts "scan: [llength $scan_flops] scan flops in the netlist, $chained on chains, [llength $spares] spare flops on no chain, tied low and open"
  foreach spare $spares {
    puts "  spare $spare"
  }
} else {
  puts "scan: [llength $scan_flops] scan flops in the netlist, $chained on chains"
}
if {[llength $bad_spares]} {
  puts "scan: [llength $bad_spares] spare flops on no chain and not tied low and open, such as:"
  puts [join [lrange $bad_spares 0 9] \n]
  incr failures
}
if {[llength $unchained]} {
  puts "scan: [llength $unchained] scan flops on no chain, such as:"
  puts [join [lrange $unchained 0 9] \n]
  incr failures
}
if {$failures} {
  file delete $plusargs
  exit 1
}
