# Top power grid: M1 and M2 rails, M5 straps in the strips and channels, an
# M8 and M9 mesh over everything, and via stacks down to the matchers' M5 straps
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan
connect_supplies

# The mesh repeats every 25 um, so that each rail's bumps at a 50 um pitch
# sit over two of its M9 straps. The cut pitches keep the via arrays of the
# stacks to the kit's spacing rules.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name matchers -macro -cells $block_master -voltage_domains CORE
add_pdn_connect -grid matchers -layers {M5 M8} -cut_pitch 0.078

pdngen
check_supplies 1
save_stage 2_2_pdn
