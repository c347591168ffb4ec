# Hand-off SDC against the flow's own constraints, endpoint by endpoint: setup at SS, hold at FF

proc fail {message} {
  puts "handoff sdc: $message"
  puts "HANDOFF SDC FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set role [setting HANDOFF_ROLE]
set table_file [setting HANDOFF_TABLE]
set tolerance 0.1

# Slack of every timed endpoint and path group, as {key slack}
proc endpoint_slacks {side scene} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1 \
      -format end -digits 4
  }
  set found {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (.+)$} $line -> group]} continue
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint required actual slack]} {
      if {$group eq ""} {
        fail "endpoint $endpoint before any path group"
      }
      dict set found [list $side $group $endpoint] $slack
      continue
    }
    if {[regexp {^(\s*|Endpoint .*|\s*Delay\s+Delay\s+Slack|-+|\s+Required\s+Actual)$} $line]} continue
    if {[regexp {^No paths found\.?$} $line]} continue
    fail "unread line of the $side report at $scene: $line"
  }
  return $found
}

if {$role ni {reference handoff compare}} {
  fail "role $role is not reference, handoff or compare"
}

# Comparison of the two tables, in tclsh
if {$role eq "compare"} {
  proc read_table {file} {
    if {![file isfile $file]} {
      fail "missing table $file"
    }
    set handle [open $file]
    set table {}
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string match #* $line]} continue
      if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        close $handle
        fail "$file: unread line: $line"
      }
      dict set table [lrange $line 0 2] [lindex $line 3]
    }
    close $handle
    if {![dict size $table]} {
      fail "$file holds no endpoint"
    }
    return $table
  }
  set reference [read_table [setting HANDOFF_REFERENCE]]
  set handoff [read_table $table_file]
  set rows {}
  set differences {}
  foreach side {max min} {
    set worst {}
    set count {}
    foreach name {reference handoff} {
      set table [set $name]
      set slacks [dict values [dict filter $table key "$side *"]]
      if {![llength $slacks]} {
        fail "the $name table has no $side endpoint"
      }
      dict set worst $name [tcl::mathfunc::min {*}$slacks]
      dict set count $name [llength $slacks]
    }
    lappend rows [list $side [dict get $worst reference] [dict get $worst handoff] [dict get $count reference] [dict get $count handoff]]
    if {abs([dict get $worst reference] - [dict get $worst handoff]) > $tolerance} {
      lappend differences "$side worst slack [dict get $worst reference] against [dict get $worst handoff]"
    }
    if {[dict get $count reference] != [dict get $count handoff]} {
      lappend differences "$side endpoints [dict get $count reference] against [dict get $count handoff]"
    }
  }
  set largest 0.0
  dict for {key slack} $reference {
    if {![dict exists $handoff $key]} {
      lappend differences "[join $key] is not timed by the hand-off SDC"
      continue
    }
    set gap [expr {abs($slack - [dict get $handoff $key])}]
    set largest [expr {max($largest, $gap)}]
    if {$gap > $tolerance} {
      lappend differences "[join $key]: slack $slack against [dict get $handoff $key]"
    }
  }
  dict for {key slack} $handoff {
    if {![dict exists $reference $key]} {
      lappend differences "[join $key] is timed by the hand-off SDC alone"
    }
  }
  puts "handoff sdc: $level $mode, slack in ps, flow constraints against hand-off SDC"
  foreach row $rows {
    lassign $row side worst_reference worst_handoff count_reference count_handoff
    set check [expr {$side eq "max" ? "setup at SS" : "hold at FF"}]
    puts [format "  %-12s worst %10.4f %10.4f   endpoints %6d %6d" $check $worst_reference $worst_handoff $count_reference $count_handoff]
  }
  puts [format "  largest difference at one endpoint %.4f ps (tolerance %.1f ps)" $largest $tolerance]
  if {[llength $differences]} {
    puts "handoff sdc: [llength $differences] differences, such as:"
    puts [join [lrange $differences 0 19] \n]
    puts "HANDOFF SDC FAIL"
    exit 1
  }
  puts "HANDOFF SDC PASS"
  exit 0
}

# Timing session
source [file join [file dirname [info script]] .. flow $level setup.tcl]
set_thread_count [setting HANDOFF_THREADS]
set constraints [setting HANDOFF_CONSTRAINTS]
if {![file isfile $constraints]} {
  fail "missing constraints $constraints"
}

# The hand-off SDC must stand alone: the helper is out of sight, and the
# session adds nothing to what the file says
if {$role eq "handoff"} {
  if {[file exists /opt/signoff] && [llength [glob -nocomplain -directory /opt/signoff *]]} {
    fail "the sign-off installation is visible to this session"
  }
  set handle [open $constraints]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\M.*$} $text line]} {
    fail "$constraints reads another file: $line"
  }
}

# Final database at SS and FF, as the ECO times it
set corners {SS FF}
read_physical $block_lefs
define_corners {*}$corners
foreach corner $corners {
  read_timing $corner $block_libs $corner
}
read_db $build_dir/6_final.odb
set_wire_values
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The flow's constraints take their reference registers from the helper on
# the extracted tree, as the hand-off SDC was written. The SPEF is read again
# after either, because loads set after annotation are timed wrongly until then.
if {$role eq "reference"} {
  set ::clock_tree_built 1
  read_constraints $constraints
  set_propagated_clock [all_clocks]
} elseif {[catch {read_constraints $constraints} message]} {
  fail "reading $constraints: $message"
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

set table [dict merge [endpoint_slacks max SS] [endpoint_slacks min FF]]
if {![dict size $table]} {
  fail "no endpoint is timed"
}

# The worst slack of the table must be the timer's own
foreach {side scene} {max SS min FF} {
  with_output_to_variable text { report_checks -path_delay $side -scenes $scene -digits 4 }
  set worst {}
  foreach {-> value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    lappend worst $value
  }
  if {![llength $worst]} {
    fail "unread worst $side path at $scene:\n$text"
  }
  set worst [tcl::mathfunc::min {*}$worst]
  set slacks [dict values [dict filter $table key "$side *"]]
  if {abs([tcl::mathfunc::min {*}$slacks] - $worst) > 1e-3} {
    fail "the $side table's worst slack [tcl::mathfunc::min {*}$slacks] is not the timer's $worst"
  }
}

set handle [open $table_file w]
puts $handle "# $level $mode, $role constraints $constraints: side group endpoint slack (ps)"
dict for {key slack} $table {
  puts $handle [list {*}$key $slack]
}
close $handle
puts "handoff sdc: $role table of $level $mode: [dict size $table] endpoints and groups in $table_file"
