Taps for the reset and scan enable, and two setup repairs
=========================================================

The place stage now begins by rebuilding the buffering of the nets whose loads are all asynchronous reset or
scan enable pins. The buffers and inverters that global placement gave such a net are removed, its loads are
parted into 300 um tiles, and each tile gets a tap, a ``sg13g2_buf_16`` (or an ``sg13g2_inv_16`` for loads that
sat behind an odd number of inverters), standing at the load nearest the middle of the tile's loads.
``repair_design`` then buffers the root to the taps and each tap to its loads. The core reset got 24 taps and
the scan enable 43. After ``repair_design`` the stage repairs setup on ideal clocks with ``repair_timing``,
legalizes, and does both once more.

=============================================== =========== =========== ===========
Figure                                          flow-03     one pass    two passes
=============================================== =========== =========== ===========
setup WNS after ``repair_design``               -0.984 ns   +0.017 ns   +0.017 ns
setup WNS after the first legalization          -1.171 ns   -0.266 ns   -0.266 ns
setup WNS at the end of the stage               -1.171 ns   -0.266 ns   +0.816 ns
setup TNS at the end of the stage               -143.1 ns   -0.266 ns   0
worst bound on a reset path                     +0.297 ns   +1.442 ns   +2.599 ns
hold WNS, fast corner, ideal clocks             +0.065 ns   +0.073 ns   +0.073 ns
lock check, select stage to decision            +3.135 ns   +3.531 ns   +3.585 ns
standard-cell area                              819,740 um2 817,052 um2 812,361 um2
=============================================== =========== =========== ===========

The first ``repair_timing`` reached +0.983 ns by its own count, but legalization then moved cells by up to
324 um, again mostly buffers that repair had put over the blocked channel, and setup fell to -0.266 ns, on the
path from ``u_tag_pipe/core_ready`` to ``u_regs/inject_tag_arm``. The second pass moved nothing in
legalization.

Worst paths at the end of the stage
-----------------------------------

======================================== ========= ==========================================================
Path                                     Slack     Start and end
======================================== ========= ==========================================================
into the macros, issue stage             +0.816    ``u_axi_slave/aw_length[3]`` to a data macro's ``A_MEN``
macro to array register                  +0.985    ``A_DOUT[33]`` to ``u_data_way0/array_q_data[33]``
array register onwards, transport        +0.989    ``u_tag_pipe/tag_array_q[2][3]`` through tag SEC-DED
lock check                               +3.585    ``u_tag_pipe/word[1][2]`` to ``u_tag_pipe/decision[46]``
s_axi input                              +0.855    ``s_axi_rready`` to ``u_axi_slave/r_data[0][3]``
stash input                              +0.999    ``stash_valid`` to ``u_stash_port/stash_ready``
ring to core crossing, 8.333 ns bound    +1.479    ``u_ring_node/request_address[0]`` to ``u_regs/answer_data``
======================================== ========= ==========================================================

The macros' own setup on ``A_ADDR``, ``A_DIN`` and ``A_MEN`` is negative in their slow view (-0.4 to -0.7 ns),
which gives these paths their margin. The clock plan feeds the macros about 0.5 ns ahead of the registers, and
that advance comes off exactly these paths.

Unchecked
---------

All slacks are on ideal clocks and placement estimates of the wires; hold is not repaired before the clock tree.
