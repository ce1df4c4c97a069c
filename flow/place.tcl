source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
set block [ord::get_db_block]

# The valid and lock bits of the four tag words start the block's longest paths, from the select stage's
# tag compare to the read select, and rev B's lock limit reads all eight of them again from spare cells up to
# about 100 um away. Their registers get the double-strength scan flop, so that the wires that rev B adds cost
# rev A's worst path little.
set strong [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set swapped 0
foreach way {0 1 2 3} {
    foreach bit {0 2} {
        set inst [$block findInst [format {u_tag_pipe/word\[%d\]\[%d\]$_DFFE_PP_} $way $bit]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [format {u_tag_pipe/word[%d][%d]$_DFFE_PP_} $way $bit]]
        }
        if {$inst eq "NULL" || ![$inst swapMaster $strong]} {
            error "place: no tag word register word($way,$bit) to give sg13g2_sdfrbpq_2"
        }
        incr swapped
    }
}
puts "place: $swapped tag word registers get sg13g2_sdfrbpq_2"

# taps of the reset and scan enable nets
# Timing-driven placement buffers these nets, which reach flops all along the strip, as long chains of small
# buffers. Their buffering is rebuilt: each net drives one tap for every 300 um tile that holds its loads,
# placed among those loads, and repair then buffers the root to the taps and each tap to its loads.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set inverter [[ord::get_db] findMaster sg13g2_inv_16]
foreach net [wide_nets $block 100] {
    set taps [tap_wide_net $block $net 300.0 $buffer $inverter]
    puts "place: [$net getName] gets [llength $taps] taps"
}
global_connect

# repair
# Every port that switches gets a buffer of its own, as sign-off asks. Setup is repaired on ideal clocks here,
# so that the clock tree starts from a placement in which long wires have drivers; hold waits for the tree.
estimate_parasitics -placement
buffer_ports
repair_design
estimate_parasitics -placement
set design_repaired [list [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_setup
detailed_placement

# Legalization moves the buffers that repair put over the blocked channel into the regions, by up to a few
# hundred um, so a second pass repairs what that cost and legalizes again.
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
stage_reports $block 3_3_place
set summary [open $reports/3_3_place_summary.txt a]
puts $summary [format "setup_wns_ns_before_timing_repair %.3f" [lindex $design_repaired 0]]
puts $summary [format "setup_tns_ns_before_timing_repair %.3f" [lindex $design_repaired 1]]
close $summary

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
