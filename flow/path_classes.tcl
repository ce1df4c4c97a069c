# worst setup path of each path class at the slow corner, on a placed or later database
# With CLOCKS_BUILT=1 the clocks are propagated; with SPEF the wires come from extraction, else from placement.
if {[info exists ::env(CLOCKS_BUILT)] && $::env(CLOCKS_BUILT)} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]

if {[info exists ::env(SPEF)]} {
    read_spef -corner slow $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set macro_inputs {}
set macro_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_cells [$inst getName]
    foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == input"] {
        if {[get_full_name $pin] ne "[$inst getName]/A_CLK"} {
            lappend macro_inputs $pin
        }
    }
}
# the same two classes for each kind of macro, whose clock advance is set apart
set kind_classes {}
foreach kind {data check tag} {
    set kind_cells {}
    set kind_inputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [macro_kind [$inst getMaster]] ne $kind} continue
        lappend kind_cells [$inst getName]
        foreach pin [get_pins -quiet [$inst getName]/* -filter "direction == input"] {
            if {[get_full_name $pin] ne "[$inst getName]/A_CLK"} {
                lappend kind_inputs $pin
            }
        }
    }
    lappend kind_classes into_$kind [list -to $kind_inputs] ${kind}_read [list -from [get_cells $kind_cells]]
}
set array_registers [get_cells -quiet {u_data_way*/array_q_* u_tag_pipe/tag_array_q*}]
set select_registers [get_cells -quiet {u_read_select/beat_q* u_axi_slave/r_data*}]
set lock_from [get_cells -quiet {u_tag_pipe/word[* u_tag_pipe/hit[* u_tag_pipe/select_* u_tag_pipe/pending[*}]
set lock_to [get_cells -quiet {u_tag_pipe/decision[*}]
set resets [get_ports {rst_n ring_rst_n test_mode}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n test_mode}} {
        lappend inputs $port
    }
}

set classes [list \
    into_macros      [list -to $macro_inputs] \
    macro_read       [list -from [get_cells $macro_cells]] \
    {*}$kind_classes \
    transport        [list -from $array_registers] \
    select           [list -to $select_registers] \
    lock_check       [list -from $lock_from -to $lock_to] \
    port_inputs      [list -from $inputs] \
    port_outputs     [list -to [all_outputs]] \
    crossing_core    [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
    crossing_ring    [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
    resets           [list -from $resets] \
    all              {}]

set table [open $::env(PATH_CLASSES) w]
set detail $::env(PATH_CLASSES).paths
file delete $detail
puts $table [format "%-16s %9s  %s" class slack_ns "startpoint -> endpoint"]
foreach {name options} $classes {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$options]
    if {![llength $paths]} {
        puts $table [format "%-16s %9s  %s" $name none "no path"]
        continue
    }
    set path [lindex $paths 0]
    puts $table [format "%-16s %9.3f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    report_checks -path_delay max -scenes slow {*}$options -fields {slew capacitance fanout} -digits 3 >> $detail
}
close $table
