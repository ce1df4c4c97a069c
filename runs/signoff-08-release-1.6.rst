All seven levels from a clean clone: release 1.6
================================================

``make signoff`` from a clean clone of commit 43e58af, placed beside the working tree with its own build folder, on 15
cores, with ``SIGNOFF_SLOTS=3``. Because the clone stood beside the working tree, the sign-off command's ``lock``
check compared the project with the locked limits on every level. The run built rev A, the four levels at revision 3,
rev B and rev C with their own checks, proofs, benches and errata runs, and the hand-off views of all seven, then ran
the sign-off command on each level in full and recorded each level's figures in ``runs/signoff.csv``.

Scheduling
----------

The builds and own checks took about 42 minutes. The sign-off runs then went three at a time, each waiting for a free
slot: the 64 KiB derivative, rev A and the 133 MHz grade from about 07:04 to 07:37 of the machine's clock, then the
compact derivative, rev B and rev C, ending at 08:08 and 08:15, and the low-power grade last, ending at 08:41. With
three runs beside each other the machine held up to 38 GB of its 47 GB when read, and no run was stopped. Release 1.5
ran two at a time in 179 minutes.

Steps
-----

::

    signoff: layout passed in 278 s
    signoff: floorplan passed in 4 s
    signoff: spares passed in 3 s
    signoff: clocks passed in 0 s
    signoff: scan passed in 2 s
    signoff: reset passed in 0 s
    signoff: layers passed in 8 s
    signoff: lock-margin passed in 1 s
    signoff: g133-layout passed in 274 s
    signoff: g133-checks passed in 16 s
    signoff: g133-supply passed in 4 s
    signoff: g133-clocks passed in 1 s
    signoff: g133-bench passed in 4 s
    signoff: lp-layout passed in 260 s
    signoff: lp-checks passed in 16 s
    signoff: lp-supply passed in 3 s
    signoff: lp-clocks passed in 2 s
    signoff: lp-lock passed in 4 s
    signoff: lp-equivalence passed in 91 s
    signoff: lp-power passed in 95 s
    signoff: compact-layout passed in 278 s
    signoff: compact-checks passed in 17 s
    signoff: compact-pins passed in 10 s
    signoff: compact-lock passed in 4 s
    signoff: compact-equivalence passed in 63 s
    signoff: 64k-layout passed in 339 s
    signoff: 64k-checks passed in 18 s
    signoff: 64k-pins passed in 11 s
    signoff: 64k-lock passed in 4 s
    signoff: 64k-equivalence passed in 68 s
    signoff: 64k-bench passed in 8 s
    signoff: revb passed in 278 s
    signoff: revb-bench passed in 4 s
    signoff: revc passed in 273 s
    signoff: revc-bench passed in 3 s
    signoff: rev3-errata passed in 1 s
    signoff: handoff passed in 88 s
    signoff: compact-ir passed in 1 s
    signoff: 64k-ir passed in 1 s

Revision 3's errata runs on rev C's RTL:

::

    rev3-errata: broken input: revc, E2: BENCH FAIL at 9381.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000
    rev3-errata: broken input: revc, E4: BENCH FAIL at 82231.6 ns: E4: write dropped in a ring reset was performed, frame 16 clk cycles after the stash's second beat, in a reset across its edge: ECC_INJECT reads 00000088
    rev3-errata: bench-rev3-bad: revision 3's expectations rejected rev C on each of E2 and E4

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

The whole run took 8,333 s (139 minutes) and ``make signoff`` exited 0 with no step failed. The record check wrote
each level's figures into ``runs/signoff.csv``. Rev A's, rev B's and rev C's rows came out equal to release 1.5's. The
four levels at revision 3 changed in 8 of their rows each, to the figures of their sign-off runs on the working tree
(run rev3-02), which they equal: their RTL moved from revision 1 to revision 3, and their layouts are new.

============================= ================ ================ ================ ================
figure, release 1.5 / 1.6     133 MHz grade    low-power grade  compact          64 KiB
============================= ================ ================ ================ ================
setup slack (ns)              +0.300 / +0.285  +0.187 / +0.667  +0.314 / +0.164  +0.224 / +0.081
hold slack (ns)               +0.075 / +0.086  +0.065 / +0.076  +0.080 / +0.077  +0.074 / +0.079
power (mW)                    99.58 / 99.21    79.01 / 78.65    89.06 / 89.21    93.42 / 93.21
cells after synthesis         32,075 / 32,755  27,478 / 27,407  32,523 / 32,073  33,708 / 33,040
============================= ================ ================ ================ ================

Rev A's final DEF and the 133 MHz grade's came out equal byte for byte to those of the working tree; the other levels'
DEFs were not compared.
