First pass to a filled GDS, and its sign-off run
================================================

The flow of flow-09, on the same RTL, carried through the clock trees, routing, the final stage, the GDS merge and
density fill, and then the whole sign-off command in both modes at every corner (``signoff run
signoff/vltava_l2c.toml --record``). The RTL is that of the core-RTL commit; the flow scripts are those of the
commit that added the clock trees, routing and fill.

Clock trees
-----------

=================================================== ==================
Figure                                              Value
=================================================== ==================
setup WNS before repair, propagated clocks          -0.823 ns
hold WNS before repair, fast corner                 -0.101 ns
setup WNS after repair                              +0.418 ns
hold WNS after repair                               +0.100 ns
``clk`` insertion delay, slow corner, late          2.869 ns
``clk`` skew over 7,181 register pins, slow late    0.122 ns
macro advance on the registers' mean, slow corner   0.475 to 0.590 ns
``ring_clk`` insertion delay, slow corner, late     0.498 ns
=================================================== ==================

Routing and final stage
-----------------------

=================================================== ==================
Figure                                              Value
=================================================== ==================
global route overflow                               0
gcell edges over their reserve                      58 (75 tracks)
router violations after detailed routing            0
antenna violations, diodes inserted                 0, 90
setup WNS, slow corner, nominal extraction          +0.740 ns
hold WNS, fast corner                               +0.086 ns
lock check, select stage to decision                +3.037 ns
cells, fill cells included                          98,767
fill cells                                          47,184
standard-cell area without fill                     881,905 um2
``clk`` insertion delay, slow late; skew            2.572 ns; 0.287 ns
macro advance, slow corner                          0.429 to 0.637 ns
=================================================== ==================

Density fill
------------

A first fill of the merged GDS (rows of 1.4 by 5 um strips, then 1 um squares, 0.5 um from other metal, cut from
the whole die at once) left Metal2 to Metal4 under the kit's global minimum of 35% and under 25% in some
800 um windows; the kit's density deck also reported TopMetal2 (TM2.c). Before fill the merged GDS read, over the
die, Activ 24.4%, GatPoly 13.6%, Metal1 30.9%, Metal2 18.1%, Metal3 23.8%, Metal4 23.6%, Metal5 18.8% and
TopMetal1 6.6%; the SRAMs alone hold 36 to 48% on Metal1 to Metal4 over 37% of the die. The fill was rewritten to
work in tiles of 200 um with the layout tool's region fill, placing 3 um squares, then 1 by 3 um strips, then
1 um squares, each 0.45 um from other metal and 0.44 um from other fill, in 25 s on 14 processes. The kit's
density deck then failed only Metal5 (34.6%) and TopMetal2; Metal5 fill was made denser (2 um squares 0.8 um
apart), which added 22.7% of the die.

Sign-off
--------

``SIGNOFF OPEN vltava_l2c (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults,
record``, 28.5 minutes. Lines of the report:

::

    PASS  slack        39 of 39 items passed, 116 s
    PASS  ir           2 of 2 items passed, 551 s
            note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 275 points of power.sources
    PASS  lvs          12 of 12 items passed, 680 s
    OPEN  drc          3 of 4 items passed, 1702 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2061.36, 519.75) in vltava_l2c [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 181 s
            note: survivor 12 (all): rtl/l2c_sram_check.sv:16: u_data_way1.u_check.write stuck at 0 in '~write', ...
    figures: ... setup_slack_ns=0.28252 hold_slack_ns=0.073226 power_mw=98.903 ...

The sign-off command read setup slack 0.46 ns below the flow's own figure, on the same long wires; the next
runs trace that to its maximum-RC slow corner. Static IR drop with the chip's TopMetal2 crossings as the only feed
points was 0.157% (1.886 mV) on the worse rail, against the limit of 3%. Power on the bench's sustained workload
was 98.9 mW, 46.1 mW of it in the SRAMs.
