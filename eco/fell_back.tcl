# Stash fell back: a sticky bit in OVERFLOW[8], set by every write-through stash and cleared by a ring write
# of 1 to bit 8, on two spare flops. Synthesis swept rev A's clear register, which nothing read, so it is
# rebuilt here as well.
set ::eco_change fell_back

# The decode of address 0x05 lies on rev A's register read path, whose driver is weak: it takes one spare
# inverter beside that driver, and the change reads the complement from there.
if {[info exists eco_net(address_overflow)]} {
    set overflow_n [eco_complement address_overflow_n $eco_net(address_overflow)]
} else {
    set overflow [eco_complement address_overflow $eco_net(address_overflow_n)]
    set overflow_n [eco_gate inv address_overflow_n [list A $overflow]]
}

# clear, one cycle after the write, as clear_log and clear_map
if {![info exists eco_net(overflow_write)] && ![info exists eco_net(overflow_write_n)]} {
    # synthesis left no net for the write to 0x05 alone: build it from the address decode and the write
    set eco_net(overflow_write) [eco_gate nor2 overflow_write [list A $overflow_n B $eco_net(write_strobe_n)]]
}
if {[info exists eco_net(overflow_write)]} {
    set decode [list $eco_net(overflow_write)]
    set clear_d [eco_gate mux2 clear_d [list S $eco_net(overflow_write) A1 $eco_net(data8)] $decode]
} else {
    set decode [list $eco_net(overflow_write_n)]
    set data8_n [eco_gate inv data8_n [list A $eco_net(data8)] $decode]
    set clear_d [eco_gate nor2 clear_d [list A $eco_net(overflow_write_n) B $data8_n] $decode]
}
set clear_flop [eco_flop clear $eco_net(clear_register) $decode]
eco_connect $clear_flop D $clear_d
set clear [eco_q $clear_flop]

# sticky bit: set | (bit & ~clear), so that a write-through in the cycle of a clear is kept
set decided [list $eco_net(outcome0)]
set bit_flop [eco_flop fell_back $eco_net(overflow_register) $decided]
set bit [eco_q $bit_flop]
if {[info exists eco_net(stash_done)]} {
    set set_n [eco_gate nand2 set_n [list A $eco_net(stash_done) B $eco_net(outcome0)] $decided]
    set set [eco_gate inv set [list A $set_n] $decided]
} else {
    set outcome0_n [eco_gate inv outcome0_n [list A $eco_net(outcome0)] $decided]
    set set [eco_gate nor2 set [list A $eco_net(stash_done_n) B $outcome0_n] $decided]
}
set kept [eco_gate mux2 kept [list S $clear A0 $bit] $decided]
set next_n [eco_gate nor2 next_n [list A $set B $kept] $decided]
set next [eco_gate inv next [list A $next_n] $decided]
eco_connect $bit_flop D $next

# The bit stands beside the decision logic and is read in the register block, which may lie a millimetre or
# more away: two spare inverters, beside the flop and halfway, carry it there within the capacitance limit.
set flop_point [eco_inst_centre $bit_flop]
set read_point [eco_nets_centre [list $eco_net(answer8_d)]]
set bit_n [eco_gate inv bit_n [list A $bit] [concat point $flop_point]]
set bit_far [eco_gate inv bit_far [list A $bit_n] [eco_between $flop_point $read_point 0.5]]

# read at OVERFLOW, whose bit 8 reads 0 in rev A; where rev A holds only the complement of the read data bit,
# a third inverter beside the register read gives the bit's complement for the mux
if {[info exists eco_net(read_data8)]} {
    set read_data [eco_gate mux2 read_data [list S $overflow_n A0 $bit_far A1 $eco_net(read_data8)] \
        [list $eco_net(answer8_d)]]
    eco_move_loads $eco_net(read_data8) $read_data [list [lindex $::eco_used end]]
} else {
    set bit_far_n [eco_gate inv bit_far_n [list A $bit_far] [list $eco_net(answer8_d)]]
    set read_data_n [eco_gate mux2 read_data_n [list S $overflow_n A0 $bit_far_n A1 $eco_net(read_data8_n)] \
        [list $eco_net(answer8_d)]]
    eco_move_loads $eco_net(read_data8_n) $read_data_n [list [lindex $::eco_used end]]
}
