Cell counts for each accepted line-buffer count
===============================================

The frozen RTL was synthesized with ``LINE_BUFFERS`` set to each accepted value, with the flow's synthesis script and
constraints, to record how the size follows it. Only the default of the parameter differed between the runs; the
flow's own synthesis gives the row for 6.

============== ================= ================================ ================= ========
LINE_BUFFERS   standard cells    without buffers, inverters, ties  cell area (um2)   SRAMs
============== ================= ================================ ================= ========
4              32,250            25,876                           560,774           16
5              34,208            28,322                           595,956           16
6 (built)      36,667            28,404                           623,725           16
7              38,222            30,202                           651,486           16
============== ================= ================================ ================= ========

The first synthesis of the full RTL, at 6, gave 37,496 standard cells (30,392 without buffers, inverters and ties).
Counted with buffers, 4 comes nearest the planned 30,000 cells; counted without them, 7 does. The block keeps the
planned 6, which allows five misses in flight, and the sign-off size check (at most 1.5 times the planned cells)
passes at 36,510 cells. The choice stays open with the customer: 4 would save about 4,400 cells and 63,000 um2 and
allow three misses in flight, and the frozen outline would then start at 50.4% utilization.
