set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(COMPARE_SIDE)
set work $::env(COMPARE_DIR)
set top $::env(DESIGN_TOP)

# worst slack of the paths that the options select, or "none"
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.3f $worst]
}

# design: the routed block, or its timing model inside a wrapper with the same ports
if {$side in {block constraints}} {
    set liberty_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
    lassign [dict get $liberty_names $corner] cell_corner macro_corner
    read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
    foreach macro $::env(MACROS) {
        read_liberty $sram/lib/${macro}_${macro_corner}.lib
    }
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_LIBERTY)
    read_verilog $work/wrapper.v
    link_design ${top}_wrapper
}

# a mode's constraints, committed or handed off, at this corner alone
if {$side eq "constraints"} {
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
    set table [open $work/constraints_${corner}.tsv a]
    puts $table [join [list $::env(COMPARE_SDC) [worst_slack -path_delay max] [worst_slack -path_delay min]] \t]
    close $table
    exit
}

# wrapper for the model session
if {$side eq "block"} {
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    puts $wrapper "  $top u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}

# constraints
# Both sessions read the functional SDC as the timing views do, without the neighbours' driver. The clock
# tree is declared unbuilt while the SDC is read, so that the port delays count from the edge at the clock
# pin rather than from the mean arrival at the registers, which the model cannot know; the clocks are then
# propagated.
set ::timing_view 1
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# worst setup and hold slack from each input and to each output
set table [open $work/${side}_${corner}.tsv w]
foreach name $::env(COMPARE_PORTS) {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $table [join [list $name $direction [worst_slack $through $port -path_delay max] [worst_slack $through $port -path_delay min]] \t]
}
close $table

# side by side, once both sessions have run
if {$side eq "model"} {
    set block_rows {}
    set source [open $work/block_${corner}.tsv]
    while {[gets $source line] >= 0} {
        dict set block_rows [lindex [split $line \t] 0] [lrange [split $line \t] 2 3]
    }
    close $source
    proc difference {model block} {
        if {![string is double -strict $model] || ![string is double -strict $block]} {
            return "-"
        }
        return [format %+.3f [expr {$model - $block}]]
    }
    set report [open $work/compare_${corner}.txt w]
    puts $report "$corner corner: worst slack in ns at each port, the routed block against its timing model"
    puts $report [format "%-18s %-6s %8s %8s %8s %8s %8s %8s" port dir setup_b setup_m diff hold_b hold_m diff]
    set source [open $work/model_${corner}.tsv]
    while {[gets $source line] >= 0} {
        lassign [split $line \t] name direction model_setup model_hold
        lassign [dict get $block_rows $name] block_setup block_hold
        puts $report [format "%-18s %-6s %8s %8s %8s %8s %8s %8s" $name [string range $direction 0 2] \
            $block_setup $model_setup [difference $model_setup $block_setup] \
            $block_hold $model_hold [difference $model_hold $block_hold]]
    }
    close $source
    close $report
}
