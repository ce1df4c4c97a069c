read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set gate_masters {sg13g2_slgcp_1}
set core_chains 7
set ring_chain 7

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# source of a net through buffers and inverters, with its polarity
# Global placement can string a few hundred repair buffers along scan_en, so the walk goes deep.
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[regexp {^sg13g2_(buf|inv)_} [master_of $inst]]} {
                    set next [[$inst findITerm A] getNet]
                    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [master_of $inst]]}]
                }
            }
        }
        set net $next
    }
    return {}
}

# clock domains
# Each flop is found from its clock port through buffers, inverters and clock gates. A gate counts only if
# its test enable comes from scan_en, because shift relies on every gate being open.
foreach clock_port {clk ring_clk} {
    set queue [list [list [[$block findBTerm $clock_port] getNet] 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [master_of $inst]
            set pin [[$iterm getMTerm] getName]
            if {[lsearch -exact $scan_masters $master] >= 0 && $pin eq "CLK"} {
                if {$inverted} {
                    error "[$inst getName] is clocked on the falling edge of $clock_port"
                }
                if {[info exists domain([$inst getName])]} {
                    error "[$inst getName] is reached from two clocks"
                }
                set domain([$inst getName]) $clock_port
            } elseif {[lsearch -exact $gate_masters $master] >= 0 && $pin eq "CLK"} {
                if {[source_port [[$inst findITerm SCE] getNet]] ne {scan_en 0}} {
                    error "clock gate [$inst getName] is not opened by scan_en"
                }
                lappend queue [list [[$inst findITerm GCLK] getNet] $inverted]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
                lappend queue [list [output_net $inst] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            } elseif {[[$inst getMaster] isBlock]} {
                continue
            } else {
                error "$clock_port passes through [$inst getName] ($master), which the chains can't follow"
            }
        }
    }
}

# flops and their roles
# The first stage of a synchronizer is the flop of an l2c_sync or l2c_reset_sync instance whose D does
# not come from another flop of the same instance. It may not end a chain, because the scan output would
# then be a second load on it, which the crossing check rejects.
set flops {}
set first_stages {}
set port_drivers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [master_of $inst]] < 0} {
        continue
    }
    set name [$inst getName]
    if {![info exists domain($name)]} {
        error "$name is reached from no clock port"
    }
    lappend flops $inst
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && [llength [$q getBTerms]] > 0} {
        dict set port_drivers $name 1
    }
    set module [[$inst getModule] getName]
    if {[string match l2c_sync* $module] || [string match l2c_reset_sync* $module]} {
        lappend sync_groups([file dirname $name]) $inst
    }
}
foreach group [array names sync_groups] {
    foreach inst $sync_groups($group) {
        set fed_by_stage 0
        set d [[$inst findITerm D] getNet]
        if {$d ne "NULL"} {
            foreach iterm [$d getITerms] {
                if {[$iterm isOutputSignal] && [lsearch -exact $sync_groups($group) [$iterm getInst]] >= 0} {
                    set fed_by_stage 1
                }
            }
        }
        if {!$fed_by_stage} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan_stitch: [llength $flops] flops, [dict size $first_stages] synchronizer first stages,\
    [dict size $port_drivers] flops that drive a port"
if {[array size sync_groups] > 0 && [dict size $first_stages] == 0} {
    error "synchronizers found, but no first stage"
}

# chains by place
# The core flops are cut into seven slabs of equal count from west to east. Chain 7 holds the ring flops.
set core_flops {}
set ring_flops {}
foreach inst $flops {
    lassign [center $inst] x y
    if {$domain([$inst getName]) eq "clk"} {
        lappend core_flops [list $x $y $inst]
    } else {
        lappend ring_flops [list $x $y $inst]
    }
}
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set members($chain) [lrange $core_flops $first $last]
}
set members($ring_chain) $ring_flops

# order within a chain
# A nearest-neighbour path from the slab's east side, where the scan pins are, then 2-opt moves between
# near neighbours, by Manhattan length. The path is closed through the east side, so it also ends there.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc order_chain {points anchor} {
    set n [llength $points]
    set nodes [concat [list $anchor] $points]
    incr n
    set bin [expr {60 * $::dbu}]
    for {set i 0} {$i < $n} {incr i} {
        set xy($i) [lrange [lindex $nodes $i] 0 1]
        lappend grid([expr {int([lindex $xy($i) 0] / $bin)}],[expr {int([lindex $xy($i) 1] / $bin)}]) $i
    }

    # nearest neighbours, by growing rings of bins
    set k 8
    for {set i 0} {$i < $n} {incr i} {
        set bx [expr {int([lindex $xy($i) 0] / $bin)}]
        set by [expr {int([lindex $xy($i) 1] / $bin)}]
        set found {}
        for {set ring 1} {$ring < 80} {incr ring} {
            set found {}
            for {set gx [expr {$bx - $ring}]} {$gx <= $bx + $ring} {incr gx} {
                for {set gy [expr {$by - $ring}]} {$gy <= $by + $ring} {incr gy} {
                    if {[info exists grid($gx,$gy)]} {
                        foreach j $grid($gx,$gy) {
                            if {$j != $i} {
                                lappend found [list [distance $xy($i) $xy($j)] $j]
                            }
                        }
                    }
                }
            }
            if {[llength $found] >= 2 * $k || [llength $found] >= $n - 1} {
                break
            }
        }
        set neighbours($i) {}
        foreach entry [lrange [lsort -integer -index 0 $found] 0 [expr {$k - 1}]] {
            lappend neighbours($i) [lindex $entry 1]
        }
    }

    # nearest-neighbour path
    set free {}
    for {set i 1} {$i < $n} {incr i} {
        dict set free $i 1
    }
    set tour {0}
    set current 0
    while {[dict size $free] > 0} {
        set next -1
        foreach j $neighbours($current) {
            if {[dict exists $free $j]} {
                set next $j
                break
            }
        }
        if {$next < 0} {
            set best 1e18
            dict for {j unused} $free {
                set d [distance $xy($current) $xy($j)]
                if {$d < $best} {
                    set best $d
                    set next $j
                }
            }
        }
        lappend tour $next
        dict unset free $next
        set current $next
    }

    # 2-opt on the closed tour
    for {set i 0} {$i < $n} {incr i} {
        set position([lindex $tour $i]) $i
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set a 0} {$a < $n} {incr a} {
            set i [lindex $tour $a]
            set i_next [lindex $tour [expr {($a + 1) % $n}]]
            foreach j $neighbours($i) {
                set b $position($j)
                set j_next [lindex $tour [expr {($b + 1) % $n}]]
                if {$j == $i_next || $j_next == $i} {
                    continue
                }
                set gain [expr {[distance $xy($i) $xy($i_next)] + [distance $xy($j) $xy($j_next)]
                    - [distance $xy($i) $xy($j)] - [distance $xy($i_next) $xy($j_next)]}]
                if {$gain <= 0} {
                    continue
                }
                set low [expr {min($a, $b) + 1}]
                set high [expr {max($a, $b)}]
                set tour [lreplace $tour $low $high {*}[lreverse [lrange $tour $low $high]]]
                for {set p $low} {$p <= $high} {incr p} {
                    set position([lindex $tour $p]) $p
                }
                set improved 1
                break
            }
        }
        if {!$improved} {
            break
        }
    }

    # open the tour at the anchor
    set start $position(0)
    set path [concat [lrange $tour [expr {$start + 1}] end] [lrange $tour 0 [expr {$start - 1}]]]
    set ordered {}
    foreach i $path {
        lappend ordered [lindex $nodes $i]
    }
    return $ordered
}

# anchors: the middle of each slab's east side, and the east edge for the ring chain
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set east [$die xMax]
    if {$chain < $core_chains} {
        set east [lindex [lindex $members($chain) end] 0]
    }
    set order($chain) [order_chain $members($chain) [list $east $middle anchor]]
}

# chain ends
# The last flop may be neither a synchronizer's first stage nor a flop that drives a port; the nearest
# flop that is neither takes its place at the end.
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set path $order($chain)
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        set name [[lindex [lindex $path $i] 2] getName]
        if {![dict exists $first_stages $name] && ![dict exists $port_drivers $name]} {
            break
        }
    }
    if {$i < 0} {
        error "chain $chain has no flop that may end it"
    }
    if {$i < [llength $path] - 1} {
        set entry [lindex $path $i]
        set order($chain) [concat [lreplace $path $i $i] [list $entry]]
        puts "scan_stitch: chain $chain ends on [[lindex $entry 2] getName] in place of\
            [[lindex [lindex $path end] 2] getName]"
    }
}

# wiring
# scan_out is tied low in the RTL: the buffers and tie cell left without a load go, and the port takes
# the last Q. Nothing but buffers, inverters and ties is ever removed.
proc remove_if_unloaded {inst} {
    if {![regexp {^sg13g2_(buf_|inv_|tielo|tiehi)} [master_of $inst]]} {
        return
    }
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
}

set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "# chain clock position instance"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0
    set position 0
    set last_xy [lrange [lindex $order($chain) 0] 0 1]
    foreach entry $order($chain) {
        set inst [lindex $entry 2]
        set length [expr {$length + [distance $last_xy $entry]}]
        set last_xy [lrange $entry 0 1]
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $chain_file "$chain $domain([$inst getName]) $position [string map {\\\[ \[ \\\] \]} [$inst getName]]"
        incr position
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_if_unloaded [$iterm getInst]
            }
        }
    }
    $scan_out connect $previous
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um from flop to flop" \
        $chain $domain([[lindex [lindex $order($chain) 0] 2] getName]) $position [expr {double($length) / $dbu}]]
}
close $chain_file

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_DEF)]} {
    write_def $::env(OUTPUT_DEF)
}
