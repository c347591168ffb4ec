# Plants one spare cell fault in a copy of a DEF, for the self-tests
# (FAULT_DEF, FAULT_KIND, FAULT_OUT and, at the top, FAULT_BLOCK_LEF)
#
#   cluster   the middle cluster of the numbering removed, cells and tie nets
#   half      the upper half of the numbering removed
#   hole      every cluster within 40 um of the logic cell nearest the
#             die's lower left corner removed, and the highest-numbered
#             clusters renamed into the gaps, so that the numbering stays
#             whole and only the reach is wrong
#   strip     every spare cell and tie net removed
#   untie     one input of a spare gate left open
#   foreign   that input tied to the first tie net of another cluster
#   overload  every input of the gate's cluster on one tie net
#   gate      the gate's output put on a net of its own
#   far       the gate moved 20 um away from its cluster
#   unplaced  the gate unplaced
#   misnamed  the gate renamed as a spare of another type
#   slvt      one spare flop swapped for its SLVT twin
#   rename    that flop renamed, so it is an unchained flop of the design
#   enable    its scan enable moved onto a chained flop's
#   output    its output put on a net of its own
#   hold      spares stacked in the first hold room until it is 40% full
#   halo      the gate moved into the halo above the first SRAM

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set kind $::env(FAULT_KIND)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
if {[info exists ::env(FAULT_BLOCK_LEF)] && $::env(FAULT_BLOCK_LEF) ne ""} {
  read_lef $::env(FAULT_BLOCK_LEF)
}
read_def $::env(FAULT_DEF)
set db [ord::get_db]
set block [ord::get_db_block]

proc fail {text} {
  puts "spare fault: $text"
  exit 1
}

# Spares in name order, and the first flop and first gate among them
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]]
if {![llength $spares]} {
  fail "no spare_* cell in $::env(FAULT_DEF)"
}
set flop ""
set gate ""
foreach inst $spares {
  set master [$inst getMaster]
  if {$flop eq "" && [regexp {^SDF} [$master getName]]} {
    set flop $inst
  }
  if {$gate eq "" && ![regexp {^SDF} [$master getName]] && [$master getType] eq "CORE"} {
    set gate $inst
  }
}
if {$flop eq "" || $gate eq ""} {
  fail "no spare flop or gate in $::env(FAULT_DEF)"
}

proc remove {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [string match spare_* [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net [dict values $nets] {
    odb::dbNet_destroy $net
  }
  return [dict size $nets]
}

# Spares are often FIXED, and odb moves only a placed cell
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
proc cluster_of {inst} {
  lindex [split [$inst getName] _] 1
}
proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  fail "no tied input on [$inst getName]"
}
set dbu [$block getDbUnitsPerMicron]
set clusters [lsort -unique [lmap inst $spares { cluster_of $inst }]]

switch -- $kind {
  cluster {
    if {[llength $clusters] < 3} {
      fail "[llength $clusters] clusters, too few to take one from the middle"
    }
    set cluster [lindex $clusters [expr {[llength $clusters] / 2}]]
    set members [lmap inst $spares { expr {[cluster_of $inst] eq $cluster ? $inst : [continue]} }]
    set count [llength $members]
    set nets [remove $members]
    puts "spare fault: cluster $cluster removed ($count cells, $nets tie nets)"
  }
  half {
    set upper [lrange $clusters [expr {[llength $clusters] / 2}] end]
    set members [lmap inst $spares { expr {[cluster_of $inst] in $upper ? $inst : [continue]} }]
    set count [llength $members]
    set nets [remove $members]
    puts "spare fault: clusters [lindex $upper 0] to [lindex $upper end] removed ($count cells, $nets tie nets)"
  }
  hole {
    set corner ""
    set best 1e18
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_TIELOW CORE_TIEHIGH}} continue
      if {[string match spare_* [$inst getName]]} continue
      set box [$inst getBBox]
      set sum [expr {[$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]}]
      if {$sum < $best} {
        set best $sum
        set corner $inst
      }
    }
    if {$corner eq ""} {
      fail "no logic cell"
    }
    set box [$corner getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set near {}
    foreach cluster $clusters {
      set members [lmap inst $spares { expr {[cluster_of $inst] eq $cluster ? $inst : [continue]} }]
      set sx 0.0
      set sy 0.0
      foreach inst $members {
        set b [$inst getBBox]
        set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2.0}]
        set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2.0}]
      }
      set n [llength $members]
      if {abs($sx / $n - $x) + abs($sy / $n - $y) <= 40 * $dbu} {
        lappend near $cluster
      }
    }
    if {![llength $near] || [llength $near] >= [llength $clusters]} {
      fail "[llength $near] of [llength $clusters] clusters within 40 um of [$corner getName]"
    }
    set count 0
    foreach cluster $near {
      set members [lmap inst $spares { expr {[cluster_of $inst] eq $cluster ? $inst : [continue]} }]
      incr count [llength $members]
      remove $members
    }
    # The highest remaining numbers fill the gaps, cells and tie nets alike
    set kept [lsearch -all -inline -not -regexp $clusters ^([join $near |])$]
    set gaps [lsort [lmap cluster $near { expr {[string compare $cluster [lindex $kept end]] < 0 ? $cluster : [continue]} }]]
    set movers [lrange [lsort -decreasing $kept] 0 [expr {[llength $gaps] - 1}]]
    foreach gap $gaps from $movers {
      if {[string compare $from $gap] < 0} break
      foreach inst [$block getInsts] {
        if {[string match spare_${from}_* [$inst getName]]} {
          $inst rename [string map [list spare_${from}_ spare_${gap}_] [$inst getName]]
        }
      }
      foreach net [$block getNets] {
        if {[string match spare_${from}_* [$net getName]]} {
          $net rename [string map [list spare_${from}_ spare_${gap}_] [$net getName]]
        }
      }
    }
    puts "spare fault: [llength $near] clusters within 40 um of [$corner getName] removed ($count cells: [join $near { }]), [llength $gaps] renamed into their numbers"
  }
  foreign {
    set iterm [first_input $gate]
    set other [lindex [lsearch -all -inline -not -exact $clusters [cluster_of $gate]] 0]
    set net [$block findNet spare_${other}_tie0]
    if {$other eq "" || $net eq "NULL"} {
      fail "no tie net spare_${other}_tie0 of another cluster"
    }
    set was [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
    puts "spare fault: input [[$iterm getMTerm] getName] of [$gate getName] moved from $was to [$net getName]"
  }
  overload {
    set cluster [cluster_of $gate]
    set target [$block findNet spare_${cluster}_tie0]
    if {$target eq "NULL"} {
      fail "no tie net spare_${cluster}_tie0"
    }
    set moved 0
    foreach inst $spares {
      if {[cluster_of $inst] ne $cluster} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && $net ne $target} {
          $iterm disconnect
          $iterm connect $target
          incr moved
        }
      }
    }
    puts "spare fault: $moved inputs of $cluster moved onto spare_${cluster}_tie0"
  }
  gate {
    set output ""
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      fail "no output on [$gate getName]"
    }
    $output connect [odb::dbNet_create $block planted_spare_output]
    puts "spare fault: output [[$output getMTerm] getName] of [$gate getName] drives the new net planted_spare_output"
  }
  far {
    lassign [$gate getLocation] x y
    set die [$block getDieArea]
    set step [expr {20 * $dbu * ($x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1)}]
    move $gate [expr {$x + $step}] $y
    puts "spare fault: [$gate getName] moved [expr {$step / $dbu}] um along x"
  }
  unplaced {
    $gate setPlacementStatus UNPLACED
    puts "spare fault: [$gate getName] unplaced"
  }
  misnamed {
    set type [expr {[string match BUFx2_* [[$gate getMaster] getName]] ? "invx1_r" : "bufx2_r"}]
    set old [$gate getName]
    set new spare_[cluster_of $gate]_${type}9
    $gate rename $new
    puts "spare fault: $old ([[$gate getMaster] getName]) renamed $new"
  }
  hold {
    set room ""
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set room [$blockage getBBox]
        break
      }
    }
    if {$room eq ""} {
      fail "no soft blockage to stand for a hold room"
    }
    set room_area [expr {double([$room getDX]) * [$room getDY]}]
    set used 0.0
    set moved 0
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [$room yMin]
    foreach inst $spares {
      if {$used > 0.4 * $room_area} break
      set master [$inst getMaster]
      set width [expr {min([$master getWidth], [$room getDX])}]
      move $inst [$room xMin] $y
      set used [expr {$used + double($width) * [$master getHeight]}]
      incr moved
      incr y $row
      if {$y + $row > [$room yMax]} {
        set y [$room yMin]
      }
    }
    puts "spare fault: $moved spares stacked in the soft blockage at [expr {[$room xMin] / double($dbu)}] [expr {[$room yMin] / double($dbu)}] um"
  }
  halo {
    set sram ""
    foreach inst [$block getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        set sram $inst
        break
      }
    }
    if {$sram eq ""} {
      fail "no SRAM"
    }
    set box [$sram getBBox]
    move $gate [expr {[$box xMin] + 2 * $dbu}] [expr {[$box yMax] + round(0.3 * $dbu)}]
    puts "spare fault: [$gate getName] moved 0.3 um above [$sram getName]"
  }
  untie {
    set iterm [first_input $gate]
    set net [[$iterm getNet] getName]
    $iterm disconnect
    puts "spare fault: input [[$iterm getMTerm] getName] of [$gate getName] left open (was on $net)"
  }
  slvt {
    set twin [regsub {_ASAP7_75t_(R|L)$} [[$flop getMaster] getName] _ASAP7_75t_SL]
    if {[$db findMaster $twin] eq "NULL" || ![$flop swapMaster [$db findMaster $twin]]} {
      fail "cannot swap [$flop getName] for $twin"
    }
    puts "spare fault: [$flop getName] swapped for $twin"
  }
  strip {
    set count [llength $spares]
    set nets [remove $spares]
    puts "spare fault: every spare removed ($count cells, $nets tie nets)"
  }
  rename {
    set old [$flop getName]
    set new [regsub {^spare_} $old unused_]
    $flop rename $new
    puts "spare fault: $old renamed $new"
  }
  enable {
    set target ""
    foreach inst [$block getInsts] {
      if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set target [[$inst findITerm SE] getNet]
        if {$target ne "NULL"} break
      }
    }
    if {$target eq "" || $target eq "NULL"} {
      fail "no chained flop with a scan enable net"
    }
    set pin [$flop findITerm SE]
    set was [expr {[$pin getNet] eq "NULL" ? "open" : [[$pin getNet] getName]}]
    $pin disconnect
    $pin connect $target
    puts "spare fault: SE of [$flop getName] moved from $was to [$target getName]"
  }
  output {
    set net [odb::dbNet_create $block planted_spare_output]
    [$flop findITerm QN] connect $net
    puts "spare fault: QN of [$flop getName] drives the new net planted_spare_output"
  }
  default {
    fail "unknown kind $kind"
  }
}

write_def $::env(FAULT_OUT)
