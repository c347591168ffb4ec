# Top clock tree: clk from the north edge to the matchers and the strips,
# ring_clk in the north strip, then setup and hold repair at SS and FF
source [file join [file dirname [info script]] setup.tcl]

set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $build_dir/3_place.odb
read_constraints $sdc_file
set_wire_values
restrict_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Matcher insertion delay
# The tree builder balances each matcher's clk pin against the top's
# registers by the clock tree delay of the matcher's timing model, a table
# over the slew at the pin. A model written from an ideal clock states none,
# and a top balanced to it would clock the matchers' registers 200 to 450 ps
# after its own, so the stage stops.
proc model_insertion_delay {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "$lib has no clk pin"
  }
  set end [string first {pin("} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {![regexp {max_clock_tree_path;[^\}]*?cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"} $clock_pin -> template values]} {
    error "$lib states no clock tree delay at clk"
  }
  set delays [split $values ,]
  if {[llength $delays] == 1} {
    return [list 0 [lindex $delays 0]]
  }
  if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
    error "$lib has no index for $template"
  }
  set table {}
  foreach slew [split $index ,] delay $delays {
    lappend table $slew $delay
  }
  return $table
}
foreach corner $corners {
  set lib [string map [list CORNER $corner] [lindex $block_libs 0]]
  set table [model_insertion_delay $lib]
  set delays [dict values $table]
  if {[tcl::mathfunc::max {*}$delays] <= 0} {
    error "the matcher model $lib has no clock tree: write it from a matcher with its clock tree built"
  }
  puts [format "clock: matcher insertion delay %.1f to %.1f ps at %s" [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $corner]
  dict set insertion $corner $table
}

# Tree of LVT buffers for both clocks. The clock enters at the middle of the
# north edge, and the matchers cover the core but for the channels and
# strips, so the trunk runs down the centre channel, and the branches follow
# the row channel to the north-row matchers and the south strip to the
# south-row matchers and the top's logic. Every port has its own register,
# and sign-off holds those registers within 30 ps of the mean arrival.
#
# Only the root nets get the wider spacing. The gated branches of the
# collector's 48 entries run through the most crowded part of the strip.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -max_skew 30 -apply_ndr root_only
connect_supplies

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clock edge at a pin, early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  list $early $late
}

# Latency and skew at the top's registers of clk, and the latency at each
# matcher's clk pin with the model's insertion delay added
proc report_tree_balance {corners insertion} {
  set block [ord::get_db_block]
  set registers {}
  set matchers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend matchers [$inst getName]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [clock_root $inst] eq "clk"} {
      lappend registers [$inst getName]/CLK
    }
  }
  foreach corner $corners {
    set lates {}
    foreach pin $registers {
      lappend lates [list [lindex [clock_arrival $pin $corner] 1] $pin]
    }
    set lates [lsort -real -index 0 $lates]
    set low [lindex $lates 0 0]
    set high [lindex $lates end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $lates { lindex $entry 0 }]] / [llength $lates]}]
    puts [format "clock %s: %d top registers, late latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
      $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
    puts "clock $corner: earliest [lindex $lates 0 1], latest [lindex $lates end 1]"
    foreach name [lsort -dictionary $matchers] {
      lassign [clock_arrival $name/clk $corner] early late
      set slew [get_property [get_pins $name/clk] slew_max]
      set points [dict get $insertion $corner]
      set delay [lindex $points end]
      for {set index 2} {$index < [llength $points]} {incr index 2} {
        lassign [lrange $points $index-2 $index+1] slew_a delay_a slew_b delay_b
        if {$slew <= $slew_b} {
          set delay [expr {$delay_a + ($delay_b - $delay_a) * max(0.0, $slew - $slew_a) / ($slew_b - $slew_a)}]
          break
        }
      }
      set inside [expr {$late + $delay}]
      puts [format "clock %s: %s/clk at %.1f to %.1f ps, registers at %.1f with the model, %+.1f from the top's mean" \
        $corner $name $early $late $inside [expr {$inside - $mean}]]
    }
  }
}
report_tree_balance $corners $insertion

# The tree stays as built, in size and in place. Left free, the repairs
# resized and moved its buffers, which spread the top's registers from 38
# to 84 ps at SS.
proc clock_network {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_network [$output getNet]]
      }
    }
  }
  return $found
}
set tree_cells {}
foreach clock {clk ring_clk} {
  lappend tree_cells {*}[clock_network [[[ord::get_db_block] findBTerm $clock] getNet]]
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
puts "clock: [llength $tree_cells] tree cells kept as built"

# Matcher scan outputs
# Each comes from the last flop of a chain deep inside the matcher, through
# 34 fF of the matcher's own wire, and the top's wire to the first repeater
# made the chains of the north row 30 ps late at their ports. A buffer at
# the pin takes that wire off them.
set buffered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {scan_out[0] scan_out[1]} {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {[$box yMin] - 1000}]]
    set name [$inst getName]_scan_out_[string index $pin end-1]
    set buffer [insert_buffer -net [get_name [get_nets -of_objects [get_pins [$inst getName]/$pin]]] \
      -buffer_cell BUFx6f_ASAP7_75t_R -location [list $x $y] -buffer_name ${name}_buffer -net_name ${name}_net]
    set_dont_touch $buffer
    incr buffered
  }
}
puts "scan: $buffered matcher scan outputs buffered at their pins"

# Setup at SS, then hold at SS and FF. Delay cells serve hold alone: as
# repeaters of setup repair they put 600 ps on a bus to a north-row
# matcher. Hold keeps 10 ps in hand for what routing adds.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
check_placement

estimate_parasitics -placement
check_macros
check_supplies
check_constrained
report_corner_timing 4_cts $corners
report_tree_balance $corners $insertion
save_stage 4_cts 1
