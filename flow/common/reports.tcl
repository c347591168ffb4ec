# Timing reports of a stage

proc report_stage_timing {stage} {
  global build_dir
  set report $build_dir/reports/$stage.timing.rpt
  file mkdir [file dirname $report]
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
  }
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
  }
  set handle [open $report w]
  puts $handle $summary
  puts $handle $paths
  close $handle
  puts $summary
}

# Setup and hold of a stage at each corner of the session, and the clock
# tree's latency and skew
proc report_corner_timing {stage corners} {
  global build_dir
  set report $build_dir/reports/$stage.timing.rpt
  file mkdir [file dirname $report]
  set text ""
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      with_output_to_variable paths {
        report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
      }
      append text "$name at $corner\n$paths\n"
    }
  }
  foreach corner $corners {
    with_output_to_variable clocks {
      report_clock_latency -scenes $corner -digits 1
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
    append text "clock tree at $corner\n$clocks\n"
  }
  with_output_to_variable worst {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
  }
  set handle [open $report w]
  puts $handle $worst
  puts $handle $text
  puts $handle $paths
  close $handle
  puts $worst
  puts $text
}
