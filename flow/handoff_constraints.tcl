set ::clock_tree_built 1
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
set work $::env(HANDOFF_WORK)

# corners and parasitics
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(HANDOFF_DB)
foreach corner {slow fast} {
    read_spef -corner $corner ${output}_$corner.spef
}

# constraints of the mode on this layout
# The SDC is read once the parasitics are in, and its port budgets are written against the register that it
# picks as nearest the mean clock arrival at both corners, so the file reads without the sign-off command's
# sdc.tcl. write_sdc names the first library that holds the neighbours' driver, which a session of the fast
# corner alone would not find, so the library is taken off again and the driver found by its cell name, as
# constraints/interfaces.sdc has it.
read_sdc $constraints
write_sdc $work/$mode.sdc
set source [open $work/$mode.sdc]
set text [read $source]
close $source
if {![regsub -all -- {-library \S+ (-lib_cell )} $text {\1} text]} {
    error "handoff: write_sdc gave no set_driving_cell with a library in $work/$mode.sdc"
}
set target [open ${output}_$mode.sdc w]
puts $target "# $mode mode of [file tail $output], written from $constraints on the routed block"
puts -nonewline $target $text
close $target
