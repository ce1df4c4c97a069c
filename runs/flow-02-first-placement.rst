First placement
===============

The first run through placement took the netlist of the synthesis run through the floorplan, scan replacement,
the power grid, timing-driven global placement, chain stitching, port buffers, ``repair_design`` and detailed
placement, with no step of its own for the array-output registers or the reset and scan enable nets.

=============================================== ===========
Figure                                          Value
=============================================== ===========
setup WNS after ``repair_design``               +0.152 ns
setup WNS after legalization                    -0.714 ns
setup TNS after legalization                    -3.909 ns
hold WNS, fast corner, ideal clocks             +0.119 ns
global placement overflow                       0.0999
array-output registers over 60 um from the pin  406 of 688
farthest array-output register                  1,298.6 um
standard-cell area                              818,819 um2
=============================================== ===========

Cause
-----

Timing-driven placement pulled each array-output register towards the logic that its output feeds in the
centre, although the SRAMs' slow clock-to-output (6.4 to 6.7 ns) leaves under 1 ns for the wire from the macro
pin. Legalization cost 0.87 ns of setup: it moved cells by up to 330 um, mostly buffers that repair had put over
the blocked parts of the channel. The worst path after legalization ran from ``u_tag_pipe/decision[86]`` to
``u_data_way1/u_check/u_macro/A_DIN[0]``.

Fix
---

The array-output registers are held at their macro pins during global placement (flow-03), and the place stage
repairs setup twice around legalization (flow-05).
