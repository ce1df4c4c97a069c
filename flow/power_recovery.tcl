set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# power recovery on extracted wires
# Cells on paths with setup slack beyond the margin are made smaller, on the block extracted as sign-off
# reads it, and only the resized cells move. Hold repair follows and mends what this costs hold. The lock
# check's cone keeps its cells, because the grade keeps 2 ns there for metal-only changes of its own and
# recovery would spend whatever slack lies above the margin.
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
read_signoff_parasitics $results/5_2_power_start.spef
set start_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "power_recovery: routed block at setup %.3f ns, hold %.3f ns" {*}$start_slack]

set decision [get_pins -of_objects [get_cells {u_tag_pipe/decision[*}] -filter "direction == input"]
if {![llength $decision]} {
    error "power_recovery: no decision register in u_tag_pipe"
}
set cone {}
foreach cell [get_fanin -to $decision -flat -only_cells] {
    if {[get_full_name $cell] ne ""} {
        lappend cone $cell
    }
}
set_dont_touch $cone
puts "power_recovery: [llength $cone] cells of the lock check's cone kept"

# Cells on the paths within RECOVERY_GUARD of the margin keep their size as well: recovery resized cells on
# the SRAM write paths below the margin and then took back every change it had made.
set guard [expr {$setup_margin + $::env(RECOVERY_GUARD)}]
set near {}
foreach path [find_timing_paths -path_delay max -slack_max $guard -group_path_count 100000 -endpoint_path_count 20] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
            dict set near [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
set near_cells [get_cells [dict keys $near]]
set_dont_touch $near_cells
puts "power_recovery: [llength $near_cells] cells on paths under [format %.2f $guard] ns kept"

remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $setup_margin

# The kept cells are released once recovery is done, since hold repair puts its buffers ahead of their pins and
# cannot do so on a cell under dont_touch (the decision register's scan inputs are among them).
unset_dont_touch $cone
unset_dont_touch $near_cells

# Only resized and new cells move in legalisation, and their nets are routed again.
set resized 0
set touched {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched [$net getName]
        }
    }
}
puts "power_recovery: $resized cells resized or added, [dict size $masters] cells before, [llength [$block getInsts]] after"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_report $reports/5_2_power_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set antenna_violations [check_antennas -report_file $reports/5_2_power_antennas.rpt]
puts "power_recovery: $violations router violations, $antenna_violations antenna violations"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

read_signoff_parasitics $results/5_2_power.spef
set end_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "power_recovery: ends at setup %.3f ns, hold %.3f ns" {*}$end_slack]
stage_reports $block 5_2_power
set figures [clock_report $block 5_2_power]
set summary [open $reports/5_2_power_summary.txt a]
puts $summary [format "setup_wns_ns_before_recovery %.3f" [lindex $start_slack 0]]
puts $summary [format "hold_wns_ns_before_recovery %.3f" [lindex $start_slack 1]]
puts $summary "cells_resized $resized"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
dict for {key value} [concat [fill_figures $block] $figures] {
    puts $summary "$key $value"
}
close $summary

set faults {}
if {$violations || $antenna_violations} {
    lappend faults "$violations router violations and $antenna_violations antenna violations"
}
if {[lindex $end_slack 0] < 0.0} {
    lappend faults [format "setup %.3f ns after recovery" [lindex $end_slack 0]]
}
if {[llength $faults]} {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
    error "power_recovery: [join $faults {, }]"
}
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
