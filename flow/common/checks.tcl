# Checks that stop the flow: macro placement and supply connections

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Every macro is placed and fixed inside the core, on the manufacturing grid,
# in an orientation that its LEF allows, and overlaps no other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {($orient in {MY R180} && ![[$inst getMaster] getSymmetryY]) || ($orient in {MX R180} && ![[$inst getMaster] getSymmetryX])} {
      lappend faults "$name is in $orient, which its LEF does not allow"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement: [llength $faults] faults"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance is on VDD or VSS, and both nets form
# one connected grid with pins
proc check_supplies {{floorplan 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$open < 20} {
          puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {$floorplan} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin connected"
}

# Entries of a router violation or congestion report
proc count_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set handle [open $report]
  set count [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
  return $count
}
