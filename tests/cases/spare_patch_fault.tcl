# Plants one fault of a patched level in a copy of its DEF or of its patch,
# for the self-test of the spare check after a patch (FAULT_KIND, FAULT_OUT,
# and FAULT_DEF with FAULT_BLOCK_LEF or FAULT_PATCH)
#
# A DEF patched twice holds the spares of both patches. FAULT_USED_BY then
# names the later patch, and the DEF faults take only its spares as the used
# ones, while a gate wired by either patch is still not free.
#
# On the DEF, which openroad reads:
#   moved          the first used spare's first input that the patch names
#                  moved onto the net of another used spare's input
#   cut            that spare's output left open
#   wired          the first free gate in that spare's cluster given an
#                  output net of its own
#   untied         the first tied input of a used spare left open
#   joined         an input of a logic cell moved onto the first used
#                  spare's output net
# On the patch, which tclsh reads:
#   dropped-spare  every line of the last spare that the patch names taken out
#   dropped-line   the first line that names an input of a spare taken out
#   bad-source     the first line's source made {wire NAME}
#   no-pin         the first line's pin renamed Z9

set kind $::env(FAULT_KIND)
set out $::env(FAULT_OUT)

proc fail {text} {
  puts "spare fault: $text"
  exit 1
}

# Patch faults
if {$kind in {dropped-spare dropped-line bad-source no-pin}} {
  set file [open $::env(FAULT_PATCH)]
  set lines [split [read $file] \n]
  close $file
  set connects [lsearch -all -regexp $lines {^\s*patch_connect\s}]
  if {![llength $connects]} {
    fail "no patch_connect line in $::env(FAULT_PATCH)"
  }
  set spares [lmap index $connects { expr {[string match spare_* [lindex [lindex $lines $index] 1]] ? $index : [continue]} }]
  if {![llength $spares]} {
    fail "the patch names no spare"
  }
  switch -- $kind {
    dropped-spare {
      set name [lindex [lindex $lines [lindex $spares end]] 1]
      set drop [lmap index $spares { expr {[lindex [lindex $lines $index] 1] eq $name ? $index : [continue]} }]
      puts "spare fault: [llength $drop] lines of $name taken out of the patch"
    }
    dropped-line {
      set drop [lindex [lmap index $spares { expr {[lindex [lindex $lines $index] 2] in {Y QN} ? [continue] : $index} }] 0]
      if {$drop eq ""} {
        fail "the patch names no spare input"
      }
      puts "spare fault: line [expr {$drop + 1}] taken out of the patch: [string trim [lindex $lines $drop]]"
    }
    bad-source {
      set index [lindex $connects 0]
      lassign [lindex $lines $index] command name pin source
      lset lines $index [list $command $name $pin [list wire [lindex $source 1]]]
      set drop {}
      puts "spare fault: the source of $name $pin made [lindex [lindex $lines $index] 3]"
    }
    no-pin {
      set index [lindex $connects 0]
      lassign [lindex $lines $index] command name pin source
      lset lines $index [list $command $name Z9 $source]
      set drop {}
      puts "spare fault: $name $pin renamed $name Z9"
    }
  }
  set kept {}
  set index 0
  foreach line $lines {
    if {$index ni $drop} {
      lappend kept $line
    }
    incr index
  }
  set file [open $out w]
  puts -nonewline $file [join $kept \n]
  close $file
  exit 0
}

# DEF faults
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
if {[info exists ::env(FAULT_BLOCK_LEF)] && $::env(FAULT_BLOCK_LEF) ne ""} {
  read_lef $::env(FAULT_BLOCK_LEF)
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

proc tie_net {net} {
  expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_tie[0-9]+$} [$net getName]]}
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc cluster_of {inst} {
  lindex [split [$inst getName] _] 1
}

# Used spares are those whose output drives a net
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }]]
set used {}
foreach inst $spares {
  set output [output_of $inst]
  if {$output ne "" && [$output getNet] ne "NULL" && [[$inst getMaster] getType] ne "CORE_TIELOW"} {
    lappend used $inst
  }
}
if {![llength $used]} {
  fail "no used spare in $::env(FAULT_DEF)"
}
set wired $used
if {[info exists ::env(FAULT_USED_BY)] && $::env(FAULT_USED_BY) ne ""} {
  set file [open $::env(FAULT_USED_BY)]
  set named {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*patch_connect\s+(spare_\S+)\s} $line -> name]} {
      lappend named $name
    }
  }
  close $file
  set used [lmap inst $used { expr {[$inst getName] in $named ? $inst : [continue]} }]
  if {![llength $used]} {
    fail "no spare of $::env(FAULT_USED_BY) is used in $::env(FAULT_DEF)"
  }
}
set first [lindex $used 0]

switch -- $kind {
  moved {
    set iterm ""
    foreach candidate [$first getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && ![tie_net [$candidate getNet]]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      fail "[$first getName] has no input off its ties"
    }
    set was [$iterm getNet]
    set target ""
    foreach inst [lrange $used 1 end] {
      foreach candidate [$inst getITerms] {
        set net [$candidate getNet]
        if {[$candidate isInputSignal] && $net ne "NULL" && ![tie_net $net] && $net ne $was} {
          set target $net
          break
        }
      }
      if {$target ne ""} break
    }
    if {$target eq ""} {
      fail "no other used spare input to move onto"
    }
    $iterm disconnect
    $iterm connect $target
    puts "spare fault: input [[$iterm getMTerm] getName] of [$first getName] moved from [$was getName] to [$target getName]"
  }
  cut {
    set output [output_of $first]
    set was [[$output getNet] getName]
    $output disconnect
    puts "spare fault: output [[$output getMTerm] getName] of [$first getName] left open (was on $was)"
  }
  wired {
    set gate ""
    foreach inst $spares {
      set master [$inst getMaster]
      if {[cluster_of $inst] ne [cluster_of $first] || $inst in $wired || [$master getType] ne "CORE" ||
          [regexp {^SDF} [$master getName]]} continue
      set gate $inst
      break
    }
    if {$gate eq ""} {
      fail "no free gate in [cluster_of $first]"
    }
    set output [output_of $gate]
    $output connect [odb::dbNet_create $block planted_spare_output]
    puts "spare fault: output [[$output getMTerm] getName] of the free [$gate getName] drives the new net planted_spare_output"
  }
  untied {
    set iterm ""
    foreach inst $used {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [tie_net [$candidate getNet]]} {
          set iterm $candidate
          break
        }
      }
      if {$iterm ne ""} break
    }
    if {$iterm eq ""} {
      fail "no used spare has a tied input"
    }
    set was [[$iterm getNet] getName]
    $iterm disconnect
    puts "spare fault: input [[$iterm getMTerm] getName] of [[$iterm getInst] getName] left open (was on $was)"
  }
  joined {
    set target [[output_of $first] getNet]
    set iterm ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
      foreach candidate [$inst getITerms] {
        set net [$candidate getNet]
        if {[$candidate isInputSignal] && $net ne "NULL" && $net ne $target && [$net getSigType] eq "SIGNAL"} {
          set iterm $candidate
          break
        }
      }
      if {$iterm ne ""} break
    }
    if {$iterm eq ""} {
      fail "no logic cell input to move"
    }
    set was [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $target
    puts "spare fault: input [[$iterm getMTerm] getName] of [[$iterm getInst] getName] moved from $was to [$target getName]"
  }
  default {
    fail "unknown kind $kind"
  }
}

write_def $out
