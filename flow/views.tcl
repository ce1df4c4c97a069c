set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(VIEW_CORNER)
set results $::env(FLOW_DIR)

# one corner a session
# With two corners loaded, a timing model takes the slow corner's clock-to-output into the fast view, which
# would hide hold misses at the chip level.
set liberty_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $liberty_names $corner] cell_corner macro_corner
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_${macro_corner}.lib
}
read_db $results/6_final.odb
set ::timing_view 1
read_sdc constraints/func.sdc
read_spef $results/6_final.spef

write_timing_model -library_name vltava_l2c_${corner} $results/vltava_l2c_${corner}.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/vltava_l2c.lef
}
