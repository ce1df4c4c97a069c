# Lock limit: a locking stash fails once three ways are locked, unless it hits a locked way. The count of
# three out of four lock bits, the new lock_failed and ~new_lock come from spare cells beside the lock check.
set ::eco_change lock_limit
lassign $eco_net(pair_a) a b
lassign $eco_net(pair_b) c d
# Rev A's netlist holds ~new_lock or new_lock; the change takes the loads of whichever it holds.
if {[info exists eco_net(new_lock_n)]} {
    set new_lock_old $eco_net(new_lock_n)
} else {
    set new_lock_old $eco_net(new_lock)
}
set decision [list $eco_net(lock_failed_d) $new_lock_old]

# The path from the hit vector through ~(hit & word[hit_way].lock) to the decision register is the longest,
# so its gates, and the NAND2 of ~new_lock after it, take the clusters nearest to the decision logic first.
if {![info exists eco_net(hit_lock_n)]} {
    eco_reserve [expr {[info exists eco_net(hit_lock)] ? "inv" : "nand2"}] hit_lock_n $decision
}
eco_reserve nand2 fail_n $decision
eco_reserve nand2 new_lock_n [list $new_lock_old]
if {![info exists eco_net(new_lock_n)]} {
    eco_reserve inv new_lock [list $new_lock_old]
}
eco_reserve nor2 stash_failed $decision
eco_reserve mux2 lock_failed_d $decision

# The tag words' valid bits start rev A's longest paths: each takes one spare inverter beside its register,
# and the count reads the complements from there.
foreach way {0 1 2 3} {
    set valid_n($way) [eco_complement valid${way}_n $eco_net(valid$way)]
}

# ~(hit_any & word[hit_way].lock), where rev A's netlist has no net of its own for it
if {[info exists eco_net(hit_lock_n)]} {
    set hit_lock_n $eco_net(hit_lock_n)
} elseif {[info exists eco_net(hit_lock)]} {
    set hit_lock_n [eco_gate inv hit_lock_n [list A $eco_net(hit_lock)]]
} else {
    foreach part {hit_any word_lock} {
        if {[info exists eco_net($part)]} {
            set $part $eco_net($part)
        } else {
            set $part [eco_gate inv $part [list A $eco_net(${part}_n)] $decision]
        }
    }
    set hit_lock_n [eco_gate nand2 hit_lock_n [list A $hit_any B $word_lock]]
}

# three of four locked
# locked[w] = valid & lock, a mux that passes the lock bit when valid and the tie low otherwise. With
# locked[a] & locked[b] it takes one of c and d, otherwise both of them and one of a and b.
foreach way [list $a $b $c $d] {
    set locked($way) [eco_gate mux2 locked$way [list S $valid_n($way) A0 $eco_net(lock$way)]]
}
set words [list $locked($a) $locked($b) $locked($c) $locked($d)]
set c_or_d [eco_gate mux2 c_or_d [list S $locked($c) A0 $locked($d) A1 $locked($c)]]
set a_b_free [eco_gate nor2 a_b_free [list A $locked($a) B $locked($b)] $words]
set c_d_a_or_b [eco_gate nor2 c_d_a_or_b [list A $eco_net(pair_b_n) B $a_b_free] $words]
set three_locked [eco_gate mux2 three_locked [list S $eco_net(pair_a_n) A0 $c_or_d A1 $c_d_a_or_b]]

# lock failed: fail_n is ~(three locked & no hit on a locked way)
set fail_n [eco_gate nand2 fail_n [list A $three_locked B $hit_lock_n]]
set new_lock_n [eco_gate nand2 new_lock_n [list A $eco_net(hint) B $fail_n] [list $new_lock_old]]
if {[info exists eco_net(hint_n)]} {
    set hint_n $eco_net(hint_n)
} else {
    set hint_n [eco_gate inv hint_n [list A $eco_net(hint)]]
}
set not_stash_lock [eco_gate mux2 not_stash_lock [list S $eco_net(select_stash_n) A0 $hint_n A1 $eco_net(select_stash_n)]]
set stash_failed [eco_gate nor2 stash_failed [list A $fail_n B $not_stash_lock]]

# A stash that fails in the select cycle takes outcome bit 3 of its decision, which is set unless it is
# retried. Otherwise the register takes rev A's next state, which rev B keeps.
set lock_failed_d [eco_gate mux2 lock_failed_d [list S $stash_failed A0 $eco_net(lock_failed_d) A1 $eco_net(outcome3_d)]]
eco_connect [eco_inst $eco_net(lock_failed_register)] D $lock_failed_d
if {[info exists eco_net(new_lock_n)]} {
    eco_move_loads $eco_net(new_lock_n) $new_lock_n
} else {
    set new_lock [eco_gate inv new_lock [list A $new_lock_n] [list $new_lock_old]]
    eco_move_loads $eco_net(new_lock) $new_lock
}
