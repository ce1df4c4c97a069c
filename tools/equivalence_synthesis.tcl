# The flow's synthesis once more, with its inner stages written for the equivalence check. The stages do
# not change the netlist, and the make rule compares the netlist with the flow's byte for byte, so that the
# stages belong to the netlist that was placed.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] synthesis.tcl]

# hints of the inferred clock gates
# The hints.lec of the stages leaves out the job keys that inferred gates need (clock_gates), so a run with
# clock gating writes its hints into the same folder. They come after the netlist and cannot change it.
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) eq "1"} {
    write_hints $::env(STAGES_DIR)
}
