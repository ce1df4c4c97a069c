set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(VIEW_CORNER)
set results $::env(FLOW_DIR)

# inputs and outputs
# make views takes the flow's final database and its parasitics at the corner, maximum RC at the slow one
# and minimum at the fast one, and writes beside them. The hand-off names a revision's files and its own.
proc view_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set database [view_setting VIEW_DB $results/6_final.odb]
set parasitics [view_setting VIEW_SPEF $results/6_final_${corner}.spef]
set model [view_setting VIEW_LIBERTY $results/vltava_l2c_${corner}.lib]
set library [view_setting VIEW_LIBRARY vltava_l2c_${corner}]
set constraints [view_setting VIEW_SDC constraints/func.sdc]
set abstract [view_setting VIEW_LEF [expr {$corner eq "slow" ? "$results/vltava_l2c.lef" : ""}]]

# one corner a session
# With two corners loaded, a timing model takes the slow corner's clock-to-output into the fast view, which
# would hide hold misses at the chip level.
set liberty_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $liberty_names $corner] cell_corner macro_corner
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_${macro_corner}.lib
}
read_db $database
set ::timing_view 1
read_sdc $constraints
read_spef $parasitics

write_timing_model -library_name $library $model
if {$abstract ne ""} {
    write_abstract_lef -bloat_occupied_layers $abstract
}
