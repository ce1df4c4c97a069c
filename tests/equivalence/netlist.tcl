read_db $::env(INPUT_DB)
set block [ord::get_db_block]

write_verilog $::env(OUTPUT_VERILOG)

# candidate without the scan outputs
# The RTL ties them low and the reference leaves them out, so the candidate's copy leaves them out too.
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    error "no port matches $::env(REMOVED_PORTS)"
}
puts "netlist: $removed ports removed from the candidate"
write_verilog $::env(CANDIDATE_VERILOG)
