# queries that match nothing
# Each pattern of a query is looked up on its own while the constraints are read, so that one bad name in
# a list is found too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::checks::$command
    proc $command {args} [string map [list @ $command] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::checks::@ {*}$options $pattern]]} {
                    lappend ::unmatched "@ $pattern"
                }
            }
        }
        uplevel 1 [list ::checks::@ {*}$args]
    }]
}

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] procs.tcl]
set block [ord::get_db_block]
set faults {}

foreach query $unmatched {
    lappend faults "the constraints name nothing with $query"
}

# unconstrained endpoints and ports
# check_setup prints nothing when all is constrained, so any line it prints is a fault.
with_output_to_variable found {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
foreach line [split [string trim $found] \n] {
    if {[string trim $line] ne ""} {
        lappend faults "check_setup: [string trim $line]"
    }
}

# macros
if {[catch {set found_macros [find_macros $block]} message]} {
    lappend faults $message
} else {
    lappend faults {*}[macro_faults $block $found_macros]
}

# supplies
# Every supply pin of every instance is on VDD or VSS, and each net is one connected grid with block pins.
# The cells are not yet on their rows after global placement, so the grid is checked as a floorplan; the
# place stage checks it again with the cells on the rails.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "supply net $name is missing"
        continue
    }
    if {![llength [$net getBTerms]]} {
        lappend faults "supply net $name has no block pin"
    }
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
        lappend faults "supply net $name is not one connected grid: $message"
    }
}

puts "checks: [llength $faults] faults with $::env(FLOW_SDC)"
foreach fault $faults {
    puts "checks: $fault"
}
if {[llength $faults]} {
    exit 1
}
