# Revision: INFO[15:12] reads 1. Rev A's read data bit 12 is 0 at INFO, and synthesis left no constant
# input on its path to tie again, so one spare mux sets the bit at that address (address_info | bit 12).
# The decode of address 0x00 lies on rev A's register read path: it takes one spare inverter beside its
# driver, and a second one where rev A holds the decode itself rather than its complement.
set ::eco_change revision
if {[info exists eco_net(address_info_n)]} {
    set address_info [eco_complement address_info $eco_net(address_info_n)]
} else {
    set address_info_n [eco_complement address_info_n $eco_net(address_info)]
    set address_info [eco_gate inv address_info [list A $address_info_n] [list $eco_net(answer12_d)]]
}
set read_data [eco_gate mux2 read_data [list S $address_info A0 $eco_net(read_data12) A1 $address_info] \
    [list $eco_net(answer12_d)]]
eco_move_loads $eco_net(read_data12) $read_data [list [lindex $::eco_used end]]
