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

# hold on extracted wires
# The tree stage repairs hold on estimated wires. On the routed block, scan paths between the gated and the
# free branches of the tree then kept only about 50 ps at the fast corner with minimum RC, so hold is
# repaired once more here, on the block extracted as sign-off reads it, with a margin that leaves rev B,
# which can add no buffer, some slack of its own. Repair by resizing and rebuffering read the new nets
# without parasitics and put in a thousand buffers for a dozen endpoints, so each endpoint short of the
# margin gets one buffer in front of its pin instead, and the block is routed and extracted again.
# the buffer that drives an output port, or none
proc port_driver_buffer {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set hold_margin $::env(HOLD_MARGIN)
set setup_floor 0.3
set round_limit 3
read_signoff_parasitics $results/5_3_hold_start.spef
set start_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "hold_repair: routed block at setup %.3f ns, hold %.3f ns" {*}$start_slack]
remove_fillers

set added_total 0
set skipped {}
set violations 0
set antenna_violations 0
for {set round 1} {$round <= $round_limit} {incr round} {
    set short {}
    foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        # An output port gets its buffer ahead of the port's own buffer, which stays at the pin.
        if {[$pin is_top_level_port]} {
            set port_buffer [port_driver_buffer $block $name]
            if {$port_buffer eq ""} {
                lappend skipped "$name (port)"
                continue
            }
            set name [get_full_name [get_pins $port_buffer/A]]
            set pin [get_pins $name]
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_floor} {
            lappend skipped [format "%s (setup %.3f ns)" $name $setup]
            continue
        }
        lappend short $name
    }
    set limit_misses [electrical_misses]
    puts "hold_repair: round $round, [llength $short] endpoints under [format %.2f $hold_margin] ns, $limit_misses pins over a slew, capacitance or fanout limit"
    if {![llength $short] && !$limit_misses} break

    # Every placed cell is locked, so that legalisation moves only the new buffers.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set touched {}

    # Pins over their slew, capacitance or fanout limit on the extracted wires: the resizer mends them with
    # these parasitics, and its new and resized cells alone may move. Every net on those cells is routed again.
    if {$limit_misses} {
        set masters {}
        foreach inst [$block getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        repair_design
        set changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
                continue
            }
            incr changed
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend touched [$net getName]
                }
            }
        }
        puts "hold_repair: round $round, $changed cells added or resized for the limits"
    }
    foreach name $short {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        lappend touched [$net getName]
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $name -buffer_name hold_fix -net_name hold_fix
    }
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
    incr added_total [llength $short]

    set drc_report $reports/5_3_hold_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    set antenna_violations [check_antennas -report_file $reports/5_3_hold_antennas.rpt]
    puts "hold_repair: round $round, $violations router violations, $antenna_violations antenna violations"
    read_signoff_parasitics $results/5_3_hold_round$round.spef
    puts [format "hold_repair: round %d ends at setup %.3f ns, hold %.3f ns" $round [sta::worst_slack -max] [sta::worst_slack -min]]
}
foreach name [lsort -unique $skipped] {
    puts "hold_repair: left as it is: $name"
}
puts "hold_repair: $added_total buffers added"

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set routed_ok [expr {$violations == 0 && $antenna_violations == 0}]
if {$routed_ok} {
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
} else {
    write_db [file rootname $::env(OUTPUT_DB)]_failed.odb
}

read_signoff_parasitics $results/5_3_hold.spef
stage_reports $block 5_3_hold
set figures [clock_report $block 5_3_hold]
set summary [open $reports/5_3_hold_summary.txt a]
puts $summary [format "setup_wns_ns_before_hold_repair %.3f" [lindex $start_slack 0]]
puts $summary [format "hold_wns_ns_before_hold_repair %.3f" [lindex $start_slack 1]]
puts $summary "hold_buffers_added $added_total"
puts $summary "hold_endpoints_left [llength [lsort -unique $skipped]]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
dict for {key value} [concat [fill_figures $block] $figures] {
    puts $summary "$key $value"
}
close $summary

if {!$routed_ok} {
    error "hold_repair: $violations router violations and $antenna_violations antenna violations remain"
}
