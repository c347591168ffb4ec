# Flat timing of tme_top with its matchers, one mode and corner a session

set root [file normalize [file join [file dirname [info script]] ..]]

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input: $what $path"
  }
}

proc number {text pattern what} {
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    fail "can't parse $what from:\n$text"
  }
  return $value
}

# Summary of the four sessions
# A session writes its result line last, so a missing line is a session
# that stopped early.
if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) eq "summary"} {
  set out [setting FLAT_OUT]
  set lines {}
  set verdict PASS
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set file $out/${mode}_$corner/result.txt
      require_file $file "result of $mode at $corner"
      set handle [open $file]
      set line [string trim [read $handle]]
      close $handle
      if {![regexp "^$mode $corner .* status=(PASS|FAIL|PARTIAL)$" $line -> status]} {
        fail "can't parse $file: $line"
      }
      if {$status eq "PARTIAL" && $verdict eq "PASS"} {
        set verdict PARTIAL
      } elseif {$status eq "FAIL"} {
        set verdict FAIL
      }
      lappend lines $line
    }
  }
  set handle [open $out/summary.txt w]
  puts $handle "# flat timing of tme_top with every matcher, times in ps"
  puts $handle [join $lines \n]
  puts $handle "flat timing: $verdict"
  close $handle
  puts [join $lines \n]
  puts "flat timing: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Model against flat, pin by pin
# Each matcher pin's slack in the model view may exceed its flat slack by
# at most FLAT_MODEL_BOUND ps, at SS and FF, for setup and hold. A pin that
# has a slack in one view only fails too.
proc read_boundary {file} {
  require_file $file "matcher pin table"
  set handle [open $file]
  set table [dict create]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    lassign $fields name direction setup hold
    if {[llength $fields] != 4 || $direction ni {input output}} {
      fail "can't parse $file: $line"
    }
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} {
        fail "can't parse $file: $line"
      }
    }
    if {[dict exists $table $name]} {
      fail "$file lists $name twice"
    }
    dict set table $name [list $direction $setup $hold]
  }
  close $handle
  if {![dict size $table]} {
    fail "$file lists no pin"
  }
  return $table
}

if {[info exists ::env(FLAT_ROLE)] && $::env(FLAT_ROLE) eq "compare"} {
  set flat_out [setting FLAT_OUT]
  set model_out [setting FLAT_MODEL_OUT]
  set report [setting FLAT_COMPARE_REPORT]
  set bound [setting FLAT_MODEL_BOUND]
  if {![string is double -strict $bound]} {
    fail "FLAT_MODEL_BOUND is not a number: $bound"
  }
  set lines {}
  set details {}
  set verdict PASS
  foreach corner {SS FF} {
    set flat [read_boundary $flat_out/func_$corner/boundary.tsv]
    set model [read_boundary $model_out/func_$corner/boundary.tsv]
    set only_flat [lmap name [dict keys $flat] { expr {[dict exists $model $name] ? [continue] : $name} }]
    set only_model [lmap name [dict keys $model] { expr {[dict exists $flat $name] ? [continue] : $name} }]
    if {[llength $only_flat] || [llength $only_model]} {
      fail "at $corner the views list different pins: flat only [lrange $only_flat 0 4], model only [lrange $only_model 0 4]"
    }
    foreach {check index} {setup 1 hold 2} {
      set pairs {}
      set unmatched {}
      set over {}
      set untimed 0
      dict for {name entry} $flat {
        set flat_slack [lindex $entry $index]
        set model_slack [lindex [dict get $model $name] $index]
        if {$flat_slack eq "none" && $model_slack eq "none"} {
          incr untimed
          continue
        } elseif {$flat_slack eq "none" || $model_slack eq "none"} {
          lappend unmatched "$name (flat $flat_slack, model $model_slack)"
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        lappend pairs [list $name [lindex $entry 0] $flat_slack $model_slack $difference]
        if {$difference > $bound} {
          lappend over $name
        }
      }
      if {![llength $pairs]} {
        fail "no pin timed in both views at $corner for $check"
      }
      set differences [lmap pair $pairs { lindex $pair 4 }]
      set low [tcl::mathfunc::min {*}$differences]
      set high [tcl::mathfunc::max {*}$differences]
      set status [expr {[llength $over] || [llength $unmatched] ? "FAIL" : "PASS"}]
      if {$status eq "FAIL"} {
        set verdict FAIL
      }
      lappend lines [format "%s %s pins=%d untimed=%d model_minus_flat=%.1f/%.1f bound=%s over=%d unmatched=%d status=%s" \
        $corner $check [llength $pairs] $untimed $low $high $bound [llength $over] [llength $unmatched] $status]
      lappend details "" "$corner $check, the ten pins of least flat slack" \
        [format "%-34s %-7s %9s %9s %9s" pin side flat model difference]
      foreach pair [lrange [lsort -real -index 2 $pairs] 0 9] {
        lassign $pair name direction flat_slack model_slack difference
        lappend details [format "%-34s %-7s %9.1f %9.1f %+9.1f" $name $direction $flat_slack $model_slack $difference]
      }
      lappend details "$corner $check, the ten pins where the model is most optimistic" \
        [format "%-34s %-7s %9s %9s %9s" pin side flat model difference]
      foreach pair [lrange [lsort -real -decreasing -index 4 $pairs] 0 9] {
        lassign $pair name direction flat_slack model_slack difference
        lappend details [format "%-34s %-7s %9.1f %9.1f %+9.1f" $name $direction $flat_slack $model_slack $difference]
      }
      foreach name [lrange $over 0 19] {
        lappend details "over the bound: $name"
      }
      foreach text [lrange $unmatched 0 19] {
        lappend details "timed in one view only: $text"
      }
    }
  }
  set handle [open $report w]
  puts $handle "# matcher pins, model view against flat view, mode func, slack in ps"
  puts $handle [join $lines \n]
  puts $handle "model against flat: $verdict"
  puts $handle [join $details \n]
  close $handle
  puts [join $lines \n]
  puts "model against flat: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set matcher_count [setting FLAT_MATCHERS]
set lib_dir [setting LAYOUT_LIB_DIR]
set sdc_file $root/constraints/tme_top.$mode.sdc
set matcher_sdc $root/constraints/tme_matcher.$mode.sdc

# FLAT_VIEW=model times the top as sign-off does, with each matcher as its
# timing model, on the same top SPEF, for the comparison with flat timing
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "flat"}]
if {$view eq "flat"} {
  set matcher_netlist [setting FLAT_MATCHER_NETLIST]
  set matcher_spef [setting FLAT_MATCHER_SPEF]
  set level_files [list $matcher_netlist "matcher netlist" $matcher_spef "matcher parasitics"]
} elseif {$view eq "model"} {
  set matcher_lib [setting FLAT_MATCHER_LIB]
  set level_files [list [string map [list CORNER $corner] $matcher_lib] "matcher timing model"]
} else {
  fail "view $view is not flat or model"
}

# Inputs
# FLAT_TOP_SPEF=none times the top's wires as ideal. That serves only
# while the top is unrouted, and every result line then says PARTIAL.
set partial [expr {$top_spef eq "none"}]
foreach {path what} [list $top_netlist "top netlist" {*}$level_files \
    $sdc_file "top constraints" $matcher_sdc "matcher constraints"] {
  require_file $path $what
}
if {!$partial} {
  require_file $top_spef "top parasitics"
}
if {$corner ni {SS FF}} {
  fail "corner $corner is not SS or FF"
}
file mkdir $out
file delete $out/result.txt
source $root/flow/common/libraries.tcl
source $root/flow/common/constraints.tcl

proc rss {} {
  set handle [open /proc/self/status]
  regexp {VmRSS:\s+(\d+)} [read $handle] -> kilobytes
  close $handle
  return "[expr {$kilobytes / 1024}] MB"
}
set started [clock seconds]
proc progress {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::started}] s, [rss]"
}

# Netlists
# Fillers and decaps have no Liberty view and no pins. They are left out of
# a copy of each netlist, so that linking can refuse every other unknown cell.
proc strip_physical {from to} {
  set input [open $from]
  set output [open $to w]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(FILLER|DECAP|TAPCELL)\S*\s+\S+\s*\(\);\s*$} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}
file mkdir $out/netlist
set netlists [list tme_top $top_netlist]
if {$view eq "flat"} {
  lappend netlists tme_matcher $matcher_netlist
}
foreach {level netlist} $netlists {
  set copy $out/netlist/$level.v
  puts "flat timing: $level, [strip_physical $netlist $copy] physical-only cells left out"
  read_verilog $copy
}
read_timing $corner [expr {$view eq "model" ? [list $matcher_lib] : {}}]
# Without LEF, the router's link gives 0 for a cell that no Liberty holds,
# where OpenSTA stops with an error. Either fails here.
if {[catch {link_design -no_black_boxes tme_top} linked]} {
  fail "link: $linked"
} elseif {$linked eq "0"} {
  fail "link: a cell is in no Liberty file and no netlist"
}
file delete -force $out/netlist

# Matchers, linked as netlists
set matchers [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == tme_matcher" *] { get_full_name $cell }]]
set expected {}
for {set index 0} {$index < $matcher_count} {incr index} {
  lappend expected u_matcher_$index
}
if {$matchers ne $expected} {
  fail "the top holds matchers {$matchers}, expected {$expected}"
}
foreach matcher $matchers {
  set hierarchical [get_property [get_cells $matcher] is_hierarchical]
  if {$view eq "flat" && !$hierarchical} {
    fail "$matcher is linked as a cell, not as the matcher's netlist"
  } elseif {$view eq "model" && $hierarchical} {
    fail "$matcher is linked as a netlist, not as the matcher's timing model"
  }
}
progress "linked [llength [get_cells -hierarchical *]] instances"

# SPEF reading
# Units of one SPEF and those of its nets whose connections match the
# pattern, each as {name conn caps resistors}
proc spef_units {text} {
  set scale {}
  foreach {key unit} {C_UNIT {FF 1e-15 PF 1e-12 NF 1e-9 UF 1e-6 F 1} R_UNIT {OHM 1 KOHM 1e3 MOHM 1e6}} {
    if {![regexp -line "^\\*$key\\s+(\\S+)\\s+(\\S+)" $text -> value name] || ![dict exists $unit [string toupper $name]]} {
      fail "SPEF without a readable *$key"
    }
    dict set scale $key [expr {$value * [dict get $unit [string toupper $name]]}]
  }
  dict set scale lines [regexp -all -inline -line {^\*[TCRL]_UNIT .*$} $text]
  return $scale
}

proc spef_read {file pattern} {
  set handle [open $file]
  set header ""
  set map [dict create]
  set nets {}
  set section header
  set keep 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    # Escaped names keep their backslashes
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- $line {
      "\\*NAME_MAP" { set section map; continue }
      "\\*PORTS" - "\\*POWER_NETS" - "\\*GROUND_NETS" { set section other; continue }
      "\\*D_NET *" {
        set section net
        set name [spef_name $map [lindex $fields 1]]
        set keep 1
        set conn {}
        set caps {}
        set resistors {}
        set part conn
        continue
      }
      "\\*R_NET *" - "\\*RI_NET *" - "\\*D_PNET *" - "\\*R_PNET *" {
        fail "$file: unsupported net section [lindex $fields 0]"
      }
    }
    switch -- $section {
      header { append header $line \n }
      map { dict set map [lindex $fields 0] [lindex $fields 1] }
      net {
        if {!$keep} continue
        switch -glob -- $line {
          "\\*CONN" { set part conn }
          "\\*CAP" {
            set part caps
            set keep [regexp $pattern [join [lmap entry $conn { join $entry }] \n]]
          }
          "\\*RES" { set part resistors }
          "\\*INDUC*" { fail "$file: inductance in net $name" }
          "\\*END" {
            lappend nets [list $name $conn $caps $resistors]
            set keep 0
          }
          "\\**" {
            if {$part ne "conn"} {
              fail "$file: unexpected line in net $name: $line"
            }
            if {[lindex $fields 0] in {*P *I}} {
              lappend conn [list [lindex $fields 0] [spef_name $map [lindex $fields 1]] [lindex $fields 2]]
            }
          }
          default {
            if {$part eq "caps"} {
              lappend caps [lmap token [lrange $fields 1 end-1] { spef_name $map $token }] [lindex $fields end]
            } elseif {$part eq "resistors"} {
              lappend resistors [lmap token [lrange $fields 1 end-1] { spef_name $map $token }] [lindex $fields end]
            }
          }
        }
      }
    }
  }
  close $handle
  return [list [spef_units $header] $nets]
}

# A name of the map, with a pin or node index after the delimiter
proc spef_name {map token} {
  set rest ""
  set colon [string first : $token]
  if {$colon > 0} {
    set rest [string range $token $colon end]
    set token [string range $token 0 $colon-1]
  }
  if {[string index $token 0] eq "*" && [dict exists $map $token]} {
    set token [dict get $map $token]
  }
  return $token$rest
}

# Boundary nets
# The timer keeps each level's part of a net apart: a top net that runs
# into a matcher gets the top's wires only, and the wire from the matcher's
# pin to its first cell is dropped, with the same on the way out. Each such
# net is therefore joined here from the top's SPEF and the matcher's, at the
# matcher's pin, and read last under the top's net name, so that the whole
# net takes the place of both parts. Coupling capacitance is grounded, as
# read_spef does by default.
proc join_boundary {top_file matcher_file boundary_file matchers} {
  lassign [spef_read $matcher_file {(?n)^\*P }] matcher_units matcher_nets
  set ports [dict create]
  foreach net $matcher_nets {
    lassign $net name conn
    foreach entry $conn {
      if {[lindex $entry 0] eq "*P"} {
        dict set ports [lindex $entry 1] $net
      }
    }
  }
  unset matcher_nets
  lassign [spef_read $top_file "(?n)^\\*I ([join $matchers |]):"] top_units top_nets
  set cap_scale [expr {[dict get $matcher_units C_UNIT] / [dict get $top_units C_UNIT]}]
  set res_scale [expr {[dict get $matcher_units R_UNIT] / [dict get $top_units R_UNIT]}]
  set pattern "^([join $matchers |]):(.+)\$"

  set handle [open $boundary_file w]
  puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tme_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing\"\n*VERSION \"1\""
  puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $handle "[join [dict get $top_units lines] \n]\n"
  set joined 0
  foreach net $top_nets {
    lassign $net top_name top_conn top_caps top_resistors
    set pieces {}
    set conn {}
    foreach entry $top_conn {
      lassign $entry kind pin direction
      if {$kind eq "*I" && [regexp $pattern $pin -> matcher port]} {
        if {[dict exists $ports $port]} {
          lappend pieces $matcher $port
          continue
        }
        # An extractor may write no net for a pin that nothing inside
        # reads, and the top's part is then the whole net
        if {[inner_leaves $matcher/$port]} {
          fail "$top_file: net $top_name reaches $pin, which the matcher's SPEF has no net for"
        }
        incr ::unread_joints
        lappend conn "$kind $pin $direction"
      } else {
        lappend conn "$kind $pin $direction"
      }
    }
    if {![llength $pieces]} continue
    incr joined

    set name $top_name
    set nodes [dict create]
    foreach {matcher port} $pieces {
      dict set nodes $matcher:$port "$name:[expr {([dict size $nodes] + 1) * 1000000 + 999999}]"
    }
    set caps {}
    set resistors {}
    set total 0.0
    foreach {tokens value} $top_caps {
      set node [lindex $tokens 0]
      if {[dict exists $nodes $node]} {
        set node [dict get $nodes $node]
      } elseif {[string first $top_name: $node] == 0} {
        set node $name[string range $node [string length $top_name] end]
      }
      lappend caps "$node $value"
      set total [expr {$total + $value}]
    }
    foreach {tokens value} $top_resistors {
      set ends {}
      foreach node $tokens {
        if {[dict exists $nodes $node]} {
          set node [dict get $nodes $node]
        } elseif {[string first $top_name: $node] == 0} {
          set node $name[string range $node [string length $top_name] end]
        }
        lappend ends $node
      }
      lappend resistors "[join $ends] $value"
    }

    # The matcher's part, its node indices moved out of the top's range
    set piece 0
    foreach {matcher port} $pieces {
      incr piece
      set joint [dict get $nodes $matcher:$port]
      lassign [dict get $ports $port] inner inner_conn inner_caps inner_resistors
      set pins [dict create]
      foreach entry $inner_conn {
        lassign $entry kind pin direction
        if {$kind eq "*I"} {
          lappend conn "*I $matcher/$pin $direction"
          dict set pins $pin 1
        }
      }
      set local [list $port $joint]
      foreach {tokens value} $inner_caps {
        set kept ""
        foreach node $tokens {
          if {$node eq $port || [dict exists $pins $node] || [string first $inner: $node] == 0} {
            set kept $node
            break
          }
        }
        if {$kept eq ""} {
          fail "$matcher_file: capacitance of net $inner on nodes outside it: $tokens"
        }
        lappend caps "[inner_node $kept $port $joint $inner $name $piece $matcher] [expr {$value * $cap_scale}]"
        set total [expr {$total + $value * $cap_scale}]
      }
      foreach {tokens value} $inner_resistors {
        set ends [lmap node $tokens { inner_node $node $port $joint $inner $name $piece $matcher }]
        lappend resistors "[join $ends] [expr {$value * $res_scale}]"
      }
    }
    puts $handle "*D_NET $name $total\n*CONN"
    puts $handle [join $conn \n]
    puts $handle "*CAP"
    set index 0
    foreach line $caps {
      puts $handle "[incr index] $line"
    }
    puts $handle "*RES"
    set index 0
    foreach line $resistors {
      puts $handle "[incr index] $line"
    }
    puts $handle "*END\n"
  }
  close $handle
  return $joined
}

# Leaf pins on the net inside a matcher pin
proc inner_leaves {name} {
  set count 0
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    set leaf_name [get_full_name $leaf]
    if {$leaf_name ne $name && ![get_property $leaf is_hierarchical]} {
      incr count
    }
  }
  return $count
}
set unread_joints 0

proc inner_node {node port joint inner name piece matcher} {
  if {$node eq $port} {
    return $joint
  }
  set id [string range $node [string length $inner:] end]
  if {[string first $inner: $node] == 0 && [string is digit -strict $id]} {
    return "$name:[expr {$piece * 1000000 + $id}]"
  }
  return $matcher/$node
}

# Parasitics
# The kit's extraction rules hold one model, so SS (max RC) and FF (min RC)
# read the same SPEF of each level unless the make file names others.
if {$view eq "flat"} {
  foreach matcher $matchers {
    if {[catch {read_spef -path $matcher $matcher_spef} message]} {
      fail "read_spef -path $matcher: $message"
    }
  }
  progress "matcher parasitics read"
}
if {!$partial} {
  if {[catch {read_spef $top_spef} message]} {
    fail "read_spef $top_spef: $message"
  }
}
# A model's pin is a lumped load, so the model view reads the top's SPEF alone
if {!$partial && $view eq "flat"} {
  set boundary $out/boundary.spef
  set joined [join_boundary $top_spef $matcher_spef $boundary $matchers]
  if {!$joined} {
    fail "no net of $top_spef reaches a matcher"
  }
  if {[catch {read_spef $boundary} message]} {
    fail "read_spef $boundary: $message"
  }
  progress "top parasitics read, $joined nets joined across the matchers' pins, $unread_joints pins read by nothing inside left unjoined"
}

# Annotation
# Every driver with a load must see its whole net. A driver without loads
# (a full adder's unused carry) has no net in the SPEF and is only counted,
# and so is a tie cell, whose constant carries no arrival. Estimated
# parasitics leave the tie nets out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $annotation -> unannotated]
    || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $annotation -> partly]} {
  fail "can't parse the annotation report $out/annotation.rpt"
}
set section ""
set dangling 0
set tied 0
set missing {}
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section part
    continue
  }
  if {$section eq "" || [string trim $line] eq ""} continue
  set name [string trim $line]
  set in_top [expr {![regexp {^u_matcher_\d+/} $name]}]
  if {$section eq "whole"} {
    set pin [get_pins -quiet $name]
    set loads 0
    set constant 0
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      }
      set constant [expr {![llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    if {$loads <= 0} {
      incr dangling
    } elseif {$constant} {
      incr tied
    } elseif {!($partial && $in_top)} {
      lappend missing "no parasitics: $name"
    }
  } elseif {[string match "  *" $line]} {
    if {!($partial && ($in_top || [lindex $driver 1]))} {
      lappend missing "[lindex $driver 0] misses load $name"
    }
  } else {
    set driver [list $name $in_top]
  }
}
puts "flat timing: $unannotated unannotated and $partly partly annotated drivers, $dangling of them without loads, $tied of them tie cells"
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] \n]
  fail "[llength $missing] drivers or loads without parasitics, see $out/annotation.rpt"
}
progress "annotation checked"

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
if {[catch {read_constraints $sdc_file} message]} {
  fail "constraints: $message"
}

# The top's SDC names no SRAM, so the matchers' derates on their
# typical-only SRAM views are taken from the matcher's SDC of this mode.
set handle [open $matcher_sdc]
set derates [lsearch -all -inline -regexp [split [read $handle] \n] {^\s*set_timing_derate\s.*get_lib_cells}]
close $handle
if {![llength $derates]} {
  fail "no SRAM derate in $matcher_sdc"
}
foreach line $derates {
  if {[catch {eval $line} message]} {
    fail "$matcher_sdc: $line: $message"
  }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# would leave every gated register unclocked in shift. The constant then
# goes on the scan flops' SE pins alone, and the gates' SE stays free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  if {![llength $scan_pins]} {
    fail "no scan flop found for shift"
  }
  set_case_analysis 1 $scan_pins
}
set_propagated_clock [all_clocks]
progress "constraints read"

# Setup and hold
with_output_to_variable worst {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
set result [list $mode $corner]
lappend result top_spef=[expr {$partial ? "none" : [file tail $top_spef]}]
foreach {key pattern} {
  setup_wns {^worst slack max (\S+)$} setup_tns {^tns max (\S+)$}
  hold_wns {^worst slack min (\S+)$} hold_tns {^tns min (\S+)$}
} {
  set value [number $worst $pattern $key]
  dict set figures $key $value
  lappend result $key=$value
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
}
set handle [open $out/slack.rpt w]
puts $handle $worst
puts $handle $paths
close $handle
progress "setup and hold reported"

# Paths across the matchers' edges and inside them
# The top's own buffers at the matchers' scan outputs are named after the
# matchers, so the pins are taken from the matcher instances alone.
set matcher_cells [get_cells $matchers]
set inputs {}
foreach pin [get_pins -of_objects $matcher_cells -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend inputs $pin
  }
}
set outputs [get_pins -of_objects $matcher_cells -filter "direction == output"]
if {![llength $inputs] || ![llength $outputs]} {
  fail "no matcher pins found"
}
set outside [get_cells -filter "ref_name != tme_matcher" *]
if {$view eq "flat"} {
  set inside [get_cells u_matcher_*/*]
  set groups [list \
    top_to_matcher [list -from $outside -through $inputs -to $inside] \
    matcher_to_top [list -from $inside -through $outputs -to $outside] \
    inside [list -from $inside -to $inside]]
} else {
  set groups [list \
    top_to_matcher [list -from $outside -to $inputs] \
    matcher_to_top [list -from $matcher_cells -through $outputs -to $outside]]
}

# Ports of the top start and end paths too, but only paths between
# registers (and clock gates) are reported here.
set handle [open $out/partitions.rpt w]
foreach {group options} $groups {
  foreach {side check} {max setup min hold} {
    with_output_to_variable text {
      report_checks {*}$options -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
    }
    set slack [number $text {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} "$check slack of $group"]
    lappend result ${group}_$check=$slack
    puts $handle "$group, $check\n$text"
  }
}
close $handle
progress "partition paths reported"


# Clock tree
# Each register's latency is taken midway between its early and late
# arrival, as the port budgets take it. Spread is the latest minus the
# earliest of those, over the die and over each matcher. In the model view
# a matcher's clock pin is no register and is left out.
set handle [open $out/clocks.rpt w]
set unclocked 0
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set groups [dict create die {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$view eq "model" && [string match u_matcher_* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      incr unclocked
      continue
    }
    set latency [expr {($early + $late) / 2}]
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_matcher_\d+)/} $name -> matcher] ? $matcher : "top"}]
    dict lappend groups die $latency
    dict lappend groups $group $latency
  }
  puts $handle "clock $clock\n[format {%-14s %9s %9s %9s %9s %9s} group registers earliest mean latest spread]"
  foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    if {![llength $values]} {
      fail "clock $clock reaches no register"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format {%-14s %9d %9.1f %9.1f %9.1f %9.1f} $group [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$group eq "die"} {
      lappend result ${clock}_latency=[format %.1f/%.1f/%.1f $low $mean $high] ${clock}_spread=[format %.1f [expr {$high - $low}]]
    } elseif {[string match u_matcher_* $group]} {
      dict lappend matcher_spread $clock [expr {$high - $low}]
    }
  }
  if {[info exists matcher_spread] && [dict exists $matcher_spread $clock]} {
    lappend result ${clock}_matcher_spread=[format %.1f [tcl::mathfunc::max {*}[dict get $matcher_spread $clock]]]
  }
  with_output_to_variable skew {
    report_clock_skew -setup -clocks $clock -digits 1
    report_clock_skew -hold -clocks $clock -digits 1
  }
  set setup_skew [number $skew {^\s*(-?[\d.]+) setup skew$} "setup skew of $clock"]
  set hold_skew [number $skew {^\s*(-?[\d.]+) hold skew$} "hold skew of $clock"]
  lappend result ${clock}_skew=$setup_skew/$hold_skew
  puts $handle "\n$skew"
}
close $handle
progress "clock tree reported"

# Every endpoint timed
# The reserved bits of nh_data and hp_data are read by nothing, so their
# ports are listed too. Those are counted apart.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
set handle [open $out/constrained.rpt w]
puts $handle $text
close $handle
set unconstrained 0
set unread 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $text -> count names]} {
  if {[llength $names] != $count} {
    fail "check_setup lists $count unconstrained endpoints and names [llength $names]"
  }
  foreach name $names {
    set port [get_ports -quiet $name]
    set net [get_nets -quiet -of_objects $port]
    if {[llength $port] && [get_property $port direction] eq "input"
        && (![llength $net] || ![llength [get_pins -quiet -of_objects $net]])} {
      incr unread
    } else {
      incr unconstrained
    }
  }
} elseif {[regexp {unconstrained endpoint} $text]} {
  fail "can't parse the unconstrained endpoints of $out/constrained.rpt"
}

# The spare flops of release 1.2 have their clock pin tied low, so they are
# unclocked by design. Each is counted apart once its tie is seen.
proc tied_low {pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return 0
  }
  string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]
}
set spare_unclocked 0
if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?\.\n((?:  \S+\n?)*)} $text -> count pins]} {
  if {[llength $pins] != $count} {
    fail "check_setup lists $count unclocked register pins and names [llength $pins]"
  }
  foreach pin $pins {
    if {[regexp {(^|/)spare_c\d+_sdf[a-z0-9]+_r\d+/CLK$} $pin] && [tied_low $pin]} {
      incr spare_unclocked
    } else {
      incr unclocked
    }
  }
} elseif {[regexp {unclocked register} $text]} {
  fail "can't parse the unclocked registers of $out/constrained.rpt"
}
lappend result unread_inputs=$unread unconstrained=$unconstrained unclocked=$unclocked spare_unclocked=$spare_unclocked

# Slack at every matcher pin, on paths between registers
# In the flat view a matcher pin is no timing node, so its slack is taken
# at the cells inside that the pin's net reaches: its loads for an input,
# its driver for an output. Both views write one table, which the
# comparison pairs. An input that nothing inside reads has no slack.
#
# Paths from and to the top's ports are cut first. Their budgets count
# from the mean clock arrival at the port registers, and the flat view
# counts the matchers' chain flops among those while the model view can't,
# so the scan pins would differ by the reference alone. The table is
# therefore written after every other report.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
proc pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      if {[string match -nocase *inf* $value]} continue
      fail "can't read $property of [get_full_name $pin]: $value"
    }
    if {abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set handle [open $out/boundary.tsv w]
puts $handle "# pin\tdirection\tsetup\thold (ps)"
set rows 0
set unread 0
foreach pin [concat $inputs $outputs] {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$view eq "model"} {
    set leaves [list $pin]
  } else {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      fail "no net inside the matcher at $name"
    }
    set prefix [string range $name 0 [string first / $name]]
    set leaves {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      set leaf_name [get_full_name $leaf]
      if {$leaf_name eq $name || [string first $prefix $leaf_name] != 0
          || [get_property $leaf is_hierarchical]} continue
      if {[get_property $leaf direction] eq $direction} {
        lappend leaves $leaf
      }
    }
    if {![llength $leaves]} {
      if {$direction eq "output"} {
        fail "no driver inside the matcher at $name"
      }
      incr unread
    }
  }
  puts $handle "$name\t$direction\t[pin_slack $leaves slack_max]\t[pin_slack $leaves slack_min]"
  incr rows
}
close $handle
if {!$rows} {
  fail "no matcher pin to tabulate"
}
lappend result boundary_pins=$rows
progress "slack at $rows matcher pins tabulated, $unread inputs unread inside"

# Result line, written last
if {$partial} {
  set status PARTIAL
} elseif {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0 || $unconstrained || $unclocked} {
  set status FAIL
} else {
  set status PASS
}
lappend result status=$status
set handle [open $out/result.txt.new w]
puts $handle [join $result]
close $handle
file rename -force $out/result.txt.new $out/result.txt
puts [join $result]
progress done
