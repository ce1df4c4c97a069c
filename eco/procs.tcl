# Shared by the rev B change scripts. Each change takes spare cells by query, nearest first, and records
# every net whose pins it changes in ::eco_touched, so that only those nets are routed again.

set ::eco_block [ord::get_db_block]
set ::eco_touched {}
set ::eco_used {}

# spare clusters: cells named spare_<n>_<role>, with the cluster's tie net spare_<n>_tie
proc eco_clusters {} {
    set clusters {}
    foreach inst [$::eco_block getInsts] {
        if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number role]} {
            continue
        }
        dict set clusters $number $role $inst
    }
    if {[dict size $clusters] == 0} {
        error "eco: the layout holds no spare clusters"
    }
    set centres {}
    dict for {number cells} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        dict for {role inst} $cells {
            lassign [eco_inst_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centres $number [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
    }
    set ::eco_clusters $clusters
    set ::eco_centres $centres
}

proc eco_inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_touch {net} {
    if {[$net getName] ni $::eco_touched} {
        lappend ::eco_touched [$net getName]
    }
}

# centre of the cells on a list of nets
proc eco_nets_centre {names} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach name $names {
        foreach iterm [[eco_net $name] getITerms] {
            lassign [eco_inst_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: no cell on the nets $names"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A spare is unused while its inputs (D for a flop) are on its cluster's tie net.
proc eco_unused {number role inst} {
    set tie spare_${number}_tie
    set pins [expr {[string match flop* $role] ? {D} : {A B A0 A1 S}}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $pins} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $tie} {
            return 0
        }
    }
    return 1
}

# the nearest unused spare of a kind (nand2, nor2, inv, mux2, flop), or of any of a list of kinds, to a point
proc eco_take {kinds point} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    dict for {number cells} $::eco_clusters {
        lassign [dict get $::eco_centres $number] cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        dict for {role inst} $cells {
            set wanted 0
            foreach kind $kinds {
                if {[string match ${kind}* $role]} {
                    set wanted 1
                }
            }
            if {!$wanted || [$inst getName] in $::eco_used || ![eco_unused $number $role $inst]} {
                continue
            }
            set best [list $number $role $inst]
            set best_distance $distance
            break
        }
    }
    if {$best eq ""} {
        error "eco: no unused spare $kinds left"
    }
    lassign $best number role inst
    lappend ::eco_used [$inst getName]
    puts [format "eco: %s takes %s, %.1f um from its logic" $::eco_change [$inst getName] \
        [expr {$best_distance / [$::eco_block getDbUnitsPerMicron]}]]
    return $inst
}

proc eco_connect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    # spare cells and their tie nets are dont_touch, which holds them against repair, not against an ECO
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net [eco_net $name]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    eco_touch $net
}

# A spare gate with its inputs on the given nets; inputs left out stay on the tie. The output goes to a new
# net named after the change, which the call returns. The gate stands nearest to the cells of the nets in
# near, by default its inputs, unless eco_reserve already took it.
proc eco_gate {kind label inputs {near {}}} {
    if {[info exists ::eco_reserved($label)]} {
        set inst $::eco_reserved($label)
    } else {
        if {[llength $near] == 0} {
            set near [dict values $inputs]
        }
        set inst [eco_take $kind [eco_point $near]]
    }
    dict for {pin name} $inputs {
        eco_connect $inst $pin $name
    }
    set output [expr {[string match *_mux2_* [[$inst getMaster] getName]] ? "X" : "Y"}]
    set name eco_${::eco_change}_$label
    set net [odb::dbNet_create $::eco_block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [$inst findITerm $output] connect $net
    $inst setDoNotTouch $held
    eco_touch $net
    return $name
}

# A place given as net names (the centre of their cells) or as {point X Y} in database units
proc eco_point {near} {
    if {[lindex $near 0] eq "point"} {
        return [lrange $near 1 2]
    }
    eco_nets_centre $near
}

# centre of the cell that drives a net
proc eco_driver_centre {name} {
    foreach iterm [[eco_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_inst_centre [$iterm getInst]]
        }
    }
    error "eco: no cell drives $name"
}

# the point a share of the way from one point to another, as {point X Y}
proc eco_between {from to share} {
    lassign $from x0 y0
    lassign $to x1 y1
    list point [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]
}

# A net of rev A on a path with little slack, or with a weak driver, takes one new load only: a spare
# inverter beside its driver, whose output carries the complement to the new logic however far it is. A
# spare NOR2 with its second input on the tie low serves as an inverter as well, which doubles the spares
# near a driver. A net already at the library's fanout limit also hands one of its loads, a scan input, to a
# second inverter behind the first, so that its count stays. Returns the complement.
proc eco_complement {label name {limit 8}} {
    set loads {}
    foreach iterm [[eco_net $name] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set point [concat point [eco_driver_centre $name]]
    set complement [eco_gate {inv nor2} $label [list A $name] $point]
    if {[llength $loads] >= $limit} {
        set pick ""
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set pick $iterm
                break
            }
        }
        if {$pick eq ""} {
            error "eco: $name has [llength $loads] loads and no scan input to move"
        }
        set copy [eco_gate {inv nor2} ${label}_copy [list A $complement] $point]
        set inst [$pick getInst]
        eco_connect $inst SCD $copy
        puts "eco: [$inst getName]/SCD moves from $name to $copy"
    }
    return $complement
}

# Takes the spare for a gate ahead of the others, so that the gates of a critical path get the nearest
# clusters.
proc eco_reserve {kind label near} {
    set ::eco_reserved($label) [eco_take $kind [eco_nets_centre $near]]
}

# The nearest spare flop, reset from the same root as a given register. Most spare flops took the reset
# net of a neighbour without reset, which is tied high, so where the nearest spare flop has another root its
# RESET_B moves to the reset net of the nearest register with the right one. It keeps its clock and scan
# connections, and D is connected by the caller.
proc eco_flop {label reset_like near} {
    set root [eco_reset_root [[[eco_inst $reset_like] findITerm RESET_B] getNet]]
    set point [eco_nets_centre $near]
    set inst [eco_take flop $point]
    set own [[$inst findITerm RESET_B] getNet]
    if {[eco_reset_root $own] ne $root} {
        lassign [eco_inst_centre $inst] x y
        set best ""
        set best_distance 1e30
        foreach other [$::eco_block getInsts] {
            set pin [$other findITerm RESET_B]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL" || $other eq $inst} {
                continue
            }
            lassign [eco_inst_centre $other] ox oy
            set distance [expr {hypot($ox - $x, $oy - $y)}]
            if {$distance < $best_distance && [eco_reset_root [$pin getNet]] eq $root} {
                set best [$pin getNet]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no register is reset from [lindex $root 0]"
        }
        puts [format "eco: %s is reset from %s, not %s; RESET_B moves to %s, %.1f um away" [$inst getName] \
            [lindex [eco_reset_root $own] 0] [lindex $root 0] [$best getName] [expr {$best_distance / [$::eco_block getDbUnitsPerMicron]}]]
        eco_connect $inst RESET_B [$best getName]
    }
    puts "eco: $label is [$inst getName], Q on [[[$inst findITerm Q] getNet] getName]"
    return $inst
}

proc eco_q {inst} {
    [[$inst findITerm Q] getNet] getName
}

# the cell that drives a net through buffers, and whether the net is inverted from it
proc eco_reset_root {net} {
    set inverted 0
    for {set level 0} {$level < 64} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list port [$net getName] $inverted]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            if {$kind eq "inv"} {
                set inverted [expr {!$inverted}]
            }
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        return [list [[$driver getInst] getName] $inverted]
    }
    error "eco: no root found for [$net getName]"
}

# every load of a net, except the given cells, moved to another net
proc eco_move_loads {from to {except {}}} {
    set moved 0
    foreach iterm [[eco_net $from] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $except} {
            continue
        }
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to
        incr moved
    }
    if {$moved == 0} {
        error "eco: $from has no load to move"
    }
    eco_touch [eco_net $from]
    puts "eco: $moved loads of $from moved to $to"
}
