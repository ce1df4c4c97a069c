set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# libraries, slow corner
# Scan flops come in after synthesis, latches and delay cells are for lockups and hold repair only, and the
# platform bars the rest. sg13g2_slgcp_1 stays free because the clock gate wrapper instantiates it.
set dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}

# netlist rules
# Registers keep their names and polarity, so that equivalence and sign-off pair them with the RTL. Every
# module stays a level of the netlist, so that cells and registers carry their module's name for the
# floorplan's queries and the timing reports, while logic is still optimised across the levels.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# inferred clock gates
# With CLOCK_GATING set, every bank of at least CLOCK_GATE_BITS flops that shares a load enable gets a
# sg13g2_slgcp_1, except the registers of CLOCK_GATE_EXCEPT and those behind a gate of the RTL. Synthesis
# ties the gates' test enables low, and the scan step moves them to scan_en.
set clock_gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) eq "1"}]
if {$clock_gating} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_BITS) -not_behind_gates \
        -except $::env(CLOCK_GATE_EXCEPT)
}

# sources
set list $::env(RTL_FILE_LIST)
set sources {}
set includes {}
set channel [open $list]
set text [read $channel]
close $channel
foreach word [regsub -all {(//|#)[^\n]*} $text {}] {
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } elseif {[file exists $word]} {
        lappend sources $word
    } else {
        lappend sources [file join [file dirname $list] $word]
    }
}
set options [list -top $::env(DESIGN_TOP)]
foreach folder $includes {
    lappend options -include $folder
}
read_rtl {*}$options {*}$sources

set ::synthesis_clock_gating $clock_gating
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep every clock gate of the RTL, also one that is always open
set_dont_touch [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort high

write_netlist $results/1_synth.v
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
