# Stash fell back: a sticky bit in OVERFLOW[8], set by every write-through stash and cleared by a ring write
# of 1 to bit 8, on two spare flops. Synthesis swept rev A's clear register, which nothing read, so it is
# rebuilt here as well.
set ::eco_change fell_back

# clear, one cycle after the write, as clear_log and clear_map
if {![info exists eco_net(overflow_write)] && ![info exists eco_net(overflow_write_n)]} {
    # synthesis left no net for the write to 0x05 alone: build it from the address decode and the write
    set decode [list $eco_net(address_overflow_n) $eco_net(write_strobe_n)]
    set eco_net(overflow_write) [eco_gate nor2 overflow_write \
        [list A $eco_net(address_overflow_n) B $eco_net(write_strobe_n)] $decode]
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

# read at OVERFLOW, whose bit 8 reads 0 in rev A
set read_data [eco_gate mux2 read_data [list S $eco_net(address_overflow) A0 $eco_net(read_data8) A1 $bit] \
    [list $eco_net(answer8_d)]]
eco_move_loads $eco_net(read_data8) $read_data [list [lindex $::eco_used end]]
