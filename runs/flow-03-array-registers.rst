Array-output registers held at their pins
=========================================

Before global placement each array-output register (``*array_q*``) is put in the first row in front of the
macro pin that drives it and held there; detailed placement then legalizes it. The rest of the flow was that
of flow-02.

=============================================== =========== ===========
Figure                                          flow-02     flow-03
=============================================== =========== ===========
array-output registers over 60 um from the pin  406         0
farthest array-output register                  1,298.6 um  38.5 um
setup WNS                                       -0.714 ns   -1.171 ns
setup TNS                                       -3.909 ns   -143.141 ns
hold WNS, fast corner, ideal clocks             +0.119 ns   +0.065 ns
worst bound on a reset path                     +1.202 ns   +0.297 ns
=============================================== =========== ===========

The worst reset path started at ``test_mode`` in flow-02 and at ``rst_n`` here.

Cause of the new misses
-----------------------

The worst path now ran from ``scan_en`` to the scan enable of ``u_data_way0/array_q_data[48]``. Timing-driven
placement had buffered the scan enable, which reaches all 7,092 flops along the strip, as a chain: 45 buffers
and inverters from the pin to that flop, most of them driving one or two loads besides the next stage.

::

    scan_en (in)                                                     3.31
    .../rebuffer9835/X (sg13g2_buf_8)                                3.43
    ...
    .../rebuffer11053/X (sg13g2_buf_2)                               8.60
    .../fanout20189/X (sg13g2_buf_2)                                 8.84
    u_data_way0/array_q_data[48]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)      8.85

The core reset after its synchronizer was buffered the same way.

Fix
---

The reset and scan enable nets get taps of their own (flow-04 and flow-05).
