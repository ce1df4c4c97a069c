set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set results $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)

# corners
# The SRAMs' fast view is characterised at -55 C and the cells' at -40 C, the nearest pair the kit has.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# cells the layout may add
# Scan flops and lockup latches come only from the scan steps, and the platform bars the rest.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
