Four line buffers and the outline derived again
===============================================

The block now has four line buffers, which the sign-off command counts as 32,250 standard cells after synthesis
(561,000 um2) against 36,667 with six. The outline was derived again at 52% starting utilization from this
netlist and frozen: 8,455 sites by 269 rows, a core of 4,058.40 x 1,016.82 um and a die of 4,066.08 x 1,024.38 um (4.165 mm2,
against the specification's bound of 4.21 mm2). The spare-cell step derived 102 clusters for the new outline,
and the IR-drop feed points and the pin order were written again from the routed DEF.

::

    outline: frozen at 8455 sites by 269 rows; this netlist at 52% would give 8455 by 269, and gets 51.9%
    spares: 102 clusters of 177.8 um2, 2.46% of 737124 um2 of standard cells, farthest sample 98.0 um

=================================================== ==================
Figure                                              Value
=================================================== ==================
synthesized standard cells, sign-off's count        32,250
placed setup WNS, slow corner, ideal clocks         +0.419 ns
setup WNS after the tree and repair                 +0.330 ns
global route overflow; edges over reserve           0; 289
setup, hold at global route                         +0.477 ns; +0.037 ns
router violations; antenna diodes                   0; 96
final setup WNS, slow corner, maximum RC            +0.495 ns
final hold WNS, fast corner, minimum RC             +0.057 ns
lock check, slow corner, maximum RC                 +3.057 ns
standard-cell area without fill                     798,559 um2
=================================================== ==================

The final figures are the first taken with the flow's new extraction, the kit's rules read at 1.12 and 0.88
times the nominal capacitance. The sign-off command's run ``lb4-a`` on this layout (not recorded, since the
layout was not committed) gave:

::

    PASS  slack        39 of 39 items passed, 309 s
    func  slow_1p08V_125C setup  +0.4592 ns
    func  fast_1p32V_m40C hold   +0.0216 ns  u_line_buffers/g_entry[2].g_beat[0].stored[43] to spare_97_flop1/SCD

Setup agreed with the flow within 36 ps, but hold did not: sign-off read 0.022 ns where the flow read
0.057 ns, and the specification asks for at least 0.05 ns at the fast corner, so that rev B keeps some
margin. The path runs from a register behind a line-buffer clock gate to a spare flop's scan input on the
free tree. Sign-off's capture clock arrived 1.150 ns after the edge against the flow's 1.022 ns, and most of
the difference lay on one net of the tree, ``clknet_10_2_0_clk``, whose extracted resistance was 1,357 ohm
in sign-off's SPEF against 538 ohm in the flow's. ``flow-15-via-resistance`` follows it.
