read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# The router's own scan replacement crashes on this kit once the grid exists, and swapMaster refuses a
# master with more pins, so each flop is rebuilt as its twin with the same name, place and connections.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_en has no net"
}

# one net for each unconnected Q
proc q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# flops already of a scan master
# Synthesis may only leave them with the test pins tied off. One whose scan enable is driven by logic is
# used as a mux and stops the run.
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set kept 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && $enable ne $scan_en} {
        foreach bterm [$enable getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                error "[$inst getName] has its scan enable on a port other than scan_en"
            }
        }
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $tie_masters [[[$iterm getInst] getMaster] getName]] < 0} {
                error "[$inst getName] uses its scan input as a data mux"
            }
        }
    }
    foreach pin {SCE SCD} {
        [$inst findITerm $pin] disconnect
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect [q_net $block $inst]
    incr kept
}

# inferred clock gates
# Synthesis ties the test enable of each gate that it infers low, through buffers at times, so every such
# gate is moved to scan_en here, which opens it in shift, and tie cells and buffers left without loads go.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc tied_low {net} {
    set cells {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        lappend cells $driver
        if {$master eq "sg13g2_tielo"} {
            return $cells
        }
        if {![string match sg13g2_buf_* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set moved_gates 0
set idle {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq $scan_en} continue
    set cells [tied_low $net]
    if {![llength $cells]} {
        error "clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
    }
    $enable disconnect
    $enable connect $scan_en
    lappend idle {*}$cells
    incr moved_gates
}
set removed 0
foreach cell [lsort -unique $idle] {
    set names([$cell getName]) 1
}
set changed 1
while {$changed} {
    set changed 0
    foreach name [array names names] {
        set cell [$block findInst $name]
        set output [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} continue
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        unset names($name)
        incr removed
        set changed 1
    }
}
puts "scan_replace: $moved_gates clock gates moved to scan_en, $removed tie cells and buffers removed"

# replacement
# SCD takes the flop's own Q until the chains are stitched, so that no tie cell and no floating pin takes
# part in placement.
set replaced 0
set latches 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {[string match sg13g2_dl* $old_master] && ![string match sg13g2_dlygate* $old_master]} {
        incr latches
        continue
    }
    if {![dict exists $twins $old_master]} {
        continue
    }
    set name [$inst getName]
    set master [$db findMaster [dict get $twins $old_master]]
    set twin [odb::dbInst_create $block $master "${name}_scan_twin" 0 [$inst getModule]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set location [$inst getLocation]
    $twin setOrient [$inst getOrient]
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en
    [$twin findITerm SCD] connect [q_net $block $twin]
    incr replaced
}

# leftovers
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan_replace: $replaced flops replaced, $kept scan flops rewired, $latches latches left as they are"
if {$plain > 0} {
    error "$plain flops still lack a scan input"
}
if {$latches > 0} {
    puts "scan_replace: warning, latches are not in any chain"
}

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_DEF)]} {
    write_def $::env(OUTPUT_DEF)
}
