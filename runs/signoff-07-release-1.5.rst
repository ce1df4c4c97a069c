All seven levels from a clean clone: release 1.5
================================================

``make signoff`` from a clean clone of commit 089c7da, placed beside the working tree with its own build folder, on 15
cores. Because the clone stood beside the working tree, the sign-off command's ``lock`` check compared the project with
the locked limits on every level. The run built rev A from the RTL to the filled GDS with the project's own checks, the
133 MHz grade, the low-power grade, the compact derivative and the 64 KiB derivative, each with its own checks, rev B
from rev A's routed database and rev C from rev B's, each with its checks, proofs and benches, and the hand-off views
of all seven, and then ran the sign-off command on each level, every check in both modes and at every corner, and
recorded each level's figures in ``runs/signoff.csv``.

Scheduling
----------

As in release 1.4, ``make signoff`` builds every level and runs every own check first, and only then starts the
sign-off runs, at most two at a time, each waiting for a free slot: the 64 KiB derivative and rev A first, then the
compact derivative and the low-power grade, then the 133 MHz grade and rev B, and rev C last, with 5 cores for the 64
KiB derivative, 4 for rev A, each grade and the compact derivative, and 3 for rev B and rev C. The builds and own
checks took about 45 minutes (to 01:09 of the run's clock), the sign-off runs the rest; rev C's run started at 02:48
and ended at 03:34. With two runs beside each other the machine held 9 to 26 GB of its 47 GB when read, and no run was
stopped.

Steps
-----

::

    signoff: layout passed in 263 s
    signoff: floorplan passed in 4 s
    signoff: spares passed in 3 s
    signoff: clocks passed in 0 s
    signoff: scan passed in 2 s
    signoff: reset passed in 0 s
    signoff: layers passed in 8 s
    signoff: lock-margin passed in 1 s
    signoff: g133-layout passed in 267 s
    signoff: g133-checks passed in 15 s
    signoff: g133-supply passed in 3 s
    signoff: g133-clocks passed in 2 s
    signoff: g133-bench passed in 3 s
    signoff: lp-layout passed in 283 s
    signoff: lp-checks passed in 20 s
    signoff: lp-supply passed in 3 s
    signoff: lp-clocks passed in 1 s
    signoff: lp-lock passed in 4 s
    signoff: lp-equivalence passed in 78 s
    signoff: lp-power passed in 109 s
    signoff: compact-layout passed in 252 s
    signoff: compact-checks passed in 16 s
    signoff: compact-pins passed in 11 s
    signoff: compact-lock passed in 3 s
    signoff: compact-equivalence passed in 58 s
    signoff: 64k-layout passed in 344 s
    signoff: 64k-checks passed in 22 s
    signoff: 64k-pins passed in 13 s
    signoff: 64k-lock passed in 4 s
    signoff: 64k-equivalence passed in 72 s
    signoff: 64k-bench passed in 6 s
    signoff: revb passed in 293 s
    signoff: revb-bench passed in 4 s
    signoff: revc passed in 278 s
    signoff: revc-bench passed in 3 s
    signoff: handoff passed in 93 s
    signoff: compact-ir passed in 1 s
    signoff: 64k-ir passed in 1 s

Rev C's own steps:

::

    revc: check_eco_timing: PASS
    revc: compare_base_layers: PASS, every layer below Metal1 is identical
    revc: compare_base_layers: PASS, every layer below Metal1 is identical
    revc: broken input, failing as it must: compare_base_layers: FAIL, 1 differences below Metal1
    revc: revc-compare-bad: the moved fill shape was found, as it must be
    revc: revc-equivalence: step_1 PASS, step_1.v equals reference_1.v
    revc: revc-equivalence: step_2 PASS, step_2.v equals reference_2.v
    revc: revc-equivalence: step_3 PASS, step_3.v equals reference_3.v
    revc: revc-equivalence: revc PASS, revc.v equals reference_3.v
    revc: revc-equivalence-bad: rev B's layout was found unequal to the rev C RTL, as it must be
    revc-bench: bench-revc: 0 of 12 runs failed
    revc-bench: broken input: reva, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000044c
    revc-bench: broken input: reva, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    revc-bench: broken input: revb, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000144c
    revc-bench: broken input: revb, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    revc-bench: bench-revc-bad: rev C's expectations rejected rev A and rev B on each of E1 and E3

Verdicts
--------

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_compact: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_64k: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vltava_l2c_revc: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run took 10,721 s (179 minutes) and ``make signoff`` exited 0. Every level ended ``SIGNOFF PASS``, and the
record check wrote each level's figures into ``runs/signoff.csv`` rather than comparing them. The figures of the six
levels released before came out equal to their record, row for row, so the file changed only by rev C's 15 new rows:
setup +0.358 ns, hold +0.079 ns, 31,802 cells after synthesis of rev C's RTL, rev A's die of 4,165,211 um2, 90.86 mW on
the workload, 2 cycles per line and 5 cycles of hit latency, equal to those of its sign-off run on the working tree
(run eco-04). Rev C's run also gave IR drop 0.157% on VDD and 0.110% on VSS, coverage 97.391% of lines and 96.449% of
branches, mutants 26 of 30 and 16 of 20, the DRC deck's 862 rules clean, and ``frozen`` with no change and 0 cells
added, removed, moved or resized. ``signoff/pending`` holds one row of the project's own, erratum E2 in rev C, under
which no check of the command fails.
