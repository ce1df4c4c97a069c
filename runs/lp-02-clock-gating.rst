Low-power grade: clock gating and the tree
==========================================

The grade's RTL is rev B's, the three patches of eco/ on a copy of rtl/ in ``build/lp/rtl``. It was synthesized with
inferred clock gates (``CLOCK_GATING=1``, ``CLOCK_GATE_BITS=8``) and taken through rev A's flow with rev A's
constraints, floorplan, pins and power grid. The tree was tried in several settings on one placement, and the first
full layout was then built and its power measured by the sign-off command on the workload run on its own netlist.

::

    make lp-synth
    make lp-finish
    signoff run signoff/vltava_l2c_lp.toml --only power --out build/signoff/lp-try1

Synthesis with gates
--------------------

The first synthesis, with the flow's constraints unchanged, inferred 6 gates over 41 bits, all of them in the ring
node. Trials that each removed one constraint found the cause in the ``set_max_delay`` from the reset pins (``rst_n``,
``ring_rst_n``, ``test_mode``) in ``constraints/interfaces.sdc``, which reaches every pin that the three reach.
Without that line it inferred 383 gates over 2,843 bits, and without the hold false path on the same pins instead it
still inferred 6. Synthesis keeps the multiplexer of an enable that lies on a path with an exception, and with the
bound in place it counted all but 41 of the enabled bits as untimed or left them out. Which path from the three pins
reaches the enables was not traced: a small trial with the same bound on a plain reset pin, with and without an enable
from a reset register, kept its gates, so the bound's paths through the reset synchronizers' test-mode bypass are the
likely carriers.

The bound is now left out where synthesis infers gates (``synthesis_clock_gating``, set by the synthesis script). On
ideal clocks, which synthesis times, the check from a pin at 0.0 ns to the next edge is the same one-period bound. The
layout stages and the sign-off still read the ``set_max_delay``. Rev A's synthesis does not set the variable, and its
netlist came out byte for byte the same as before (``cmp``).

The lock check's registers (``word``, ``hit``, ``select_``, ``pending`` and ``decision`` in ``u_tag_pipe``) are then
excluded, as are the registers behind the RTL's own gates. That synthesis gave 358 inferred gates over 2,653 bits,
27,460 cells (31,997 without gating) and 6,514 registers. The enabled registers of the netlist are 2,548 without and
807 with a clear. The others are 3,004 plain flops, 149 with a clear and a few more. With the ring node also excluded,
as the review asked, synthesis infers 352 gates over 2,612 bits, and it leaves out 457 bits in banks of fewer than 8
and 42 whose enable comes late or is untimed. The RTL's 8 gates come on top.

Synthesis ties the test enable of each gate that it infers low, through buffers at times, and the scan step moves each
to ``scan_en``:

::

    scan_replace: 352 clock gates moved to scan_en, 49 tie cells and buffers removed
    scan_replace: 6514 flops replaced, 0 scan flops rewired, 0 latches left as they are

On the first synthesis it moved 358 gates. Global placement then strung more than 64 repair buffers along
``scan_en``. The stitching step, which traced a gate's test enable back through at most 64 cells, then took a gate
for one that ``scan_en`` does not open. It now traces up to 1,000 buffers and inverters.

Tree trials
-----------

The trials ran ``flow/cts.tcl`` in several settings on the grade's placed database of the first synthesis (366 gates,
the ring node gated) and read the tree stage's own figures, on placement estimates. Rev A at the same stage has its
registers of ``clk`` at 3.107 ns slow and 1.434 ns fast on average, with 1,842 clock buffers and a skew of 0.130 and
0.186 ns.

====================================== ========== ========== ========= ============= ===============
tree settings                          slow (ns)  fast (ns)  buffers   gating (ns)   setup (ns)
====================================== ========== ========== ========= ============= ===============
rev A, skew bound 0.2 ns               3.107      1.434      1,842     n/a           n/a
0.2 ns, gates held                     4.192      1.896      2,680     +0.614        -0.014
0.2 ns, gates free                     2.719      1.30       2,460     +0.584        +0.365
0.25 ns, gates held                    3.031      1.421      2,652     +0.322        +0.234
0.3 ns, gates free                     2.918      1.336      2,452     +1.014        +0.356
0.2 ns, sink slew 0.25 ns, gates held  2.860      1.34       2,706     +0.729        +0.083
0.2 ns, no insertion delay, held       2.308      see below  2,525     +0.467        +0.056
====================================== ========== ========== ========= ============= ===============

The slow and fast columns are the mean arrival at the registers of ``clk``, gating is the worst slack at a gate's
enable, and setup is the worst slack after the stage's repair. The fast means of 1.30 and 1.34 ns were read to two
places only. Bounds of 0.3 and 0.35 ns with the gates held gave the same tree as 0.25 ns.

At 0.2 ns with the gates held, the tree builder reported the tree balanced with 207 ps held back, which took up the
whole bound, and named about 247 ps as a bound that leaves room. Its paths to the ungated registers had 22 levels with
chains of single-load buffers, against 17 in rev A's tree, because it delayed every branch to balance the gated ones
within the bound. The mean came out 1.085 ns later than rev A's, and repair did not close setup.

Left free, the tree builder moved one gate about 1 mm from its enable logic, whose net then broke the slew limit, so
the gates are held where placement put them. A sink slew bound of 0.25 ns cost buffers and setup. Without insertion
delay balancing, the gated registers came out at 2.683 ns and the ungated at 1.846 ns slow (1.268 and 0.917 ns fast),
and the skew over the registers was 2.044 ns, which every scan hop between the groups would have to hold.

The grade takes a bound of 0.25 ns with the gates held (``LP_MAX_SKEW`` in ``grade/lp.mk``, passed as
``CTS_MAX_SKEW``, whose default of 0.2 ns keeps the other levels' trees). Its mean is 0.076 ns earlier than rev A's
slow and 0.013 ns fast. About 1,790 of its buffers sit below a gate, about 90 below each RTL gate, and most inferred
gates drive one or two leaf buffers. Those buffers toggle only in the cycles in which their gate is open.

First layout
------------

The first full layout (``build/lp``) carries the first synthesis, with the ring node gated, and no power recovery.
The timing and clock figures are the flow's final report and clock report.

============================== ============== ================================
figure                         rev A final    grade, first layout
============================== ============== ================================
setup (ns)                     +0.327         +0.438
hold (ns)                      +0.080         +0.082
``clk`` mean, slow (ns)        2.735          2.630 (gated 2.647, ungated 2.609)
``clk`` mean, fast (ns)        1.060          1.024 (gated 1.030, ungated 1.018)
``clk`` skew, slow (ns)        0.468          0.605
``clk`` skew, fast (ns)        0.196          0.205
worst gating slack (ns)        n/a            +0.856
standard cells (um2)           810,756        802,553
============================== ============== ================================

The lock check had 2.352 ns, above the 2 ns that R5 keeps. The mean insertion delay is 0.105 ns earlier than rev A's
slow and 0.036 ns fast, inside the 0.15 ns that the chip's tree allows. The standard-cell area was measured on the
final DEF as the flow measures it, without fill.

The sign-off run passed its power check with 100% of 146,018 pins annotated, on the workload's netlist simulation,
which ended in BENCH PASS with 2.000 cycles a line and 5 cycles of latency.

=============== ================= ================== ============
group           rev B (mW)        grade (mW)         change
=============== ================= ================== ============
macros          40.625            40.625             0
clock network   13.449            12.452             -0.997
registers       29.557            18.530             -11.027
combinational   7.229             6.706              -0.523
total           90.860            78.314             -12.546
=============== ================= ================== ============

Rev B's figures are those of run lp-01. The grade's total splits into 66.35 mW internal, 11.95 mW switching and
0.015 mW leakage, and its instance table splits by cell kind as follows.

====================== ======== ===========
cells                  count    power (mW)
====================== ======== ===========
macros                 16       40.625
registers              6,710    18.530
clock tree buffers     2,916    11.196
repair buffers         9,587    4.878
other logic            19,127   2.032
clock gates            366      0.946
hold buffers           2,302    0.107
====================== ======== ===========

Nearly all of the saving is in the registers, whose clock pins are stopped while their banks hold. The clock network
fell by only 1 mW. The tree above the gates and the branches to ungated registers toggle in every cycle, and the
grade's network holds 2,916 tree buffers and 366 gates against 1,892 cells in rev B's. The first layout is 6.7 mW under
the goal of 85.0 mW.

Ring node left ungated
----------------------

With the ring node out of gating (``build/lp-b``, 352 inferred gates), the same flow gave 79.223 mW at sign-off, setup
+0.149 ns and hold +0.057 ns. The tree stage's clock report of that layout:

::

    clk        gated slow_late    3628    2.756    2.902    2.990    0.235
    clk        gated fast_early   3628    1.171    1.325    1.503    0.332
    clk        ungated slow_late   2945    2.818    2.902    2.967    0.149
    clk        ungated fast_early   2945    1.205    1.344    1.453    0.247
    gating check, slow corner: worst slack 0.708 ns at u_axi_master/clockgate$_43/GATE

The short hold path ended at the output port ``m_axi_wlast``, which hold repair on the routed block skipped:

::

    hold_repair: round 3 ends at setup 0.149 ns, hold 0.057 ns
    hold_repair: left as it is: m_axi_wlast (port)

Hold repair now puts the buffer of an output port ahead of the port's own buffer, which stays at the pin (commit
76aa965). Rev A, rev B and the 133 MHz grade had no short port and are unchanged. The layout built again with it
(``build/lp-c``) is the one of run lp-03:

::

    hold_repair: round 2 ends at setup 0.149 ns, hold 0.080 ns
    hold_repair: 213 buffers added

What failed or was not checked
------------------------------

The first synthesis with the flow's constraints gave no usable gating, and the 0.2 ns tree could not close setup.
Leaving the ring node ungated raised the sign-off power by 0.9 mW (clock network 12.452 to 13.218 mW) and cut setup
from +0.438 to +0.149 ns, far more than its 41 gated bits can account for. The two layouts differ in placement and
tree as well, and neither change was traced to its cause. The tree trials were made by hand on the tree stage, and
only the chosen setting is in the flow. The sign-off runs of these layouts ran the power group alone, so no sign-off
timing, hold, electrical, DRC or LVS figure exists for them. The skew of ``clk`` at the slow corner is 0.137 ns above
rev A's, and no check of the project's own bounds it.
