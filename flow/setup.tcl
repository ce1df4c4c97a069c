set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set results $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)

# corners
# The SRAMs' fast view is characterised at -55 C and the cells' at -40 C, the nearest pair the kit has.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $sram/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# wire parasitics at the sign-off corner
# The sign-off timing takes the slow corner with maximum RC, the nominal extraction's capacitance times 1.12,
# while the platform's estimates are nominal. The routed block lost about 0.5 ns of setup slack between the
# flow's own figure and the sign-off's (+0.740 against +0.283, and +0.444 against -0.090 after the next RTL
# change), all of it on long wires. Repair therefore estimates every wire with that capacitance.
set rc_capacitance_scale 1.12
foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $rc_capacitance_scale}]
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $rc_capacitance_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $rc_capacitance_scale}]

# via resistance
# The platform's RC script gives each via a tenth of the resistance that the technology LEF gives it, and
# writes that into the database, where extraction reads it. Sign-off extracts with the LEF's figures, and a
# clock net with a few via stacks then read 70 ps slower there than in the flow. Every cut layer takes the
# LEF's resistance here, for estimates and extraction alike.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $tech_lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
        set cut_resistance($layer) $ohms
    }
}
close $tech_lef
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![info exists cut_resistance($layer)]} {
        error "setup: the technology LEF gives no resistance for $layer"
    }
    set_layer_rc -via $layer -resistance [expr {$cut_resistance($layer) / 1000.0}]
}

# cells the layout may add
# Scan flops and lockup latches come only from the scan steps, and the platform bars the rest.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
