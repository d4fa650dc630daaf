# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_macro [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram7_64x256"}]
read_lef $platform_dir/lef/$sram_macro.lef
read_def $::env(IMAGE_DEF)

# Draw macros, blockages and wires or the cell density, with the upper grid hidden
# Single cells are below a pixel at this scale, so a placed design is shown by its density.
set options {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Nets/Signal" $::env(IMAGE_WIRES)]
lappend options -display_option [list "Nets/Clock" $::env(IMAGE_WIRES)]
lappend options -display_option [list "Nets/Power" false]
lappend options -display_option [list "Nets/Ground" false]
lappend options -display_option [list "Heat Maps/Placement Density" $::env(IMAGE_DENSITY)]
save_image -width 1000 {*}$options $::env(IMAGE_FILE)
