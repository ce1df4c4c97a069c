Via resistance and hold repair on the extracted block
=====================================================

The platform's RC script sets every via's resistance to a tenth of the technology LEF's (2 ohm a cut on
Via1 to Via4 against 20) and writes it into the database, where extraction reads it. Sign-off extracts
with the LEF's figures. Clock nets with a few via stacks therefore read faster in the flow, by 70 ps on
``clknet_10_2_0_clk``, and fast-corner hold between the gated and free branches of the tree read 35 ps
better than sign-off's. The flow now gives every cut layer the LEF's resistance, for estimates and
extraction alike.

With the vias at their true resistance the tree came out 0.3 ns longer, and the routed block held
+0.049 ns of hold at the fast corner with minimum RC, under the specification's 0.05 ns. A new stage
between routing and the final views repairs hold on the block extracted as sign-off reads it. The
resizer's hold repair on extracted wires read the new nets without parasitics: with a margin of 0.06 ns it
put 1,154 buffers in for 12 endpoints and ended at +0.121 ns. The stage now puts one ``sg13g2_buf_1`` in
front of each endpoint short of the margin of 0.08 ns, legalises only those buffers, reroutes the split
nets and extracts again.

::

    hold_repair: routed block at setup 0.176 ns, hold 0.049 ns
    hold_repair: round 1, 78 endpoints under 0.08 ns
    hold_repair: round 1, 0 router violations, 0 antenna violations
    hold_repair: round 1 ends at setup 0.176 ns, hold 0.081 ns
    hold_repair: round 2, 0 endpoints under 0.08 ns

=================================================== ================== ==================
Figure                                              flow-14            this run
=================================================== ================== ==================
``clk`` insertion delay, slow late; skew            2.518 ns; 0.312    2.851 ns; 0.344
setup WNS at global route                           +0.477 ns          +0.163 ns
setup WNS, slow corner, maximum RC                  +0.495 ns          +0.176 ns
hold WNS, fast corner, minimum RC                   +0.057 ns          +0.081 ns
hold buffers after routing                          0                  78
lock check, slow corner, maximum RC                 +3.057 ns          +2.976 ns
router violations; antenna diodes                   0; 96              0; 104
standard-cell area without fill                     798,559 um2        800,439 um2
=================================================== ================== ==================

Setup lost 0.32 ns to the true via resistance. The worst path now runs from the array-output register
``u_data_way1/array_q_data[34]`` to the syndrome register ``u_read_select/transport_syndrome[1][5]``.
