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
