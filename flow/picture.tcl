set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only: wires, supply straps, pin markers and blockages are left out
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Blockages/Placement} {
    lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
