# E3, the error address's line: a tag error reaches the register block a cycle after the data errors of its
# slot. A spare flop behind each tag event register delays it, and the register block's loads move there; the
# scan input that each register drives stays. In that later cycle the transport and select stages both hold
# the lookup that found the tag error, so the error address takes its line whether or not a beat is counted,
# and no new gate joins the late line-select path.
set ::eco_change tag_address

foreach kind {corrected uncorrectable} {
    set event $eco_net(tag_$kind)
    set flop [eco_flop tag_$kind $eco_net(tag_${kind}_register) [list $event]]
    set late [eco_q $flop]
    set moved 0
    foreach iterm [[eco_net $event] getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $late
        incr moved
    }
    eco_connect $flop D $event
    puts "eco: $moved loads of $event moved to $late"
}
