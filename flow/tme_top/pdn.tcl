# Top power grid: M1 and M2 rails, M5 straps in the strips and channels, an
# M8 and M9 mesh over everything, and via stacks down to the matchers' M5 straps
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan
connect_supplies

# Sign-off's drop analysis puts each matcher's whole current into the
# centre row of its M5 straps, so the M8 straps are laid out around those
# rows: the pitch divides the distance between the two rows' centres, and a
# VDD and a VSS strap lie 1.1 um either side of each centre row, each with a
# via stack onto every matcher strap of its net there. The per-rail pitch of
# about 6.2 um keeps every strap point within about 3 um of a stack. Seven
# rows of cuts in each stack onto a matcher stay under M6's 0.64 um width
# limit; the cut pitches keep the via arrays to the kit's spacing rules.
# In the strips and channels the stacks have three rows. Each stack's M6
# landing blocks the horizontal M6 tracks that it covers, at every M5 strap
# along every M8 strap, and with seven rows the south strip's busiest rows
# overflowed by one track beside a landing in the global route. M9 has a strap of
# each rail every 6.25 um, so that two or three straps of a rail lie under
# each bump's pad. The M8 straps are 1.2 um wide with 1.0 um between a VDD
# and a VSS strap, the kit's spacing for wires that wide.
set m8_width 1.2
set m8_spacing 1.0
set row_centres {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} { continue }
  set box [$inst getBBox]
  lappend row_centres [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set row_centres [lsort -real -unique $row_centres]
if {[llength $row_centres] != 2} {
  error "expected the matchers in two rows, found centres at $row_centres"
}
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m8_pitch [expr {round(([lindex $row_centres 1] - [lindex $row_centres 0]) / 32.0 * 1000.0) / 1000.0}]
# The offset places the first strap's centre, from the core's lower edge
set first_centre [expr {[lindex $row_centres 0] - ($m8_spacing + $m8_width) / 2.0}]
set m8_offset [expr {$first_centre - $core_y}]
set m8_offset [expr {round(($m8_offset - floor($m8_offset / $m8_pitch) * $m8_pitch) * 1000.0) / 1000.0}]
puts [format "pdn: matcher rows centred at %s um, M8 pitch %.3f um a rail, offset %.3f um" $row_centres $m8_pitch $m8_offset]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 6.25 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name matchers -macro -cells $block_master -voltage_domains CORE
add_pdn_connect -grid matchers -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen

# Each matcher's centre row lies between a VDD and a VSS strap of M8
set tolerance 0.05
set half [expr {($m8_spacing + $m8_width) / 2.0}]
foreach centre $row_centres {
  foreach net {VDD VSS} {
    set best 1e9
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} { continue }
        set mid [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        set best [expr {min($best, abs(abs($mid - $centre) - $half))}]
      }
    }
    if {$best > $tolerance} {
      error [format "pdn: no %s M8 strap centred %.2f um from the matcher row at %.3f um (nearest %.3f um off)" $net $half $centre $best]
    }
  }
}
check_supplies 1
save_stage 2_2_pdn
