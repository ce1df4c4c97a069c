set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set least_annotated 95.0

# typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(INPUT_DB)
set_cmd_units -time ns

# activity of the workload
# The dump is read before the constraints, so that every pin it names takes its own activity and the count
# below is the dump's alone. Once the clocks are defined, the timer gives the clock pins that no gate stops
# the clock's own activity, which the dump's equals on a run at the constrained period.
read_vcd -scope $scope $vcd

set pins 0
set annotated 0
set missing_models {}
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst liberty_cell] eq "NULL"} {
        if {[llength [get_pins -quiet -of_objects $inst]]} {
            lappend missing_models [get_full_name $inst]
        }
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![llength [get_nets -quiet -of_objects $pin]]} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr annotated
        }
    }
}
if {[llength $missing_models]} {
    error "power_report: FAIL [llength $missing_models] cells with pins have no Liberty model, such as [lindex $missing_models 0]"
}
if {!$pins} {
    error "power_report: the design has no cell pins"
}
set annotated_share [expr {100.0 * $annotated / $pins}]
puts [format "power_report: %d of %d cell pins annotated by the dump (%.2f%%)" $annotated $pins $annotated_share]
if {$annotated_share < $least_annotated} {
    error [format "power_report: FAIL only %.2f%% of the cell pins are annotated by %s under scope %s, at least %.0f%% needed" \
        $annotated_share $vcd $scope $least_annotated]
}

foreach port {clk ring_clk} {
    set dumped($port) [lindex [get_property [get_ports $port] activity] 0]
}

# mode and parasitics
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# A run at another period than the mode's gives every cell the wrong rate.
set rates {}
foreach port {clk ring_clk} {
    set clock [get_clocks -quiet $port]
    if {![llength $clock]} {
        error "power_report: $::env(POWER_SDC) defines no clock $port"
    }
    set period [get_property $clock period]
    set rate [expr {$dumped($port) * $period * 1e-9 / 2.0}]
    lappend rates [format "%s %.3f ns, dump at %.4f of that rate" $port $period $rate]
    if {abs($rate - 1.0) > 0.01} {
        error [format "power_report: FAIL %s toggles in the dump at %.4f times the rate of the mode's %.3f ns period, more than 1%% off" \
            $port $rate $period]
    }
}

if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, nominal RC ($::env(POWER_SPEF))"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates with the platform's nominal RC"
}

# power of each cell, by group and by unit
proc full_rate {pin} {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        return 0
    }
    set period [get_property [lindex $clocks 0] period]
    return [expr {[lindex [get_property $pin activity] 0] * $period * 1e-9 / 2.0 > 0.99}]
}

# the registers and SRAMs whose clock pins a clock cell drives, clock gates aside
proc leaf_loads {outputs} {
    set loads {}
    foreach pin $outputs {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_clock_gate]} continue
            if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
                lappend loads [get_full_name $cell]
            }
        }
    }
    return $loads
}

proc clock_name {pin} {
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : "none"}]
}

set groups {macros clock registers combinational}
set labels {macros macros clock "clock network" registers registers combinational combinational}
set details {
    clock {gate "clock gates" trunk "trunk at the full rate" leaves "leaf drivers at the full rate"
           gated "tree below a gate"}
    registers {enable "clk, ungated, with an enable" plain "clk, ungated, without an enable" gated "clk, below a gate"
               ring "ring_clk" other "no clock"}
    combinational {logic "logic, buffers, tie cells" filler "no output (fill, decap, antenna)"}
}
set scene [sta::cmd_scene]
set cells {}
set sums {}
set leaf_drivers {}
set leaf_pins {}
set leaf_power {}
set gated_rate 0.0
set table [open $::env(POWER_INSTANCES) w]
puts $table [join {instance cell group detail unit internal_w switching_w leakage_w total_w} \t]
foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set detail ""
    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set group macros
    } else {
        set clocked [llength $outputs]
        foreach pin $outputs {
            if {![llength [get_property $pin clocks]]} {
                set clocked 0
            }
        }
        if {$clocked} {
            set group clock
            if {[get_property $inst is_clock_gate]} {
                set detail gate
            } elseif {[full_rate [lindex $outputs 0]]} {
                set loads [leaf_loads $outputs]
                set detail [expr {[llength $loads] ? "leaves" : "trunk"}]
            } else {
                set detail gated
            }
        } elseif {[get_property $inst is_sequential]} {
            set group registers
            set clock_pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] 0]
            set clock [expr {$clock_pin eq "" ? "none" : [clock_name $clock_pin]}]
            if {$clock eq "clk" && ![full_rate $clock_pin]} {
                set detail gated
                set gated_rate [expr {$gated_rate + [lindex [get_property $clock_pin activity] 0] \
                    * [get_property [get_clocks clk] period] * 1e-9 / 2.0}]
            } elseif {$clock eq "clk"} {
                set detail [expr {[regexp {\$_[A-Z]*DFF[A-Z]*E_} $name] ? "enable" : "plain"}]
            } elseif {$clock eq "ring_clk"} {
                set detail ring
            } else {
                set detail other
            }
        } else {
            set group combinational
            set detail [expr {[llength $outputs] ? "logic" : "filler"}]
        }
    }
    set unit [expr {[regexp {^([^/]+)/} $name -> prefix] ? $prefix : "top"}]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list $name $cell $group $detail $unit {*}$power] \t]
    set class($name) [expr {$group eq "registers" ? $detail : $group}]
    if {$detail eq "leaves"} {
        lappend leaf_drivers [list [lindex $power 3] $loads]
    }

    foreach key [list $group [list $group $detail] [list unit $unit $group] [list unit $unit all] all] {
        dict incr cells $key
        foreach part {internal switching leakage total} value $power {
            dict set sums $key $part [expr {([dict exists $sums $key $part] ? [dict get $sums $key $part] : 0.0) + $value}]
        }
    }
}
close $table

proc milliwatts {sums key part} {
    if {![dict exists $sums $key $part]} {
        return 0.0
    }
    return [expr {1e3 * [dict get $sums $key $part]}]
}

proc sum {name key} {
    upvar $name counts
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set total [milliwatts $sums all total]
set report [open $::env(POWER_REPORT) w]
puts $report "power of $::env(INPUT_DB) on the workload in $vcd"
puts $report "corner: typical, sg13g2_stdcell_typ_1p20V_25C and the SRAMs' typ_1p20V_25C views"
puts $report "mode: $::env(POWER_SDC), clocks propagated through the tree"
puts $report "parasitics: $parasitics"
puts $report [format "annotation: %d of %d cell pins from the dump under %s (%.2f%%, at least %.0f%% needed)" \
    $annotated $pins $scope $annotated_share $least_annotated]
puts $report "clocks: [join $rates {; }]"
puts $report ""

set row "%-34s %7s %12s %12s %12s %10s %7s"
proc group_row {report row label key} {
    upvar sums sums cells cells total total
    puts $report [format $row $label [sum cells $key] [format %.3f [milliwatts $sums $key internal]] \
        [format %.3f [milliwatts $sums $key switching]] [format %.3f [milliwatts $sums $key leakage]] \
        [format %.3f [milliwatts $sums $key total]] [format %.1f%% [expr {100.0 * [milliwatts $sums $key total] / $total}]]]
}
puts $report [format $row group cells internal_mw switching_mw leakage_mw total_mw share]
foreach group $groups {
    group_row $report $row [dict get $labels $group] $group
    if {[dict exists $details $group]} {
        foreach {detail label} [dict get $details $group] {
            if {[dict exists $cells [list $group $detail]]} {
                group_row $report $row "  $label" [list $group $detail]
            }
        }
    }
}
group_row $report $row total all
puts $report ""

set units {}
dict for {key count} $cells {
    if {[lindex $key 0] eq "unit" && [lindex $key 2] eq "all"} {
        lappend units [list [lindex $key 1] [milliwatts $sums $key total]]
    }
}
set row "%-24s %7s %9s %9s %9s %9s %10s %9s %7s"
puts $report [format $row unit cells macros clock registers combin. leakage total share]
foreach pair [lsort -real -decreasing -index 1 $units] {
    set unit [lindex $pair 0]
    set values {}
    foreach group $groups {
        lappend values [format %.3f [milliwatts $sums [list unit $unit $group] total]]
    }
    puts $report [format $row $unit [dict get $cells [list unit $unit all]] {*}$values \
        [format %.4f [milliwatts $sums [list unit $unit all] leakage]] [format %.3f [lindex $pair 1]] \
        [format %.1f%% [expr {100.0 * [lindex $pair 1] / $total}]]]
}
puts $report ""

# The leaf drivers' power is shared out equally among the clock pins that each drives.
foreach driver $leaf_drivers {
    lassign $driver power loads
    foreach load $loads {
        dict incr leaf_pins $class($load)
        dict set leaf_power $class($load) [expr {([dict exists $leaf_power $class($load)] ? [dict get $leaf_power $class($load)] : 0.0) \
            + 1e3 * $power / [llength $loads]}]
    }
}
set row "%-34s %10s %10s %12s"
puts $report "leaf drivers by the clock pins they drive, each driver's power shared equally among its pins"
puts $report [format $row load clock_pins leaf_mw uw_per_pin]
foreach {key label} {enable "clk, ungated, with an enable" plain "clk, ungated, without an enable" gated "clk, below a gate"
                     ring "ring_clk" macros macros} {
    if {![dict exists $leaf_pins $key]} continue
    set pins_of [dict get $leaf_pins $key]
    set milliwatts_of [dict get $leaf_power $key]
    puts $report [format $row $label $pins_of [format %.3f $milliwatts_of] [format %.3f [expr {1e3 * $milliwatts_of / $pins_of}]]]
}
puts $report ""

if {[dict exists $cells {registers gated}]} {
    puts $report [format "registers below a gate on clk: %d, clocked at %.3f of the full rate on average" \
        [dict get $cells {registers gated}] [expr {$gated_rate / [dict get $cells {registers gated}]}]]
    puts $report ""
}

puts $report "Each cell counts once, in the first class that takes it:"
puts $report "  macros: the SRAMs;"
puts $report "  clock: every output carries a clock as the timer propagates it (tree buffers and inverters, the"
puts $report "    macros' clock buffers, clock gates); a leaf driver drives a register's or an SRAM's clock pin, and below"
puts $report "    a gate means that its output toggles under 99% of its clock's rate;"
puts $report "  registers: flops and latches, by the clock at their clock pin; with an enable means that synthesis"
puts $report "    named the flop an enabled one (\$_DFFE_ and its kin in the instance name);"
puts $report "  combinational: the rest, the scan enable's and resets' buffer trees, hold buffers and tie cells included,"
puts $report "    and the cells without an output, which draw leakage alone."
puts $report "A unit is the instance name's first level; cells named at the top, the tree among them, count as top."
puts $report "Each column is the cells' own: a net's switching power goes to its driver, so a flop's clock pin"
puts $report "load is in the clock tree's switching and the flop's own clock energy in its internal power."
puts $report "Glitches are not counted: the simulation has no cell delays."
close $report

set channel [open $::env(POWER_REPORT)]
puts [read $channel]
close $channel
