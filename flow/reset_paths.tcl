set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# extracted parasitics of the final layout at each corner
foreach {corner name} {slow SPEF_SLOW fast SPEF_FAST} {
    if {![file readable $::env($name)]} {
        error "reset_paths: no parasitics for the $corner corner ($::env($name))"
    }
    read_spef -corner $corner $::env($name)
}

# each reset pin to both flops of its synchronizer, bounded by set_max_delay and checked for recovery
# The arrival counts from the clock's edge at its source and holds the input delay, which the constraints set
# at the clock's mean arrival at the registers, so the delay from the pin is given beside it.
set table [open $::env(RESET_PATHS) w]
set detail $::env(RESET_PATHS).paths
file delete $detail
puts $table [format "%-10s %-6s %10s %11s %11s %9s  %s" reset corner arrival_ns from_pin_ns recovery_ns slack_ns endpoint]
foreach {port synchronizer} {rst_n u_core_reset_sync ring_rst_n u_ring_reset_sync} {
    if {![llength [get_ports -quiet $port]]} {
        error "reset_paths: no port $port"
    }
    set reset_pins {}
    foreach stage {first_stage second_stage} {
        set pins [get_pins -quiet $synchronizer/$stage*/RESET_B]
        if {[llength $pins] != 1} {
            error "reset_paths: [llength $pins] reset pins match $synchronizer/$stage*/RESET_B, not one"
        }
        lappend reset_pins [lindex $pins 0]
    }
    foreach corner {slow fast} {
        set worst ""
        foreach pin $reset_pins {
            set path [lindex [find_timing_paths -from [get_ports $port] -to $pin -path_delay max -scenes $corner] 0]
            if {$path eq ""} {
                error "reset_paths: no path from $port to [get_full_name $pin] at the $corner corner"
            }
            if {![$path is_path_delay] || [$path check_role] ne "recovery"} {
                error "reset_paths: the path from $port to [get_full_name $pin] at the $corner corner is not a bounded recovery check"
            }
            if {$worst eq "" || [$path slack] < [$worst slack]} {
                set worst $path
            }
        }
        set arrival [sta::time_sta_ui [$worst data_arrival_time]]
        set port_arrival [sta::time_sta_ui [[lindex [$worst points] 0] arrival]]
        puts $table [format "%-10s %-6s %10.3f %11.3f %11.3f %9.3f  %s" $port $corner $arrival [expr {$arrival - $port_arrival}] \
            [sta::time_sta_ui [$worst margin]] [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
        report_checks -from [get_ports $port] -to $reset_pins -path_delay max -scenes $corner -group_path_count 2 \
            -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $detail
    }
}
close $table
