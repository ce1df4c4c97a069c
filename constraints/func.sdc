# the 120 MHz block, rev A and rev B: period, bounds and budgets of this mode
set core_period 8.333
set ring_period 50.0
set core_bound 8.333
set s_axi_budget 3.3
set m_axi_budget 3.75
set stash_budget 4.5
set ring_budget 20.0
set test_budget 3.3

source [file join [file dirname [info script]] clocks.sdc]

# functional mode
# The tester's pins are inactive in the field: no reset bypass and no scan shift, so only functional paths
# are timed here and the shift paths are left to the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
