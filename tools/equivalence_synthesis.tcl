# The flow's synthesis once more, with its inner stages written for the equivalence check. The stages do
# not change the netlist, and the make rule compares the netlist with the flow's byte for byte, so that the
# stages belong to the netlist that was placed.
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] synthesis.tcl]
