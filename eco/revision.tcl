# Revision: INFO[15:12] reads 1. Rev A's read data bit 12 is 0 at INFO, and synthesis left no constant
# input on its path to tie again, so one spare mux sets the bit at that address (address_info | bit 12), behind a
# spare inverter where rev A holds only the complement of the address decode.
set ::eco_change revision
if {![info exists eco_net(address_info)]} {
    # only the complement of the decode is a net of rev A: a spare inverter gives the decode
    set eco_net(address_info) [eco_gate inv address_info [list A $eco_net(address_info_n)] \
        [list $eco_net(address_info_n) $eco_net(answer12_d)]]
}
set read_data [eco_gate mux2 read_data [list S $eco_net(address_info) A0 $eco_net(read_data12) A1 $eco_net(address_info)] \
    [list $eco_net(answer12_d)]]
eco_move_loads $eco_net(read_data12) $read_data [list [lindex $::eco_used end]]
