# The clock pins of the SRAMs, by instance name.
proc macro_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set pins [$inst getName] [get_pins [$inst getName]/A_CLK]
    }
    return $pins
}

# The clock pins of the registers of a clock, without those of the SRAMs.
proc clock_registers {clock macro_names} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_full_name $pin] ni $macro_names} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late slow and early fast rising arrival of a pin, or an error if no clock reaches it. The timer gives an
# unclocked pin an infinite arrival.
proc clock_arrivals {pin} {
    set arrivals [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    foreach arrival $arrivals {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock report: no clock arrives at [get_full_name $pin]"
        }
    }
    return $arrivals
}

# Whether a clock gate drives the clock pin of a register, through buffers and inverters.
proc behind_clock_gate {block pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# Insertion delay and skew of each clock over its register clock pins, late at the slow corner and early at
# the fast one, derates included, and each SRAM's advance on the mean arrival at the registers of clk.
# Writes REPORTS_DIR/STAGE_clocks.txt and returns the main figures. A sink that no clock reaches is an
# error, not a gap in the report.
proc clock_report {block stage} {
    set report [open $::env(REPORTS_DIR)/${stage}_clocks.txt w]
    set figures {}
    puts $report [format "%-10s %-16s %6s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]

    # registers of each clock
    # The timer counts the SRAMs among the registers, so they are taken out here and reported apart.
    set macro_pins [macro_clock_pins $block]
    set macro_names [lmap pin [dict values $macro_pins] { get_full_name $pin }]
    set mean_late {}
    set mean_early {}
    foreach clock {clk ring_clk} {
        set pins [clock_registers $clock $macro_names]
        if {![llength $pins]} {
            error "clock report: no register is clocked by $clock"
        }
        set late {}
        set early {}
        foreach pin $pins {
            lassign [clock_arrivals $pin] pin_late pin_early
            lappend late $pin_late
            lappend early $pin_early
        }
        foreach {corner values} [list slow_late $late fast_early $early] {
            lassign [spread $values] low mean high skew
            puts $report [format "%-10s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $clock "registers $corner" [llength $values] $low $mean $high $skew]
            dict set figures ${clock}_${corner}_latency_ns [format %.3f $mean]
            dict set figures ${clock}_${corner}_skew_ns [format %.3f $skew]
        }
        dict set mean_late $clock [lindex [spread $late] 1]
        dict set mean_early $clock [lindex [spread $early] 1]
    }

    # gated and ungated registers of clk
    # A register is gated when a clock gate stands between it and the clock pin, through buffers and
    # inverters of the tree. The tree balances both groups, and scan hops between them are hold paths.
    set groups {gated {} ungated {}}
    foreach pin [clock_registers clk $macro_names] {
        dict lappend groups [expr {[behind_clock_gate $block $pin] ? "gated" : "ungated"}] $pin
    }
    dict for {group pins} $groups {
        if {![llength $pins]} continue
        set late {}
        set early {}
        foreach pin $pins {
            lassign [clock_arrivals $pin] pin_late pin_early
            lappend late $pin_late
            lappend early $pin_early
        }
        foreach {corner values} [list slow_late $late fast_early $early] {
            lassign [spread $values] low mean high skew
            puts $report [format "%-10s %-16s %6d %8.3f %8.3f %8.3f %8.3f" clk "$group $corner" [llength $values] $low $mean $high $skew]
            dict set figures clk_${group}_${corner}_latency_ns [format %.3f $mean]
            dict set figures clk_${group}_${corner}_skew_ns [format %.3f $skew]
        }
        dict set figures clk_${group}_registers [llength $pins]
    }

    # clock gates
    set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "direction == input && name == CLK"]
    if {[llength $gate_pins]} {
        set late {}
        set early {}
        foreach pin $gate_pins {
            lassign [clock_arrivals $pin] pin_late pin_early
            lappend late $pin_late
            lappend early $pin_early
        }
        foreach {corner values} [list slow_late $late fast_early $early] {
            lassign [spread $values] low mean high skew
            puts $report [format "%-10s %-16s %6d %8.3f %8.3f %8.3f %8.3f" clk "gates $corner" [llength $values] $low $mean $high $skew]
        }

        # gating check: the enable at each gate against the clock there, at the slow corner
        set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
        set paths [find_timing_paths -path_delay max -to $enables -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            error "clock report: no timed path ends at a clock gate's enable"
        }
        set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
        set path_pin [[lindex $paths 0] pin]
        puts $report [format "gating check, slow corner: worst slack %.3f ns at %s" $worst [get_full_name $path_pin]]
        dict set figures gating_slack_ns [format %.3f $worst]

        # scan hops between a gated and an ungated register, hold at the fast corner
        set group_of {}
        dict for {group pins} $groups {
            foreach pin $pins {
                dict set group_of [get_full_name [get_cells -of_objects $pin]] $group
            }
        }
        set scan_inputs {}
        foreach name [dict keys $group_of] {
            set scan_input [get_pins -quiet $name/SCD]
            if {[llength $scan_input]} {
                lappend scan_inputs $scan_input
            }
        }
        set hops 0
        set worst_hop ""
        foreach path [find_timing_paths -path_delay min -scenes fast -to $scan_inputs -group_path_count [llength $scan_inputs] -endpoint_path_count 1] {
            set from [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
            set to [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            if {![dict exists $group_of $from] || [dict get $group_of $from] eq [dict get $group_of $to]} continue
            incr hops
            set slack [get_property $path slack]
            if {$worst_hop eq "" || $slack < [lindex $worst_hop 0]} {
                set worst_hop [list $slack $from $to]
            }
        }
        if {$hops} {
            puts $report [format "scan hops between gated and ungated registers: %d, worst hold slack %.3f ns, fast corner, %s to %s" \
                $hops {*}$worst_hop]
            dict set figures scan_hops_gated_ungated $hops
            dict set figures scan_hop_hold_slack_ns [format %.3f [lindex $worst_hop 0]]
        }
    }

    # macros against the registers of clk
    puts $report ""
    puts $report [format "%-44s %9s %9s %10s %10s" macro slow_ns fast_ns advance_slow advance_fast]
    set advances_late {}
    set advances_early {}
    dict for {name pin} $macro_pins {
        if {![llength $pin]} {
            error "clock report: $name has no pin A_CLK"
        }
        lassign [clock_arrivals $pin] pin_late pin_early
        set advance_late [expr {[dict get $mean_late clk] - $pin_late}]
        set advance_early [expr {[dict get $mean_early clk] - $pin_early}]
        lappend advances_late $advance_late
        lappend advances_early $advance_early
        puts $report [format "%-44s %9.3f %9.3f %10.3f %10.3f" $name $pin_late $pin_early $advance_late $advance_early]
    }
    lassign [spread $advances_late] low mean high
    puts $report [format "macro advance, slow corner: least %.3f, mean %.3f, most %.3f ns" $low $mean $high]
    dict set figures macro_advance_slow_min_ns [format %.3f $low]
    dict set figures macro_advance_slow_max_ns [format %.3f $high]
    lassign [spread $advances_early] low mean high
    puts $report [format "macro advance, fast corner: least %.3f, mean %.3f, most %.3f ns" $low $mean $high]
    dict set figures macro_advance_fast_min_ns [format %.3f $low]
    dict set figures macro_advance_fast_max_ns [format %.3f $high]
    close $report
    return $figures
}
