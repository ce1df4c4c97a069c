set ::clock_tree_built 1
source [file join [file dirname [info script]] ../flow/setup.tcl]
source [file join [file dirname [info script]] ../flow/procs.tcl]
source [file join [file dirname [info script]] procs.tcl]
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE)}]

# rev A's routing layers and global-route settings
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# changes
# The global router follows every connection made after its incremental start, so it starts first.
if {$route} {
    global_route -start_incremental
}
source $::env(ECO_NETS)
eco_clusters
set cells_before [llength [$block getInsts]]
foreach script $::env(ECO_CHANGES) {
    source $script
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the changes added or removed cells"
}
set channel [open $::env(ECO_TOUCHED) w]
puts $channel [join [lsort $::eco_touched] \n]
close $channel
puts "eco: [llength $::eco_used] spare cells used, [llength $::eco_touched] nets touched"

if {!$route} {
    write_db $::env(OUTPUT_DB)
} else {
    source [file join [file dirname [info script]] route.tcl]
}
