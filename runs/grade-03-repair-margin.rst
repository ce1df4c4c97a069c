133 MHz grade: setup repair margin
==================================

Setup repair at placement, after the tree and on global routes aims at ``SETUP_MARGIN`` instead of zero slack. The
grade sets it to 0.15 ns (``G133_SETUP_MARGIN`` in ``grade/grade.mk``). Rev A and rev B keep none, and their flow
runs the same commands as before: rev A rebuilt from the changed scripts gave the same netlist, placement, final DEF
and final netlist, byte for byte.

1. Margin with a 0.25 ns advance
--------------------------------

The paths into the macros rose to +0.211 ns on the final layout, and the read path, which repair cannot mend, became
the worst at +0.067 ns, since the tree builder put the least advance of a data macro at 0.18 ns. The flow's final
report read setup +0.067 ns and hold +0.080 ns. This confirmed run grade-02: the read path must get its slack from
the advance.

2. Margin with a 0.5 ns advance
-------------------------------

This is the grade's layout. Placement repair with the margin lifted the paths into the macros to +0.627 ns on ideal
clocks. After the tree, repair stopped at -0.118 ns against the 0.15 ns aim, on estimated wires, and global routes
read -0.061 ns, so repair ran again there. On the extracted block:

::

    hold_repair: routed block at setup 0.203 ns, hold 0.035 ns
    hold_repair: round 1, 42 endpoints under 0.08 ns, 0 pins over a slew, capacitance or fanout limit
    hold_repair: round 2 ends at setup 0.203 ns, hold 0.080 ns
    hold_repair: 43 buffers added

===================== ============ ============ ===========================================================
class                 placed (ns)  final (ns)   worst path on the final layout
===================== ============ ============ ===========================================================
into the macros       +0.627       +0.203       ``u_request/last_write_set[2]`` to tag 0's ``A_ADDR[5]``
macro to array reg.   +0.152       +0.354       data way 1, half 0, ``A_DOUT[44]`` to its array register
transport, compare    +0.637       +0.490       ``u_tag_pipe/tag_array_q[1][7]`` to ``u_tag_pipe/hit[1]``
select, R register    +0.825       +0.368       ``u_request/issue_cycle`` to ``u_axi_slave/r_data[0][85]``
lock check            +1.604       +1.094       ``u_tag_pipe/hit[2]`` to ``u_tag_pipe/decision[9]``
input ports           +0.561       +0.737       ``m_axi_rdata[93]`` to ``u_axi_master/read_data[93]``
output ports          +0.284       +0.575       ``u_stash_port/stash_ready`` to its pin
clk to ring_clk       +3.028       +6.002       ``core_ready`` to its synchronizer
ring_clk to clk       +0.882       +1.209       ring request address to ``u_regs/answer_data[26]``
resets                +1.639       +3.553       ``rst_n`` to the core synchronizer
===================== ============ ============ ===========================================================

At placement the flow's constraints leave ``scan_en`` free, so the transport class there ends at a scan output. The
clock's insertion delay, mean at the registers, is 2.702 ns slow and 1.027 ns fast, 0.033 ns earlier than rev A's at
both corners (``make g133-clock``). The data macros are clocked 0.44 to 0.65 ns ahead of the registers at the slow
corner. Global routing had no overflow. The standard cells take 821,297 um2 without fill, 1.3% more than rev A's
810,756 um2. The 16 macros stand where rev A's do, with the same orientations, in the two final DEFs, and their clock
advance target is rev A's.

Figures before and after
------------------------

======================== ================== ================== ==================
figure                   grade-01 layout    0.25 ns, margin    0.5 ns, margin
======================== ================== ================== ==================
advance target (ns)      0.25               0.25               0.5
setup margin (ns)        none               0.15               0.15
flow WNS, final (ns)     +0.150             +0.067             +0.203
flow hold, final (ns)    +0.077             +0.080             +0.080
into the macros (ns)     +0.279             +0.211             +0.203
macro read (ns)          +0.150             +0.067             +0.354
======================== ================== ================== ==================

The sign-off command's figures for this layout are in the grade's rows of ``runs/signoff.csv`` and in the README.
