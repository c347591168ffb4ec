# Slack of the patch's endpoints, setup at SS and hold at FF, and the paths
# through the patch's named pin, written to the stage's reports

proc endpoint_slack {pin side scene} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene] 0]
  if {$path eq ""} {
    error "eco: no $side path to $pin at $scene"
  }
  return [get_property $path slack]
}

proc report_patch_timing {tag label} {
  global reports_dir patch_endpoints patch_compare_pin
  set release $::env(ECO_RELEASE)
  set handle [open $reports_dir/eco_${release}_timing_$tag.txt w]
  puts $handle "# Patch endpoints of release [string map {_ .} $release], $label: slack in ps"
  puts $handle "endpoint,setup_SS,hold_FF"
  set worst_setup ""
  set worst_hold ""
  foreach pin $patch_endpoints {
    set setup [endpoint_slack $pin max SS]
    set hold [endpoint_slack $pin min FF]
    puts $handle [format "%s,%.1f,%.1f" $pin $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  close $handle
  puts [format "eco: %s: the patch's endpoints at worst %.1f ps setup (SS), %.1f ps hold (FF)" $label $worst_setup $worst_hold]
  set compare ""
  if {[info exists patch_compare_pin]} {
    with_output_to_variable compare {
      report_checks -through [get_pins $patch_compare_pin] -path_delay max -scenes SS -fields {capacitance slew fanout} -digits 1
      report_checks -through [get_pins $patch_compare_pin] -path_delay min -scenes FF -fields {capacitance slew fanout} -digits 1
    }
  }
  with_output_to_variable worst {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  set handle [open $reports_dir/eco_${release}_compare_$tag.rpt w]
  puts $handle $worst
  puts $handle $compare
  close $handle
  puts $worst
}
