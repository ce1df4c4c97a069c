# E3, the error address's line: in the second cycle the counted beat's line is taken only for an uncorrectable
# error, or a corrected one with no tag error beside it; otherwise the transport's line, whose tag error is the
# one logged. The beat's errors come through the decision's way, never the select way, whose first-cycle cone
# is the worst path; the one new gate on the late count path is the final select mux.
set ::eco_change tag_address
source [file join [file dirname [info script]] procs.tcl]

set count_n $eco_net(count_beat_n)
set ways [list $eco_net(way0) $eco_net(way1)]
set line_loads $eco_net(line_select_loads)
set late [list $count_n]
eco_reserve mux2 line_select_n $late

# each way: uncorrectable in either half, and no correctable error in either half
foreach way {0 1 2 3} {
    if {[info exists eco_net(uncorrectable$way)]} {
        set uncorrectable($way) $eco_net(uncorrectable$way)
    } else {
        set uncorrectable($way) [eco_gate inv uncorrectable$way [list A $eco_net(uncorrectable${way}_n)]]
    }
    set positive {}
    set negative {}
    foreach half {0 1} {
        if {[info exists eco_net(single${way}_$half)]} {
            lappend positive $eco_net(single${way}_$half)
        } else {
            lappend negative $eco_net(single${way}_${half}_n)
        }
    }
    # a MUX2 with one data input on the tie is an AND
    switch [llength $positive] {
        0 {set clean($way) [eco_gate mux2 clean$way [list S [lindex $negative 0] A1 [lindex $negative 1]]]}
        1 {set clean($way) [eco_gate mux2 clean$way [list S [lindex $positive 0] A0 [lindex $negative 0]]]}
        2 {set clean($way) [eco_gate nor2 clean$way [list A [lindex $positive 0] B [lindex $positive 1]]]}
    }
}

# the decision's way
set decided_uncorrectable [revc_mux4 decided_uncorrectable \
    [list $uncorrectable(0) $uncorrectable(1) $uncorrectable(2) $uncorrectable(3)] {*}$ways]
set decided_clean [revc_mux4 decided_clean [list $clean(0) $clean(1) $clean(2) $clean(3)] {*}$ways]

# keep the decision's line: uncorrectable, or corrected with no tag error in the cycle
set tag_event [eco_gate mux2 tag_event [list S $eco_net(tag_corrected_d) A0 $eco_net(tag_uncorrectable_d) \
    A1 $eco_net(tag_corrected_d)]]
set corrected_alone [eco_gate nor2 corrected_alone [list A $decided_clean B $tag_event]]
set keep [eco_gate mux2 keep [list S $decided_uncorrectable A0 $corrected_alone A1 $decided_uncorrectable]]
set drop [eco_gate nor2 drop [list A $eco_net(issue_n) B $keep] $late]

# ~line select: ~count_beat, or 1 where the second cycle drops the decision's line
set select_n [eco_gate mux2 line_select_n [list S $drop A0 $count_n A1 $drop]]
foreach name $line_loads {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $count_n && ![$iterm isOutputSignal]} {
            eco_connect $inst [[$iterm getMTerm] getName] $select_n
        }
    }
}
puts "eco: [llength $line_loads] loads of $count_n moved to $select_n"
