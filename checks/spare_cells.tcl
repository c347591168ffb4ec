# Spare cells of a final DEF against the cluster mix and the level's bounds
# (SPARES_DEF, SPARES_MIX, SPARES_ALLOWED, SPARES_DONT_USE, SPARES_SHARE_MIN and
# SPARES_SHARE_MAX in percent, SPARES_REACH and SPARES_EXTENT in um, and for
# the top SPARES_BLOCK_LEF). openroad passes no arguments to a script, so
# they come from the environment. After a metal-only patch on the spares,
# SPARES_PATCH names the patch, SPARES_START_DEF the DEF it was made on and
# SPARES_NET_PREFIX the prefix of its new nets.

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

# Patch and the start it was resolved on
set patch_path [expr {[info exists ::env(SPARES_PATCH)] ? [string trim $::env(SPARES_PATCH)] : ""}]
set start_path [expr {[info exists ::env(SPARES_START_DEF)] ? [string trim $::env(SPARES_START_DEF)] : ""}]
if {($patch_path eq "") != ($start_path eq "")} {
  stop "SPARES_PATCH and SPARES_START_DEF go together, and only one is set"
}
set patched [expr {$patch_path ne ""}]
set net_prefix [expr {$patched ? [setting SPARES_NET_PREFIX] : ""}]

# DEF names escape the brackets of bus bits, and the patch writes them plain
proc def_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}
proc find_iterm {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [def_name $name]]
  }
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "" : $iterm}
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  lsort -unique $pins
}

set patch_lines {}
proc patch_line {args} {
  if {[llength $args] != 3} {
    error "patch_connect takes an instance, a pin and a source: $args"
  }
  lappend ::patch_lines $args
}

if {$patched} {
  readable $patch_path patch
  readable $start_path "start DEF"
  set reader [interp create -safe]
  $reader alias patch_connect patch_line
  set file [open $patch_path]
  set text [read $file]
  close $file
  if {[catch {$reader eval $text} message]} {
    stop "cannot read the patch $patch_path: $message"
  }
  interp delete $reader
  if {![llength $patch_lines]} {
    stop "the patch $patch_path connects nothing"
  }

  if {[catch {read_def $start_path} message]} {
    stop "cannot read the start DEF $start_path: $message"
  }
  set start [ord::get_db_block]
  if {$start eq "NULL"} {
    stop "no design in $start_path"
  }

  # Every source is resolved on the start, before any line is applied.
  # targets: instance/pin -> net that the patch gives it
  # was: instance/pin -> net it was on in the start
  set targets [dict create]
  set target_inst [dict create]
  set was [dict create]
  set new_nets [dict create]
  set start_nets [dict create]
  foreach line $patch_lines {
    lassign $line name pin source
    set iterm [find_iterm $start $name $pin]
    if {$iterm eq ""} {
      stop "patch: $name/$pin is no pin of the start DEF"
    }
    set key [pin_name $iterm]
    if {[dict exists $targets $key]} {
      stop "patch: $name/$pin is connected twice"
    }
    dict set target_inst $key [[$iterm getInst] getName]
    set old [$iterm getNet]
    dict set was $key [expr {$old eq "NULL" ? "" : [$old getName]}]
    if {$old ne "NULL"} {
      dict set start_nets [$old getName] [net_pins $old]
    }
    lassign $source kind first second
    if {$kind eq "net" && [llength $source] == 2} {
      if {![string match $net_prefix* $first]} {
        stop "patch: the new net $first of $name/$pin lacks the prefix $net_prefix"
      }
      if {[$start findNet $first] ne "NULL"} {
        stop "patch: the new net $first of $name/$pin is in the start DEF already"
      }
      dict set new_nets $first {}
      dict set targets $key $first
    } elseif {$kind eq "pin" && [llength $source] == 3} {
      set from [find_iterm $start $first $second]
      if {$from eq "" || [$from getNet] eq "NULL"} {
        stop "patch: the source $first/$second of $name/$pin is on no net of the start DEF"
      }
      set net [$from getNet]
      dict set start_nets [$net getName] [net_pins $net]
      dict set targets $key [$net getName]
    } else {
      stop "patch: $name/$pin has a source that is neither {net NAME} nor {pin INSTANCE PIN}: $source"
    }
  }

  # Spares the patch uses, and where each spare stood
  set used [dict create]
  dict for {key name} $target_inst {
    if {[string match spare_* $name]} {
      if {[[[$start findInst $name] getMaster] getType] eq "CORE_TIELOW"} {
        stop "patch: $key is a tie cell's"
      }
      dict set used $name 1
    }
  }
  set start_spares [dict create]
  foreach inst [$start getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set start_spares [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }

  # Tie nets are the tie rules' to judge, so they are left out here
  foreach net [dict keys $start_nets] {
    if {[regexp {^spare_c[0-9]+_tie[0-9]+$} $net]} {
      dict unset start_nets $net
    }
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
}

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
  if {$patched && [dict exists $used $name]} {
    lappend logic $inst
  }
}
misses naming $bad_names

# Spares in the places of the start, since a metal-only patch moves no cell
if {$patched} {
  set moved {}
  set seen [dict create]
  foreach inst [concat {*}[dict values $spares]] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $start_spares $name]} {
      lappend moved "$name is not in the start DEF"
      continue
    }
    lassign [dict get $start_spares $name] master x y orient
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [list $master $x $y $orient]} {
      lappend moved [format "%s is a %s at %.3f %.3f um %s, in the start a %s at %.3f %.3f um %s" $name \
        [lindex $now 0] [um [lindex $now 1]] [um [lindex $now 2]] [lindex $now 3] $master [um $x] [um $y] $orient]
    }
  }
  foreach name [dict keys $start_spares] {
    if {![dict exists $seen $name]} {
      lappend moved "$name of the start DEF is gone"
    }
  }
  foreach name [dict keys $used] {
    if {![dict exists $seen $name]} {
      stop "patch: the spare $name is not in $def_path"
    }
  }
  misses moved $moved
}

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
set wrong_pins {}
set unlisted {}
set patch_pins 0
set patch_pins_right 0
set unused_inputs 0
set unused_inputs_tied 0
set used_in [dict create]
set patch_nets [lsort -unique [dict values [expr {$patched ? $targets : {}}]]]

# An empty answer means the net is a tie of the cluster, else it names the source
proc tie_fault {net cluster} {
  set drivers [lmap term [$net getITerms] { expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]} }]
  set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
  if {$tie eq "" || [[$tie getMaster] getType] ne "CORE_TIELOW" || ![string match spare_${cluster}_* [$tie getName]] ||
      [llength [$net getBTerms]] || ![regexp "^spare_${cluster}_tie\[0-9\]+\$" [$net getName]]} {
    return [expr {$tie eq "" ? "[llength $drivers] drivers" : "[$tie getName] ([[$tie getMaster] getName])"}]
  }
  return ""
}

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
    set is_used [expr {$patched && [dict exists $used $name]}]
    if {$is_used} {
      dict incr used_in $cluster
    }
    set wiring {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set io [$iterm getIoType]
      set have [expr {$net eq "NULL" ? "" : [$net getName]}]

      # A used spare: the patch's pins on its nets, every other input on a tie
      if {$is_used && $io in {INPUT OUTPUT}} {
        set role [string tolower $io]
        if {[dict exists $targets $name/$pin]} {
          incr patch_pins
          set want [dict get $targets $name/$pin]
          if {$have eq ""} {
            lappend wrong_pins "$role $pin of $name is open, not on the patch's $want"
            incr faults
          } elseif {$have ne $want} {
            lappend wrong_pins "$role $pin of $name is on net $have, not the patch's $want"
            incr faults
          } else {
            incr patch_pins_right
          }
        } elseif {$io eq "INPUT"} {
          incr unused_inputs
          if {$have eq ""} {
            lappend untied "input $pin of $name, which the patch leaves unused, is not tied: open"
            incr faults
          } elseif {[tie_fault $net $cluster] ne ""} {
            lappend wrong_pins "input $pin of $name is on net $have, which is no tie of $cluster, and the patch names no net for it"
            incr faults
          } else {
            incr unused_inputs_tied
          }
        } elseif {$have eq ""} {
          lappend wrong_pins "output $pin of $name is open, and the patch names no net for it"
          incr faults
        } else {
          lappend wrong_pins "output $pin of $name drives net $have, and the patch names no net for it"
          incr faults
        }
        continue
      }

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
        set source [tie_fault $net $cluster]
        if {$source ne ""} {
          lappend untied "input $pin of $name is not tied to a tie-low spare of $cluster: net [$net getName], $source"
          lappend wiring $pin=$have
          incr faults
          continue
        }
        incr inputs_tied
      } elseif {$io eq "OUTPUT"} {
        incr outputs_seen
        if {$net ne "NULL"} {
          lappend driven "output $pin of $name drives the net [$net getName]"
          lappend wiring $pin=$have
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

    # A spare that the patch does not name is free and must keep no wire
    if {$patched && !$is_tie && [llength $wiring]} {
      set into [lmap item $wiring { expr {[lindex [split $item =] end] in $patch_nets ? $item : [continue]} }]
      if {[llength $into]} {
        lappend unlisted "$name is wired into the patch's nets ([join $into { }]), but the patch does not name it"
      } else {
        lappend unlisted "$name is wired outside the patch: [join $wiring { }]"
      }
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
  set in_use [expr {[dict exists $used_in $cluster] ? [dict get $used_in $cluster] : 0}]
  if {$faults} {
    set status "incomplete, $faults faults"
  } elseif {$in_use} {
    set status "in use, $in_use of [llength $members] cells taken by the patch"
  } else {
    set status complete
  }
  puts [format "  cluster %s: %d cells, centre %.2f %.2f um, extent %.1f um, %s" \
    $cluster [llength $members] [um $cx] [um $cy] $cluster_extent $status]
  if {!$faults && !$in_use} {
    dict set complete $cluster [list $cx $cy]
  }
}
misses mix $short
misses patch $wrong_pins
misses unlisted $unlisted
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
  if {!$patched} {
    miss reach "no complete cluster"
  }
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
  if {!$patched && $worst_reach > $reach_bound} {
    miss reach [format "%s is %.1f um from the nearest complete cluster, over %.1f" $worst_cell $worst_reach $reach_bound]
  }
}

if {$patched} {
  # Pins of the patch outside the spares
  dict for {key want} $targets {
    set name [dict get $target_inst $key]
    if {[string match spare_* $name]} continue
    set pin [lindex [split $key /] end]
    set iterm [find_iterm $block $name $pin]
    if {$iterm eq ""} {
      stop "patch: $key is no pin of $def_path"
    }
    incr patch_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss patch "pin $key is open, not on the patch's $want"
    } elseif {[$net getName] ne $want} {
      miss patch "pin $key is on net [$net getName], not the patch's $want"
    } else {
      incr patch_pins_right
    }
  }

  # Every net of the patch holds what it held in the start, less the pins
  # that the patch takes off it, and the pins that the patch gives it
  set expected [dict create]
  foreach net [dict keys $new_nets] {
    dict set expected $net {}
  }
  dict for {net pins} $start_nets {
    dict set expected $net $pins
  }
  dict for {key net} $was {
    if {[dict exists $expected $net]} {
      dict set expected $net [lsearch -all -inline -not -exact [dict get $expected $net] $key]
    }
  }
  dict for {key net} $targets {
    dict lappend expected $net $key
  }
  set nets_right 0
  dict for {name pins} $expected {
    set pins [lsort -unique $pins]
    set net [$block findNet $name]
    set have [expr {$net eq "NULL" ? {} : [net_pins $net]}]
    if {$net eq "NULL" && [llength $pins]} {
      miss patch "net $name of the patch is not in $def_path"
      continue
    }
    set extra [lmap pin $have { expr {$pin in $pins ? [continue] : $pin} }]
    set lacking [lmap pin $pins { expr {$pin in $have ? [continue] : $pin} }]
    foreach pin [lrange $extra 0 4] {
      miss patch "net $name holds $pin, which the patch does not connect to it"
    }
    foreach pin [lrange $lacking 0 4] {
      miss patch "net $name lacks $pin"
    }
    if {[llength $extra] + [llength $lacking] > 10} {
      miss patch "net $name differs from the patch in [expr {[llength $extra] + [llength $lacking]}] pins"
    }
    if {![llength $extra] && ![llength $lacking]} {
      incr nets_right
    }
  }

  # What stays free: each master's free spares, and the farthest logic cell
  # from the nearest free one, centre to centre
  set free [dict create]
  set all_of [dict create]
  foreach inst [concat {*}[dict values $spares]] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_TIELOW"} continue
    dict lappend all_of [$master getName] $inst
    if {![dict exists $used [$inst getName]]} {
      dict lappend free [$master getName] [centre [$inst getBBox]]
    }
  }
  # Cells in rows, so that the spare nearest to one cell is checked first
  # for the next, and a cell nearer than the worst so far is passed over
  set cells [lsort -real -index 1 [lsort -real -index 0 [lmap inst $logic { list {*}[centre [$inst getBBox]] [$inst getName] }]]]
  if {![llength $cells] && ![llength $centres]} {
    miss reach "no logic cell in $def_path"
  }
  set free_reach [dict create]
  foreach master [lsort [dict keys $all_of]] {
    if {![dict exists $free $master] || ![llength $cells]} {
      dict set free_reach $master {}
      continue
    }
    set points [dict get $free $master]
    set worst -1.0
    set at ""
    set last 0
    foreach cell $cells {
      lassign $cell x y cell_name
      lassign [lindex $points $last] px py
      if {abs($x - $px) + abs($y - $py) <= $worst} continue
      set nearest 1e18
      set index 0
      foreach point $points {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $nearest} {
          set nearest $distance
          set last $index
        }
        incr index
      }
      if {$nearest > $worst} {
        set worst $nearest
        set at $cell_name
      }
    }
    dict set free_reach $master [list [um $worst] $at]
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
if {$patched} {
  puts "spares: patch [llength $patch_lines] connections from [file normalize $patch_path], sources resolved on [file normalize $start_path]"
  puts "spares: patch uses [dict size $used] spares in [dict size $used_in] clusters ([join [lsort [dict keys $used_in]] { }]), [llength $patch_nets] nets"
  puts "spares: patch pins on the patch's nets $patch_pins_right of $patch_pins, unused inputs of used spares tied $unused_inputs_tied of $unused_inputs"
  puts "spares: patch nets holding exactly the patch's pins $nets_right of [dict size $expected]"
  puts "spares: complete [dict size $complete] of [dict size $spares] clusters, [dict size $used_in] in use by the patch"
  puts "spares: free spares, inputs tied $inputs_tied of $inputs_seen, outputs open $outputs_open of $outputs_seen"
} else {
  puts "spares: complete [dict size $complete] of [dict size $spares] clusters"
  puts "spares: inputs tied $inputs_tied of $inputs_seen, outputs open $outputs_open of $outputs_seen"
}
puts [format "spares: extent worst %.1f um at %s (bound %.1f)" $worst_extent $worst_extent_cell $extent_bound]
if {$patched} {
  set logic_words "[expr {[llength $logic] - [dict size $used]}] logic cells and [dict size $used] used spares"
  if {$worst_cell ne ""} {
    puts [format "spares: reach worst %.1f um at %s over %s to %d complete clusters, reported and not bound, since a cluster that the patch used is no longer complete (bound %.1f before the patch)" \
      $worst_reach $worst_cell $logic_words [llength $centres] $reach_bound]
  } else {
    puts "spares: reach to complete clusters not measured, reported and not bound after the patch"
  }
  set free_total 0
  set spare_total 0
  puts [format "spares: free %-26s %4s %4s  %-16s %s" master free of "reach (um)" "farthest cell"]
  foreach master [lsort [dict keys $all_of]] {
    set total [llength [dict get $all_of $master]]
    set count [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
    incr free_total $count
    incr spare_total $total
    lassign [dict get $free_reach $master] reach at
    set reach [expr {$reach eq "" ? "none free" : [format %.1f $reach]}]
    puts [format "spares: free %-26s %4d %4d  %-16s %s" $master $count $total $reach $at]
  }
  puts "spares: free $free_total of $spare_total spares in [dict size $spares] clusters (ties aside), reach over $logic_words, centre to centre"
} elseif {$worst_cell ne ""} {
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
