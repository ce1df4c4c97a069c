Both levels from a clean checkout: the record run and release 1.0
=================================================================

Two runs of ``make signoff``, each from a clean clone of the repository with its own build folder, on 15 cores:
the record run on commit 72501cb, whose figures are committed in runs/signoff.csv (commit 0062050), and the release
run with ``SIGNOFF_RELEASE=1`` on commit 0062050, which applies the release bars and compares the figures with that
record. Each run built rev A from the RTL to the filled GDS, ran the project's own checks on it, built rev B from rev
A's routed database with its own checks and proofs, built the hand-off views of both, and then ran the sign-off
command on both levels side by side (8 cores for ``vltava_l2c``, 6 for ``vltava_l2c_revb``), every check in both
modes and at every corner.

Record run
----------

Steps of the record run, with their times, and the summary lines of the project's own checks (the lines of each
check's broken input show it failing as it must):

::

    signoff: layout passed in 276 s
    signoff: floorplan passed in 3 s
    signoff: spares passed in 3 s
    signoff: clocks passed in 0 s
    signoff: scan passed in 3 s
    signoff: reset passed in 0 s
    signoff: layers passed in 7 s
    signoff: lock-margin passed in 1 s
    signoff: revb passed in 274 s
    signoff: revb-bench passed in 3 s
    signoff: handoff passed in 36 s
      floorplan: utilization          51.92% at the floorplan (562609 um2 of cells, 1580010 um2 of macros; target 52 +- 1)
      spares: share                2.26% (target 2 +- 0.5)
      spares: farthest cell        u_tag_pipe/_3794_ at (2129.8, 338.3), 98.0 um from spare_82 (reach 100)
      scan: SCAN SHIFT PASS: 8 chains, 1197 cycles
      scan: broken input, failing as it must: SCAN SHIFT FAIL: 130 mismatches
      reset: RESET CHECK PASS: 9700 checks over 600 core cycles, reset withheld: none
      layers: check_gds_layers: PASS no shape on TopMetal2
      lock-margin: lock check           +3.465 ns, slow corner, maximum RC (at least +2.000 ns)
      revb: eco: 34 spare cells used, 76 nets touched
      revb: check_eco_timing: PASS
      revb: compare_base_layers: PASS, every layer below Metal1 is identical
      revb: revb-equivalence: revb PASS, revb.v equals reference_3.v
      revb: revb-equivalence-bad: rev A's layout was found unequal to the rev B RTL, as it must be
      revb-bench: REVB UNIT PASS
      handoff: handoff: vltava_l2c: 13 files in build/handoff/vltava_l2c
      handoff: handoff: vltava_l2c_revb: 13 files in build/handoff/vltava_l2c_revb
    signoff: failed: none

The sign-off command's verdicts, with the checks that had nothing to judge: ``lock`` had no copy of the locked limits
to compare with in the clone, ``frozen`` and ``levels`` do not apply to rev A, and no ``[[fault]]`` or ``[[rebuilt]]``
entry is listed for rev B:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vltava_l2c: 29 passed; not applicable: lock, frozen, levels, faults, record
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vltava_l2c_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=============================================== ======================= =======================
figure                                          vltava_l2c              vltava_l2c_revb
=============================================== ======================= =======================
setup slack, worst of both modes and corners    +0.358 ns               +0.358 ns
hold slack, worst of both modes and corners     +0.079 ns               +0.079 ns
standard cells after synthesis                  32,327                  32,523
cells added, removed, resized, moved            n/a                     0, 0, 0, 0
nets rerouted                                   n/a                     83
static IR drop, worse rail                      0.157% (1.88 mV)        0.157% (1.88 mV)
power, sustained workload                       90.85 mW                90.86 mW
DRC violations                                  0                       0
coverage, lines and branches                    99.7%, 99.2%            97.4%, 96.4%
mutants, all and control                        90.0%, 80.0%            86.7%, 80.0%
clock skew (sign-off's count)                   0.456 ns                0.456 ns
=============================================== ======================= =======================

Rev B's synthesis count is that of the patched RTL, which the sign-off command synthesises for its size and logic
checks; the layout holds no cell that rev A's does not.

Release run
-----------

The release run on commit 0062050 passed every step of its own checks as the record run did (layout 234 s, rev B 283
s, hand-off 42 s; ``signoff: failed: none``), and the sign-off command, under the release bars and comparing each
level's figures with the record, gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: lock, frozen, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal the record run's: setup +0.358 ns and hold +0.079 ns on both levels, 90.85 and 90.86 mW, mutants
90.0% and 80.0% on rev A and 86.7% and 80.0% on rev B. For a release of over 10,000 cells the DRC check noted that the
kit's extra rules were not run; its three items passed. ``lock`` had nothing to compare in the clone; in the working
tree the same check passes (2 of 2 items in the full runs of flow-16).

Release 1.0 is commit 0062050.
