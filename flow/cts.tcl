source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# tree cells
# The libraries' fanout limit of 8 binds clock nets too, so every tree here gets leaf clusters of at most
# 8 sinks within 60 um, built from the three larger buffers.
set tree_options {-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_size 8 -sink_clustering_max_diameter 60}

# core reset tree
# Timing repair in the place stage turned the core reset's taps into a chain that wanders along the strip,
# about 4.3 ns from the reset bypass to the last flop. Its buffers go, and the tree builder spans the 900
# reset pins with a tree instead, which is then kept from timing repair, as the place stage's taps were not.
# Its upper levels get the clock nets' wider spacing, since a glitch coupled onto a reset net resets flops.
set reset_nets {}
foreach net [wide_nets $block 100] {
    lassign [buffered_loads $net] loads cells
    if {[[[lindex $loads 0 0] getMTerm] getName] ne "RESET_B"} continue
    foreach load $loads {
        if {[lindex $load 1]} {
            error "cts: [[[lindex $load 0] getInst] getName] takes [$net getName] inverted"
        }
    }
    foreach inst $cells {
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    lappend reset_nets [$net getName]
    puts "cts: [$net getName] drives [llength $loads] reset pins after removing [llength $cells] buffers"
}
if {![llength $reset_nets]} {
    error "cts: no core reset net found"
}
clock_tree_synthesis -clk_nets $reset_nets -apply_ndr half {*}$tree_options
foreach name $reset_nets {
    lassign [buffered_loads [$block findNet $name]] loads cells
    set tree_nets [list $name]
    foreach inst $cells {
        set net [[$inst findITerm X] getNet]
        $net setSigType SIGNAL
        lappend tree_nets [$net getName]
    }
    set_dont_touch [get_cells [lmap inst $cells { $inst getName }]]
    set_dont_touch [get_nets $tree_nets]
}

# macro clock pins
# The SRAMs are clocked about 0.5 ns ahead of the registers: the read path gains it, and so does the hold
# of the macro inputs, at the cost of some of their large setup slack. Their clock pins leave the net
# before the tree is built, so that the builder balances the registers alone, and are hung afterwards on
# an upper level of the tree.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName]/A_CLK is on [[$pin getNet] getName], not on clk"
    }
    $pin disconnect
    lappend macro_pins $pin
}

# clock trees
# One tree for clk from its pin at the north centre, whose upper levels run along the strip as its trunk,
# and a small one for ring_clk at the east end. The skew bound keeps the tree builder from spending skew on
# timing. The port budgets count from the mean arrival at the registers, so skew is what they pay for.
# With a few hundred inferred gates a bound of 0.2 ns was too tight for the gated branches, and the tree
# builder then delayed every branch, by about 1.1 ns, to meet it: such a design takes CTS_MAX_SKEW 0.25.
# The clock gates stay where placement put them, beside the registers that they enable: left free, the tree
# builder moved one about 1 mm from its enable logic, whose net then broke the slew limit.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend clock_gates $inst
    }
}
clock_tree_synthesis {*}$tree_options -max_skew $::env(CTS_MAX_SKEW)
foreach inst $clock_gates {
    $inst setPlacementStatus PLACED
}

# insertion delay
# A grade that takes rev A's place on the chip keeps rev A's insertion delay, to which the chip's clock is
# balanced, but the tree's depth follows the placement. Where CLOCK_INSERTION_TARGET gives rev A's mean arrival
# at the registers after its tree (slow corner, placement parasitics), buffers go in at the root, ahead of the
# whole tree, until the mean comes within 0.05 ns below it. The tree's skew is left as it is.
if {[info exists ::env(CLOCK_INSERTION_TARGET)] && $::env(CLOCK_INSERTION_TARGET) ne ""} {
    set insertion_target $::env(CLOCK_INSERTION_TARGET)
    set root_net [[$block findBTerm clk] getNet]
    set delay_cells {}
    for {set count 0} {1} {incr count} {
        estimate_parasitics -placement
        set registers [clock_registers clk {}]
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { get_property $pin arrival_max_rise }]] / [llength $registers]}]
        puts [format "cts: registers of clk at %.3f ns on average with %d buffers at the root, aimed at %.3f ns" \
            $mean $count $insertion_target]
        if {$mean >= $insertion_target - 0.05} break
        if {$count == 6} {
            error [format "cts: six buffers at the root leave the mean at %.3f ns, under %.3f ns" $mean $insertion_target]
        }
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name clock_delay -net_name clock_delay
        set inserted {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inserted [$iterm getInst]
            }
        }
        if {[llength $inserted] != 1} {
            error "cts: the clk pin drives [llength $inserted] cells after a buffer went in at the root"
        }
        set inst [lindex $inserted 0]
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend delay_cells $inst
        detailed_placement
    }
    foreach inst $delay_cells {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
    }
}

# buffers of the clk tree outside the gated branches, with the late arrival at their outputs
proc tree_buffers {block} {
    set found {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            lappend found $inst
            lappend nets $output
        }
    }
    return $found
}

# Distance in um between an instance and a pin.
proc pin_distance {inst iterm} {
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    return [microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]
}

# The macro buffer's delay from the tree buffer's output to the macro pin, as estimated before it is
# measured: the cell and about 0.2 ns for each mm of wire.
proc macro_buffer_delay {inst pin} {
    return [expr {0.12 + 0.0002 * [pin_distance $inst $pin]}]
}

# The tree buffer within reach of the macro pin whose output arrival, plus the macro buffer's delay and a
# correction measured in an earlier round, comes nearest the target, among those whose net has room for
# one more load. Returns the buffer and the predicted miss of the target.
proc nearest_level {candidates pin target correction reach} {
    set best ""
    foreach {inst arrival} $candidates {
        if {[pin_distance $inst $pin] > $reach} continue
        if {[[[$inst findITerm X] getNet] getITermCount] > 8} continue
        set miss [expr {abs($arrival + [macro_buffer_delay $inst $pin] + $correction - $target)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $inst $miss]
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer within $reach um of [[$pin getInst] getName]"
    }
    return $best
}

estimate_parasitics -placement
set macro_names {}
foreach pin $macro_pins {
    lappend macro_names [[$pin getInst] getName]/A_CLK
}
set registers [clock_registers clk $macro_names]
set register_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { get_property $pin arrival_max_rise }]] / [llength $registers]}]
set advance $::env(MACRO_ADVANCE)
set target [expr {$register_mean - $advance}]

# MACRO_ADVANCES may give a kind of macro (data, check or tag) an advance of its own, as {kind ns ...}
set targets {}
foreach pin $macro_pins {
    set kind_advance $advance
    if {[info exists ::env(MACRO_ADVANCES)] && $::env(MACRO_ADVANCES) ne ""} {
        set kind [macro_kind [[$pin getInst] getMaster]]
        if {[dict exists $::env(MACRO_ADVANCES) $kind]} {
            set kind_advance [dict get $::env(MACRO_ADVANCES) $kind]
        }
    }
    dict set targets $pin [expr {$register_mean - $kind_advance}]
}
set candidates {}
foreach inst [tree_buffers $block] {
    lappend candidates $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}
puts [format "cts: registers of clk at %.3f ns on average, macros aimed at %.3f ns" $register_mean $target]

# One sg13g2_buf_8 beside the chosen tree buffer drives each macro pin, so that the tree's own net gains
# only a short stub. While a macro misses the target by over 0.06 ns, its level is chosen again with the
# measured error as a correction, and it moves only where that promises to gain over 0.03 ns.
set reach 700.0
set macro_buffers {}
foreach pin $macro_pins {
    set name [string map {/ _} [[$pin getInst] getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    $pin connect $net
    set level [lindex [nearest_level $candidates $pin [dict get $targets $pin] 0.0 $reach] 0]
    [$buffer findITerm A] connect [[$level findITerm X] getNet]
    $buffer setLocation {*}[$level getLocation]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $pin [list $buffer $level 0.0]
}
for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    set moved 0
    dict for {pin entry} $macro_buffers {
        lassign $entry buffer level correction
        set arrival [get_property [get_pins [[$pin getInst] getName]/A_CLK] arrival_max_rise]
        set miss [expr {$arrival - [dict get $targets $pin]}]
        set worst [expr {max($worst, abs($miss))}]
        if {abs($miss) <= 0.06} continue
        set predicted [expr {[dict get $candidates $level] + [macro_buffer_delay $level $pin]}]
        set correction [expr {$arrival - $predicted}]
        lassign [nearest_level $candidates $pin [dict get $targets $pin] $correction $reach] choice choice_miss
        if {$choice eq $level || $choice_miss > abs($miss) - 0.03} continue
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$choice findITerm X] getNet]
        $buffer setLocation {*}[$choice getLocation]
        $buffer setPlacementStatus PLACED
        dict set macro_buffers $pin [list $buffer $choice $correction]
        incr moved
    }
    puts [format "cts: round %d, worst miss of the target %.3f ns, %d macro buffers moved" $round $worst $moved]
    if {!$moved} break
}
dict for {pin entry} $macro_buffers {
    set buffer [lindex $entry 0]
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}

# timing with the tree
# The port budgets count from the mean clock arrival at the registers, so the constraints are read again
# now that the tree exists. Hold gets 0.1 ns of margin for the SRAM inputs, whose hold the extracted
# parasitics of the routed block later take some of.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
set tree_slack [list [sta::worst_slack -max] [sta::worst_slack -min]]
repair_design
repair_setup
repair_timing -hold -hold_margin 0.1
set mended [buffer_bare_ports $block]
puts "cts: [llength $mended] ports given their buffer again: $mended"
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
stage_reports $block 4_cts
set figures [clock_report $block 4_cts]
set summary [open $reports/4_cts_summary.txt a]
puts $summary [format "setup_wns_ns_before_repair %.3f" [lindex $tree_slack 0]]
puts $summary [format "hold_wns_ns_before_repair %.3f" [lindex $tree_slack 1]]
dict for {key value} $figures {
    puts $summary "$key $value"
}
close $summary

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
