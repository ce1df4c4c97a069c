Placement of the current RTL
============================

The flow of flow-05, with the spare-cell step in place, on the RTL with content hash 94395906968f.

Synthesis
---------

========================================== ==============
Figure                                     Value
========================================== ==============
standard cells                             36,137
standard cells without buffers and ties    33,682
standard cells without buffers, inverters
and ties                                   28,162
registers                                  7,095
standard-cell area                         618,923 um2
synthesis estimate of setup slack          +0.03 ns
========================================== ==============

Placement
---------

============================================== ==================
Figure                                         Value
============================================== ==================
core                                           4,113.12 x 1,031.94 um
utilization after placement                    57.0%
global placement overflow                      0.0996
cells                                          46,896
cells without buffers, inverters and ties      28,692
standard-cell area                             818,358 um2
setup WNS after ``repair_design``              +0.441 ns
setup WNS, slow corner                         +0.823 ns
setup TNS, slow corner                         0
hold WNS, fast corner, ideal clocks            +0.086 ns
lock check, select stage to decision           +3.328 ns
worst bound on a reset path                    +1.173 ns
farthest array-output register                 46.8 um
============================================== ==================

The area includes the scan flops, 106 spare clusters (2.36%), port buffers, tie cells, the taps of the reset and
scan enable and all repair. Timing is on ideal clocks with 5% derates and 0.25 ns of setup uncertainty, and the
scan paths are timed with the flow constraints, whose test pins are free.

Worst paths
-----------

======================================== ========= ===========================================================
Path                                     Slack     Start and end
======================================== ========= ===========================================================
into the macros, issue stage             +0.823    ``u_axi_slave/aw_length[7]`` to ``u_data_way1/u_data_half1`` ``A_DIN[25]``
macro to array register                  +0.980    ``A_DOUT[56]`` to ``u_data_way1/array_q_data[120]``
array register onwards, transport        +1.000    ``u_tag_pipe/tag_array_q[0][7]`` to ``u_tag_pipe/hit[0]``
s_axi input                              +1.292    ``s_axi_rready`` to ``u_axi_slave/r_data[0][4]``
ring to core crossing, 8.333 ns bound    +1.504    ``u_ring_node/request_address[0]`` to ``u_regs/answer_data[4]``
lock check                               +3.328    ``u_tag_pipe/hit[2]`` to ``u_tag_pipe/decision[14]``
======================================== ========= ===========================================================

The worst path writes a write hit's data into a macro in the cycle of its decision: about 4.5 ns of burst
decode and arbitration from the AW register, a select that fans out to all 128 data bits, and 3 ns of buffered
wire across the strip to the far macros of way 1. The macros' negative setup on ``A_DIN`` (-0.39 to -0.66 ns in
the slow view) gives this path its margin, and the plan's macro clock, about 0.5 ns ahead of the registers,
takes most of it back. The select-stage paths and the array stage keep about 1 ns.
