133 MHz grade: path classes at 7.5 ns
=====================================

The grade's RTL is rev B's: the three patches of eco/ on a copy of rtl/, and no patch of the grade's own. It was
synthesized and placed by the 120 MHz block's flow with the grade's constraints (``constraints/flow_133.sdc``, 7.5 ns
on ``clk``, the same port budgets in nanoseconds), without a setup margin, and then taken through the tree with a
macro advance of 0.25 ns to the routed and extracted layout. ``flow/path_classes.tcl`` gives the worst setup path of
each class at the slow corner. At placement the clocks are ideal and the wires estimated, and timing repair has run.
On the final layout the clocks are propagated and the parasitics are the slow corner's with maximum RC.

===================== ============ ============ ===========================================================
class                 placed (ns)  final (ns)   worst path on the final layout
===================== ============ ============ ===========================================================
into the macros       +0.355       +0.279       ``u_axi_slave/older[3][3]`` to tag 0's ``A_MEN``
macro to array reg.   +0.153       +0.150       data way 2, half 0, ``A_DOUT[3]`` to its array register
transport, compare    +0.775       +0.539       ``u_tag_pipe/tag_array_q[2][17]`` to ``u_tag_pipe/hit[2]``
select, R register    +0.846       +0.853       ``s_axi_rready`` to ``u_axi_slave/r_data[2][24]``
lock check            +1.624       +1.317       ``u_tag_pipe/hit[2]`` to ``u_tag_pipe/decision[22]``
input ports           +0.594       +0.595       ``m_axi_rdata[88]`` to ``u_axi_master/read_data[88]``
output ports          +0.432       +0.550       ``u_axi_master/m_axi_wdata[68]`` to its pin
clk to ring_clk       +2.868       +5.365       ``core_ready`` to its synchronizer
ring_clk to clk       +0.854       +1.283       ring request address to ``u_regs/answer_data[26]``
resets                +0.575       +2.752       ``rst_n`` to the core synchronizer
===================== ============ ============ ===========================================================

Every class met 7.5 ns, and the flow's final report read setup +0.150 ns and hold +0.077 ns. The clock's insertion
delay, mean at the registers, was 2.715 ns slow and 1.033 ns fast, within 0.03 ns of rev A's.

Paths into the macros
---------------------

The review of the grade expected the paths into the macros at about 0 ns before the clock advance, from flow-09's
write data path (+0.82 ns at 8.333 ns). On the current RTL and floorplan they are at +0.355 ns on ideal clocks after
placement repair. Their worst paths now start at the issue stage's order and burst registers in the AXI slave
(``older``, ``aw_length``) and end at the tag and data macros' enables and addresses, through about 20 levels of
arbitration and address selection. The write data itself has more slack: ``A_DIN`` was at +0.477 ns on the final
layout, against +0.279 ns on ``A_MEN``. The fix that the review named, write data and burst decode registered beside
each way, would therefore not reach the worst paths, and no path of the class failed, so the grade carries no
structural patch for them. Their slack is set against the read path by the macro advance (run grade-02) and by the
repair margin (run grade-03).

Read select and R register
--------------------------

Rev A's worst path at sign-off, from the tag compare through the read select into ``u_read_select/beat_q``, would be
at -0.475 ns on rev A's layout at 7.5 ns. On a layout made for 7.5 ns, the select class was at +0.846 ns placed and
+0.853 ns final, because repair at 7.5 ns sizes and buffers that path from the start. The sixth cycle of hit latency,
which a timing-only patch may spend there, is therefore left unspent, and the hit latency stays at 5 cycles.

Unchecked in this run
---------------------

No sign-off command run was made on this layout. The hold and electrical figures are the flow's own.
