# Revision: INFO[15:12] reads 2. Rev B's spare mux, which sets bit 12 at INFO, takes its cluster's tie low in
# place of the decode, so that bit 12 reads rev A's 0 again; a second spare mux sets bit 13 at INFO from the
# same decode.
set ::eco_change revision2

set mux [eco_inst $eco_net(revb_revision_mux)]
set cluster ""
regexp {^spare_(\d+)_} [$mux getName] -> cluster
if {$cluster eq ""} {
    error "eco: [$mux getName] is not a spare cell"
}
eco_connect $mux A1 spare_${cluster}_tie

# where rev B holds only the complement of bit 13, the new mux's A1 stays on its tie, so that it reads 0 at INFO
set address_info $eco_net(address_info)
if {[info exists eco_net(read_data13)]} {
    set read_data [eco_gate mux2 read_data13 [list S $address_info A0 $eco_net(read_data13) A1 $address_info] \
        [list $eco_net(answer13_d)]]
    eco_move_loads $eco_net(read_data13) $read_data [list [lindex $::eco_used end]]
} else {
    set read_data_n [eco_gate mux2 read_data13_n [list S $address_info A0 $eco_net(read_data13_n)] \
        [list $eco_net(answer13_d)]]
    eco_move_loads $eco_net(read_data13_n) $read_data_n [list [lindex $::eco_used end]]
}
