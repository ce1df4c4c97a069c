Low-power grade: where rev B's power goes
==========================================

Rev B's routed layout (``build/revb/6_final.odb``, as ``make revb-route`` left it) was simulated on the bench's
sustained workload and its power split by group and by unit, once by the project's own report and once by the
sign-off command, before any change for the low-power grade. Both runs were made at commit d6008aa on 4 threads, and
the report was repeated at commit 4c6296b with the same figures.

::

    make power-report FLOW_DIR=build/revb POWER_STAGE=6_final POWER_DIR=build/power/revb
    signoff run signoff/vltava_l2c_revb.toml --only power --out build/signoff/lp01-revb -j 4
    make power-units FLOW_DIR=build/revb POWER_STAGE=6_final POWER_DIR=build/power/revb

The first writes the netlist from the database (0.4 s), runs the workload (``+test=workload +revision=1
+period_ns=8.333``) on it with the kit's cell and SRAM models and a dump of the DUT beside the bench (3.4 s, 46,381.6
ns, BENCH PASS, 2.000 cycles a line, 5 cycles of latency), and reports power in the router (24 to 38 s) at the typical
corner in the functional mode with propagated clocks, on the nominal extraction that the final stage writes
(``6_final.spef``). Every one of the 160,225 connected cell pins took its activity from the dump, and both clocks
toggle in it within 0.02% of their periods. The sign-off run took 109 s and passed its power check with its own
simulation, its own typical extraction and an annotation of 100% of 159,742 pins. The last command groups the sign-off run's instance table by the report's classes.

Breakdown by group
------------------

A cell counts once, in the first class that takes it: the SRAMs, then the clock network (every output carries a
clock), then flops and latches, and then the rest. Registers are split by the clock at their clock pin, and the flops
that synthesis named as enabled ones (``$_DFFE_``) are counted apart. Leakage is 0.014 mW in both runs and is included
in each group.

====================================== ======= ============ ============ ============
group                                  cells   report (mW)  sign-off     difference
====================================== ======= ============ ============ ============
macros                                 16      40.634       40.625       -0.009
clock network                          1,892   13.621       13.449       -0.172
tree trunk                             294     4.806        4.771        -0.034
tree leaf drivers                      875     8.671        8.534        -0.137
gates and their subtrees               723     0.145        0.144        -0.001
registers                              6,720   16.360       29.557       +13.197
flops on clk with an enable            3,228   8.693        16.296       +7.603
flops on clk without an enable         2,335   7.342        12.683       +5.342
flops behind the line buffers' gates   1,024   0.268        0.464        +0.197
flops on ring_clk                      133     0.057        0.113        +0.056
combinational                          79,907  7.267        7.229        -0.038
total                                  88,535  77.882       90.860       +12.978
====================================== ======= ============ ============ ============

The three rows below the clock network and the four below the registers are parts of them. The combinational count
includes 41,799 fill, decap and antenna cells, which draw no power here.

The sign-off command's own figures are ``power_mw`` 90.86, ``macro_power_mw`` 40.625, ``clock_power_mw`` 13.449,
``sequential_power_mw`` 29.557 and ``combinational_power_mw`` 7.229, which are the report's groups to the last digit,
so the two sort the cells alike. In the report the combinational group holds 896 hold delay cells (0.18 mW) and
15,088 buffers and inverters (5.8 mW), of which the 8,436 that timing repair added as rebuffers draw 4.7 mW.

Breakdown by unit
-----------------

A unit is the first level of an instance's name. The tree and the spare cells are named at the top.

===================== ======= =========== =========== =========== =========== ===========
unit                  cells   report (mW) sign-off    macros      clock       registers
===================== ======= =========== =========== =========== =========== ===========
top                   56,354  18.220      18.584      0           13.433      1.070
u_data_way0           658     11.669      11.944      10.869      0           1.007
u_data_way1           825     10.661      10.995      9.850       0           0.863
u_data_way2           730     9.257       9.630       8.880       0           0.744
u_data_way3           861     9.252       9.624       8.880       0           0.742
u_axi_slave           6,522   4.078       7.252       0           0           6.787
u_tag_pipe            4,940   4.443       5.881       2.145       0           3.146
u_read_select         3,021   2.775       4.384       0           0           3.998
u_lock_manager        3,270   1.957       3.858       0           0           3.815
u_stash_port          1,448   1.889       2.966       0           0           2.839
u_axi_master          1,600   1.641       2.374       0           0           1.645
u_line_buffers        6,119   1.163       1.901       0           0.016       1.650
u_regs                1,298   0.380       0.761       0           0           0.761
u_request             270     0.433       0.580       0           0           0.366
u_ring_node           611     0.058       0.113       0           0           0.111
===================== ======= =========== =========== =========== =========== ===========

The macro, clock and register columns are the sign-off run's. The two reset synchronizers add 0.013 mW.

Why the registers differ
------------------------

The whole difference of 12.98 mW lies in the registers, and there in the internal power of their clock pins. An idle
flop shows it: ``u_axi_slave/r_data[1][13]`` (``sg13g2_sdfrbpq_1``, D and Q constant at 0, reset released) draws
2.568 uW in the report and 5.178 uW in the sign-off run, with the same activity on every pin. The Liberty gives the
clock pin seven groups with a condition and one without. The group whose condition holds, ``(!D * RESET_B * !SCE *
!Q)``, gives 21.4 fJ a cycle at the pin's slew, which is the report's 2.568 uW at 120 MHz. The sign-off figure is that
group and the unconditioned group together, 21.4 and 21.7 fJ, although the unconditioned group stands for the states
that no condition names. A session of the sign-off's own timer on the final DEF with the same dump gave 5.24 uW for
this flop and 29.4 mW for the registers, so the difference lies in how the two timers read these groups, not in the
activity. The sign-off figure therefore counts the clock energy of a flop about twice, and the goal of 85.0 mW is
judged on it. By the condition that holds, rev B is at 77.9 mW.

Against the plan's estimate
---------------------------

================================================ ================ ================ ================
item                                             plan             report           sign-off
================================================ ================ ================ ================
macros on the workload                           40.6 mW          40.634 mW        40.625 mW
flops on clk with an enable, ungated             about 3,000      3,228            3,228
clock energy of an idle flop                     30 fJ, 3.6 uW    21.4 fJ, 2.57 uW 43.1 fJ, 5.18 uW
enabled flop, mean                               n/a              2.69 uW          5.05 uW
its share of the tree (leaf drivers)             1.2 uW           1.49 uW          1.47 uW
at stake in the enabled banks                    14.4 mW          13.5 mW          21.0 mW
saving by gating, less the gates                 6 to 9 mW        about 11.7 mW    about 18.7 mW
================================================ ================ ================ ================

The plan's amount at stake is its 3,000 flops at 3.6 uW and a third again, and the saving rows of the report and the
sign-off are the estimate of the next section.

Rev B's synthesized netlist (``build/revb/synth/1_synth.v``) has 3,357 flops named as enabled (2,548 ``$_DFFE_PP_``
and 809 ``$_DFFE_PP0P_``) of its 6,514. The routed layout carries 3,354 such names, 3,228 on ``clk`` outside the line
buffers' gates and 126 on ``ring_clk``, beside 2,335 other ungated flops on ``clk``. The enabled ones lie in
``u_axi_slave`` (1,157, 3.18 mW in the report), ``u_lock_manager`` (720, 1.86 mW), ``u_tag_pipe`` (378, 1.04 mW),
``u_axi_master`` (337), ``u_stash_port`` (287), ``u_line_buffers`` (202), ``u_regs`` (110) and ``u_request`` (37).
The tree's share is the leaf drivers' power shared out equally among the clock pins that each drives, which the
report gives for the report's figures. The sign-off column scales it by the two runs' leaf-driver totals. The trunk
above the leaves (4.8 mW) goes on clocking the gates.

Gating the enabled banks
------------------------

Gating stops a bank's clock pins and its leaf drivers in the cycles in which it does not load. With a share r of
cycles in which a bank loads, gating saves about (1 - r) times the amount at stake, less the gates' own power. Rev B's
line-buffer registers, already behind gates, are clocked in 1.7% of the cycles. A first trial on the grade's clock
tree database (below) measured 6.7% over all its gated registers and 0.90 mW in its 366 gates. With r = 0.067 and
0.9 mW for the gates, the estimate is about 11.7 mW on the report's figures (77.9 to about 66 mW) and about 18.7 mW on
the sign-off's (90.86 to about 72 mW). The goal needs 5.9 mW off the sign-off figure, which gating alone reaches while
the gated banks load in fewer than about two cycles out of three. The hold delay cells draw 0.18 mW, so less hold
buffering gains little, and downsizing can act on the rebuffers' 4.7 mW.

The same report was tried on the grade's first clock tree database (``make power-report FLOW_DIR=build/lp
POWER_STAGE=4_cts POWER_DESIGN=design_lp.json``, 36 s, database ``build/lp/4_cts.odb`` of 03:50, placement estimates
of its wires). The workload passed on its netlist, every pin was annotated, and the report gave 70.3 mW: registers
10.506 mW (3,624 below a gate, 627 enabled ones left ungated, among them the 256 flops of
``u_lock_manager/overflow_map`` and 88 of ``u_tag_pipe/word``), clock network 12.783 mW with 0.901 mW in the gates
and 0.952 mW below them, combinational 6.380 mW. It is not compared with rev B's figure line by line because its
wires are estimated and rev B's are extracted.

Conclusion
----------

The changes should aim at the clocks of the enabled register banks, in ``u_axi_slave``, ``u_lock_manager``,
``u_tag_pipe``, ``u_axi_master`` and ``u_stash_port`` first: their flops and leaf drivers hold 13.5 mW by the
report and 21.0 mW by the sign-off figure, against the 5.9 mW that the goal needs. The macros (40.6 mW) are fixed by
the workload, leakage (0.014 mW) does not count, and the 2,335 ungated flops without an enable (12.7 mW at sign-off,
7.3 mW in the report, of which ``u_read_select``'s transport and beat registers draw 2.4 mW) and the rebuffers are
second levers. The grade's figures should be read on both the report and the sign-off run, because the sign-off
figure weighs every flop's clock pin about twice as heavily as the Liberty's condition does.

Checks and what was not run
---------------------------

The report stops if fewer than 95% of the cell pins are annotated, if a clock in the dump is more than 1% off the
mode's period, or if a cell with pins has no Liberty model, and the simulation keeps no dump unless the bench ends in
BENCH PASS. Their broken inputs (``make power-report-bad``, 81 s, ``power-sim-bad``, 1 s, and ``power-units-bad``,
2 s) failed as they must: the dump read one level too high, the shift mode's 40 ns clock, the SRAMs' views left
out, the workload run with rev A's revision, and the report's instance table with its last row cut.

::

    power_report: FAIL only 0.00% of the cell pins are annotated by build/power/revb/6_final.vcd under scope vltava_l2c_tb, at least 95% needed
    power_report: FAIL clk toggles in the dump at 4.7993 times the rate of the mode's 40.000 ns period, more than 1% off
    power_report: FAIL 16 cells with pins have no Liberty model, such as u_data_way0/u_check/u_macro
    BENCH FAIL at 3281.6 ns: INFO reads 0000144c, revision 1, expected revision 0
    power_units: FAIL FILLER_268_4649 of the sign-off run is not in the flow's report

Both simulations have no cell delays, so
glitch power is left out of both figures, and the SRAMs' power rests on their typical Liberty views alone. The
enable share r of the estimate comes from the grade's trial, not from rev B, and the leaf share assumes that a
leaf driver's power divides equally among its pins.
