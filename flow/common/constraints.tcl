# Constraints read strictly, and the checks that the flow stops on

# Every object query of the SDC must find something. The queries are
# wrapped while the file is read, and an empty result without -quiet stops
# the flow, because a constraint that matches nothing is silently dropped.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Every endpoint must be timed
proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  # An input port that reaches nothing is listed too. Such ports are the
  # unread reserved bits, which the structure check lists by name, so they
  # are counted here and not taken for missing constraints.
  set unread {}
  set missing {}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $text -> count names]} {
    foreach name $names {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        lappend unread $name
      } else {
        lappend missing $name
      }
    }
    if {[llength $names] != $count} {
      puts $text
      error "check_setup lists $count unconstrained endpoints, of which [llength $names] were read"
    }
  } elseif {[regexp {unconstrained endpoint} $text]} {
    puts $text
    error "unread check_setup report"
  }
  if {[llength $unread]} {
    puts "constraints: [llength $unread] unread input ports reach nothing"
  }
  if {[llength $missing]} {
    puts $text
    error "[llength $missing] unconstrained endpoints: [lrange $missing 0 9]"
  }
  if {[regexp {(\d+) unclocked register} $text -> count] && $count > 0} {
    puts $text
    error "$count unclocked registers"
  }
  puts "constraints: every endpoint timed"
}
