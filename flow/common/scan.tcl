# Scan flop swap and scan chain stitching for both levels

# Plain flops become scan flops of the same drive and threshold voltage.
# The scan flops have only QN, so a plain flop with Q gets an inverter on its
# D input to keep its output. A scan chain through QN to SI inverts at every
# stage, which the shift test expects.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set inverted 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverting drive vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDF* $master]} {
        lappend refused "[$inst getName] ($master)"
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($master)"
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    if {$inverting eq "N"} {
      [$flop findITerm D] connect $data
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inverter]
      set inverted_data [odb::dbNet_create $block ${name}_scan_d]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $inverted_data
      [$flop findITerm D] connect $inverted_data
      incr inverted
    }
    incr swapped
  }
  if {[llength $refused]} {
    puts [join [lrange $refused 0 19] \n]
    error "[llength $refused] registers have no scan flop"
  }
  puts "scan: $swapped flops swapped, $inverted of them with an inverter on D"
}

# The port that clocks a register, traced back through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A buffer chain that starts at a tie cell
proc is_constant_driver {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

# Scan flops of one clock port
proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops by x into equal parts, west to east. Within a part the
# flops fall into clusters split by empty stretches over 20 um high, such as
# the top's north and south strips, taken north to south so that a chain
# crosses between them once and ends near the south edge where its ports
# are. A cluster is walked in vertical bands, up the first and down the next.
proc chains_by_location {flops parts {band_width 10.0} {gap 20.0}} {
  set placed [lmap flop $flops { list {*}[centre $flop] $flop }]
  set placed [lsort -real -index 0 $placed]
  set total [llength $placed]
  set chains {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set clusters {}
    set cluster {}
    set previous ""
    foreach member [lsort -real -decreasing -index 1 [lrange $placed $first $last]] {
      if {$previous ne "" && $previous - [lindex $member 1] > $gap} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $member
      set previous [lindex $member 1]
    }
    lappend clusters $cluster
    set ordered {}
    foreach cluster $clusters {
      lappend ordered {*}[serpentine $cluster $band_width]
    }
    lappend chains $ordered
  }
  return $chains
}

# Flops of one cluster in vertical bands of even number, west to east
proc serpentine {members band_width} {
  set members [lsort -real -index 0 $members]
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  set bands [expr {max(2, 2 * int(ceil(($east - $west) / $band_width / 2.0)))}]
  set width [expr {max(1e-3, ($east - $west) / $bands)}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set column {}
    foreach member $members {
      if {min($bands - 1, int(([lindex $member 0] - $west) / $width)) == $band} {
        lappend column $member
      }
    }
    set column [lsort -real -index 1 $column]
    if {$band % 2} {
      set column [lreverse $column]
    }
    lappend ordered {*}[lmap member $column { lindex $member 2 }]
  }
  return $ordered
}

# A chain never ends on the first stage of a synchronizer, whose output may
# be metastable after capture: such a flop moves up the chain
proc keep_synchronizers_inside {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $chain $last] getName]]} {
    set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
    incr last -1
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "scan chain ends on synchronizer stage [[lindex $chain end] getName]"
  }
  return $chain
}

# A cell whose outputs drive nothing goes, and so do the cells that fed only it
proc remove_if_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach net [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"} }] {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unloaded [$iterm getInst]
      }
    }
  }
}

# Connects scan_in, the chain's flops in order and scan_out. The constant
# that drove scan_out in the netlist goes, and a buffer beside the last flop
# drives the port.
proc stitch_chain {scan_in scan_out chain} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan_q]
      $output connect $net
    }
  }
  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]] && ![is_constant_driver $driver]} {
      error "$scan_out is driven by [$driver getName], which is no constant"
    }
    $iterm disconnect
    remove_if_unloaded $driver
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::hold_buffer] [string map {[ _ ] {}} $scan_out]_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: $scan_in to $scan_out through [llength $chain] flops"
}
