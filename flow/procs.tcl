proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# The kind of an SRAM master: data, check or tag.
proc macro_kind {master} {
    set kinds {x64_ data x16_ check x32_ tag}
    foreach {pattern kind} $kinds {
        if {[string match *${pattern}* [$master getName]]} {
            return $kind
        }
    }
    error "macro [$master getName] is of no kind in the plan"
}

# The macros by their place in the plan: {data WAY HALF}, {check WAY} and {tag WAY}.
proc find_macros {block} {
    set kinds {
        RM_IHPSG13_1P_512x64_c2_bm_bist data RM_IHPSG13_1P_512x16_c2_bm_bist check RM_IHPSG13_1P_256x32_c2_bm_bist tag
        RM_IHPSG13_1P_1024x64_c2_bm_bist data RM_IHPSG13_1P_1024x16_c2_bm_bist check RM_IHPSG13_1P_512x32_c2_bm_bist tag
    }
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![dict exists $kinds [$master getName]] || ![regexp {way(\d)} [$inst getName] -> way]} {
            error "macro [$inst getName] ([$master getName]) has no place in the plan"
        }
        set key [list [dict get $kinds [$master getName]] $way]
        if {[lindex $key 0] eq "data"} {
            if {![regexp {half(\d)} [$inst getName] -> half]} {
                error "data macro [$inst getName] names no half"
            }
            lappend key $half
        }
        if {[dict exists $found $key]} {
            error "[$inst getName] and [[dict get $found $key] getName] both claim $key"
        }
        dict set found $key $inst
    }
    foreach way {0 1 2 3} {
        foreach key [list [list data $way 0] [list data $way 1] [list check $way] [list tag $way]] {
            if {![dict exists $found $key]} {
                error "no macro for $key"
            }
        }
    }
    return $found
}

# The edge of the master on which all its signal pins lie, or "none".
proc signal_pin_edge {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {bottom top left right}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set touching {}
                if {[$box yMin] == 0} { lappend touching bottom }
                if {[$box yMax] == $height} { lappend touching top }
                if {[$box xMin] == 0} { lappend touching left }
                if {[$box xMax] == $width} { lappend touching right }
                set kept {}
                foreach edge $edges {
                    if {$edge in $touching} { lappend kept $edge }
                }
                set edges $kept
            }
        }
    }
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

# The side of the placed instance that its signal pins face.
proc placed_pin_side {inst} {
    set box [$inst getBBox]
    set sides {south north west east}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set touching {}
        if {[$pin yMin] == [$box yMin]} { lappend touching south }
        if {[$pin yMax] == [$box yMax]} { lappend touching north }
        if {[$pin xMin] == [$box xMin]} { lappend touching west }
        if {[$pin xMax] == [$box xMax]} { lappend touching east }
        set kept {}
        foreach side $sides {
            if {$side in $touching} { lappend kept $side }
        }
        set sides $kept
    }
    return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "none"}]
}

# Faults of the macros against the plan: outside the core, off the manufacturing grid, overlapping, not
# fixed, or with pins that do not face their way's row.
proc macro_faults {block found} {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    dict for {key inst} $found {
        lassign $key kind way
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
        }
        set north_way [expr {$way < 2}]
        set wanted [expr {($kind eq "tag") == $north_way ? "north" : "south"}]
        set side [placed_pin_side $inst]
        if {$side ne $wanted} {
            lappend faults "$name faces its pins $side, not $wanted"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    return $faults
}

# The port bits of the named ports, bus bits in rising order.
proc port_bits {block names} {
    set bits {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend bits $name
            continue
        }
        set indexed {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
                lappend indexed [list $index [$bterm getName]]
            }
        }
        if {![llength $indexed]} {
            error "no port $name"
        }
        foreach pair [lsort -integer -index 0 $indexed] {
            lappend bits [lindex $pair 1]
        }
    }
    return $bits
}

# Places the ports along one edge, centred on a point, at a fixed pitch and on tracks, taking the layers in
# turn, and writes each pin's centre as placed to the pin order file. North and south run west to east,
# east and west north to south.
proc place_edge_pins {channel edge layers ports centre edge_at pitch} {
    set count [llength $ports]
    set along [expr {$edge in {north south} ? 0.48 : 0.42}]
    set first [expr {$centre + ($edge in {north south} ? -1 : 1) * ($count - 1) * $pitch / 2.0}]
    set step [expr {$edge in {north south} ? $pitch : -$pitch}]
    for {set index 0} {$index < $count} {incr index} {
        set port [lindex $ports $index]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set position [snap [expr {$first + $index * $step}] $along]
        set location [expr {$edge in {north south} ? [list $position $edge_at] : [list $edge_at $position]}]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
        puts $channel [format "%-6s %-6s %-10.3f %-10.3f %s" $edge $layer [microns [$box xCenter]] [microns [$box yCenter]] $port]
    }
}

# The parts of the core outside every allowed box or inside a keep-out box, as a list of boxes.
proc complement {core allowed keepouts} {
    lassign $core core_lx core_ly core_ux core_uy
    set xs [list $core_lx $core_ux]
    set ys [list $core_ly $core_uy]
    foreach box [concat $allowed $keepouts] {
        lassign $box lx ly ux uy
        foreach x [list $lx $ux] { if {$x > $core_lx && $x < $core_ux} { lappend xs [snap $x 0.005] } }
        foreach y [list $ly $uy] { if {$y > $core_ly && $y < $core_uy} { lappend ys [snap $y 0.005] } }
    }
    set xs [lsort -real -unique [lmap x $xs { format %.3f $x }]]
    set ys [lsort -real -unique [lmap y $ys { format %.3f $y }]]
    set blocked {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set start ""
        for {set i 0} {$i <= [llength $xs] - 1} {incr i} {
            set closed 1
            if {$i < [llength $xs] - 1} {
                set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
                set y [expr {($y0 + $y1) / 2.0}]
                set closed [expr {![inside $x $y $allowed] || [inside $x $y $keepouts]}]
            }
            if {$closed && $i < [llength $xs] - 1 && $start eq ""} {
                set start [lindex $xs $i]
            } elseif {(!$closed || $i == [llength $xs] - 1) && $start ne ""} {
                lappend blocked [list $start $y0 [lindex $xs $i] $y1]
                set start ""
            }
        }
    }
    return $blocked
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

# The macro output pin that feeds an array-output register, found back from its D pin through buffers,
# inverters and a few levels of logic; NULL if there is none.
proc feeding_macro_pin {inst {levels 4}} {
    set frontier [list [$inst findITerm D]]
    for {set level 0} {$level <= $levels} {incr level} {
        set next {}
        foreach input $frontier {
            if {$input eq "NULL"} continue
            set net [$input getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set cell [$driver getInst]
                if {[[$cell getMaster] isBlock]} {
                    return $driver
                }
                foreach iterm [$cell getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend next $iterm
                    }
                }
            }
        }
        set frontier $next
    }
    return NULL
}

# Distances in um from each array-output register to the macro pin that feeds it.
proc array_register_distances {block} {
    set distances {}
    foreach inst [$block getInsts] {
        if {![string match *array_q* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set pin [feeding_macro_pin $inst]
        if {$pin eq "NULL"} {
            lappend distances [list [$inst getName] "" -1]
            continue
        }
        lassign [$inst getLocation] x y
        set box [$pin getBBox]
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        lappend distances [list [$inst getName] [$pin getName] [microns $distance]]
    }
    return $distances
}

# Timing, area and array-register reports of a stage, at the slow corner.
# pins over their slew, capacitance or fanout limit, with the parasitics loaded
proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# setup repair to the margin that SETUP_MARGIN asks for, in ns; with none, to zero slack
proc repair_setup {} {
    if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) > 0} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    } else {
        repair_timing -setup
    }
}

proc stage_reports {block stage} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
    puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
    set area 0.0
    set count 0
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![regexp {^sg13g2_(buf|inv|tie)} [$master getName]]} {
            incr plain
        }
    }
    puts $summary "cells $count"
    puts $summary "cells_without_buffers_inverters_ties $plain"
    puts $summary [format "cell_area_um2 %.0f" $area]
    set far 0
    set worst 0.0
    set unfed 0
    foreach row [array_register_distances $block] {
        lassign $row name pin distance
        if {$distance < 0} {
            incr unfed
        } else {
            set worst [expr {max($worst, $distance)}]
            if {$distance > 60.0} {
                incr far
            }
        }
    }
    puts $summary [format "array_registers_over_60um %d" $far]
    puts $summary [format "array_register_farthest_um %.1f" $worst]
    puts $summary [format "array_registers_without_macro %d" $unfed]

    # The lock check runs from the select-stage registers of the tag pipeline to its decision register.
    set select [get_cells -quiet {u_tag_pipe/word[* u_tag_pipe/hit[* u_tag_pipe/select_* u_tag_pipe/pending[*}]
    set decision [get_cells -quiet {u_tag_pipe/decision[*}]
    if {[llength $select] && [llength $decision]} {
        report_checks -path_delay max -scenes slow -from $select -to $decision -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_lock_check.txt
        set paths [find_timing_paths -path_delay max -from $select -to $decision]
        puts $summary [format "lock_check_slack_ns %.3f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    } else {
        puts $summary "lock_check_slack_ns none: no select-stage or decision registers in u_tag_pipe"
    }
    close $summary
}

# Puts each array-output register in the first row in front of the macro pin that feeds it, fixed for
# global placement, and returns the registers moved.
proc place_array_registers {block halo} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set core [$block getCoreArea]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match *array_q* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set pin [feeding_macro_pin $inst]
        if {$pin eq "NULL"} continue
        set macro [$pin getInst]
        set box [[$pin getInst] getBBox]
        set x [expr {[[$pin getBBox] xCenter] - [[$inst getMaster] getWidth] / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {[placed_pin_side $macro] eq "south"} {
            set y [expr {[$box yMin] - int($halo * $dbu) - $row_height}]
            set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        } else {
            set y [expr {[$box yMax] + int($halo * $dbu)}]
            set y [expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend moved $inst
    }
    return $moved
}

# The loads of a net seen through buffers and inverters, each with the parity of the inverters before it,
# and the buffers and inverters on the way.
proc buffered_loads {net} {
    set loads {}
    set cells {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend cells $inst
                lappend nets [list [[$inst findITerm X] getNet] $parity]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend cells $inst
                lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            } else {
                lappend loads [list $iterm $parity]
            }
        }
    }
    return [list $loads $cells]
}

# The reset and scan enable nets: those whose loads, seen through buffers, are only asynchronous reset pins
# (RESET_B) or scan enable pins (SCE) and number more than least. Tie cells drive no such net.
proc wide_nets {block least} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[[$driver getInst] getMaster] getName]]} continue
        if {[$net getITermCount] + [llength [$net getBTerms]] < 2} continue
        lassign [buffered_loads $net] loads cells
        if {[llength $loads] <= $least} continue
        set pins {}
        foreach load $loads {
            dict set pins [[[lindex $load 0] getMTerm] getName] 1
        }
        if {[llength [lsort -unique [concat [dict keys $pins] {RESET_B SCE}]]] == 2} {
            lappend wide $net
        }
    }
    return $wide
}

# Rebuilds the buffering of a wide net as taps: the buffers and inverters on it go, its loads are parted into
# tiles of the given size, and each tile gets a tap that drives them, a buffer, or an inverter for loads that
# sat behind an odd number of inverters. A tap stands at the load nearest the middle of its tile's loads,
# which is in a region for cells. The root then drives the taps alone. Returns the taps.
proc tap_wide_net {block net tile buffer inverter} {
    lassign [buffered_loads $net] loads cells
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [expr {int($tile * $dbu)}]
    set tiles {}
    foreach load $loads {
        lassign $load iterm parity
        lassign [[$iterm getInst] getLocation] x y
        dict lappend tiles [list [expr {$x / $size}] [expr {$y / $size}] $parity] $iterm
    }
    set taps {}
    set index 0
    dict for {key members} $tiles {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set master [expr {[lindex $key 2] ? $inverter : $buffer}]
        set name "[string map {/ _ \[ _ \] _} [$net getName]]_tap$index"
        set tap [odb::dbInst_create $block $master $name]
        set tap_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$tap getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $tap_net
            }
        }
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $tap_net
        }
        set middle_x [expr {$sum_x / [llength $members]}]
        set middle_y [expr {$sum_y / [llength $members]}]
        set nearest ""
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
        }
        $tap setLocation [lindex $nearest 1] [lindex $nearest 2]
        $tap setPlacementStatus PLACED
        lappend taps $tap
        incr index
    }
    return $taps
}

# Count and area of the fill cells, and the area of all other standard cells, in um2.
proc fill_figures {block} {
    set fill 0
    set fill_area 0.0
    set other_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            set fill_area [expr {$fill_area + $area}]
        } else {
            set other_area [expr {$other_area + $area}]
        }
    }
    return [dict create fill_cells $fill fill_area_um2 [format %.0f $fill_area] cell_area_without_fill_um2 [format %.0f $other_area]]
}

# Count of the cells of one LEF class, such as CORE_ANTENNACELL.
proc class_count {block type} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq $type} {
            incr count
        }
    }
    return $count
}

# Extracts the routed block with the kit's rules and reads it at each corner as sign-off does: the slow
# corner with the capacitance 12% over nominal (maximum RC), the fast corner 12% under (minimum RC). The
# nominal SPEF is written to $spef and each corner's copy beside it, with only its capacitance unit changed.
proc read_signoff_parasitics {spef} {
    if {![info exists ::extraction_corner_defined]} {
        define_process_corner -ext_model_index 0 nominal
        set ::extraction_corner_defined 1
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set corner_spef [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $corner_spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                puts $target "*C_UNIT $scale PF"
                break
            }
            puts $target $line
        }
        if {[eof $source]} {
            error "read_signoff_parasitics: no capacitance unit of 1 PF in $spef"
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $corner_spef
    }
}

# Puts a buffer at each port that meets logic directly, which timing repair can leave behind when it removes
# a port's buffer, and returns the ports so mended. Hold repair's delay cells count as buffers. Ports tied to a constant and clock ports, which the tree
# buffers, are left as they are.
proc buffer_bare_ports {block} {
    set mended {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^sg13g2_(tiehi|tielo)} [$master getName]]} {
                set bare 0
                break
            }
            set buffer [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$buffer} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port -net_name port
            lappend mended [$bterm getName]
        }
    }
    return $mended
}
