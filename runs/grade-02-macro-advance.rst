133 MHz grade: macro clock advance
==================================

The 16 SRAMs hang on an upper level of ``clk``'s tree, aimed at ``MACRO_ADVANCE`` ahead of the registers' mean
arrival (``flow/cts.tcl``). The advance moves slack between the two macro classes of run grade-01: the read path from
each macro to its array register gains it, and the paths into the macros lose it. The read path cannot be repaired by
sizing or buffering, since it is the macro's own clock-to-output (6.76 ns with the late derate) into a register within
50 um, so it alone sets how much advance is needed. Three layouts were routed from the same placement, without a setup
margin, and the classes read on each final layout as in run grade-01.

============= ====================== ============= ============= ========== ======== =====================
advance (ns)  actual, slow (ns)      into macros   macro read    flow WNS   hold     sign-off WNS, hold
============= ====================== ============= ============= ========== ======== =====================
0.25          0.197 to 0.382         +0.279        +0.150        +0.150     +0.077   not run
0.35          0.225 to 0.504         -0.007        n/a           -0.007     +0.080   not run
0.50          0.317 to 0.653         +0.130        +0.365        +0.130     +0.080   +0.206, +0.080
============= ====================== ============= ============= ========== ======== =====================

The 0.35 ns layout missed by 7 ps on an issue-stage path into data way 0's half 0, from ``u_axi_slave/older[1][2]``
through the arbitration to the macro's address, about 20 levels of logic and 3.8 ns of cells. Between the three
layouts the class into the macros moved by about 0.3 ns for 0.25 ns of advance, more than the advance itself, so the
repair after the tree and the routing decide that class as much as the advance does. The read path followed the
advance closely: its slack was its placed slack (+0.153 ns) plus the actual advance of its macro, less about 0.2 ns
of derate and skew on the two clock branches.

The sign-off command's timing groups (slack, corners, electrical, clocks) passed on the 0.5 ns layout, with setup
+0.206 ns and hold +0.080 ns. They were not run on the other two.

Decision
--------

For 0.2 ns of slack on every read path, the data macros need an actual advance of at least about 0.25 ns at the slow
corner, and the tree builder places the macros' buffers within about -0.2 and +0.15 ns of the target. A target of
0.5 ns, the same as the 120 MHz block's, gives that. The paths into the macros are then closed by repair with a margin (run
grade-03), since they can be sized and buffered and the read path cannot.
