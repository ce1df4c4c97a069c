Revision 3 in the grades and derivatives: layouts
=================================================

The 133 MHz grade, the low-power grade and both derivatives were taken from rev B's RTL to revision 3's (``rev3/``)
and through their own flows at the flow's eight threads, each in its folder under ``build/``, with their locked
limits, outlines, pins, grids and clock plans unchanged. Four causes came up, one in each level, and each was fixed in
the flow where it arose. Rev A's layout was rebuilt after every change to a shared script, and its routed database
and final DEF came out equal to the earlier ones byte for byte.

::

    make g133-finish lp-finish compact-finish 64k-finish
    make g133-classes lp-classes compact-classes 64k-classes
    signoff run signoff/vltava_l2c_133.toml --only slack,parasitics    # and the other three

Low-power grade: hold repair on a kept cell
-------------------------------------------

The first build stopped in hold repair:

::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
    'u_tag_pipe/decision\[54\]$_DFF_P_/SCD': u_tag_pipe/decision\[54\]$_DFF_P_ is under dont_touch

Power recovery keeps the lock check's cone and the paths near its margin under ``dont_touch``, and the flag stayed in
the database. The decision register's scan inputs are in that cone, and one of them now needed a hold buffer. Recovery
now releases the cells it kept once it is done (``flow/power_recovery.tcl``).

Compact derivative: a detour after repair
-----------------------------------------

Global routes gave -0.187 ns after repair, under the -0.10 ns at which detailed routing may start, and 790 tracks of
overflow above the least that the routes held. Rev B's RTL through the same scripts (``COMPACT_REVISION=1``, in a
folder of its own) gave -0.071 ns, the figure of run compact-01. The first routes gave -1.101 and -1.634 ns, repair
brought them to +0.158 and +0.264 ns on those routes, and the loss came in the incremental route after repair:

::

    route: after global routing setup -1.634 ns, hold -0.098 ns
    Startpoint: u_request/issue_cycle$_DFF_PP0_
    Endpoint: u_axi_slave/r_data[1][25]$_DFFE_PP_
         2    0.369    1.126    0.665    8.829 ^ rebuffer16209/Y (sg13g2_inv_2)
         1    0.005    0.291    0.934    9.763 v u_axi_slave/_06440_/Y (sg13g2_a22oi_1)
                                        -0.187   slack (VIOLATED)

The read select's mux of bit 25 stood at x = 144 um in the stash patch, beside the line buffer entries that it
reads, and its net ran 1.3 mm east to the AXI slave's read data registers through the channel's crowded edges, where
the rerouted net took 0.369 pF behind an ``sg13g2_inv_2``. Repair had judged it on its earlier route. The placement of
the two builds differs by module only a little (632 and 668 stash port cells, 471 and 536 line buffer cells in the
western patch), so the fix is in the route stage: ``ROUTE_REPAIR_PASSES`` = 2 repairs setup again on the new routes
when they fall under the margin (``flow/route.tcl``, set for the compact derivative alone). The second pass started at
-0.140 ns and ended at +0.597 ns, detailed routing ended with no violation, and the sign-off command's timing of the
final layout gives +0.164 ns. 1,517 gcell edges use part of their reserve (3,949 tracks, 17 at worst) against 1,627
(3,715) in release 1.5, and 763 nets cross the channel at the western tag pair on 927 tracks at global route.

64 KiB derivative: a spare flop on the raw reset
------------------------------------------------

The first layout met timing (+0.172 ns at sign-off), but the crossing check failed:

::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to spare_67_flop1 (clk).
        scheme = "?"; from = ["rst_n"]; to = ["spare_67_flop0", "spare_67_flop1"]

Each spare flop takes the reset of the nearest flop on ``clk``, and cluster 67 stood 12 um from the core reset
synchronizer, whose flops take the unsynchronized pin. The synchronizers' own flops are no longer offered
(``flow/spares.tcl``). The new reset net changed the spare stage's database, so the derivative was placed and routed
again from there, and its worst path moved into a data macro's enable:

::

    Startpoint: u_axi_slave/older[4][3]$_DFF_PP0_
    Endpoint: u_data_way2/u_data_half0/u_macro
         1    0.057    0.372    0.403    8.383 ^ u_data_way2/rebuffer23871/Y (sg13g2_inv_1)
         1    0.038    0.247    0.390    8.773 ^ u_data_way2/load_slew24279/X (sg13g2_buf_1)
                                         0.000   slack (VIOLATED)

That is the flow's own extraction. The sign-off command's timing gives +0.081 ns on the same path, with hold at
+0.079 ns, and the crossing check passes.

Clock insertion of the grades
-----------------------------

The 133 MHz grade's own check of its insertion delay failed, and the low-power grade's by 2 ps:

::

    FAIL clk slow_late  mean at the registers 2.525 ns against 2.735 ns, -0.210 ns (within 0.150)
    FAIL clk slow_late  mean at the registers 2.583 ns against 2.735 ns, -0.152 ns (within 0.150)

The tree builder made 16 levels for the grade's ``clk`` against rev A's 19, with less skew (0.359 against
0.468 ns), since its depth follows the placement. The grades are in rev A's place, whose chip balances its clock to
rev A's insertion, so the tree stage now aims at it (``CLOCK_INSERTION_TARGET``, ``flow/cts.tcl``): rev A's mean
arrival after its tree, 3.107 ns on placement parasitics, and buffers go in at the root, ahead of the whole tree, until
the mean is within 0.05 ns below it. The port budgets count from the mean arrival, and every register path shares the
added buffers, so only the insertion moves.

::

    cts: registers of clk at 2.799 ns on average with 0 buffers at the root, aimed at 3.107 ns
    cts: registers of clk at 2.890 ns on average with 1 buffers at the root, aimed at 3.107 ns
    cts: registers of clk at 2.991 ns on average with 2 buffers at the root, aimed at 3.107 ns
    cts: registers of clk at 3.090 ns on average with 3 buffers at the root, aimed at 3.107 ns

The grade ends 0.096 ns late at the slow corner and 0.036 ns late at the fast, and the low-power grade, with two
buffers, 0.034 and 0.016 ns late.

On the low-power grade the new tree moved power recovery's worst path. At its margin of 0.15 ns recovery ended at
-0.009 ns on the extracted block, 0.16 ns under its own estimate, on an ECC encoder's output into a check macro that a
downsized ``sg13g2_inv_1`` drove over 0.158 pF:

::

    power_recovery: routed block at setup 0.605 ns, hold -0.063 ns
    power_recovery: 1581 cells resized or added, 42110 cells before, 42110 after
    power_recovery: ends at setup -0.009 ns, hold -0.069 ns

The margin is now 0.3 ns, above that error. At 0.3 ns recovery found no cell to make smaller, so the grade's power is
that of synthesis and the tree alone. In run lp-03 recovery had gained 0.22 mW.

Results
-------

The sign-off command ran in full on each final layout on the working tree, at four cores (the low-power grade at
three), two or three runs at a time. Every check passed on all four but ``record``, which compares with release 1.5's
figures at revision 1, and ``rtl``, which failed on three of them:

::

    fail registers: 1 of 6527 registers' next states differ from the RTL: u_read_select.poison_counted
    only in the final netlist: u_read_select.partial_q[0][0]
    only in the RTL: u_read_select.partial_q[2]

E2's strobe covers were copied into their register as a whole array, which the sign-off's reading of the RTL names
by flat index, so three of the four found no partner and the proof of the poison's count and check bits stayed open.
They are now registered one beat at a time, as the way terms were (commit 7039d39). Synthesis gave each level's
netlist again byte for byte, so the layouts stand, and ``rtl`` then passed on the 133 MHz grade, the low-power grade
and the compact derivative. The 64 KiB derivative's run began on that commit and passed it. Each draw of mutants
caught 26 of 30 and 16 of 20, and the survivors are rev B's eight.

The table gives release 1.5 (revision 1, the record) against revision 3. Setup and hold are the sign-off command's, the
lock check and insertion the flow's reports, the spares and utilization the project's checks.

================== ========================= ========================= ========================= =========================
figure             133 MHz grade             low-power grade           compact derivative        64 KiB derivative
================== ========================= ========================= ========================= =========================
synthesized cells  32,075 / 32,755           27,478 / 27,407           32,523 / 32,073           33,708 / 33,040
utilization        51.96% / 51.99%           51.08% / 51.10%           66.21% / 66.31%           62.80% / 62.79%
setup (ns)         +0.300 / +0.285           +0.187 / +0.667           +0.314 / +0.164           +0.224 / +0.081
hold (ns)          +0.075 / +0.086           +0.065 / +0.076           +0.080 / +0.077           +0.074 / +0.079
lock check (ns)    +1.094 / +2.660           +2.901 / +2.567           +2.848 / +2.891           +2.944 / +2.589
insertion (ns)     2.702 / 2.831             2.601 / 2.769             2.543 / 2.466             2.655 / 2.053
spares             2.25%, 96.3 / 2.23%, 97.6 2.16%, 97.6 / 2.18%, 98.0 2.08%, 98.6 / 2.08%, 98.5 2.08%, 97.1 / 2.08%, 96.9
IR drop            0.120% / 0.219%           0.140% / 0.097%           0.203% / 0.211%           0.130% / 0.108%
power (mW)         99.58 / 99.21             79.01 / 78.65             89.06 / 89.21             93.42 / 93.21
coverage           97.5, 96.6 / 97.6, 96.6   97.4, 96.4 / 97.4, 96.4   97.4, 96.4 / 97.4, 96.4   97.1, 96.0 / 97.1, 96.1
================== ========================= ========================= ========================= =========================

Worst path at sign-off, after: on the 133 MHz grade the read of data way 1's half 1 into its array register (+0.285
ns; before the root buffers it was ``stash_addr[23]`` into the stash port's line register through two ``sg13g2_inv_2``
over about 0.47 pF, +0.161 ns), on the low-power grade the select stage's tag word into ``beat_q`` (+0.667 ns, with
recovery idle), on the compact derivative the ring request address into the answer data, a crossing bounded at 8.333
ns (+0.164 ns), and on the 64 KiB derivative the data macro enable above (+0.081 ns). The 133 MHz grade's lock check
rose from +1.094 ns to +2.660 ns with its new placement and tree, and its own target, the insertion within 0.15 ns of
rev A's, is met at +0.096 ns. The low-power grade keeps 6.35 mW under its 85.0 mW goal.

Not run: the path classes and insertion figures are the flow's own reports, and the per-stage lock checks the project's
``-lock`` targets; ``make handoff`` was not run on these layouts on the working tree.
