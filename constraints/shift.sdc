# the 120 MHz block, rev A and rev B: period, bounds and budgets of this mode
set core_period 40.0
set ring_period 40.0
set core_bound 8.333
set s_axi_budget 16.0
set m_axi_budget 16.0
set stash_budget 16.0
set ring_budget 16.0
set test_budget 16.0

source [file join [file dirname [info script]] clocks.sdc]

# scan shift at the tester's rate
# Shift holds test mode and the scan enable on: the reset synchronizers pass their pins, every flop takes
# its scan input and every clock gate is open, which are the paths this mode exists to time.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.sdc]
