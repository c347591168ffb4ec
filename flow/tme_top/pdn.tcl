# Top power grid: M1 and M2 rails, M5 straps in the strips and channels, an
# M8 and M9 mesh over everything, and via stacks down to the matchers' M5 straps
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan
connect_supplies

# Each rail has an M8 and an M9 strap every 12.5 um, near the layers' 2 um
# width limit. At 25 um and 1.6 um the drop read at the matchers was 4.6%
# and 5.1%; at 12.5 um it was 2.5%, with the top's own cells within 0.8%.
# The cut pitches keep the via arrays of the stacks to the kit's spacing
# rules, and four rows of cuts at most keep the M6 landing of each stack
# under M6's 0.64 um width limit, which the full 1.6 um stack broke.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name matchers -macro -cells $block_master -voltage_domains CORE
add_pdn_connect -grid matchers -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
check_supplies 1
save_stage 2_2_pdn
