set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# layers
# Signals and clocks route on Metal2 to Metal5, and Metal1 only to reach pins. TopMetal1 carries the grid
# and TopMetal2 belongs to the chip. The capacity taken off each layer keeps the pin layers Metal2 and
# Metal3 from filling up in global routing, which slows detailed routing most on this kit. Metal5 keeps
# all its capacity: over the SRAM rows its straps already take a tenth of it, and the wires that cross the
# rows have no lower layer, so a reserve there left 180 gcell edges above it.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# global route
# The router does not stop on a gcell edge with more wires than free tracks: it warns in its log, which is where
# such edges are read (the compact derivative's 8 and 16 in run stash-02). Edges that use part of their reserve
# are listed in the congestion report, and counted.
set congestion_report $reports/5_1_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
set groute_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "route: after global routing setup %.3f ns, hold %.3f ns" {*}$groute_slack]

# repair on global routes: slew, capacitance and fanout on the routed wires, timing only where the routes
# cost the margin, and a buffer again at any port whose buffer timing repair took away
global_route -start_incremental
repair_design
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
if {[lindex $groute_slack 0] < $setup_margin || [lindex $groute_slack 1] < 0} {
    repair_setup
    repair_timing -hold -hold_margin 0.05
}
set mended [buffer_bare_ports $block]
puts "route: [llength $mended] ports given their buffer again: $mended"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# In a crowded channel the incremental route detours some of the nets that repair changed, and repair
# judged them on their earlier routes. ROUTE_REPAIR_PASSES above 1 repairs setup again on the new routes.
set passes [expr {[info exists ::env(ROUTE_REPAIR_PASSES)] ? $::env(ROUTE_REPAIR_PASSES) : 1}]
for {set pass 2} {$pass <= $passes && [sta::worst_slack -max] < $setup_margin} {incr pass} {
    puts [format "route: repair pass %d from setup %.3f ns" $pass [sta::worst_slack -max]]
    global_route -start_incremental
    repair_setup
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
puts "route: [class_count $block CORE_ANTENNACELL] antenna diodes after global routing"
check_placement

# The gate to detailed routing reads the timing here, before fill cells go in. On the compact derivative the
# estimate after filler placement gave a port path -0.272 ns through a buffer that detailed routing then met, with
# +0.219 ns at the end of the flow (run stash-02).
estimate_parasitics -global_routing
set gate_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]

# fill cells
# Plain fill only: the decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

estimate_parasitics -global_routing
stage_reports $block 5_1_groute
set figures [clock_report $block 5_1_groute]
set edges_over_reserve 0
set tracks_over_reserve 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
        incr edges_over_reserve
        incr tracks_over_reserve $tracks
    }
    close $channel
}
set summary [open $reports/5_1_groute_summary.txt a]
puts $summary "global_route_edges_over_reserve $edges_over_reserve"
puts $summary "global_route_tracks_over_reserve $tracks_over_reserve"
puts $summary "antenna_diodes [class_count $block CORE_ANTENNACELL]"
dict for {key value} [concat [fill_figures $block] $figures] {
    puts $summary "$key $value"
}
close $summary
write_db $::env(GROUTE_DB)
write_def $::env(GROUTE_DEF)

# gate to detailed routing
# Detailed routing is most of the run, so it starts only on a layout whose timing is nearly met.
set setup_floor -0.1
set hold_floor -0.05
if {[lindex $gate_slack 0] < $setup_floor || [lindex $gate_slack 1] < $hold_floor} {
    error [format "route: global routes give setup %.3f ns and hold %.3f ns, under %.2f and %.2f" \
        {*}$gate_slack $setup_floor $hold_floor]
}

# detailed route
# The route stops after ROUTE_TIME_LIMIT seconds if it has not converged by then, leaving its violations.
set drc_report $reports/5_2_route_drc.rpt
file delete $drc_report
set routed [detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
puts "route: detailed_route returned '$routed'"

# router checks
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
set antenna_violations [check_antennas -report_file $reports/5_2_route_antennas.rpt]
puts "route: $violations router violations, $antenna_violations antenna violations"

# The database and DEF are written before extraction, which drops the router's patches.
set routed_ok [expr {$violations == 0 && $antenna_violations == 0}]
if {$routed_ok} {
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
} else {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
}

# timing on extracted parasitics
read_signoff_parasitics $results/5_2_route.spef
stage_reports $block 5_2_route
set figures [clock_report $block 5_2_route]
set summary [open $reports/5_2_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "antenna_diodes [class_count $block CORE_ANTENNACELL]"
dict for {key value} [concat [fill_figures $block] $figures] {
    puts $summary "$key $value"
}
close $summary

if {!$routed_ok} {
    error "route: $violations router violations and $antenna_violations antenna violations remain"
}
