Checks through global placement on faulty inputs
================================================

``make flow-ci`` runs ``flow/checks.tcl`` on the database after global placement (with the scan and spare steps
where they exist), once for the flow constraints and once for each sign-off mode. Each of the four kinds of
fault it looks for was planted once, in a copy of the database or of the constraints, and the checks were run
as ``flow-ci`` runs them.

======================================= ======= ========================================================
Input                                   Exit    Checks' own words
======================================= ======= ========================================================
the placed database, ``func.sdc``       0       0 faults
a false path from ``s_axi_wdata_typo*`` 1       the constraints name nothing with get_ports s_axi_wdata_typo*
no output delays on ``m_axi_*``         1       There are 195 output ports missing set_output_delay.
tag macro moved 3 dbu and turned R0     1       u_tag_pipe/u_tag_way0/u_macro is PLACED, not fixed;
                                                ... off the manufacturing grid of 5; faces its pins south,
                                                not north
``VDD`` of one cell disconnected        1       supply pin _11603_/VDD is unconnected
======================================= ======= ========================================================

A first attempt at the unconstrained case with ``unset_output_delay`` changed nothing, because the delays carry
a clock and that call named none; the timer said so, and the check rightly passed. The case was then made by
leaving the ``m_axi_*`` output delays out of a copy of ``interfaces.sdc``.

The grid is checked as a floorplan at this point, since the cells are not yet on their rows; a check of the
placed grid would find every cell off its rail. The place stage checks the grid again with the cells legalized.
