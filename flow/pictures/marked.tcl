# Picture of a level with chosen cells highlighted, drawn by OpenROAD from the DEF
#
# This runs under -gui on the offscreen platform, because labels are refused
# without the GUI. There the code of exit is lost (exit 1 ends with 0), so
# every fault is raised with error, which does end with 1.
proc setting {name {default ""}} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc report_faults {faults} {
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "picture: $fault"
    }
    error "picture: no picture drawn"
  }
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second left bottom right top
  area [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
}

set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set image [file normalize $::env(PICTURE_FILE)]
set mark_list [setting PICTURE_MARK_LIST]
set mark_pattern [setting PICTURE_MARK]
set cluster_pattern [setting PICTURE_CLUSTER]
set margin [setting PICTURE_MARGIN]
set faults {}

# Cells named by a change report
# Only its 'added' cells can be drawn, since the removed ones are gone
if {$mark_list ne ""} {
  set listed {}
  set report [open $mark_list]
  foreach line [split [read $report] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^added (\S+) (\S+)$} $line -> master name]} {
      lappend listed $name $master
    } elseif {![regexp {^removed \S+ \S+$} $line]} {
      lappend faults "unparsed line in $mark_list: $line"
    }
  }
  close $report
  if {[llength $listed] == 0} {
    lappend faults "no added cell in $mark_list"
  }
  report_faults $faults
} elseif {$mark_pattern eq ""} {
  error "picture: set PICTURE_MARK_LIST or PICTURE_MARK"
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
foreach lef [split [setting PICTURE_BLOCKS]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Marked cells
set marked {}
if {$mark_list ne ""} {
  foreach {name master} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "added cell $name is not in $::env(PICTURE_DEF)"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend faults "added cell $name is [[$inst getMaster] getName] in the DEF, not $master"
    } else {
      lappend marked $inst
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[string match $mark_pattern [$inst getName]]} {
      lappend marked $inst
    }
  }
  if {[llength $marked] == 0} {
    lappend faults "no cell matches $mark_pattern in $::env(PICTURE_DEF)"
  }
}

# Clusters, named by the first group of the pattern
set clusters [dict create]
if {$cluster_pattern ne ""} {
  foreach inst $marked {
    if {![regexp -- $cluster_pattern [$inst getName] -> cluster]} {
      lappend faults "[$inst getName] names no cluster by $cluster_pattern"
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

report_faults $faults

# Window
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$margin ne ""} {
  set pad [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set box [[lindex $marked 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach inst $marked {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set window [list [expr {max($x0 - $pad, [$die xMin])}] [expr {max($y0 - $pad, [$die yMin])}] \
    [expr {min($x1 + $pad, [$die xMax])}] [expr {min($y1 + $pad, [$die yMax])}]]
}
set area [lmap value $window { ord::dbu_to_microns $value }]

# Highlights in group 1, yellow, and the listed nets in group 2
foreach inst $marked {
  gui::highlight_inst [$inst getName] 1
}
set net_list [setting PICTURE_NETS]
if {$net_list ne ""} {
  set handle [open $net_list]
  set net_names [split [string trim [read $handle]] "\n"]
  close $handle
  set nets 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend faults "net $name of $net_list is not in $::env(PICTURE_DEF)"
    } elseif {[$net getWire] ne "NULL"} {
      gui::highlight_net $name 2
      incr nets
    }
  }
  if {$nets == 0} {
    lappend faults "no net of $net_list has wiring"
  }
  report_faults $faults
  puts "picture: $nets nets highlighted"
}

# Cluster boxes and names
# Each box is drawn as a placement region, the only filled shape that the
# picture can add, so the level's own regions are taken out of the
# database first. Rulers would give an outline but print their length.
# Pads and name sizes are in pixels of the committed picture.
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / [setting PICTURE_SIZE 640]}]
set dbu_per_pixel [expr {double([lindex $window 2] - [lindex $window 0]) / $width}]
set box_pad [expr {round(8 * $scale * $dbu_per_pixel)}]
set name_size [expr {round([setting PICTURE_NAME_SIZE 14] * $scale)}]
if {[dict size $clusters] > 0} {
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
set drawn_names {}
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block "cluster $cluster"]
  odb::dbBox_create $region [expr {$x0 - $box_pad}] [expr {$y0 - $box_pad}] [expr {$x1 + $box_pad}] [expr {$y1 + $box_pad}]

  # Name at the first place around the box, and then one line further out,
  # that stays in the window and clears the names drawn so far, or else at
  # the place that overlaps them least
  set name_height [expr {1.3 * $name_size * $dbu_per_pixel}]
  set name_width [expr {0.7 * $name_size * [string length $cluster] * $dbu_per_pixel}]
  set left [expr {$x0 - $box_pad}]
  set right [expr {$x1 + $box_pad}]
  set bottom [expr {$y0 - $box_pad}]
  set top [expr {$y1 + $box_pad}]
  set middle_x [expr {($left + $right) / 2.0}]
  set middle_y [expr {($bottom + $top) / 2.0}]
  set above [expr {$top + $name_height}]
  set below [expr {$bottom - $name_height}]
  set places {}
  foreach {anchor x y name_x0 name_y0} [list \
      "bottom left" $left $top $left $top \
      "bottom right" $right $top [expr {$right - $name_width}] $top \
      "top left" $left $bottom $left $below \
      "top right" $right $bottom [expr {$right - $name_width}] $below \
      "left center" $right $middle_y $right [expr {$middle_y - $name_height / 2}] \
      "right center" $left $middle_y [expr {$left - $name_width}] [expr {$middle_y - $name_height / 2}] \
      "bottom center" $middle_x $top [expr {$middle_x - $name_width / 2}] $top \
      "top center" $middle_x $bottom [expr {$middle_x - $name_width / 2}] $below \
      "bottom left" $left $above $left $above \
      "bottom right" $right $above [expr {$right - $name_width}] $above \
      "top left" $left $below $left [expr {$below - $name_height}] \
      "top right" $right $below [expr {$right - $name_width}] [expr {$below - $name_height}]] {
    set extent [list $name_x0 $name_y0 [expr {$name_x0 + $name_width}] [expr {$name_y0 + $name_height}]]
    if {[overlap $extent $window] == [area $extent]} {
      set clash 0
      foreach drawn $drawn_names {
        set clash [expr {$clash + [overlap $extent $drawn]}]
      }
      lappend places [list $clash $anchor $x $y $extent]
    }
  }
  if {[llength $places] == 0} {
    lappend places [list 0 "bottom left" $left $top [list $left $top [expr {$left + $name_width}] [expr {$top + $name_height}]]]
  }
  lassign [lindex [lsort -real -index 0 $places] 0] clash anchor x y extent
  lappend drawn_names $extent
  gui::add_label [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] $cluster $anchor white $name_size
}
puts "picture: [llength $marked] cells marked, [dict size $clusters] clusters, window $area um"

# Drawing
set options [list -area $area -width $width -display_option [list Misc/Regions [expr {[dict size $clusters] > 0 ? "true" : "false"}]]]
foreach layer [setting PICTURE_HIDE] {
  lappend options -display_option [list Layers/$layer false]
}
if {[setting PICTURE_FILL_CELLS 1] == 0} {
  lappend options -display_option {{Instances/Physical/Fill cell} false}
}

# Under the offscreen GUI, save_image writes nothing without -area, and a
# picture that it can't write is only a warning
file delete $image
save_image {*}$options $image
if {![file exists $image]} {
  error "picture: $image was not written"
}
