Stash patience, tag word flops and electrical repair on the routed block
========================================================================

Four layouts of rev A were built and judged in this run, each from the one before, to a layout that passes every
sign-off check and that rev B's change scripts can load without missing rev A's limits. The last is rev A's final
layout; its figures are the ones that the README and doc/integration.rst give.

1. Stash patience
-----------------

The RTL change that stops core misses taking line buffers from a stash that has waited 8 cycles (doc/pipeline.rst,
Line buffers; doc/testbench.rst, "A stash held behind misses") added 77 cells: the sign-off command counts 32,327
standard cells after synthesis, against 32,250 before. The tree stage also puts a buffer back at any port that timing
repair left bare, and counts hold repair's delay cells as port buffers. On the flow's final report, at the slow corner
with maximum RC and the fast corner with minimum RC:

::

    hold_repair: routed block at setup 0.216 ns, hold 0.053 ns
    hold_repair: round 1, 18 endpoints under 0.08 ns
    hold_repair: round 1 ends at setup 0.216 ns, hold 0.080 ns

The sign-off command's run ``lb4-c`` on this layout (every check, both modes, every corner, not recorded) passed every
check but ``record``, whose figures are those of the earlier layout: setup +0.312 ns, hold +0.076 ns, 32,327 cells,
90.3 mW, DRC and LVS clean.

2. Rev B on that layout
-----------------------

Rev B's change scripts, run on this layout (run eco-03), first found no net for two register decodes, and once those
were built from spares, the changed layout missed rev A's limits: setup -0.909 ns on the flow's report (-0.820 ns at
sign-off, ``u_ring_node/request_address[0]`` to ``u_regs/answer_data[1]``), ``u_tag_pipe/word[0][2]`` at a fanout of
9 against 8, and the fall-back flop's output at 316.5 fF against 300 fF. Spare inverters beside the drivers mended the
register decodes and the capacitance. The tag words' valid and lock bits then stayed the binding loads: each sits on
rev A's worst path, from the select stage's tag compare through the read select to ``u_read_select/beat_q[24]``, held
by a single-strength flop, and the nearest spare clusters lie 20 to 140 um away. With the best placement of the spares
the changed layout still missed setup by 26 to 45 ps.

3. Tag word flops
-----------------

``flow/place.tcl`` gives the eight registers of the tag words' valid and lock bits ``sg13g2_sdfrbpq_2``, the
double-strength scan flop, before placement repair. Rev A's setup rose to +0.287 ns and rev B's to +0.275 ns, but the
new placement put a 1.2 mm wire behind a port buffer chain, and the global-route repair, which ran because global
routes read setup -0.069 ns and hold -0.170 ns, took away a port's buffer and left slew and capacitance misses:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tag_pipe/u_tag_way2/u_macro/A_DIN[11] 0.6409 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer23169/X 321.9 fF (at most 300), rebuffer23173/X 317.5 fF (at most 300)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_rdata[61]

These are the sign-off command's lines from run ``lb4-d``, stopped after its electrical check.

4. Electrical repair on global routes and on the extracted block
----------------------------------------------------------------

The route stage now repairs slew, capacitance and fanout on the global routes every time, repairs timing there only
when the routes cost the margin, and buffers any port that repair left bare. Margins of 20% on slew and capacitance
there did not clear the two capacitance misses after extraction, and cost 0.2 ns of setup, so they were dropped. The
hold stage, which reads the block extracted as sign-off reads it, now also counts the pins over a limit in each round,
mends them with the resizer on those parasitics, lets only the new and resized cells move, and routes their nets
again:

::

    hold_repair: routed block at setup 0.327 ns, hold 0.056 ns
    hold_repair: round 1, 19 endpoints under 0.08 ns, 2 pins over a slew, capacitance or fanout limit
    hold_repair: round 1, 2 cells added or resized for the limits
    hold_repair: round 1, 0 router violations, 0 antenna violations
    hold_repair: round 1 ends at setup 0.327 ns, hold 0.080 ns
    hold_repair: round 2, 0 endpoints under 0.08 ns, 0 pins over a slew, capacitance or fanout limit

=================================================== ================== ================== ==================
Figure                                              1, stash patience  3, tag word flops  4, final
=================================================== ================== ================== ==================
setup WNS, slow corner, maximum RC                  +0.216 ns          +0.287 ns          +0.327 ns
hold WNS, fast corner, minimum RC                   +0.080 ns          +0.084 ns          +0.080 ns
lock check, slow corner, maximum RC                 +3.347 ns          +3.490 ns          +3.465 ns
pins over a slew, capacitance or fanout limit       0                  4                  0
hold buffers after routing                          18                 3                  19
antenna diodes                                      69                 78                 72
``clk`` insertion, slow late; skew                  2.798 ns; 0.363    n/a                2.735 ns; 0.468
rev B setup WNS after its changes                   -0.909 ns          +0.275 ns          +0.328 ns
=================================================== ================== ================== ==================

The IR-drop feed points and pin order came out as committed in every layout. The final layout's fill gave Activ
41.8%, GatPoly 20.6%, Metal1 46.4%, Metal2 43.3%, Metal3 42.4%, Metal4 44.1%, Metal5 39.6% and TopMetal1 43.6% of the
die. The flow's final setup slack read 96 ps under the sign-off command's on the first layout (+0.216 against +0.312 ns,
on the same worst path) and 31 ps under it on the final one (+0.327 against +0.358 ns in the sign-off command's run
``lb4-e``, not recorded); hold agreed within 5 ps on both. Run ``lb4-e`` passed every check of the final layout but
``record``, whose figures were then those of an earlier layout: DRC and LVS clean, no pin over a limit, static IR drop
0.157% (1.88 mV) on the worse rail, 90.85 mW on the sustained workload.
