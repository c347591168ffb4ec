# Spare map of a level after a metal-only patch on its spares

proc stop {text} {
  puts "spare map: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  string trim $::env($name)
}

proc readable {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "cannot read the $what $path"
  }
  return $path
}

set def_path [readable [setting MAP_DEF] DEF]
set patch_path [readable [setting MAP_PATCH] patch]
set liberty_dir [setting MAP_LIBERTY]
set out_path [setting MAP_OUT]
set release [setting MAP_RELEASE]
set block_lef [expr {[info exists ::env(MAP_BLOCK_LEF)] ? [string trim $::env(MAP_BLOCK_LEF)] : ""}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Layout and cell functions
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
  if {[catch {read_lef [readable $lef LEF]} message]} {
    stop "cannot read the LEF $lef: $message"
  }
}
set libraries [lsort [glob -nocomplain -directory $liberty_dir *.lib]]
if {![llength $libraries]} {
  stop "no Liberty file in $liberty_dir"
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read the Liberty file $library: $message"
  }
}
if {[catch {read_def $def_path} message]} {
  stop "cannot read the DEF $def_path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def_path"
}
set dbu [$block getDbUnitsPerMicron]

# Spares that the patch names
set patch_lines {}
proc patch_line {args} {
  if {[llength $args] != 3} {
    error "patch_connect takes an instance, a pin and a source: $args"
  }
  lappend ::patch_lines $args
}
set reader [interp create -safe]
$reader alias patch_connect patch_line
set file [open $patch_path]
set text [read $file]
close $file
if {[catch {$reader eval $text} message]} {
  stop "cannot read the patch $patch_path: $message"
}
interp delete $reader
set used [dict create]
foreach line $patch_lines {
  set name [lindex $line 0]
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
}
if {![dict size $used]} {
  stop "the patch $patch_path uses no spare"
}

proc plain_name {name} {
  string map {\\[ [ \\] ]} $name
}

# A pin held by a tie cell reads as logic 0
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE_TIELOW"} {
      return 1
    }
  }
  return 0
}

# Named functions, as expressions of the inputs a to e
set shapes {
  INV    {!$a}
  BUF    {$a}
  NAND2  {!($a && $b)}
  NOR2   {!($a || $b)}
  AND2   {$a && $b}
  OR2    {$a || $b}
  XOR2   {$a ^ $b}
  XNOR2  {!($a ^ $b)}
  NAND3  {!($a && $b && $c)}
  NOR3   {!($a || $b || $c)}
  AND3   {$a && $b && $c}
  OR3    {$a || $b || $c}
  AOI21  {!($a && $b || $c)}
  OAI21  {!(($a || $b) && $c)}
  AO21   {$a && $b || $c}
  OA21   {($a || $b) && $c}
  NAND4  {!($a && $b && $c && $d)}
  NOR4   {!($a || $b || $c || $d)}
  AOI22  {!($a && $b || $c && $d)}
  OAI22  {!(($a || $b) && ($c || $d))}
  AOI211 {!($a && $b || $c || $d)}
  OAI211 {!(($a || $b) && $c && $d)}
  AOI31  {!($a && $b && $c || $d)}
  OAI31  {!(($a || $b || $c) && $d)}
  AOI221 {!($a && $b || $c && $d || $e)}
  OAI221 {!(($a || $b) && ($c || $d) && $e)}
  AOI32  {!($a && $b && $c || $d && $e)}
  OAI32  {!(($a || $b || $c) && ($d || $e))}
}
set letters {a b c d e}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# Truth table as a number: bit r is the value with input i at bit i of r
proc table {expression count} {
  set bits 0
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set i 0} {$i < $count} {incr i} {
      lappend values [expr {($row >> $i) & 1}]
    }
    if {[apply [list [lrange $::letters 0 [expr {$count - 1}]] [list expr $expression]] {*}$values]} {
      set bits [expr {$bits | (1 << $row)}]
    }
  }
  return $bits
}

# Every named table, under every order of its inputs
set named [dict create]
foreach {shape expression} $shapes {
  set count [llength [lsort -unique [regexp -all -inline {\$[a-e]} $expression]]]
  foreach order [permutations [lrange $letters 0 [expr {$count - 1}]]] {
    set mapped [string map [concat {*}[lmap from [lrange $letters 0 [expr {$count - 1}]] to $order { list \$$from \$$to }]] $expression]
    set bits [table $mapped $count]
    if {![dict exists $named $count,$bits]} {
      dict set named $count,$bits $shape
    }
  }
}

# Liberty's function as an expression of one variable a net
proc function_of {inst} {
  set master [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    stop "no Liberty cell $master for [$inst getName]"
  }
  set output ""
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] eq "output" && [$port function] ne ""} {
      if {$output ne ""} {
        stop "$master has more than one output"
      }
      set output $port
    }
  }
  if {$output eq ""} {
    stop "$master has no output with a function"
  }
  set function [$output function]
  if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
    stop "cannot read the function $function of $master"
  }

  # Inputs: a tie is 0, and inputs on one net are one variable
  set nets {}
  set value [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      stop "input $pin of [$inst getName] is open"
    }
    if {[tied $net]} {
      dict set value $pin 0
      continue
    }
    set index [lsearch -exact $nets [$net getName]]
    if {$index < 0} {
      set index [llength $nets]
      lappend nets [$net getName]
    }
    dict set value $pin "\$[lindex $::letters $index]"
  }
  set words [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]} $function]
  set sequential 0
  set expression ""
  foreach word $words {
    if {[regexp {^[A-Za-z_]} $word]} {
      if {![dict exists $value $word]} {
        set sequential 1
        break
      }
      append expression [dict get $value $word]
    } else {
      append expression [string map {* " && " + " || "} $word]
    }
  }

  # A flop keeps its master's name, a scan flop with its scan pins tied a DFF
  if {$sequential} {
    set scan [lmap pin {SE SI} { expr {[dict exists $value $pin] && [dict get $value $pin] eq "0" ? [continue] : $pin} }]
    return [expr {[llength $scan] ? "scan flop" : "DFF"}]
  }

  # Inputs that the output does not follow are left out before naming
  set count [llength $nets]
  if {$count > [llength $::letters]} {
    stop "[$inst getName] has $count distinct inputs, more than can be named"
  }
  set bits [table $expression $count]
  set kept {}
  for {set i 0} {$i < $count} {incr i} {
    for {set row 0} {$row < (1 << $count)} {incr row} {
      if {(($bits >> $row) & 1) != (($bits >> ($row ^ (1 << $i))) & 1)} {
        lappend kept $i
        break
      }
    }
  }
  if {[llength $kept] < $count} {
    set reduced 0
    for {set row 0} {$row < (1 << [llength $kept])} {incr row} {
      set full 0
      set position 0
      foreach i $kept {
        set full [expr {$full | ((($row >> $position) & 1) << $i)}]
        incr position
      }
      if {($bits >> $full) & 1} {
        set reduced [expr {$reduced | (1 << $row)}]
      }
    }
    set bits $reduced
    set count [llength $kept]
  }
  if {$count == 0} {
    return "constant $bits"
  }
  if {[dict exists $::named $count,$bits]} {
    return [dict get $::named $count,$bits]
  }
  return "unnamed [string map {$a x0 $b x1 $c x2 $d x3 $e x4} $expression]"
}

# Map
set rows {}
set counts [dict create used 0 free 0 tie 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
    stop "$name names no cluster"
  }
  set master [$inst getMaster]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    stop "$name is a [$master getName], of no threshold voltage"
  }
  set vt [dict get {R RVT L LVT SL SLVT} $vt]
  lassign [$inst getLocation] x y

  set nets {}
  set driving 0
  set off_ties 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend nets "[[$iterm getMTerm] getName]=[plain_name [$net getName]]"
    if {[$iterm isOutputSignal]} {
      set driving 1
    } elseif {![tied $net]} {
      set off_ties 1
    }
  }

  # The patch and the DEF must agree on which spares are in use
  if {[$master getType] eq "CORE_TIELOW"} {
    set use tie
    set function ""
    if {[dict exists $used $name]} {
      stop "the patch names the tie cell $name"
    }
  } elseif {[dict exists $used $name]} {
    if {!$driving} {
      stop "$name is in the patch, but its output is open in $def_path"
    }
    set use used
    set function [function_of $inst]
    dict unset used $name
  } else {
    if {$driving || $off_ties} {
      stop "$name is not in the patch, but is wired in $def_path: [join $nets { }]"
    }
    set use free
    set function ""
  }
  dict incr counts $use
  lappend rows [list $name [$master getName] $vt $cluster [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] $use $function [join $nets { }]]
}
if {[dict size $used]} {
  stop "the patch names spares that are not in $def_path: [dict keys $used]"
}

proc field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}
file mkdir [file dirname $out_path]
set handle [open $out_path.new w]
puts $handle "# Spare cells of [$block getName], release $release, written by flow/spares/patched_map.tcl from [file tail $def_path] and $patch_path"
puts $handle "name,master,vt,cluster,x_um,y_um,use,function,nets"
foreach row [lsort -index 0 $rows] {
  puts $handle [join [lmap item $row { field $item }] ,]
}
close $handle
file rename -force $out_path.new $out_path
puts "spare map: [llength $rows] cells, [dict get $counts used] used, [dict get $counts free] free, [dict get $counts tie] ties, written to $out_path"
exit 0
