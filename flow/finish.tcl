set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# final views
# The database and DEF are written before extraction, which drops the router's patches. The netlist
# leaves out the fill cells, which have no function.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/6_final.v

# timing on extracted parasitics
read_signoff_parasitics $results/6_final.spef
stage_reports $block 6_final
set figures [clock_report $block 6_final]
set summary [open $reports/6_final_summary.txt a]
puts $summary "antenna_diodes [class_count $block CORE_ANTENNACELL]"
dict for {key value} [concat [fill_figures $block] $figures] {
    puts $summary "$key $value"
}
close $summary
