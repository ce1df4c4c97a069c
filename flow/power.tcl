source [file join [file dirname [info script]] setup.tcl]

# supply nets
# The SRAMs' array supply VDDARRAY! joins VDD, as the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# block grid
# Metal5 and TopMetal1 carry the grid, and TopMetal2 is left to the chip. TopMetal1 straps run north to
# south over the whole block and are its supply pins. The cell rails reach them through via stacks.
define_pdn_grid -name block -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid block -layers {Metal1 TopMetal1}

# macro grids
# Metal5 straps cross the vertical Metal4 supply pins VDD!, VDDARRAY! and VSS! of every SRAM and meet
# the TopMetal1 straps above. The pitch gives each tag macro, the lowest, at least three pairs.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*}
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
