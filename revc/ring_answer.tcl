# E1, the ring answer: a flop set while an unlock write is held with its request gone, which only a ring reset
# leaves, and cleared by the queue's take, which wins. While it is set the take raises no acknowledge.
set ::eco_change ring_answer
source [file join [file dirname [info script]] procs.tcl]

set handshake [list $eco_net(unlock_valid) $eco_net(request_synced)]
set flop [eco_flop dropped $eco_net(acknowledge_register) $handshake]
set dropped [eco_q $flop]

# next state: ~take & (dropped | (unlock_valid & ~request_synced))
set gone [eco_gate nor2 gone [list A $eco_net(unlock_valid_n) B $eco_net(request_synced)] $handshake]
set hold_n [eco_gate nor2 hold_n [list A $dropped B $gone] $handshake]
set next [eco_gate nor2 next [list A $eco_net(unlock_take) B $hold_n] $handshake]
eco_connect $flop D $next

# The acknowledge takes the take only while the flop is clear. Where rev B's complement of the take is
# already at the library's fanout limit, a spare inverter of the take gives the complement instead.
set take_n $eco_net(unlock_take_n)
set take_n_loads 0
foreach iterm [[eco_net $take_n] getITerms] {
    if {![$iterm isOutputSignal]} {
        incr take_n_loads
    }
}
if {$take_n_loads >= 8} {
    set take_n [eco_gate {inv nor2} take_n [list A $eco_net(unlock_take)] [list $eco_net(acknowledge_d)]]
}
set kept [eco_gate nor2 take_kept [list A $take_n B $dropped] [list $eco_net(acknowledge_d)]]
lassign [revc_pin $eco_net(acknowledge_take_pin)] inst pin
eco_connect $inst $pin $kept
