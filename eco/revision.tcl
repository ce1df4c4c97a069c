# Revision: INFO[15:12] reads 1. Rev A's read data bit 12 is 0 at INFO, and synthesis left no constant
# input on its path to tie again, so one spare mux sets the bit at that address (address_info | bit 12).
set ::eco_change revision
set read_data [eco_gate mux2 read_data [list S $eco_net(address_info) A0 $eco_net(read_data12) A1 $eco_net(address_info)] \
    [list $eco_net(answer12_d)]]
eco_move_loads $eco_net(read_data12) $read_data [list [lindex $::eco_used end]]
