Integration notes
=================

``vltava_l2c`` is a hard block with its own power grid, clock trees and scan chains. It sits in a 4:1 strip between the
core cluster in the north and the memory controller in the south. This note lists what chip integration receives and
what the block expects from its neighbours.

Deliverables
------------

========================== =====================================================================================
view                       source
========================== =====================================================================================
GDS                        ``build/flow/6_final.gds``, made by ``make finish``, with density fill
DEF                        ``build/flow/6_final.def``
netlist                    ``build/flow/6_final.v``, without fill cells
SDC                        ``constraints/func.sdc`` and ``constraints/shift.sdc``
parasitics                 ``build/flow/6_final.spef``, nominal
base-layer fill            ``build/flow/6_base_fill.gds``, Activ and GatPoly fill alone, kept by a metal-only revision
pin order                  ``doc/pin_order.txt``, written by the floorplan stage; the sign-off run holds it equal to
                           the one just built
IR-drop feed points        ``signoff/feed_points.toml``, written by ``scripts/feed_points``
abstract                   ``build/flow/vltava_l2c.lef``, made by ``make views``
timing models              ``build/flow/vltava_l2c_slow.lib`` and ``vltava_l2c_fast.lib``, made by ``make views``
========================== =====================================================================================

Each timing model is written in a session with only its own corner loaded, from the functional constraints without
the neighbours' driving cell, and with the routed parasitics. The model leaves out the path exceptions that name
``-through`` or ``-to`` points, so it can be tighter than the block's own timing. The models have not been used at
the chip level yet.

Pins
----

Every signal pin is placed by the floorplan stage and listed, with edge, layer and position, in ``doc/pin_order.txt``.
The AXI4 slave pins sit at the centre of the north edge and the AXI4 master pins at the centre of the south edge, on
Metal2 and Metal4 in turn. The stash pins are on the west edge and the ring, scan and test pins on the east edge, on
Metal3. ``clk`` and ``rst_n`` enter at the north centre. The order within each edge follows the port list, so that the
core cluster and the memory controller can place their own pins opposite.

Every output is driven from a register through a buffer, and every input goes to a register, with no path from a pin to
another pin. The budgets that the neighbours must meet are those of the specification, counted from the mean clock
arrival at the block's registers: 3.3 ns on ``s_axi_``, 3.75 ns on ``m_axi_``, 4.5 ns on ``stash_``, and 20 ns on
``ring_``, with a driver no weaker than ``sg13g2_buf_4`` and loads up to 20 fF (50 fF on ``stash_``).

Clocks and resets
-----------------

``clk`` and ``ring_clk`` each drive a tree inside the block, so the chip delivers them at the pins without balancing
them to the block's sinks. The insertion delays of both trees are in the run records. ``rst_n`` and ``ring_rst_n`` are
synchronized inside the block. The neighbours on ``s_axi_`` and ``m_axi_`` must be reset with ``rst_n``, because a core
reset drops transfers in flight.

Power
-----

The block's supply pins are its TopMetal1 stripes, which run north to south over the whole block, VDD and VSS in turn at
a pitch of 37.8 um. TopMetal2 belongs to the chip. The block is signed off for static IR drop with feed points where the
chip's TopMetal2 straps cross its TopMetal1 stripes: straps running east to west every 180 um, VDD from 90 um and VSS
from 180 um above the block's south edge. The chip must provide straps at least that dense, with their drop counted
separately, since the drops of the two levels add. ``scripts/feed_points`` writes these points for the sign-off
configuration.

The block draws nothing on TopMetal2, so the kit's global TopMetal2 density minimum (TM2.c, 25%) is left to the chip's
straps and fill over the block; ``make gds-layers-check`` fails on any TopMetal2 shape in the block's GDS. Every other
layer is filled inside the block to the kit's density rules.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, at
up to 25 MHz with ``test_mode`` and ``scan_en`` high. In test mode both reset synchronizers pass their reset pins
through, so the tester holds both resets high during shift.
