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
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    puts $text
    error "$count unconstrained endpoints"
  }
  if {[regexp {(\d+) unclocked register} $text -> count] && $count > 0} {
    puts $text
    error "$count unclocked registers"
  }
  puts "constraints: every endpoint timed"
}
