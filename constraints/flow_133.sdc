# the 133 MHz grade: period, bounds and budgets of this mode; the port budgets keep the 120 MHz block's
# nanoseconds, since they stand for the neighbours' own logic and wires
set core_period 7.5
set ring_period 50.0
set core_bound 7.5
set s_axi_budget 3.3
set m_axi_budget 3.75
set stash_budget 4.5
set ring_budget 20.0
set test_budget 3.3

source [file join [file dirname [info script]] clocks.sdc]

# test_mode and scan_en stay free here, unlike in the sign-off modes, so that synthesis and layout time the
# shift paths, the reset bypass and the scan enable tree at the core period along with the functional ones.
source [file join [file dirname [info script]] interfaces.sdc]
