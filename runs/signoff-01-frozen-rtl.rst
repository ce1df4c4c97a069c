Whole sign-off run of the frozen RTL
====================================

``signoff run signoff/vltava_l2c.toml --record`` on the layout of flow-12 (frozen RTL, outline frozen, wires
estimated at the sign-off corner) and the testbench with the stash among fills in the buffers run: both modes
(``func``, ``shift``), the slow, typical and fast corners, on the final DEF, the synthesized netlist and the filled
GDS. It took 29 minutes and wrote runs/signoff.csv.

Verdict: ``SIGNOFF OPEN vltava_l2c (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults,
record``.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 15 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  macros       15 of 15 items passed, 126 s
    PASS  slack        39 of 39 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 366 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  sdc          23 of 23 items passed, 464 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  ir           2 of 2 items passed, 537 s
    PASS  rtl          7 of 7 items passed, 601 s
    PASS  lvs          12 of 12 items passed, 667 s
    OPEN  drc          3 of 4 items passed, 1739 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The open item:

::

    OPEN  drc          3 of 4 items passed, 1739 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2062.80, 519.75) in vltava_l2c [open: tool: ...]

Figures
-------

=================================================== ==================
Figure                                              Value
=================================================== ==================
setup slack, worst of both modes and all corners    +0.291 ns
hold slack, worst of both modes and all corners     +0.020 ns
hit stream; hit latency                             2 cycles per line; 5 cycles
synthesized cells; registers                        36,667; 7,114
standard-cell area without fill                     884,161 um2
die                                                 4,125.60 x 1,039.50 um
``clk`` latency; skew                               2.716 ns; 0.298 ns
worst port skew                                     0.143 ns
static IR drop, worse rail                          0.102% (1.223 mV)
power on the sustained workload                     98.0 mW (SRAMs 46.1 mW)
line and branch coverage                            99.7%; 99.2%
mutants caught, all and control                     90% (27 of 30); 80% (16 of 20)
=================================================== ==================

Notes of the report that bound these results: ``rtl`` proved 24,952 of 24,975 compare points and checked the other
23 (data inputs of the check macro of way 3) over 20,000 random cycles; ``equiv`` and ``rtl`` compared only with
``scan_en`` and ``test_mode`` at 0, and left out the scan outputs, which the scan shift simulation covers; the SRAMs
are black boxes in ``drc`` and ``lvs``; power leaves out glitches, since its activity comes from a run without cell
delays.

The project's own checks on this layout: ``make floorplan-check`` (51.87% at the floorplan), ``make spares-check``
on the routed DEF (2.13%, farthest cell 98.9 um), ``make scan-sim SCAN_STAGE=6_final`` (eight chains, 1,284 shift
cycles), ``make reset-sim`` and ``make gds-layers-check`` (no TopMetal2 shape) all passed.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit f43a99f rebuilt the level from synthesis to the filled GDS and views,
ran the own checks with their broken inputs, and ran the whole sign-off, in 36 minutes. It gave the same figures as
above, passed ``record`` (17 of 17 figures within their bounds of runs/signoff.csv) and ``lock``, and ended
``SIGNOFF OPEN vltava_l2c (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults`` with
``signoff: failed: none``. An earlier clean run, from a commit before runs/signoff.csv was committed, failed only
``record``, for want of that file.
