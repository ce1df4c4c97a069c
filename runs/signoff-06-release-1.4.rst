All six levels from a clean clone: release 1.4
==============================================

``make signoff`` from a clean clone of commit 2983862, placed beside the working tree with its own build folder, on 15
cores. Because the clone stood beside the working tree, the sign-off command's ``lock`` check compared the project with
the locked limits on every level. The run built rev A from the RTL to the filled GDS with the project's own checks, the
133 MHz grade, the low-power grade, the compact derivative and the 64 KiB derivative, each with its own checks, rev B
from rev A's routed database with its checks and proofs, and the hand-off views of all six, and ran the sign-off command
on each level, every check in both modes and at every corner, and recorded each level's figures in
``runs/signoff.csv``.

Scheduling
----------

The record runs of release 1.3 started each level's sign-off run as soon as that level was built, beside the builds
that followed, and twice lost the 133 MHz grade's run to the system's out-of-memory killer. A first run of this release
on commit 47bf48e did the same with at most two sign-off runs at once: beside the 64 KiB derivative's GDS fill, whose
eight workers held up to 5 GB each, the killer stopped the 133 MHz grade's sign-off run (8.3 GB, after its LVS) and one
fill worker (11.8 GB). That run was stopped. From commit 2983862 on, ``make signoff`` builds every level and runs every
own check first, and only then starts the sign-off runs, the 64 KiB derivative's first since its DRC is the longest, at
most two at a time, with 5 cores for the 64 KiB derivative, 4 for rev A, each grade and the compact derivative, and 3
for rev B. With no build beside them, two runs and their DRC jobs held 19 to 24 GB of the 47 GB whenever memory was read.

Steps
-----

::

    signoff: layout passed in 261 s
    signoff: g133-layout passed in 270 s
    signoff: lp-layout passed in 284 s
    signoff: lp-equivalence passed in 91 s
    signoff: lp-power passed in 130 s
    signoff: compact-layout passed in 295 s
    signoff: compact-equivalence passed in 66 s
    signoff: 64k-layout passed in 332 s
    signoff: 64k-equivalence passed in 63 s
    signoff: revb passed in 288 s
    signoff: handoff passed in 87 s
    signoff: failed: none

Every one of the project's own steps passed, the other 25 in under 60 s each. The 64 KiB derivative's own checks:

::

      64k-checks: utilization          62.80% at the floorplan (583995 um2 of cells, 2749144 um2 of macros; target 62.8 +- 1)
      64k-checks: FLOORPLAN PASS
      64k-checks: SCAN SHIFT PASS: 8 chains, 1231 cycles
      64k-checks: broken input, failing as it must: SCAN SHIFT FAIL: 131 mismatches
      64k-checks: RESET CHECK PASS: 9700 checks over 600 core cycles, reset withheld: none
      64k-checks: broken input, failing as it must: RESET CHECK FAIL: 7200 of 9700 checks found X or Z, reset withheld: core
      64k-checks: share                2.08% (target 2 +- 0.5)
      64k-checks: farthest cell        u_axi_slave/_08242_ at (1809.1, 841.0), 97.1 um from spare_81 (reach 100)
      64k-checks: broken input: utilization          51.92% at the floorplan (562609 um2 of cells, 1580010 um2 of macros; target 62.8 +- 1)
      64k-checks: broken input: FAIL starting utilization 51.92% is more than 1 points from 62.8%
      64k-pins: PINS PASS: die width 4066.080 um and 1066 signal ports (north 396, south 394, west 158, east 118) agree with build/flow/6_final.def
      64k-lock: 6_final    lock check           +2.944 ns, slow corner, maximum RC (at least +2.000 ns)
      64k-lock: 64k-lock: LOCK MARGIN PASS after every stage
      64k-lock: broken input, failing as it must: LOCK MARGIN FAIL
      64k-equivalence: equivalence: PASS, 3_2_stitch.odb equals the RTL
      64k-ir: worst                        1.266 mV (0.105%) at (2909.3, 392.7) um, u_regs/_1579_ on Metal1
      64k-ir: worst north of 1170 um       1.189 mV (0.099%) at (2118.2, 1285.7) um, clkbuf_leaf_383_clk on Metal1
      64k-ir: worst drop in mV by 400 x 100 um bin, x from the west edge
      64k-ir: worst                        1.555 mV (0.130%) at (2083.6, 11.6) um, input17262 on Metal1
      64k-ir: worst south of 180 um        1.555 mV (0.130%) at (2083.6, 11.6) um, input17262 on Metal1
      64k-ir: worst drop in mV by 400 x 100 um bin, x from the west edge

The bench step passed its twelve runs at 512 sets, and both broken copies were rejected: the copy whose sweep stops
after set 255 failed every run with ``first ready 259 cycles after core reset with test_mode 0, expected 515``, and the
copy whose core reset leaves the upper sets failed the reset run with ``line 60b0533, valid and dirty in set 307 before
the core reset, hit after it``.

Verdicts
--------

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_compact: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_64k: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run took 8,861 s (148 minutes): the builds and own checks about 52 minutes, the sign-off runs the rest.
Every level ended ``SIGNOFF PASS``, and the record check wrote each level's figures into ``runs/signoff.csv`` rather than
comparing them. The figures of rev A, rev B, both grades and the compact derivative came out equal to those recorded
before, row for row, so the 133 MHz grade's row, which the record runs of release 1.3 could not renew, now comes from
this run too. The 64 KiB derivative's 15 figures are new: setup +0.224 ns, hold +0.074 ns, 33,708 cells after
synthesis, a die of 5,348,684 um2, 93.42 mW on the workload, 2 cycles per line and 5 cycles of hit latency at 512 sets,
equal to those of its first layout (run 64k-01), which the flow rebuilt with the same figures. Its sign-off IR
check gave 0.105% on VDD and 0.130% on VSS, and the IR maps read at both rails' one-sided ends are above.
