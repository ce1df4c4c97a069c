# Shared by the rev C change scripts, beside rev B's procedures in eco/procs.tcl.

# a four-way pick of nets by a two-bit select, from three spare MUX2s: the first two beside their inputs
proc revc_mux4 {label inputs select0 select1 {near {}}} {
    lassign $inputs in0 in1 in2 in3
    set low [eco_gate mux2 ${label}_01 [list S $select0 A0 $in0 A1 $in1] $near]
    set high [eco_gate mux2 ${label}_23 [list S $select0 A0 $in2 A1 $in3] $near]
    eco_gate mux2 $label [list S $select1 A0 $low A1 $high] $near
}

# the instance and pin given as "instance pin"
proc revc_pin {spec} {
    lassign $spec name pin
    list [eco_inst $name] $pin
}
