Synthesis of the full RTL
=========================

The first synthesis of the complete RTL (content hash 99344867f12e over ``rtl/*.sv``) used
``tools/synthesis.tcl`` with the flow constraints ``constraints/flow.sdc`` at the slow corner.

Figures
-------

========================================== ==============
Figure                                     Value
========================================== ==============
cells, all                                 37,512
SRAM macros                                16
standard cells                             37,496
standard cells without buffers and ties    34,423
standard cells without buffers, inverters
and ties                                   30,392
registers                                  7,092
standard-cell area                         634,465 um2
macro area                                 1,580,010 um2
synthesis estimate of setup slack          +0.002 ns
========================================== ==============

The estimate counts wires, a clock tree and port buffers; the synthesis report, with ideal clocks and wires by
fan-out, gave -0.879 ns. The latest path of the estimate runs from ``u_request/issue_cycle`` to
``u_data_way3/u_check/u_macro/A_DIN[8]``, the write of a check word into a macro across the strip.

Outline
-------

From these areas the floorplan derived a core of 4,127.52 x 1,031.94 um (die 4,135.20 x 1,039.50 um), a strip
of 4.0 to 1 at 52% utilization, and a central region 749.3 um wide. The row gaps for the AXI pins are 495 um wide.

Unchecked
---------

Equivalence of this netlist to the RTL was not run here.
