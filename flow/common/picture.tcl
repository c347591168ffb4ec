# Picture of a placed level, drawn by OpenROAD from the DEF
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$sram.lef
}
foreach lef [split $::env(PICTURE_BLOCKS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the upper straps; rails, lower layers and the
# shaded placement regions would hide the cells
set options [list -display_option {Misc/Regions false}]
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
