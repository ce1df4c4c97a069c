set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal wires; the supply straps would cover the rest
set options {}
foreach control {Nets/Power Nets/Ground Blockages/Placement} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
