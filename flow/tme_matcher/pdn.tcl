# Matcher power grid: M1 and M2 rails, M5 straps that are also the supply pins
source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan
connect_supplies

# The SRAMs' supply rails run on M4 across the whole macro and meet every M5
# strap over it. At a 5.4 um pitch three straps of each net cross a column,
# and the rails between straps carry only a row's share of cell current.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo 1.0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies 1
save_stage 2_2_pdn
