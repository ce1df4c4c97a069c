Low-power grade: power recovery on the routed block
===================================================

Power recovery makes cells smaller on the paths whose setup slack lies above a margin (``repair_timing
-recover_power 100 -setup_margin``), on the routed block extracted as sign-off reads it. Only the resized cells move in
legalisation, and their nets are routed again (``flow/power_recovery.tcl``). The lock check's cone, the 1,123 cells in
the fan-in of ``u_tag_pipe/decision``, keeps its cells, because recovery would otherwise spend the lock check's slack
above the 2 ns of R5. The trials ran on the routed and hold-repaired block of ``build/lp-c`` (run lp-02, ring node
ungated), with recovery then as a stage after hold repair. Power was measured by the sign-off command's power group
on that layout's final DEF before and after recovery (``build/signoff/lp-c0`` and ``lp-c1``).

Trials
------

================ ============== ============ ========= =========== =========== ===================================
margin (ns)      guard (ns)     cells kept   resized   setup (ns)  hold (ns)   outcome
================ ============== ============ ========= =========== =========== ===================================
0.1              none           none         0         +0.151      +0.080      every change taken back
0                none           none         0         +0.151      +0.080      every change taken back
0.1              0.2            51           0         +0.148      +0.080      every change taken back
0.05             0.3            54           0         +0.148      +0.080      every change taken back
0.05             0.75           790          1,620     -0.019      +0.077      the stage failed its own check
0.15             0.6            608          1,569     +0.101      +0.076      kept
================ ============== ============ ========= =========== =========== ===================================

Setup and hold are those of the routed block after the stage, extracted again. Cells kept are those that the guard
held at their size, on the paths within the margin and the guard added together.

The first run of the first trial changed nothing because every cell had been left locked. With the cells free,
recovery resized 1,477 to 1,794 cells, saw the worst slack fall under its margin, and took every change back. With no
margin it resized 1,477 cells, reached -0.025 ns and again took all of them back. The block starts at about +0.15 ns,
and recovery resized cells on the SRAM write paths until those paths fell below the margin, after which it restored
everything. The guard keeps the cells of every path within the margin and the guard at their size. Guards that kept
51 and 54 cells did not stop the take-back. A margin of 0.05 ns with a 0.75 ns guard resized 1,620 cells, but the
block came out at -0.019 ns once routed and extracted again, and the stage stopped on its own setup check. A margin of
0.15 ns with a 0.6 ns guard is the grade's setting:

::

    power_recovery: routed block at setup 0.149 ns, hold 0.080 ns
    power_recovery: 1123 cells of the lock check's cone kept
    power_recovery: 608 cells on paths under 0.75 ns kept
    power_recovery: 1569 cells resized or added, 43489 cells before, 43489 after
    power_recovery: 0 router violations, 0 antenna violations
    power_recovery: ends at setup 0.101 ns, hold 0.076 ns

Before and after
----------------

=============================== =============== ==============
figure                          before          after
=============================== =============== ==============
sign-off power (mW)             79.221          79.001
clock network (mW)              13.218          13.213
registers (mW)                  18.608          18.605
combinational (mW)              6.769           6.557
macros (mW)                     40.626          40.626
setup (ns)                      +0.149          +0.101
hold (ns)                       +0.080          +0.076
lock check (ns)                 2.905           2.888
standard cells (um2)            799,011         791,777
=============================== =============== ==============

Recovery saved 0.22 mW, nearly all of it in the combinational logic, and 0.9% of the standard-cell area. The plan
put about 1 mW on hold buffers and downsizing together.

Recovery ahead of hold repair
-----------------------------

After hold repair, recovery left hold at +0.076 ns, under the 0.08 ns that hold repair leaves, and nothing after it
mends hold. The stage now runs on the routed block ahead of hold repair, as ``5_2_power`` (``POWER_RECOVERY=1`` and
``LP_RECOVERY_MARGIN`` 0.15 ns in ``grade/lp.mk``, ``RECOVERY_GUARD`` 0.6 ns in ``flow/flow.mk``), so that hold repair
mends what the smaller cells cost hold. The grade's layout in that order (``make lp-finish`` at commit a26b672, and the
sign-off command's full run on it) gave:

=============================== ======================== ============
figure                          flow                     sign-off
=============================== ======================== ============
setup before recovery           +0.150 ns                -
setup after recovery            +0.124 ns                -
cells resized                   1,568                    -
hold after hold repair          +0.080 ns, 202 buffers   +0.065 ns
setup, final                    +0.124 ns                +0.187 ns
lock check, final               2.901 ns                 -
power                           71.13 mW                 79.01 mW
=============================== ======================== ============

The flow's own power report of the same netlist at the tree stage, with placement estimates and activity from that
netlist's workload run (``make lp-power-cts``), gave 70.93 mW, 0.20 mW under the final layout's 71.13 mW. The sign-off
run ended with every check passing but ``record``, for which runs/signoff.csv had no row yet.

Hold buffers and the RTL
------------------------

The first layout's sign-off instance table gives 0.107 mW for its 2,302 hold buffers (run lp-02). Removing hold
buffers could therefore gain about 0.1 mW at most, and it was not pursued.

The remaining lever of the right size lies in the RTL. A stash lookup that reads only the tags would save about 8 mW
on this workload, since no stash in it evicts a dirty line. It would read a dirty victim's data in a later slot, which
changes the slot structure, so it needs its own review and a run of the pipeline model. The plan leaves it to a later
job, and the grade's RTL stays rev B's.

What failed or was not checked
------------------------------

Four of the six settings changed nothing and one failed. The margin is held on the wires that recovery estimates, not
on the block as routed again: the kept setting ended at +0.101 ns, 0.049 ns under its own margin, and the stage fails
only on negative setup. The lock check lost 0.017 ns although its cone kept its cells, and the cause was not traced.
The sign-off runs of this layout ran the power group alone. The trials were made on one layout, with the stage after
hold repair, and none of them was repeated in the order that the flow now uses.
