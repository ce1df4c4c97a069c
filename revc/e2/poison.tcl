# E2, the poison of partial writes over uncorrectable halves: a write hit whose strobes cover part of a half
# with an uncorrectable error stores that half with check bits 0 and 1 of the half inverted, and counts an
# uncorrectable error with the write's line. Every way's clean halves and both beats' strobe covers are
# registered at each select in spare flops and picked with the decision's way: in the slot for beat 0 and in the
# cycle after for beat 1. The count, at the end of the slot, takes beat 1's live terms, and the slot's line
# select takes only the early write slot. Each strobe cover's tree stands together near its strobes' drivers.
set ::eco_change poison
source [file join [file dirname [info script]] .. procs.tcl]

set count_n $eco_net(count_beat_n)

proc poison_driver {name} {
    foreach iterm [[eco_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: no cell drives $name"
}

# The slot joins the error address's line select, the late path; the inversions go in at the roots of the
# check bits' parity trees, ahead of the buffer trees to the four macros.
eco_reserve mux2 line_select_n [list $count_n]
foreach bit {0 1 8 9} {
    eco_reserve mux2 check$bit [list $eco_net(check$bit)]
}

# clean halves of every way at select, and their flops
foreach way {0 1 2 3} {
    foreach half {0 1} {
        set term ${way}_$half
        if {[info exists eco_net(clean$term)]} {
            set half_clean($term) $eco_net(clean$term)
        } elseif {[info exists eco_net(double$term)]} {
            set half_clean($term) [eco_gate inv clean$term [list A $eco_net(double$term)]]
        } elseif {[info exists eco_net(single${term}_n)]} {
            set half_clean($term) [eco_gate nand2 clean$term [list A $eco_net(nonzero$term) B $eco_net(single${term}_n)]]
        } else {
            set half_clean($term) [eco_gate mux2 clean$term [list S $eco_net(single$term) A0 $eco_net(nonzero${term}_n) \
                A1 $eco_net(single$term)]]
        }
        set flop [eco_flop clean${term}_q $eco_net(unreset_register) [list $half_clean($term)]]
        eco_connect $flop D $half_clean($term)
        set half_clean_q($term) [eco_q $flop]
    }
}

# The decision's way bits drive rev B's select-way path, so each pick takes its own inverters beside the way
# registers and reads the complement, with its inputs in reverse order.
foreach half {0 1} {
    set picks [list $half_clean_q(3_$half) $half_clean_q(2_$half) $half_clean_q(1_$half) $half_clean_q(0_$half)]
    set ways_n [list [eco_complement way0_q${half}_n $eco_net(way0)] [eco_complement way1_q${half}_n $eco_net(way1)]]
    set picked_q($half) [revc_mux4 clean_q$half $picks {*}$ways_n $picks]
    set picks [list $half_clean(3_$half) $half_clean(2_$half) $half_clean(1_$half) $half_clean(0_$half)]
    set ways_n [list [eco_complement way0_now${half}_n $eco_net(way0)] [eco_complement way1_now${half}_n $eco_net(way1)]]
    set picked_now($half) [revc_mux4 clean_now$half $picks {*}$ways_n $picks]
}

# write slot
if {[info exists eco_net(write_slot)]} {
    set slot_n [eco_complement slot_n $eco_net(write_slot)]
} else {
    set slot_n $eco_net(write_slot_n)
}
set slot [eco_gate inv slot [list A $slot_n]]

set slot_flop [eco_flop second_slot $eco_net(unreset_register) [list $slot]]
eco_connect $slot_flop D $slot
set second_slot [eco_q $slot_flop]

# strobe covers: some but not all bytes of a half
foreach beat {0 1} {
    foreach half {0 1} {
        set cover ${beat}_$half
        set bytes {}
        set drivers {}
        for {set byte [expr {8 * $half}]} {$byte < 8 * $half + 8} {incr byte} {
            if {[info exists eco_net(strobe${beat}_$byte)]} {
                lappend drivers $eco_net(strobe${beat}_$byte)
            } else {
                lappend drivers $eco_net(strobe${beat}_${byte}_n)
            }
        }
        set tree [concat point [eco_nets_centre $drivers]]
        for {set byte [expr {8 * $half}]} {$byte < 8 * $half + 8} {incr byte} {
            if {[info exists eco_net(strobe${beat}_$byte)]} {
                lappend bytes $eco_net(strobe${beat}_$byte)
            } else {
                lappend bytes [eco_gate inv strobe${beat}_$byte [list A $eco_net(strobe${beat}_${byte}_n)] $tree]
            }
        }
        if {[info exists eco_net(all$cover)]} {
            set cover_all_n($cover) [eco_gate inv all${cover}_n [list A $eco_net(all$cover)]]
        } elseif {[info exists eco_net(all${cover}_n)]} {
            set cover_all_n($cover) $eco_net(all${cover}_n)
        } else {
            set pairs {}
            foreach {first second} $bytes {
                lappend pairs [eco_gate nand2 pair${cover}_[llength $pairs] [list A $first B $second] $tree]
            }
            set low [eco_gate nor2 quad${cover}_0 [list A [lindex $pairs 0] B [lindex $pairs 1]] $tree]
            set high [eco_gate nor2 quad${cover}_1 [list A [lindex $pairs 2] B [lindex $pairs 3]] $tree]
            set cover_all_n($cover) [eco_gate nand2 all${cover}_n [list A $low B $high] $tree]
        }
        if {[info exists eco_net(any$cover)]} {
            set cover_any($cover) $eco_net(any$cover)
        } elseif {[info exists eco_net(any${cover}_n)]} {
            set cover_any($cover) [eco_gate inv any$cover [list A $eco_net(any${cover}_n)] $tree]
        } else {
            lassign $eco_net(any${cover}_parts) part_a part_b
            set cover_any($cover) [eco_gate nand2 any$cover [list A $part_a B $part_b] $tree]
        }
        set partial [eco_gate mux2 partial$cover [list S $cover_all_n($cover) A1 $cover_any($cover)] $tree]
        set flop [eco_flop partial${cover}_q $eco_net(unreset_register) [list $partial]]
        eco_connect $flop D $partial
        set partial_q($cover) [eco_q $flop]
    }
}


# poison of the write in its slot (beat 0) and in the cycle after (beat 1), from flops and the decision's way
foreach half {0 1} {
    set near [list $eco_net(check[expr {8 * $half}]) $eco_net(check[expr {8 * $half + 1}])]
    set first_cover($half) [eco_gate mux2 first_cover$half [list S $slot A1 $partial_q(0_$half)] $near]
    set second_cover [eco_gate mux2 second_cover$half [list S $second_slot A1 $partial_q(1_$half)] $near]
    set either [eco_gate mux2 cover$half [list S $first_cover($half) A0 $second_cover A1 $first_cover($half)] $near]
    set write_poison($half) [eco_gate mux2 poison$half [list S $picked_q($half) A0 $either] $near]
}

# check bits 0 and 1 of each half: root ^ poison, with the root on the data inputs of a MUX2 and its complement
# from an inverter beside it
foreach bit {0 1 8 9} {
    set half [expr {$bit / 8}]
    set root $eco_net(check$bit)
    set root_n [eco_gate inv check${bit}_n [list A $root] [concat point [eco_driver_centre $root]]]
    set check_next [eco_gate mux2 check$bit [list S $write_poison($half) A0 $root A1 $root_n]]
    set keep [list [[poison_driver $check_next] getName] [[poison_driver $root_n] getName]]
    eco_move_loads $root $check_next $keep
}

# the count at the end of the slot: beat 0's poison from flops, beat 1's from its live terms, latest last
foreach half {0 1} {
    set p_first($half) [eco_gate mux2 first$half [list S $picked_q($half) A0 $first_cover($half)]]
    set second_cover_n [eco_gate nand2 second_cover${half}_n [list A $slot B $partial_q(1_$half)] [list $picked_now($half)]]
    set second_now($half) [eco_gate nor2 second_now$half [list A $picked_now($half) B $second_cover_n]]
}
set first_none [eco_gate nor2 first_none [list A $p_first(0) B $p_first(1)] [list $second_now(0) $second_now(1)]]
set second_none [eco_gate nor2 second_none [list A $second_now(0) B $second_now(1)]]
set counted_d [eco_gate nand2 counted_d [list A $first_none B $second_none]]
set uncorrectable_q [eco_q [eco_inst $eco_net(uncorrectable_register)]]
set counted_flop [eco_flop counted $eco_net(unreset_register) [list $counted_d $uncorrectable_q]]
eco_connect $counted_flop D $counted_d
set counted [eco_q $counted_flop]

# counted as an uncorrectable data error: the register block's loads of the beat's error flop move behind an OR
set uncorrectable_any [eco_gate mux2 uncorrectable_any [list S $counted A0 $uncorrectable_q A1 $counted] \
    [list $uncorrectable_q]]
set moved 0
foreach iterm [[eco_net $uncorrectable_q] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [[$iterm getInst] getName] eq [[poison_driver $uncorrectable_any] getName]} {
        continue
    }
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $uncorrectable_any
    incr moved
}
puts "eco: $moved loads of $uncorrectable_q moved to $uncorrectable_any"

# the error address takes the decision's line in a write slot: ~line select is ~count_beat & ~slot, a MUX2
# with A1 on the tie
set line_select_n [eco_gate mux2 line_select_n [list S $slot A0 $count_n]]
foreach name $eco_net(line_select_loads) {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $count_n} {
            eco_connect $inst [[$iterm getMTerm] getName] $line_select_n
        }
    }
}
puts "eco: [llength $eco_net(line_select_loads)] line loads of $count_n moved to $line_select_n"
