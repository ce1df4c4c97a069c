set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
set output $::env(HANDOFF_OUTPUT)
set work $::env(HANDOFF_WORK)

# netlist and parasitics, as the final stage writes them
# The netlist leaves out the fill cells. The nominal extraction stays in the work folder, and the slow and
# fast copies, with maximum and minimum RC, are handed off.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $output.v
read_signoff_parasitics $work/[file tail $output].spef
foreach corner {slow fast} {
    file rename -force $work/[file tail $output]_$corner.spef ${output}_$corner.spef
}
