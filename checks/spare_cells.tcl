# Spare cells of a final DEF against the cluster mix and the level's bounds
# (SPARES_DEF, SPARES_MIX, SPARES_ALLOWED, SPARES_DONT_USE, SPARES_SHARE_MIN and
# SPARES_SHARE_MAX in percent, SPARES_REACH and SPARES_EXTENT in um, and for
# the top SPARES_BLOCK_LEF). openroad passes no arguments to a script, so
# they come from the environment.

set misses {}

proc stop {text} {
  puts "spares: FAIL $text"
  exit 1
}

proc miss {kind text} {
  lappend ::misses $kind
  puts "spares: MISS $kind: $text"
}

# A list of faults printed up to ten, then counted
proc misses {kind faults} {
  foreach fault [lrange $faults 0 9] {
    miss $kind $fault
  }
  if {[llength $faults] > 10} {
    miss $kind "[expr {[llength $faults] - 10}] more of this kind"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  string trim $::env($name)
}

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    stop "$name is not a number: $value"
  }
  return $value
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read the $what $path"
  }
  return $path
}

set def_path [readable [setting SPARES_DEF] DEF]
set mix_path [readable [setting SPARES_MIX] "mix file"]
set allowed_path [readable [setting SPARES_ALLOWED] "restricted cell list"]
set dont_use_path [readable [setting SPARES_DONT_USE] "dont-use list"]
set share_min [number SPARES_SHARE_MIN]
set share_max [number SPARES_SHARE_MAX]
set reach_bound [number SPARES_REACH]
set extent_bound [number SPARES_EXTENT]
set block_lef [expr {[info exists ::env(SPARES_BLOCK_LEF)] ? [string trim $::env(SPARES_BLOCK_LEF)] : ""}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Layout
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  lappend lefs $platform_dir/lef/$sram.lef
}
if {$block_lef ne ""} {
  lappend lefs $block_lef
}
foreach lef $lefs {
  readable $lef LEF
  if {[catch {read_lef $lef} message]} {
    stop "cannot read the LEF $lef: $message"
  }
}

# Mix of one cluster
set file [open $mix_path]
set lines [split [read $file] \n]
close $file
set mix [dict create]
set number 0
foreach line $lines {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {![regexp {^([A-Za-z0-9_]+)\s+([1-9][0-9]*)$} $line -> master count]} {
    stop "$mix_path:$number: not a master and a count: $line"
  }
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    stop "$mix_path:$number: no LEF holds $master"
  }
  if {[dict exists $mix $master]} {
    stop "$mix_path:$number: $master listed twice"
  }
  dict set mix $master $count
}
if {![dict size $mix]} {
  stop "$mix_path lists no cell"
}
set mix_cells [tcl::mathop::+ {*}[dict values $mix]]

# Design
if {[catch {read_def $def_path} message]} {
  stop "cannot read the DEF $def_path: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def_path"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Restricted cell list
set allowed [dict create]
set file [open $allowed_path]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict set allowed $line 1
  }
}
close $file
if {![dict size $allowed]} {
  stop "$allowed_path holds no cell"
}
set file [open $dont_use_path]
set dont_use [lsearch -all -inline -not [lmap line [split [read $file] \n] { string trim $line }] {}]
close $file

# Cells by kind
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}
proc type_name {master} {
  if {![regexp {^([^_]+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  string tolower "${base}_$vt"
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set cell_area 0.0
set spare_area 0.0
set spares {}
set logic {}
set bad_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    if {$type ni {CORE_TIELOW CORE_TIEHIGH}} {
      lappend logic $inst
    }
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {![regexp {^spare_(c[0-9]+)_([a-z0-9]+_(?:r|l|sl))([0-9]+)$} $name -> cluster kind k]} {
    lappend bad_names "$name does not read spare_<cluster>_<type><k>"
    continue
  }
  if {$kind ne [type_name [$master getName]]} {
    lappend bad_names "$name is a [$master getName]"
  }
  dict lappend spares $cluster $inst
}
misses naming $bad_names

set spare_count [tcl::mathop::+ 0 {*}[lmap members [dict values $spares] { llength $members }]]
if {!$spare_count} {
  stop "no spare_* cell in $def_path"
}

# Counts by master and Vt
set by_master [dict create]
set by_vt [dict create]
set tie_count 0
dict for {cluster members} $spares {
  foreach inst $members {
    set master [[$inst getMaster] getName]
    dict incr by_master $master
    dict incr by_vt [vt_of $master]
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
      incr tie_count
    }
  }
}

# Clusters, numbered from c00 without a gap
set numbers [lsort -integer [lmap cluster [dict keys $spares] { scan [string range $cluster 1 end] %d }]]
set gaps {}
for {set n 0} {$n <= [lindex $numbers end]} {incr n} {
  if {$n ni $numbers} {
    lappend gaps [format c%02d $n]
  }
}
if {[llength $gaps]} {
  miss count "[llength $gaps] clusters missing from the numbering c00 to [format c%02d [lindex $numbers end]]: [lrange $gaps 0 9]"
}

# Completeness of each cluster. A tie cell drives at most 16 spare inputs of
# its own cluster, on a net named spare_<cluster>_tie<k>.
set tie_loads_bound 16
set complete {}
set untied {}
set driven {}
set bad_ties {}
set unplaced {}
set spread {}
set short {}
set worst_extent 0.0
set worst_extent_cell ""
set inputs_seen 0
set inputs_tied 0
set outputs_seen 0
set outputs_open 0
dict for {cluster members} $spares {
  set faults 0
  set counts [dict create]
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
  }
  set wrong {}
  foreach master [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set want [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$want != $have} {
      lappend wrong "$master $have of $want"
    }
  }
  if {[llength $wrong]} {
    lappend short "$cluster holds [llength $members] cells, not the mix: [join $wrong {, }]"
    incr faults
  }

  foreach inst $members {
    set name [$inst getName]
    set is_tie [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set io [$iterm getIoType]
      if {$is_tie} {
        if {$net eq "NULL"} continue
        set loads 0
        foreach load [$net getITerms] {
          if {$load eq $iterm || [$load getSigType] in {POWER GROUND}} continue
          incr loads
          set other [[$load getInst] getName]
          if {![string match spare_${cluster}_* $other] || [$load getIoType] ne "INPUT"} {
            lappend bad_ties "$name drives $other [[$load getMTerm] getName], which is no spare input of $cluster"
            incr faults
          }
        }
        if {$loads > $tie_loads_bound} {
          lappend bad_ties "$name drives $loads spare inputs, over $tie_loads_bound"
          incr faults
        }
        if {[llength [$net getBTerms]]} {
          lappend bad_ties "$name drives a port"
          incr faults
        }
      } elseif {$io eq "INPUT"} {
        incr inputs_seen
        if {$net eq "NULL"} {
          lappend untied "input $pin of $name is not tied: open"
          incr faults
          continue
        }
        set drivers [lmap term [$net getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }]
        set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
        if {$tie eq "" || [[$tie getMaster] getType] ne "CORE_TIELOW" || ![string match spare_${cluster}_* [$tie getName]] ||
            [llength [$net getBTerms]] || ![regexp "^spare_${cluster}_tie\[0-9\]+\$" [$net getName]]} {
          set source [expr {$tie eq "" ? "[llength $drivers] drivers" : "[$tie getName] ([[$tie getMaster] getName])"}]
          lappend untied "input $pin of $name is not tied to a tie-low spare of $cluster: net [$net getName], $source"
          incr faults
          continue
        }
        incr inputs_tied
      } elseif {$io eq "OUTPUT"} {
        incr outputs_seen
        if {$net ne "NULL"} {
          lappend driven "output $pin of $name drives the net [$net getName]"
          incr faults
          continue
        }
        incr outputs_open
      } else {
        lappend untied "pin $pin of $name is $io, neither input nor output"
        incr faults
      }
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend unplaced "$name is [$inst getPlacementStatus]"
      incr faults
    }
  }

  set boxes [lmap inst $members { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  set cluster_extent 0.0
  foreach inst $members box $boxes {
    lassign [centre $box] x y
    set distance [um [expr {abs($x - $cx) + abs($y - $cy)}]]
    set cluster_extent [expr {max($cluster_extent, $distance)}]
    if {$distance > $worst_extent} {
      set worst_extent $distance
      set worst_extent_cell [$inst getName]
    }
    if {$distance > $extent_bound} {
      lappend spread [format "%s stands %.1f um from the centre of %s" [$inst getName] $distance $cluster]
      incr faults
    }
  }
  set status [expr {$faults ? "incomplete, $faults faults" : "complete"}]
  puts [format "  cluster %s: %d cells, centre %.2f %.2f um, extent %.1f um, %s" \
    $cluster [llength $members] [um $cx] [um $cy] $cluster_extent $status]
  if {!$faults} {
    dict set complete $cluster [list $cx $cy]
  }
}
misses mix $short
misses tie $untied
misses tie $bad_ties
misses output $driven
misses placement $unplaced
misses extent $spread

# Reach: each logic cell to the centre of the nearest complete cluster
set centres [dict values $complete]
set worst_reach -1.0
set worst_cell ""
if {![llength $centres]} {
  miss reach "no complete cluster"
} elseif {![llength $logic]} {
  miss reach "no logic cell in $def_path"
} else {
  foreach inst $logic {
    lassign [centre [$inst getBBox]] x y
    set nearest 1e18
    foreach point $centres {
      lassign $point cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_reach} {
      set worst_reach $nearest
      set worst_cell [$inst getName]
    }
  }
  set worst_reach [um $worst_reach]
  if {$worst_reach > $reach_bound} {
    miss reach [format "%s is %.1f um from the nearest complete cluster, over %.1f" $worst_cell $worst_reach $reach_bound]
  }
}

# Cell list: the restricted list and its rules, as the audit reads them.
# The scan flops are on the dont-use list for synthesis only, because
# layout swaps them in, so a flop is admitted by the list and the rules.
set barred {}
foreach master [lsort [dict keys $by_master]] {
  regexp {^([^_]+)} $master -> base
  set vt [vt_of $master]
  set reasons {}
  if {![dict exists $allowed $master]} {
    lappend reasons "not on the restricted list"
  }
  if {[string match *xp33 $base]} {
    lappend reasons "xp33 drive"
  }
  if {[regexp {^(AO|OA|AOI|OAI)333} $base]} {
    lappend reasons "333 gate"
  }
  if {$vt eq "SL" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $base]} {
    lappend reasons "SLVT flop, latch or clock gate"
  }
  if {![regexp {^SDF} $base]} {
    foreach pattern $dont_use {
      if {[string match $pattern $master]} {
        lappend reasons "dont-use $pattern"
      }
    }
  }
  if {[llength $reasons]} {
    lappend barred "[dict get $by_master $master] x $master: [join $reasons {, }]"
  }
}
misses "cell list" $barred

# Area share
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
if {$share < $share_min || $share > $share_max} {
  miss share [format "%.2f%% outside %.2f%% to %.2f%%" $share $share_min $share_max]
}

# Summary
puts "spares: design [$block getName], [file normalize $def_path]"
puts "spares: mix $mix_cells cells a cluster from $mix_path"
puts "spares: count $spare_count cells ([expr {$spare_count - $tie_count}] spares, $tie_count ties) in [dict size $spares] clusters"
puts "spares: by master [join [lmap master [lsort [dict keys $by_master]] { string cat $master " " [dict get $by_master $master] }] {, }]"
puts "spares: by Vt [join [lmap vt {R L SL} { expr {[dict exists $by_vt $vt] ? "$vt [dict get $by_vt $vt]" : [continue]} }] {, }]"
puts [format "spares: area share %.2f%% (%.1f of %.1f um2, bounds %.2f%% to %.2f%%)" $share $spare_area $cell_area $share_min $share_max]
puts "spares: area share is the area of the spare_* cells, ties included, over that of every CORE cell that is no filler (CORE SPACER) or tap (CORE WELLTAP), spares and ties included"
puts "spares: complete [dict size $complete] of [dict size $spares] clusters"
puts "spares: inputs tied $inputs_tied of $inputs_seen, outputs open $outputs_open of $outputs_seen"
puts [format "spares: extent worst %.1f um at %s (bound %.1f)" $worst_extent $worst_extent_cell $extent_bound]
if {$worst_cell ne ""} {
  puts [format "spares: reach worst %.1f um at %s (bound %.1f, %d logic cells, %d clusters)" $worst_reach $worst_cell $reach_bound [llength $logic] [llength $centres]]
} else {
  puts [format "spares: reach not measured (bound %.1f)" $reach_bound]
}
puts "spares: cell list [dict size $by_master] masters, [llength $barred] barred"
if {[llength $misses]} {
  puts "spares: FAIL [join [lsort -unique $misses] {, }]"
  exit 1
}
puts "spares: PASS"
exit 0
