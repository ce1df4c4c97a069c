Rev C on rev B's final layout
=============================

``make revc`` runs the change scripts of ``revc/`` on rev B's routed database (run eco-03) and gives rev C,
``vltava_l2c_revc``: E1's dropped-unlock flop, E3's late tag events and ``INFO`` revision 2. E2's poison is not in
rev C; three forms of it missed rev A's setup limit and are recorded below. Every attempt was routed by the change
flow (``eco/apply.tcl`` with ``eco/route.tcl``) and judged on its own extraction by ``scripts/check_eco_timing``,
which holds the layout to setup and hold slack of at least 0 and to every slew, capacitance and fanout limit. The
slacks of single paths below come from the same extraction, at the slow corner with maximum RC and 5% OCV.

Nets found
----------

``revc/find_nets.py`` reads rev B's final netlist and finds each net by its function over named registers, by truth
tables or by random states. On rev B's final layout it printed, among others:

::

    find_nets: unlock_valid_n = u_regs/_0948_: ~unlock_valid
    find_nets: unlock_ready = net5875, unlock_take = net6057, unlock_take_n = _08213_
    find_nets: acknowledge_take_pin = u_regs/_1915_ A_N: the take's load in the acknowledge's next state
    find_nets: tag_corrected = _04274_: 3 loads move, 1 scan input stays
    find_nets: tag_uncorrectable = _04276_: 1 loads move, 1 scan input stays
    find_nets: count_beat_n = u_tag_pipe/_3210_: the error address's line select, complemented, 5 of 6 loads towards the line bits
    find_nets: read_data13 = u_regs/_0516_: reads 0 at INFO in 256 random states

The take (``unlock_valid & unlock_ready``) drives the acknowledge's next state and the lock manager; only the
acknowledge's pin moves. Rev B's revision mux (``spare_7_mux2``) and its ``INFO`` decode
(``eco_revision_address_info``) are found by the names that rev B's change gave them.

E3, first form
--------------

The plan took the decision's line only for the counted beat's own logged error, through the decision's way, at the
error address's line select. Routed with E1 and the revision field, it gave:

::

    check_eco_timing: setup -4.345 ns, hold +0.080 ns, 3 pins over a limit
    check_eco_timing: over the limit, max slew: remap23964/Y

The way-2 term of rev B's decoder (``remap23964``, an ``sg13g2_nor4_1``) drove the new long load at a slew of 3.89 ns
and took 3.06 ns, and the line select then passed five spare gates before its 1.58 ns buffer tree to the 27 line
bits. Beside the drive, the arrival times of rev B's own nets rule the form out: the tag-event terms settle at 8.95
and 9.31 ns after the clock edge and the per-way terms at 7.1 to 8.2 ns, while the select must settle by about
8.5 ns. The second form delays the two tag events by a cycle in two spare flops, behind rev B's tag event
registers, and moves the register block's loads to them. In that cycle the transport and select stages both hold
the lookup that found the tag error, so the line register takes its line with no change to the select, and each
event reaches the register block with its own line. An uncorrectable data error and a tag error of one slot are no
longer in one cycle: the data error is logged first and the tag error a cycle later (``doc/ring_and_ecc.rst``).

E2, three forms
---------------

Each form was routed with the other changes of its time and judged as above. ``make revc-e2-timing`` rebuilds the
third form beside rev C from ``revc/e2/`` (patch, finder and change script), with E1 and E3 but without the revision
field's change; on commit 089c7da it gave ``setup -2.882 ns, hold +0.080 ns, 11 pins over a limit`` with 109 spare
cells.

============================================================= ======== ====== ===========================================
form                                                          setup    spares binding path
============================================================= ======== ====== ===========================================
live strobe covers, beat 1 from live terms, event into the    -5.44 ns 85     ``ecc_line_address`` through the line
line select in the slot                                                       select; check bits -2.0 to -3.3 ns
covers and every way's clean halves registered at select,     -1.833   92     count flop (0.386 pF on its Q) to the
count from flops, line select on the early write slot                         uncorrectable counter; check bits -1.24,
                                                                              cover flops -0.66, error address -0.55
both beats picked from flops with one pick for each half,     -2.881   102    count flop's D from beat 1's live terms
count from beat 1's live terms into one flop, cover trees                     (8.2 ns, then six spare gates); check
near their strobes' drivers                                                   bits -1.855 (write slot's inverter at
                                                                              0.509 pF); cover flops -1.94
============================================================= ======== ====== ===========================================

The cause is the same in all three. The fix needs about 90 spare cells against the plan's 45, most of them for the
four eight-byte strobe covers and the way picks. A cluster holds one NAND2, one NOR2 and one MUX2, and the clusters
stand about 140 um apart, so a chain of two-input gates crosses clusters and each gate costs 0.5 to 1.5 ns on its
wire. The strobe covers start from weak drivers in the AXI slave at 5.2 to 6.4 ns, and clusters near them were
200 to 265 um from the covers' drivers once the nearer ones were taken. The count must settle in the write slot,
since only there does the line select offer the write's line, and beat 1's terms settle in that slot at up to
7.8 ns. E2 therefore stays an erratum of rev C, in ``signoff/pending`` with its best figure, and rev C keeps rev B's
behaviour and workaround for it.

Result
------

On rev B's final layout, with ``make revc``:

::

    eco: 8 spare cells used, 29 nets touched
    eco: 0 router violations, 0 antenna violations
    check_eco_timing: setup +0.327 ns, hold +0.080 ns, 0 pins over a limit
    check_eco_timing: PASS
    rev C against reva:
    compare_base_layers: PASS, every layer below Metal1 is identical
    rev C against revb:
    compare_base_layers: PASS, every layer below Metal1 is identical
    compare_base_layers: FAIL, 1 differences below Metal1
    revc-compare-bad: the moved fill shape was found, as it must be
    revc-equivalence: step_1 PASS, step_1.v equals reference_1.v
    revc-equivalence: step_2 PASS, step_2.v equals reference_2.v
    revc-equivalence: step_3 PASS, step_3.v equals reference_3.v
    revc-equivalence: revc PASS, revc.v equals reference_3.v
    revc-equivalence-bad: rev B's layout was found unequal to the rev C RTL, as it must be

Spare cells: E1 one flop (``spare_18_flop0``, reset from ``rst_n``'s root as the acknowledge) and four NOR2, 213 to
362 um from the register block, whose paths have over 3 ns to spare; E3 two flops (``spare_42_flop0``,
``spare_65_flop0``), whose ``RESET_B`` moved to the core reset tree 35 and 64 um away; the revision field one MUX2
(``spare_11_mux2``), and rev B's ``spare_7_mux2`` took its cluster's tie in place of the decode. The lock check kept
2.278 ns, as in rev B.

Timing of the changed paths, slow corner, flow constraints, rev B's final layout against rev C's (quick report on
each layout's own extraction):

========================================== =========== ============ ==============================================
endpoint                                   rev B       rev C        change
========================================== =========== ============ ==============================================
``u_regs/acknowledge`` D                   +5.07 ns    +5.06 ns     take gated by the flop
E1 flop D (``spare_18_flop0``)             --          +3.46        new
E3 flops D (``spare_42``, ``spare_65``)    --          +6.64, +7.24 new
``u_tag_pipe/ecc_tag_uncorrectable`` D     +0.78       +0.77        unchanged; its loads moved
``u_regs/answer_data[13]`` D               +1.33       +0.48        revision mux at ``INFO``
``u_regs/answer_data[12]`` D               +1.17       +1.15        rev B's mux on the tie
``u_regs/error_address`` D                 +2.14       +2.14        tag events a cycle later
whole layout, setup / hold                 +0.328 /    +0.327 /
                                           +0.080      +0.080
========================================== =========== ============ ==============================================

The sign-off command's run of ``vltava_l2c_revc`` on the working tree with the code of commit 9cb9c9f ended:

::

    figures: bench_hit_cycles_per_line=2 bench_hit_latency_cycles=5 synth_cells=31802 die_area_um2=4.1652e+06 core_area_um2=4.1267e+06 cell_area_um2=8.1076e+05 wire_length_um=5.535e+06 power_mw=90.862 period_ns=8.333 setup_slack_ns=0.35758 hold_slack_ns=0.079476 timed_endpoints=31176 exceptions=10 excepted_endpoints=2754 max_delays_ns=8.333
    SIGNOFF FAIL vltava_l2c_revc (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` held no row for rev C; the release run of ``make signoff`` records one.
Every other check passed: ``frozen`` found no change to the placement, base layers, clock tree, ports, pins, pin order
or outline, with 0 cells added, removed, moved or resized and 32 nets rerouted; ``equiv`` paired rev B's first-stage
tag event registers by name once rev C's RTL gave its late registers names of their own (a first run, with the late
registers under the old names, failed ``equiv`` on 64 registers' next states); the DRC deck ran 862 rules clean; IR
drop 0.157% on VDD and 0.110% on VSS; coverage 97.391% of lines and 96.449% of branches; mutants 26 of 30 and 16 of
20, with rev B's eight survivors.
