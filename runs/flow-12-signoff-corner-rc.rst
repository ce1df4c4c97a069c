Wires estimated at the sign-off corner
======================================

Two changes, each from flow-11's report: every wire estimate in the flow now uses the nominal capacitance times
1.12, which is the capacitance at which the sign-off command times its slow corner, and the clock gates keep their
places while the tree is built, with ``repair_design`` on the tree before timing repair.

=================================================== ==================
Figure                                              Value
=================================================== ==================
placed setup WNS, slow corner, ideal clocks         +0.747 ns
setup WNS after the tree and repair                 +0.305 ns
global route overflow; edges over reserve           0; 377
setup WNS at global route                           +0.392 ns
router violations; antenna diodes                   0; 122
final setup WNS, nominal extraction                 +0.749 ns
final hold WNS, fast corner                         +0.035 ns
lock check                                          +3.031 ns
standard-cell area without fill                     884,161 um2
``clk`` insertion delay, slow late; skew            2.718 ns; 0.312 ns
macro advance, slow corner                          0.386 to 0.574 ns
clock gate of line buffer 5, beat 0                 stays at (2,042.88, 381.78 um)
=================================================== ==================

The sign-off command's ``--only slack,electrical,clocks`` on this layout:

::

    PASS  electrical   19 of 19 items passed, 69 s
    PASS  slack        39 of 39 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 264 s
    figures: period_ns=8.333 setup_slack_ns=0.29145 hold_slack_ns=0.020242

The flow's final figure is still taken on nominal extraction, so it reads about 0.46 ns above the sign-off
command's setup slack. Hold at the fast corner has 20 ps left, from one line buffer's stored word to another's
(``u_line_buffers/g_entry[2].g_beat[1].stored[4]`` to ``g_entry[1].g_beat[1].stored[4]``), a path between
branches of the gated tree.
