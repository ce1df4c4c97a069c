All three levels from a clean checkout: the record run and release 1.1
======================================================================

Two runs of ``make signoff``, each from a clean clone of the repository with its own build folder, on 15 cores:
the record run on commit 3be5a54, whose figures are committed in runs/signoff.csv (commit 34241ce), and the release
run with ``SIGNOFF_RELEASE=1`` on commit 34241ce, which applies the release bars and compares the figures with that
record. Each run built rev A from the RTL to the filled GDS with the project's own checks, the 133 MHz grade from rev
B's RTL through the same flow at 7.5 ns with its own checks and bench, rev B from rev A's routed database with its
checks and proofs, and the hand-off views of all three, and ran the sign-off command on each level (6 cores for
``vltava_l2c`` and ``vltava_l2c_133``, 4 for ``vltava_l2c_revb``), every check in both modes and at every corner.

Record run
----------

Steps of the record run, with their times. The whole run took 52 minutes.

::

    signoff: layout passed in 270 s
    signoff: floorplan passed in 4 s
    signoff: spares passed in 3 s
    signoff: clocks passed in 0 s
    signoff: scan passed in 3 s
    signoff: reset passed in 0 s
    signoff: layers passed in 10 s
    signoff: lock-margin passed in 1 s
    signoff: g133-layout passed in 326 s
    signoff: g133-checks passed in 38 s
    signoff: g133-supply passed in 3 s
    signoff: g133-clocks passed in 2 s
    signoff: g133-bench passed in 4 s
    signoff: revb passed in 340 s
    signoff: revb-bench passed in 4 s
    signoff: handoff passed in 73 s
    signoff: failed: none

Rev A's layout came out byte for byte that of run flow-16 (final DEF, netlist and placement), and the grade's that of
run grade-03. The summary lines of the grade's own checks:

::

      g133-checks: utilization          51.96% at the floorplan (564253 um2 of cells, 1580010 um2 of macros; target 52 +- 1)
      g133-checks: SCAN SHIFT PASS: 8 chains, 1198 cycles
      g133-checks: broken input, failing as it must: SCAN SHIFT FAIL: 130 mismatches
      g133-checks: RESET CHECK PASS: 9700 checks over 600 core cycles, reset withheld: none
      g133-checks: share                2.25% (target 2 +- 0.5)
      g133-checks: farthest cell        rebuffer15520 at (667.2, 372.3), 96.3 um from spare_47 (reach 100)
      g133-checks: check_gds_layers: PASS no shape on TopMetal2
      g133-supply: compare_supply: 108 supply pin shapes and 594 feed points against 108 and 594, 0 differences
      g133-supply: broken input, failing as it must: compare_supply: 108 supply pin shapes and 594 feed points against 108 and 594, 120 differences
      g133-clocks: pass clk slow_late  mean at the registers 2.702 ns against 2.735 ns, -0.033 ns (within 0.150)
      g133-clocks: pass clk fast_early mean at the registers 1.027 ns against 1.060 ns, -0.033 ns (within 0.150)
      g133-clocks: broken input: FAIL clk slow_late  mean at the registers 2.902 ns against 2.735 ns, +0.167 ns (within 0.150)
      g133-bench: bench-revb: 0 of 12 runs failed

In that run the grade's check step also ran the floorplan check's and the spare-cell check's broken copies, which
failed as they must (a turned macro, a moved pin, a dropped cluster). Their failure lines carried no "broken input"
label in the summary, so ``make signoff`` no longer runs them (commit e23f47d). The sign-off command's verdicts, with
the checks that had nothing to judge (``lock`` had no copy of the locked limits in the clone):

::

    SIGNOFF PASS vltava_l2c: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=============================================== ================== ================== ==================
figure                                          vltava_l2c         vltava_l2c_133     vltava_l2c_revb
=============================================== ================== ================== ==================
clock period                                    8.333 ns           7.5 ns             8.333 ns
setup slack, worst of both modes and corners    +0.358 ns          +0.300 ns          +0.358 ns
hold slack, worst of both modes and corners     +0.079 ns          +0.075 ns          +0.079 ns
standard cells after synthesis                  32,327             32,075             32,523
standard-cell area without fill                 810,756 um2        821,920 um2        810,756 um2
static IR drop, worse rail (limit 0.5%)         0.157% (1.88 mV)   0.120% (1.44 mV)   0.157% (1.88 mV)
power, sustained workload                       90.85 mW           99.58 mW           90.86 mW
DRC                                             clean              clean              clean
coverage, lines and branches                    99.7%, 99.2%       97.5%, 96.6%       97.4%, 96.4%
mutants, all and control                        90.0%, 80.0%       86.7%, 80.0%       86.7%, 80.0%
``[frozen]``                                    n/a                4 of 4 kept        7 of 7 kept
=============================================== ================== ================== ==================

The grade's ``[frozen]`` table kept ports, pins, pin order and outline. Its pins item reads signal pins only, since
the sign-off command's script skips supply ports, so ``make g133-supply`` compares the supply pins and feed points.
Rev A's and rev B's figures equal those of release 1.0.

Release run
-----------

The release run on commit 34241ce passed every step of its own checks as the record run did (layout 265 s, grade
273 s, rev B 297 s, hand-off 53 s; ``signoff: failed: none``; 33 minutes in all), and the sign-off command, under the
release bars and comparing each level's figures with the record, gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: lock, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal the record run's on every level, the grade's included: setup +0.300 ns, hold +0.075 ns, 99.58 mW.
For a release of over 10,000 cells the DRC check noted on each level that the kit's extra rules were not run; the
record run, without the release bars, ran them and found every level clean. ``lock`` had nothing to compare in the
clone; in the working tree ``signoff lock`` passes.

Release 1.1 is commit 34241ce.
