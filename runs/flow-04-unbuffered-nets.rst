Reset and scan enable left unbuffered in global placement (failed)
==================================================================

To keep timing-driven placement from chaining them, the core reset and the scan enable were marked
``dont_touch`` for global placement, to be buffered as taps in the place stage. The run had no timing repair.

=============================================== =========== ===========
Figure                                          flow-03     flow-04
=============================================== =========== ===========
worst slack seen by global placement            -0.42 ns    -167.6 ns
setup WNS after ``repair_design``               -0.984 ns   -3.911 ns
setup TNS after ``repair_design``               -93.1 ns    -1,009.7 ns
setup WNS after legalization                    -1.171 ns   -5.108 ns
=============================================== =========== ===========

::

    [INFO GPL-0106] Timing-driven: worst slack -1.675603e-07

Cause
-----

With thousands of loads on an unbuffered net the placer's timing saw slews of tens of nanoseconds, and its net
weights followed those paths instead of the real ones. The data paths were then placed with little regard to
timing: the worst, from ``u_line_buffers/stash_head_line[4]`` to a data macro's ``A_DIN``, lost 5 ns.

Fix
---

Global placement buffers the two nets as it likes, and the place stage removes that buffering and rebuilds it
as taps (flow-05).
