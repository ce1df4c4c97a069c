lp-04-stash-port-gates: the low-power grade's tree without gates at the west end
================================================================================

After run stash-02 the low-power grade's clock tree came out 0.724 ns later than rev A's after the tree stage
(3.534 ns against the aim of 2.810 ns, slow corner, placement parasitics) and 0.691 ns later on the final layout, where
the grade's bound is 0.15 ns. Skew bounds of 0.35, 0.5 and 0.8 ns had not moved it (run stash-02). This run looked
for the branch that sets the tree's latency and removed it.

What sets the latency
---------------------

The arrival of ``clk`` at every register and clock gate was read on the tree stage's databases of rev A and of the
grade from the release run of commit c4cf04f (slow corner, placement parasitics, an own script in the router, not
committed; its arrivals run about 1 ns under the flow's clock report, which adds the clock's source latency, so only
differences are used here).

* The grade's tree is later everywhere by about the same amount, gated and ungated registers alike, in every 400 um
  band of the strip: 2.32 to 2.42 ns on average against rev A's 1.73 to 1.86 ns. It is 18 to 24 levels deep with 2,133 leaf
  buffers, and 395 of its nets drive a single load: the tree builder delayed branches to balance them against a later
  one.
* The latest registers are the stash port's, gated by inferred gates at x = 98 to 605 um, the west end of the strip
  and the farthest sinks from the clock pin at x = 2,037 um on the north edge. They arrive at 2.78 ns, their gates at
  2.09 to 2.19 ns, so each gate and its leaf buffer add 0.5 to 0.6 ns on the tree's longest branch. In rev A these
  registers are ungated and arrive with the rest.
* The line buffers' eight gates of the RTL, at x = 1,994 to 2,016 um, are reached at 1.02 to 1.23 ns against rev A's
  0.54 to 0.69 ns, with about 1.2 ns of tree behind each in both levels. They are delayed to balance, not the cause.

A skew bound cannot help, since the tree builder balances branches behind gates against the rest whatever the
bound, and buffers at the root can only add delay.

Change
------

The stash port joins the grade's exceptions to inferred gating (``LP_GATE_EXCEPT`` in ``grade/lp.mk``), so that its
registers stay on the ungated tree. Synthesis then made 316 gates for 2,328 bits, against 352 for 2,612 bits.

Tree stage, slow corner with placement parasitics, from one placement of the changed synthesis:

=============================== ============ ============ ============
figure                          rev A        before       stash port ungated
=============================== ============ ============ ============
mean ``clk`` at registers, slow 2.819 ns     3.538 ns     2.831 ns
mean ``clk`` at registers, fast 1.286 ns     1.563 ns     1.299 ns
levels of the tree              14 to 16     18 to 24     13 to 15
leaf buffers                    1,364        2,133        1,918
setup after the tree stage      n/a          +0.129 ns    +0.366 ns
lock check after the tree stage n/a          +3.151 ns    +3.513 ns
root buffers to reach the aim   n/a          0            0
=============================== ============ ============ ============

::

    [INFO CTS-0102]  Path depth 13 - 15
    [INFO CTS-0901]  Latency 2607.9 - 2782.0 ps, skew 174.2 ps, largest slew at a register 83.3 ps, wire 233889 um
    cts: registers of clk at 2.828 ns on average with 0 buffers at the root, aimed at 2.810 ns

The mean is 0.012 ns later than rev A's at the slow corner and 0.013 ns at the fast, so no buffer went in at the root.
The grade's layout, its own checks, its power and its sign-off with the change are in the release run that follows
(run signoff-10-release-1.8).
