read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents
# Two rows of about 24 um each: a flop with the tie cell, NAND2 and NOR2, and a flop with both inverters
# and the mux. The tie cell feeds every spare input, so that no spare net leaves its cluster.
set cluster_rows {
    {flop0 sg13g2_sdfrbpq_1 tielo sg13g2_tielo nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1}
    {flop1 sg13g2_sdfrbpq_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 mux2 sg13g2_mux2_1}
}
set cluster_area 0.0
set cluster_width 0
set centre_offset 0.0
set cells_in_cluster 0
foreach row $cluster_rows {
    set width 0
    foreach {role cell} $row {
        set master [$db findMaster $cell]
        set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set centre_offset [expr {$centre_offset + $width + [$master getWidth] / 2.0}]
        incr width [$master getWidth]
        incr cells_in_cluster
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set centre_offset [expr {$centre_offset / $cells_in_cluster}]

# reach and share
# Cell centres lie on row centres, so samples along every row centre at 2.5 um leave a cell at most
# 1.25 um from a sample. Targets are the centres that clusters take once legally placed, so they are
# chosen to reach every sample within 98.5 um, and the placed clusters are held to 98.75 um.
set reach 100.0
set sample_pitch 2.5
set cover_radius [expr {($reach - $sample_pitch / 2.0 - 0.25) * $dbu}]
set check_radius [expr {($reach - $sample_pitch / 2.0) * $dbu}]
set share_target 0.02
set growth 1.15

# hot spots: instance name patterns and the number of clusters about their centre
# The lock check ends in the select stage's decision registers. The lock-overflow register is the
# failure log and the per-set bitmap.
set hot_spots {
    {{u_tag_pipe/decision*} 3}
    {{u_lock_manager/log_* u_lock_manager/overflow_map*} 2}
}

proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# keep-outs
# Only hard blockages and macros keep cells out. Soft and partial ones still take buffers and legalised
# cells, so their area is covered too.
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free spans of each row level
proc cut {spans low high} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend kept $span
            continue
        }
        if {$low > $a} {
            lappend kept [list $a $low]
        }
        if {$high < $b} {
            lappend kept [list $high $b]
        }
    }
    return $kept
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $blocked {
        lassign $keepout x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
            set spans [cut $spans $x1 $x2]
        }
    }
    lappend level_spans([$box yMin]) {*}$spans
    lappend rows_at([$box yMin]) $row
}
set levels [lsort -integer [array names level_spans]]
foreach level $levels {
    set merged {}
    foreach span [lsort -integer -index 0 $level_spans($level)] {
        if {[llength $merged] > 0 && [lindex $span 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
        } else {
            lappend merged $span
        }
    }
    set level_spans($level) $merged
}

# maximal rectangles
# For each distinct span, the runs of adjacent levels that hold it whole.
set rectangles {}
set spans_seen {}
foreach level $levels {
    foreach span $level_spans($level) {
        dict set spans_seen $span 1
    }
}
proc holds {level a b} {
    foreach span $::level_spans($level) {
        if {[lindex $span 0] <= $a && [lindex $span 1] >= $b} {
            return 1
        }
    }
    return 0
}
foreach span [dict keys $spans_seen] {
    lassign $span a b
    set start ""
    set previous ""
    foreach level $levels {
        set inside [holds $level $a $b]
        if {$start ne "" && (!$inside || $level != $previous + $row_height)} {
            lappend rectangles [list $a $start $b [expr {$previous + $row_height}]]
            set start ""
        }
        if {$inside} {
            if {$start eq ""} {
                set start $level
            }
            set previous $level
        }
    }
    if {$start ne ""} {
        lappend rectangles [list $a $start $b [expr {$previous + $row_height}]]
    }
}
set rectangles [lsort -unique $rectangles]

# legal spots
# A cluster takes two neighbouring rows, on the site grid, clear of keep-outs, macros and, once placed,
# other clusters. Its centre then lies on the boundary of its rows.
set taken {}
proc span_free {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 0
        }
    }
    return 1
}
proc find_spot {x y boxes} {
    set best ""
    set best_distance 1e18
    foreach level $::levels {
        set upper_level [expr {$level + $::row_height}]
        if {abs($upper_level - $y) > 60 * $::dbu || ![info exists ::rows_at($upper_level)]} {
            continue
        }
        foreach lower $::rows_at($level) {
            foreach upper $::rows_at($upper_level) {
                set x1 [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
                set x2 [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
                if {$x2 - $x1 < $::cluster_width} {
                    continue
                }
                set ideal [expr {$x1 + int(round(($x - $::centre_offset - $x1) / double($::site_width))) * $::site_width}]
                set ideal [expr {max($x1, min($ideal, $x1 + (($x2 - $x1 - $::cluster_width) / $::site_width) * $::site_width))}]
                foreach shift {0 4 -4 8 -8 16 -16 32 -32 64 -64 128 -128} {
                    set left [expr {$ideal + $shift * $::site_width}]
                    if {$left < $x1 || $left + $::cluster_width > $x2} {
                        continue
                    }
                    if {![span_free $left $level [expr {$left + $::cluster_width}] [expr {$upper_level + $::row_height}] $boxes]} {
                        continue
                    }
                    set centre_x [expr {$left + $::centre_offset}]
                    set distance [expr {hypot($centre_x - $x, $upper_level - $y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $lower $upper $left $centre_x $upper_level]
                    }
                    break
                }
            }
        }
    }
    return $best
}

# candidate targets
# Each rectangle gets rows of targets whose pitch covers it whole, with the fewest targets: k rows of
# pitch p = h/k and targets 2 sqrt(r^2 - (p/2)^2) apart. A staggered copy is offered as well. Only the
# cover below decides which are used.
#
# A legal spot can lie up to half a row from its target, which left a corner of the compact derivative's
# central region out of reach, so SPARE_GRID_MARGIN (um) shrinks the radius that sets the grid. Rev A's
# layout was built without it.
set grid_margin [expr {[info exists ::env(SPARE_GRID_MARGIN)] && $::env(SPARE_GRID_MARGIN) ne "" ? $::env(SPARE_GRID_MARGIN) : 0.0}]
set grid_radius [expr {$cover_radius - $grid_margin * $dbu}]
set candidates {}
foreach rectangle $rectangles {
    lassign $rectangle x1 y1 x2 y2
    set width [expr {double($x2 - $x1)}]
    set height [expr {double($y2 - $y1)}]
    set best ""
    for {set k 1} {$k < 40} {incr k} {
        set pitch [expr {$height / $k}]
        if {$pitch >= 2 * $grid_radius} {
            continue
        }
        set spacing [expr {2.0 * sqrt($grid_radius * $grid_radius - $pitch * $pitch / 4.0)}]
        set n [expr {int(ceil($width / $spacing))}]
        if {$best eq "" || $k * $n < [lindex $best 0]} {
            set best [list [expr {$k * $n}] $k $n]
        }
    }
    lassign $best total k n
    set pitch [expr {$height / $k}]
    set spacing [expr {$width / $n}]
    for {set j 0} {$j < $k} {incr j} {
        for {set i 0} {$i < $n} {incr i} {
            lappend candidates [list [expr {$x1 + $spacing * ($i + 0.5)}] [expr {$y1 + $pitch * ($j + 0.5)}]]
            if {$k > 1 && $j % 2 == 1 && $i < $n - 1} {
                lappend candidates [list [expr {$x1 + $spacing * ($i + 1.0)}] [expr {$y1 + $pitch * ($j + 0.5)}]]
            }
        }
    }
}

set placeable {}
foreach candidate $candidates {
    set spot [find_spot {*}$candidate $blocked]
    if {$spot ne ""} {
        lappend placeable [lrange $spot 3 4]
    }
}
set candidates [lsort -unique $placeable]

# samples at row centres
set bin [expr {100 * $dbu}]
set points 0
foreach level $levels {
    set y [expr {$level + $row_height / 2.0}]
    foreach span $level_spans($level) {
        lassign $span a b
        for {set x [expr {$a + $sample_pitch * $dbu / 2.0}]} {$x < $b} {set x [expr {$x + $sample_pitch * $dbu}]} {
            set point_x($points) $x
            set point_y($points) $y
            lappend point_bin([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $points
            incr points
        }
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "spares: %d rectangles hold standard cells, %.3f mm2 sampled at %d points, %d candidates, cell area %.0f um2" \
    [llength $rectangles] [expr {$points * $sample_pitch * $row_height / double($dbu) / 1e6}] $points [llength $candidates] $cell_area]

proc points_near {x y radius} {
    set found {}
    set bx [expr {int($x / $::bin)}]
    set by [expr {int($y / $::bin)}]
    set span [expr {int(ceil($radius / double($::bin)))}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {![info exists ::point_bin($i,$j)]} {
                continue
            }
            foreach p $::point_bin($i,$j) {
                if {hypot($::point_x($p) - $x, $::point_y($p) - $y) <= $radius} {
                    lappend found $p
                }
            }
        }
    }
    return $found
}

for {set p 0} {$p < $points} {incr p} {
    set covered($p) 0
    set reachable($p) 0
}
set targets {}
proc take_target {x y} {
    lappend ::targets [list $x $y]
    foreach p [points_near $x $y $::cover_radius] {
        incr ::covered($p)
    }
}

# hot spots first
# A hot spot's cells can lie in several bands, so its clusters go about the cell that has the most of
# the others within reach, not about their mean.
foreach spot $hot_spots {
    lassign $spot patterns count
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members [center $inst]
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "no instance matches the hot spot $patterns"
    }
    set step [expr {max(1, [llength $members] / 400)}]
    set best_count -1
    for {set i 0} {$i < [llength $members]} {incr i $step} {
        lassign [lindex $members $i] x y
        set count_near 0
        foreach member $members {
            if {hypot([lindex $member 0] - $x, [lindex $member 1] - $y) <= $reach * $dbu} {
                incr count_near
            }
        }
        if {$count_near > $best_count} {
            set best_count $count_near
            lassign [list $x $y] x0 y0
        }
    }
    puts [format "spares: hot spot %s, %d cells, %d of them within reach of (%.0f, %.0f)" \
        $patterns [llength $members] $best_count [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]]
    for {set k 0} {$k < $count} {incr k} {
        set angle [expr {6.2832 * $k / $count}]
        set offset [expr {$count > 1 ? 30.0 * $dbu : 0.0}]
        set spot [find_spot [expr {$x0 + $offset * cos($angle)}] [expr {$y0 + $offset * sin($angle)}] $blocked]
        if {$spot eq ""} {
            error "no room for a spare cluster at the hot spot $patterns"
        }
        take_target {*}[lrange $spot 3 4]
    }
}
set hot_targets [llength $targets]

# greedy cover
# A sample that few candidates reach weighs more (1/n^2), so that band ends and corners are settled early
# and need no clusters of their own at the end.
set index 0
foreach candidate $candidates {
    set reached($index) [points_near {*}$candidate $cover_radius]
    foreach p $reached($index) {
        incr reachable($p)
    }
    incr index
}
for {set p 0} {$p < $points} {incr p} {
    if {$reachable($p) == 0 && !$covered($p)} {
        error [format "no candidate reaches (%.1f, %.1f)" [expr {$point_x($p) / $dbu}] [expr {$point_y($p) / $dbu}]]
    }
}
proc gain {index} {
    set sum 0.0
    foreach p $::reached($index) {
        if {!$::covered($p)} {
            set sum [expr {$sum + 1.0 / ($::reachable($p) * $::reachable($p))}]
        }
    }
    return $sum
}
for {set index 0} {$index < [llength $candidates]} {incr index} {
    set cached($index) [gain $index]
}
while 1 {
    set best -1
    set best_gain 0.0
    set second_gain 0.0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        if {$cached($index) > $best_gain} {
            set second_gain $best_gain
            set best $index
            set best_gain $cached($index)
        } elseif {$cached($index) > $second_gain} {
            set second_gain $cached($index)
        }
    }
    if {$best < 0} {
        break
    }
    set cached($best) [gain $best]
    if {$cached($best) > 0 && $cached($best) >= $second_gain} {
        take_target {*}[lindex $candidates $best]
        set cached($best) [gain $best]
    }
}

# drop targets that others make redundant, latest first
for {set t [expr {[llength $targets] - 1}]} {$t >= $hot_targets} {incr t -1} {
    set near [points_near {*}[lindex $targets $t] $cover_radius]
    set needed 0
    foreach p $near {
        if {$covered($p) <= 1} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        foreach p $near {
            incr covered($p) -1
        }
        set targets [lreplace $targets $t $t]
    }
}
set cover_targets [llength $targets]

# share
# Tree and repair add 15 to 20% of cell area after this step, so the share is aimed at the final area.
set wanted [expr {int(round($share_target * $cell_area * $growth / ($cluster_area * (1.0 - $share_target))))}]
puts "spares: $hot_targets clusters at hot spots, [expr {$cover_targets - $hot_targets}] more for the reach,\
    $wanted for the share"

# extra clusters go where the most cells are, away from other clusters
set window [expr {60.0 * $dbu}]
foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
        lassign [center $inst] x y
        lappend cell_points([expr {int($x / $bin)}],[expr {int($y / $bin)}]) [list $x $y]
    }
}
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    for {set i [expr {int($x / $bin) - 1}]} {$i <= int($x / $bin) + 1} {incr i} {
        for {set j [expr {int($y / $bin) - 1}]} {$j <= int($y / $bin) + 1} {incr j} {
            if {![info exists cell_points($i,$j)]} {
                continue
            }
            foreach cell $cell_points($i,$j) {
                if {abs([lindex $cell 0] - $x) < $window && abs([lindex $cell 1] - $y) < $window} {
                    incr count
                }
            }
        }
    }
    set density($index) $count
    incr index
}
while {[llength $targets] < $wanted} {
    set best -1
    set best_count -1
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        if {$density($index) <= $best_count} {
            continue
        }
        lassign [lindex $candidates $index] x y
        set clear 1
        foreach target $targets {
            if {hypot([lindex $target 0] - $x, [lindex $target 1] - $y) < $window} {
                set clear 0
                break
            }
        }
        if {$clear} {
            set best $index
            set best_count $density($index)
        }
    }
    if {$best < 0} {
        break
    }
    take_target {*}[lindex $candidates $best]
}

# reset nets of the flops on clk, by place
# The reset synchronizers' own flops take the pins' unsynchronized resets, which a spare flop must not share.
set clk [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set reset_sources {}
foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    if {[string match {u_*_reset_sync/*} [$inst getName]]} {
        continue
    }
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    foreach driver [[$reset getNet] getITerms] {
        if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend reset_sources [concat [center $inst] [$reset getNet]]
            break
        }
    }
}
if {[llength $reset_sources] == 0} {
    error "no flop on clk has a driven reset"
}
proc nearest_reset {x y} {
    set best ""
    set best_distance 1e18
    foreach source $::reset_sources {
        lassign $source sx sy net
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# clusters
# Logic gates are dont_touch, so that repair leaves them and their tie. The flops stay free, as a
# dont_touch flop stops the clock tree builder. Each flop takes the reset of the nearest flop on clk,
# so that an ECO finds it ready as a reset register, and shifts into itself until the chains are stitched.
# Every spare is FIRM: legalisation moves the overlapping placed cells instead, so the reach measured here
# still holds after it.
set number 0
set centres {}
proc add_cluster {x y} {
    global block db number centres taken blocked cluster_rows cluster_width row_height clk scan_en
    set spot [find_spot $x $y [concat $blocked $taken]]
    if {$spot eq ""} {
        error [format "no room for a spare cluster near (%.1f, %.1f)" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
    }
    lassign $spot lower upper left
    set bottom [[$lower getBBox] yMin]
    lappend taken [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + 2 * $row_height}]]
    set placed {}
    set sum_x 0.0
    set sum_y 0.0
    foreach row_spec $cluster_rows row [list $lower $upper] {
        set at $left
        foreach {role cell} $row_spec {
            set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${number}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $at [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr at [[$inst getMaster] getWidth]
            dict set placed $role $inst
            lassign [center $inst] cx cy
            set sum_x [expr {$sum_x + $cx}]
            set sum_y [expr {$sum_y + $cy}]
        }
    }
    lappend centres [list [expr {$sum_x / [dict size $placed]}] [expr {$sum_y / [dict size $placed]}]]

    set tie [odb::dbNet_create $block spare_${number}_tie]
    [[dict get $placed tielo] findITerm L_LO] connect $tie
    foreach {role pins} {nand2 {A B} nor2 {A B} inv0 A inv1 A mux2 {A0 A1 S}} {
        foreach pin $pins {
            [[dict get $placed $role] findITerm $pin] connect $tie
        }
    }
    foreach role {flop0 flop1} {
        set flop [dict get $placed $role]
        [$flop findITerm CLK] connect $clk
        [$flop findITerm D] connect $tie
        [$flop findITerm SCE] connect $scan_en
        [$flop findITerm RESET_B] connect [nearest_reset $x $y]
        set q [odb::dbNet_create $block spare_${number}_${role}_q]
        [$flop findITerm Q] connect $q
        [$flop findITerm SCD] connect $q
    }
    foreach role {tielo nand2 nor2 inv0 inv1 mux2} {
        [dict get $placed $role] setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    incr number
}
foreach target $targets {
    add_cluster {*}$target
}

# placed reach
# Clusters that landed off target can leave samples beyond reach; each such hole gets one more cluster.
proc farthest_sample {} {
    global centres points point_x point_y bin
    array unset centre_bin
    foreach centre $centres {
        lappend centre_bin([expr {int([lindex $centre 0] / $bin)}],[expr {int([lindex $centre 1] / $bin)}]) $centre
    }
    set farthest 0.0
    set worst -1
    for {set p 0} {$p < $points} {incr p} {
        set nearest 1e18
        set bx [expr {int($point_x($p) / $bin)}]
        set by [expr {int($point_y($p) / $bin)}]
        for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
            for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
                if {![info exists centre_bin($i,$j)]} {
                    continue
                }
                foreach centre $centre_bin($i,$j) {
                    set distance [expr {hypot([lindex $centre 0] - $point_x($p), [lindex $centre 1] - $point_y($p))}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set worst $p
        }
    }
    return [list $farthest $worst]
}
for {set round 0} {1} {incr round} {
    lassign [farthest_sample] farthest worst
    if {$farthest <= $check_radius} {
        break
    }
    if {$round == 20} {
        error "20 clusters added and a sample still beyond reach"
    }
    puts [format "spares: (%.1f, %.1f) lies beyond reach, one more cluster goes there" \
        [expr {$point_x($worst) / $dbu}] [expr {$point_y($worst) / $dbu}]]
    add_cluster $point_x($worst) $point_y($worst)
}

# measured reach and share
set spare_area [expr {$number * $cluster_area}]
set total_area [expr {$cell_area + $spare_area}]
puts [format "spares: %d clusters of %.1f um2, %.2f%% of %.0f um2 of standard cells, farthest sample %.1f um" \
    $number $cluster_area [expr {100.0 * $spare_area / $total_area}] $total_area [expr {$farthest / $dbu}]]

# supplies of the new cells
global_connect

write_db $::env(OUTPUT_DB)
if {[info exists ::env(OUTPUT_DEF)]} {
    write_def $::env(OUTPUT_DEF)
}
