All four levels from a clean clone: the record run and release 1.2
==================================================================

Two runs of ``make signoff``, each from a clean clone of the repository placed beside the working tree, with its own
build folder, on 15 cores: the record run on commit 83f7814, whose figures are committed in runs/signoff.csv (commit
1eb8e23), and the release run with ``SIGNOFF_RELEASE=1`` on commit 1eb8e23, which applies the release bars and
compares the figures with that record. Because each clone stood beside the working tree, the sign-off command's
``lock`` check compared the project with the locked limits on every level instead of reading N/A. Each run built rev A
from the RTL to the filled GDS with the project's own checks, the 133 MHz grade at 7.5 ns, the low-power grade with its
clock gates and power recovery, each with its own checks, rev B from rev A's routed database with its checks and
proofs, and the hand-off views of all four, and ran the sign-off command on each level (5 cores for ``vltava_l2c``, 4
for each grade, 3 for ``vltava_l2c_revb``), every check in both modes and at every corner.

Record run
----------

Steps of the record run, with their times. The whole run took 66 minutes.

::

    signoff: layout passed in 230 s
    signoff: floorplan passed in 4 s
    signoff: spares passed in 2 s
    signoff: clocks passed in 0 s
    signoff: scan passed in 2 s
    signoff: reset passed in 0 s
    signoff: layers passed in 7 s
    signoff: lock-margin passed in 0 s
    signoff: g133-layout passed in 253 s
    signoff: g133-checks passed in 17 s
    signoff: g133-supply passed in 2 s
    signoff: g133-clocks passed in 2 s
    signoff: g133-bench passed in 3 s
    signoff: lp-layout passed in 313 s
    signoff: lp-checks passed in 21 s
    signoff: lp-supply passed in 2 s
    signoff: lp-clocks passed in 2 s
    signoff: lp-lock passed in 2 s
    signoff: lp-equivalence passed in 87 s
    signoff: lp-power passed in 104 s
    signoff: revb passed in 359 s
    signoff: revb-bench passed in 5 s
    signoff: handoff passed in 72 s
    signoff: failed: none

The final DEFs of rev A, of the 133 MHz grade and of the low-power grade came out byte for byte those of the working
tree's builds. The summary lines of the low-power grade's own checks:

::

      lp-checks: utilization          51.08% at the floorplan (527787 um2 of cells, 1580010 um2 of macros; target 52 +- 1)
      lp-checks: FLOORPLAN PASS
      lp-checks: SCAN SHIFT PASS: 8 chains, 1195 cycles
      lp-checks: GATE HOLD PASS: 360 of 360 clock gates held low for 1195 cycles, opened by scan_en alone
      lp-checks: broken input, failing as it must: SCAN SHIFT FAIL: 256 mismatches
      lp-checks: RESET CHECK PASS: 9700 checks over 600 core cycles, reset withheld: none
      lp-checks: share                2.16% (target 2 +- 0.5)
      lp-checks: farthest cell        u_axi_slave/rebuffer3948 at (1806.0, 572.7), 97.6 um from spare_66 (reach 100)
      lp-supply: compare_supply: 108 supply pin shapes and 594 feed points against 108 and 594, 0 differences
      lp-clocks: gating check, slow corner: worst slack 0.664 ns at u_axi_master/clockgate$_43/GATE
      lp-clocks: pass clk slow_late  mean at the registers 2.601 ns against 2.735 ns, -0.134 ns (within 0.150)
      lp-clocks: pass clk fast_early mean at the registers 1.010 ns against 1.060 ns, -0.050 ns (within 0.150)
      lp-clocks: broken input: FAIL clk slow_late  mean at the registers 2.401 ns against 2.735 ns, -0.334 ns (within 0.150)
      lp-lock: 3_3_place  lock check           +3.257 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-lock: 4_cts      lock check           +3.159 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-lock: 5_2_route  lock check           +2.905 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-lock: 5_2_power  lock check           +2.901 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-lock: 5_3_hold   lock check           +2.901 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-lock: 6_final    lock check           +2.901 ns, slow corner, maximum RC (at least +2.000 ns)
      lp-equivalence: equivalence: PASS, 3_2_stitch.odb equals the RTL
      lp-equivalence: equivalence-gate-bad: the netlist with a gate held open was found unequal, as it must be
      lp-power: annotation: 146316 of 146316 cell pins from the dump under vltava_l2c_tb/dut (100.00%, at least 95% needed)
      lp-power: total                                81089       58.644       12.472        0.014     71.130  100.0%

The clock report of the grade's final layout also gave 684 scan hops between gated and ungated registers, with a
worst hold slack of +0.082 ns at the fast corner (+0.101 ns at the tree stage). In this run the failing cases of the
grade's power report and of its workload run printed their failure lines without a "broken input" label, as did the
equivalence checker's diagnosis of its two failing cases; the summary labels the first two and leaves out the
diagnosis from commit 5cfe6b6 on. The sign-off command's verdicts:

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record

=============================================== ================== ================== ================== ==================
figure                                          vltava_l2c         vltava_l2c_133     vltava_l2c_lp      vltava_l2c_revb
=============================================== ================== ================== ================== ==================
clock period                                    8.333 ns           7.5 ns             8.333 ns           8.333 ns
setup slack, worst of both modes and corners    +0.358 ns          +0.300 ns          +0.187 ns          +0.358 ns
hold slack, worst of both modes and corners     +0.079 ns          +0.075 ns          +0.065 ns          +0.079 ns
standard cells after synthesis                  32,327             32,075             27,478             32,523
standard-cell area without fill                 810,756 um2        821,920 um2        791,679 um2        810,756 um2
static IR drop, worse rail (limit 0.5%)         0.157% (1.88 mV)   0.120% (1.44 mV)   0.140% (1.68 mV)   0.157% (1.88 mV)
power, sustained workload                       90.85 mW           99.58 mW           79.01 mW           90.86 mW
DRC                                             clean              clean              clean              clean
coverage, lines and branches                    99.7%, 99.2%       97.5%, 96.6%       97.4%, 96.4%       97.4%, 96.4%
mutants, all and control                        90.0%, 80.0%       86.7%, 80.0%       86.7%, 80.0%       86.7%, 80.0%
``[frozen]``                                    n/a                4 of 4 kept        4 of 4 kept        7 of 7 kept
``lock``                                        pass               pass               pass               pass
=============================================== ================== ================== ================== ==================

Rev A's, rev B's and the 133 MHz grade's figures equal those of release 1.1, and runs/signoff.csv changed only by the
low-power grade's rows. The low-power grade's power splits into 40.63 mW in the SRAMs, 18.60 mW in the registers,
13.22 mW in the clock network, 6.56 mW in the logic and 0.01 mW of leakage, against the goal of 85.0 mW; its mutant
survivors are rev B's (0, 12, 17, 30, 92, 96, 97 and 101), since its RTL is rev B's.

Release run
-----------

The release run on commit 1eb8e23 passed every step of its own checks as the record run did (layout 264 s, 133 MHz
grade 277 s, low-power grade 344 s, its equivalence 106 s and power report 112 s, rev B 309 s, hand-off 72 s;
``signoff: failed: none``; 49 minutes in all), with the failing cases of the grade's power report and workload run now
labelled as broken inputs in the summary. The sign-off command, under the release bars and comparing each level's
figures with the record, gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c: 31 passed; not applicable: frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_133: 32 passed; not applicable: levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_lp: 32 passed; not applicable: levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_revb: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the record run's on every level, the low-power grade's included: setup +0.187 ns, hold +0.065 ns,
79.01 mW. For a release of over 10,000 cells the DRC check noted on each level that the kit's extra rules were not run;
the record run, without the release bars, ran them and found every level clean. ``lock`` passed on every level in both
runs.

Release 1.2 is commit 1eb8e23.
