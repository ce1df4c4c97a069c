Integration notes
=================

``vltava_l2c`` is a hard block with its own power grid, clock trees and scan chains. It sits in a 4:1 strip, 4,066.08 x
1,024.38 um, between the core cluster in the north and the memory controller in the south, with the network DMA's stash
port on the west edge and the register ring on the east edge. Seven levels are delivered. Rev A, ``vltava_l2c``, ships
to the first customers, rev B, ``vltava_l2c_revb``, is its metal-only respin, and rev C, ``vltava_l2c_revc``, is the
metal-only respin of rev B. All three have the same outline, pins, cells, placement and clock tree. The other four
levels carry revision 3, rev B's function with a revision number of its own, each in a layout of its own. The 133 MHz
grade, ``vltava_l2c_133``, runs at 7.5 ns, and the low-power grade, ``vltava_l2c_lp``, at 120 MHz with inferred clock
gates, both with rev A's outline, pins and supply pins. Rev A, rev B, rev C and these two grades fit the same place in
the chip. The compact derivative, ``vltava_l2c_compact``, runs at 120 MHz for a second chip, in an outline 58 rows
lower with rev A's width and pin order. The 64 KiB derivative, ``vltava_l2c_64k``, runs at 120 MHz with four ways of
512 sets for a chip whose cores need twice the cache, in an outline 77 rows taller with rev A's width and pin order.
This note lists what chip integration receives and what the block expects from the chip and its neighbours. No level
of release 1.9 carries an erratum. The errata of earlier hand-offs, and the workarounds that their software keeps, are
given in :doc:`interface` (Errata).

Views
-----

``make handoff`` writes the views of every level, each from its final routed database, into a folder of its own:
``build/handoff/vltava_l2c/`` from rev A's database in ``build/flow/``, ``build/handoff/vltava_l2c_revb/`` from rev
B's in ``build/revb/``, ``build/handoff/vltava_l2c_revc/`` from rev C's in ``build/revc/``,
``build/handoff/vltava_l2c_133/`` from the 133 MHz grade's in ``build/g133/`` and
``build/handoff/vltava_l2c_lp/`` from the low-power grade's in ``build/lp/``, ``build/handoff/vltava_l2c_compact/``
from the compact derivative's in ``build/compact/`` and ``build/handoff/vltava_l2c_64k/`` from the 64 KiB derivative's
in ``build/64k/``. ``make handoff-vltava_l2c`` and the like write one level.
``HANDOFF_INPUT_<revision>`` and ``HANDOFF_STEM_<revision>`` name another database folder and file name, and
``HANDOFF_DIR`` another output folder. In the table, ``<r>`` stands for the revision's name.

======================== ===================================================================================
file                     content
======================== ===================================================================================
``<r>.gds``              layout, merged with the cells' and SRAMs' layouts, with density fill
``<r>.lef``              abstract: pins, TopMetal1 supply pins, Metal1 to TopMetal1 blocked over the whole die
``<r>_slow.lib``         timing model at 1.08 V, 125 C, maximum RC, functional mode
``<r>_fast.lib``         timing model at 1.32 V, -40 C (SRAMs -55 C), minimum RC, functional mode
``<r>.v``                netlist without fill cells, module ``vltava_l2c``
``<r>_slow.spef``        parasitics at maximum RC, the nominal extraction's capacitance times 1.12
``<r>_fast.spef``        parasitics at minimum RC, the nominal extraction's capacitance times 0.88
``<r>_func.sdc``         constraints of the functional mode, as timed on the routed block
``<r>_shift.sdc``        constraints of scan shift, as timed on the routed block
``pins/<edge>.txt``      signal pins of the north, south, west and east edges, in order along each edge
``manifest.txt``         commit, source database and the sha256 of every file above
======================== ===================================================================================

The LEF macro and the Liberty cell are ``vltava_l2c`` in every level, and the Liberty libraries are named
``<r>_slow`` and ``<r>_fast``. Each timing model is written in a session with only its own corner loaded, because with
both corners loaded the fast model would take the slow clock-to-output and hide hold misses at the chip level. The
models are made from the functional SDC without the neighbours' driving cell, since the chip's own drivers time the
inputs, and from the corner's parasitics. The netlist and parasitics are those that the flow's final stage writes, and
sign-off reads the same corners. The parasitics come from the router's extraction with the kit's rules. On rev A's
layout before hold repair they timed the block within 20 ps of setup and 1 ps of hold of the sign-off's own extraction
(run views-01).

The SDC files are written from ``constraints/func.sdc`` and ``constraints/shift.sdc`` on the routed block and read
without the sign-off command's sdc.tcl, which those source. Their port delays are given against the clock pin of one
register (``-reference_pin``), chosen as the one nearest the mean clock arrival at both corners, and the neighbours'
driver is given by cell name, so that each file reads at either corner alone. Timed each corner alone on rev A's
final layout, they give the committed constraints' worst setup and hold slack to the picosecond in both modes (``make
handoff-compare``, run signoff-11-release-1.9). The reasons for every exception are in the committed files.

Exceptions in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the 27 signal ports compared, from every interface, the models read within 6 ps of the block's own timing at both
corners and never looser, on rev A's final layout of the release run on commit dc73669 (``make handoff-compare``, run
signoff-11-release-1.9). The widest gap is the setup slack of ``scan_out[0]`` at the slow corner. A timing model
states only checks and arcs at its pins, so some of the block's exceptions stand in it differently or not at all.

======================== ================================================================================
exception                in the models
======================== ================================================================================
crossings                not needed: the bounds between ``clk`` and ``ring_clk`` (8.333 ns,
                         ``-ignore_clock_latency``) and their false hold paths lie inside the block, and no
                         port path crosses between the clocks
reset bounds             stated as a recovery arc against the pin's clock, which counts the clock's latency
                         at the synchronizer (2.18 ns at the slow corner on ``rst_n`` on the final layout),
                         where the block's bound of 8.333 ns on ``rst_n`` and ``ring_rst_n`` leaves it out;
                         see Resets
reset hold               carried: the false hold paths from ``rst_n`` and ``ring_rst_n`` give no removal arc
test mode                left out: ``test_mode`` and ``scan_en`` are held by case analysis in both modes, so
                         the bound and false hold path from ``test_mode`` meet no arc
======================== ================================================================================

The chip must therefore declare ``clk`` and ``ring_clk`` asynchronous to each other at the block's pins, hold
``test_mode`` and ``scan_en`` at 0 in functional operation, and bound its own reset nets as described under Resets.
No model is made for the shift mode. The functional models hold the arcs of every scan port but ``scan_en``.

Pins
----

Every signal pin lies on the die edge that faces its neighbour, on the tracks, at an even pitch. Each edge's pins are
listed in order along the edge, with direction, layer, centre and size, in ``doc/pins/north.txt``, ``south.txt``,
``west.txt`` and ``east.txt``. ``make pin-edges`` writes these files with ``scripts/pin_edges`` from rev A's routed DEF,
which places each pin by the edge its shape touches, and ``make handoff`` writes the same files into each revision's
folder. The sign-off of rev B and of the 133 MHz grade holds their pins and their order to rev A's (``[frozen]`` pins
and pin order). ``doc/pin_order.txt`` is the floorplan stage's own list of the same pins, which the sign-off run holds
equal to the one just built.

====== ====================== =================================== ===== ================== =========================
edge   neighbour              ports                               pins  layers             span (um), pitch (um)
====== ====================== =================================== ===== ================== =========================
north  core cluster           ``s_axi_``, ``clk``, ``rst_n``      396   Metal2 and Metal4  x 1,938.24 to 2,127.84, 0.48
south  memory controller      ``m_axi_``                          394   Metal2 and Metal4  x 1,938.72 to 2,127.36, 0.48
west   network DMA            ``stash_``                          158   Metal3             y 380.52 to 644.28, 1.68
east   register ring, tester  ``ring_``, ``scan_``, ``test_mode`` 118   Metal3             y 414.12 to 610.68, 1.68
====== ====================== =================================== ===== ================== =========================

On the north and south edges the pins run from west to east in the order of the AXI channels (AW, W, B, then AR and R),
with ``clk`` and ``rst_n`` between B and AR at the centre of the north edge, and Metal2 and Metal4 take the pins by
turns. The west edge holds, from south to north, the stash data, the address, and the lock, ready and valid pins. The
east edge holds, from south to north, the scan and test pins, the ring's outputs and inputs, ``ring_rst_n`` and
``ring_clk``.

Every output is driven from a register through a buffer, and every input goes to a register, with no path from one pin
to another. The budgets that the neighbours must meet are those of the specification, counted from the mean clock
arrival at the block's registers: 3.3 ns on ``s_axi_``, 3.75 ns on ``m_axi_``, 4.5 ns on ``stash_`` and 20 ns on
``ring_``, with a driver no weaker than ``sg13g2_buf_4`` and loads up to 20 fF (50 fF on ``stash_``).

Clocks
------

``clk`` and ``ring_clk`` each drive a tree inside the block, so the chip delivers them at the pins without balancing
them to the block's sinks. The insertion delays below are measured by ``flow/clock_report.tcl`` from each pin to the
registers' clock pins, late at the slow corner and early at the fast one, with derates, on rev A's final layout (run
errata-01-mends-in-rtl). Rev B and rev C keep the same tree.

============ ================= ================ ================== ================ =================
clock        sinks             slow, mean (ns)  slow, range (ns)   slow, skew (ns)  fast, mean; skew
============ ================= ================ ================== ================ =================
``clk``      6,601 registers   2.592            2.381 to 2.849     0.468            0.988; 0.180
``clk``      8 clock gates     1.067            1.014 to 1.137     0.123            0.414; 0.051
``ring_clk`` 133 registers     0.466            0.462 to 0.473     0.011            0.181; 0.005
============ ================= ================ ================== ================ =================

The 16 SRAMs are clocked from an earlier level of the tree, 0.315 to 0.650 ns (mean 0.473) ahead of the mean arrival at
the registers at the slow corner and 0.126 to 0.239 ns at the fast one. Because the port budgets count from the mean
arrival at the registers, a neighbour whose registers are clocked at the same time as the block's sees them as written.
The chip's tree must therefore deliver ``clk`` to the block's pin about 2.59 ns (slow) and 0.99 ns (fast) ahead of the
neighbours' register clocks, or take the difference out of the budgets.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through a two-flop synchronizer inside the
block, so the chip may drive them from an asynchronous source. The block bounds each pin to its synchronizer by one
core period without clock latency, 8.333 ns at 120 MHz and 7.5 ns in the 133 MHz grade. ``make reset-paths`` (``make
g133-reset-paths``, ``make lp-reset-paths``, ``make compact-reset-paths`` and ``make 64k-reset-paths`` for the other
levels) reports the delay
from each pin to the reset pins of its synchronizer on a final layout, with the sign-off's extraction and the
functional mode. The table gives the worse of the two flops.

============================= ================ ========== ============== ========== ==============
level                         reset            slow (ns)  recovery (ns)  fast (ns)  recovery (ns)
============================= ================ ========== ============== ========== ==============
rev A, B and C                ``rst_n``        1.415      0.196          0.592      0.076
rev A, B and C                ``ring_rst_n``   0.121      0.201          0.051      0.077
133 MHz grade, revision 3     ``rst_n``        1.492      0.212          0.617      0.080
133 MHz grade, revision 3     ``ring_rst_n``   0.121      0.201          0.051      0.077
low-power grade, revision 3   ``rst_n``        1.639      0.205          0.685      0.078
low-power grade, revision 3   ``ring_rst_n``   0.182      0.232          0.074      0.086
compact, revision 3           ``rst_n``        2.624      0.196          1.169      0.076
compact, revision 3           ``ring_rst_n``   0.124      0.207          0.052      0.079
64 KiB, revision 3            ``rst_n``        2.070      0.210          0.834      0.080
64 KiB, revision 3            ``ring_rst_n``   0.153      0.230          0.066      0.086
============================= ================ ========== ============== ========== ==============

The figures of rev A, rev B and rev C are from their final layouts of run errata-01-mends-in-rtl (``make reset-paths``,
with ``FLOW_DIR`` set to ``build/revb`` and ``build/revc`` for rev B and rev C). The other levels' are from the final
layouts of the release run on commit c4cf04f (run signoff-09-release-1.7), the low-power grade's from that of commit
fe0275e (run signoff-10-release-1.8, ``make lp-reset-paths``). Rev B's came out equal to rev A's, since its changes join
spare flops to the core reset's tree after its synchronizer and leave the nets from the pins to the synchronizers as
they are. Rev C's came out equal to rev B's, since its one change joins a spare multiplexer to the register read data
and touches no reset net. ``rst_n`` crosses the strip from the north centre to the core synchronizer through a chain of
buffers. The timing models state each reset as a recovery arc against its clock pin, which counts the clock's latency at
the synchronizer, so on rev A's final layout of the release run on commit dc73669 they give 2.18 ns (``rst_n``) and
0.35 ns (``ring_rst_n``) more slack at the slow corner, and 0.92 and 0.16 ns at the fast corner, than the block's bound
(``make handoff-compare``, run signoff-11-release-1.9). A chip that releases the reset on ``clk`` can use the arc as it
stands. A chip that treats the reset as asynchronous bounds its own reset net and adds the delays above. Neither reset
has a removal check.

The neighbours on ``s_axi_`` and ``m_axi_`` must be reset with ``rst_n``, because a core reset drops the transfers in
flight. A reset of ``ring_clk``'s domain alone returns the ring node to idle and leaves the core side running. A
request that reaches the block during a ring reset is never performed.
In test mode both synchronizers pass their reset pins through, so the tester holds both resets high during shift.

Power
-----

The block's supply pins are its TopMetal1 stripes, which run north to south over the whole block, VDD and VSS in turn at
a pitch of 37.8 um, 54 of each. TopMetal2 belongs to the chip, and the block draws nothing on it. The block is signed
off for static IR drop with feed points where the chip's TopMetal2 straps cross its TopMetal1 stripes: straps running
east to west every 180 um, VDD at 90, 270, 450, 630, 810 and 990 um and VSS at 180, 360, 540, 720 and 900 um above the
block's south edge, which gives 324 VDD and 270 VSS points. ``scripts/feed_points`` writes these points from the routed
DEF into ``signoff/feed_points.toml``. The chip must provide straps at least that dense over the block.

The drops of the chip and of the block add. The specification allows 3% of each rail, of which the block claims 0.5%
and leaves 2.5% for the chip's drop from its supplies to the feed points. The sign-off holds every level of the block
to its 0.5% on each rail. The sign-off command's run on rev A's final layout measured 0.176% (2.11 mV) on the worse
rail, VDD (run signoff-11-release-1.9). Rev B and rev C are signed off with the same feed points.

Fill and density
----------------

The kit's density rules are not run at block level. Its global TopMetal2 minimum (TM2.c, 25%) can only be met by the
chip, which owns TopMetal2 over the block: the block draws nothing on it, and ``make gds-layers-check`` fails on any
TopMetal2 shape in the block's GDS. The block's own checks leave density to the chip's deck, which sees the block
together with the chip's straps and fill over it.

The block is filled from Activ to TopMetal1 by ``flow/gds_fill.py``, which prints each layer's density over the die
after fill. The layers below Metal1 are filled once, in rev A, and rev B takes that fill as it is. The fill step of rev
A's final layout (run errata-01-mends-in-rtl) gave, as a share of the die:

=========== ============= =========== ============= =========== =============
layer       density       layer       density       layer       density
=========== ============= =========== ============= =========== =============
Activ       41.8%         Metal1      46.4%         Metal4      44.5%
GatPoly     20.6%         Metal2      43.5%         Metal5      39.8%
TopMetal2   0% (chip's)   Metal3      41.8%         TopMetal1   43.6%
=========== ============= =========== ============= =========== =============

The fill steps of rev B and rev C gave the same figures on every layer.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``, at
up to 25 MHz with ``test_mode`` and ``scan_en`` high. :doc:`dft` describes how they are built.

Rev B
-----

Rev B is a metal-only respin of rev A's routed database. Its changes are made of spare cells and wired on Metal1 and
above, and it is signed off under its own configuration, ``vltava_l2c_revb``, with rev A's limits and a ``[frozen]``
table that holds the placement, the base layers with their fill, the clock tree, the ports, the pins and their order
and the outline to rev A's.

=================================== ================================ ================================================
item                                rev A                            rev B
=================================== ================================ ================================================
lock limit                          a locking stash fails when no    a set keeps one unlocked way: a locking stash
                                    way of its set is unlocked       fails once the three ways other than its target
                                                                     are locked, unless it hits a locked way, and its
                                                                     line still goes to the target way, unlocked
``OVERFLOW[8]``, stash fell back    reads 0                          sticky, set by any write-through stash, read and
                                                                     cleared over the ring
``INFO[15:12]``, revision           0                                1
pins, cells, placement, clock tree  rev A's                          the same
layers below Metal1, fill included  rev A's                          the same
Metal1 and above, with their vias   rev A's                          changed where the spare cells are joined
=================================== ================================ ================================================

For the chip, the two revisions differ only inside the block. In the hand-off of the final layouts (run
signoff-11-release-1.9) the pin files and the LEF of rev B came out byte for byte those of rev A, antenna figures
included. A chip that takes rev B replaces the GDS, LEF, netlist, parasitics, constraints and timing models with those
in ``build/handoff/vltava_l2c_revb/`` and keeps the rest.

Rev C
-----

Rev C is a metal-only respin of rev B's routed database, made as rev B was: its one change, the revision field, is
made of a spare cell and wired on Metal1 and above, and it is signed off under its own configuration,
``vltava_l2c_revc``, with rev A's limits and a ``[frozen]`` table that holds the placement, the base layers with their
fill, the clock tree, the ports, the pins and their order and the outline to rev B's, and so to rev A's. It drops in for
either: the chip changes no wire.

=================================== ================================ ================================================
item                                rev B                            rev C
=================================== ================================ ================================================
function                            rev B's                          the same
``INFO[15:12]``, revision           1                                2
pins, cells, placement, clock tree  rev A's                          the same
layers below Metal1, fill included  rev A's                          the same (``make revc-compare`` against rev A
                                                                     and rev B)
Metal1 and above, with their vias   rev B's                          changed where the spare cell is joined
=================================== ================================ ================================================

In the hand-off of the final layouts (run signoff-11-release-1.9) the pin files and the LEF of rev C came out byte for
byte those of rev B, and so of rev A. A chip that takes rev C replaces the GDS, LEF, netlist, parasitics,
constraints and timing models with those in ``build/handoff/vltava_l2c_revc/`` and keeps the rest.

Revision 3
----------

The 133 MHz grade, the low-power grade, the compact derivative and the 64 KiB derivative carry revision 3, rev B's
function with revision 3 in ``INFO`` [15:12]. Up to release 1.5 they carried rev B's function at revision 1. Each level
is synthesized and laid out again through its own flow, with the name, outline, signal pins, pin order, supply pins,
feed points, clock plan, constraints and port budgets of its release. The two grades therefore drop in for rev A, rev B
and rev C, and every level drops in for its own release, so the chip changes no wire, and the timing models keep the
same pins and interfaces, with the figures of the new layout. ``make handoff`` writes their views as before. The
figures in the sections of these levels below are those of their revision 3 layouts (run stash-02). Rev A's figures
beside them are those of its layout of run errata-01-mends-in-rtl, with power and IR drop from the sign-off run of
release 1.9 (run signoff-11-release-1.9).

133 MHz grade
-------------

The 133 MHz grade, ``vltava_l2c_133``, carries revision 3 at a ``clk`` period of 7.5 ns and takes the same place on the
chip. It is a new layout from revision 3's RTL, not a respin: its cells, placement and clock tree are its own, while
its outline, signal pins, pin order, supply pins and feed points are rev A's. ``make handoff-vltava_l2c_133`` writes
its views into ``build/handoff/vltava_l2c_133/``, the same files as for the other levels, with its constraints written
from ``constraints/func_133.sdc`` and ``constraints/shift_133.sdc``. In the hand-off of its final layout at revision 1
(run grade-03) its pin files came out byte for byte those of rev A, and its LEF, with the macro's name set aside,
differed from rev A's only in the antenna figures of the pins.

=================================== ================================ ================================================
item                                120 MHz block                    133 MHz grade
=================================== ================================ ================================================
``clk`` in ``func``                 8.333 ns                         7.5 ns
crossing and reset bounds           8.333 ns                         7.5 ns
port budgets at the pins            3.3, 3.75, 4.5 and 20 ns         the same
``clk`` insertion, mean, slow       2.592 ns (2.381 to 2.849)        2.444 ns (2.209 to 2.723)
``clk`` insertion, mean, fast       0.988 ns                         0.963 ns
SRAM clock advance, slow            0.315 to 0.650 ns                0.337 to 0.598 ns
power, sustained workload           91.87 mW                         98.19 mW
static IR drop, worse rail          0.176% (2.11 mV)                 0.157% (1.88 mV)
function                            rev A, rev B or rev C            revision 3
=================================== ================================ ================================================

The grade's tree puts the mean arrival at the registers 0.148 ns earlier than rev A's at the slow corner and 0.025 ns at
the fast, within the 0.15 ns that lets the chip's tree serve either grade, so the chip delivers ``clk`` to the pin as
for the 120 MHz block and the neighbours keep their budgets. Four buffers that the flow adds at the tree's root aim it
at rev A's tree of run stash-02. Rev A's tree of run errata-01-mends-in-rtl arrives 0.055 ns later at the registers, so
the slow corner stays within the 0.15 ns by only 2 ps. The power is that of the sign-off command's run on the workload
at 7.5 ns, the typical corner (1.2 V, 25 C), and rises with the clock; the drop stays within the block's 0.5% share. The
timing models are written as for rev A, each corner in a session of its own, and are not interchangeable with the
120 MHz block's: a chip that runs ``clk`` at 7.5 ns must time the block with the grade's models.

Low-power grade
---------------

The low-power grade, ``vltava_l2c_lp``, carries revision 3 at 120 MHz with less power, and takes the same place on the
chip. Like the 133 MHz grade it is a new layout from revision 3's RTL, with rev A's outline, signal pins, pin order,
supply pins and feed points, and rev A's constraints. ``make handoff-vltava_l2c_lp`` writes its views into
``build/handoff/vltava_l2c_lp/`` from its database in ``build/lp/``, the same files as for the other levels.

=================================== ================================ ================================================
item                                120 MHz block                    low-power grade
=================================== ================================ ================================================
``clk`` in ``func``                 8.333 ns                         the same
port budgets at the pins            3.3, 3.75, 4.5 and 20 ns         the same
clock gates                         8, in the line buffers           324: the same 8 and 316 inferred by synthesis
``clk`` insertion, mean, slow       2.592 ns (2.381 to 2.849)        2.501 ns (2.308 to 2.743)
``clk`` insertion, mean, fast       0.988 ns                         0.948 ns
``clk`` skew at the registers       0.468 ns slow, 0.180 ns fast     0.435 ns slow, 0.158 ns fast
SRAM clock advance, slow            0.315 to 0.650 ns                0.323 to 0.748 ns
power, sustained workload           91.87 mW (rev A)                 80.51 mW
static IR drop, worse rail          0.176% (2.11 mV)                 0.124% (1.48 mV)
function                            rev A, rev B or rev C            revision 3
=================================== ================================ ================================================

The grade's figures are from revision 3's final layout with the stash port left ungated, flow and sign-off alike, in the
release run of commit fe0275e (run signoff-10-release-1.8). Its mean insertion delay at the registers is 0.091 ns
earlier than rev A's of run errata-01-mends-in-rtl at the slow corner and 0.040 ns at the fast one, inside the 0.15 ns
that lets the chip's tree serve every level. The gated and ungated registers' means lie 0.017 ns apart (2.509 and
2.492 ns slow), and the spread over all registers is a little narrower than rev A's at both corners. Nothing of the
gates is seen at the pins: every gate opens in shift with ``scan_en``, and the scan chains, their order and ``scan_in``
and ``scan_out`` are as in the other levels. The power is the sign-off command's on the workload at the typical corner
(1.2 V, 25 C). The grade's timing models are written as for rev A, and a chip that uses the grade must time the block
with them.

Compact derivative
------------------

The compact derivative, ``vltava_l2c_compact``, is made for a second chip, whose floorplan gives the cache 211 rows of
height. Its core cluster and memory controller keep their places in x and move closer in y. The derivative carries
revision 3 at 120 MHz with rev A's constraints, port budgets and corners, and is a new layout from revision 3's RTL.
``make handoff-vltava_l2c_compact`` writes its views into ``build/handoff/vltava_l2c_compact/`` from its database in
``build/compact/``, the same files as for the other levels.

=================================== ================================ ================================================
item                                120 MHz block                    compact derivative
=================================== ================================ ================================================
die                                 4,066.08 x 1,024.38 um           4,066.08 x 805.14 um, 21.4% less
core                                8,455 sites by 269 rows          8,455 sites by 211 rows, 4,058.40 x 797.58 um
north edge                          y = 1,024.38 um                  y = 805.14 um
north and south pins                x 1,938.24 to 2,127.84 um        the same x, layers and order
west pins (158), Metal3, 1.68 um    y 380.52 to 644.28 um            the same order and layers, y 270.90 to 534.66 um
east pins (118), Metal3, 1.68 um    y 414.12 to 610.68 um            the same order and layers, y 304.50 to 501.06 um
supply pins                         54 VDD and 54 VSS TopMetal1      the same stripes, 805.14 um long
                                    stripes, 37.8 um pitch
feed points                         324 VDD and 270 VSS              216 VDD and 216 VSS
``clk`` insertion, mean, slow       2.592 ns (2.381 to 2.849)        2.357 ns (2.190 to 2.717)
``clk`` insertion, mean, fast       0.988 ns                         0.882 ns (0.815 to 1.032)
SRAM clock advance, slow            0.315 to 0.650 ns                0.307 to 0.639 ns
function                            rev A, rev B or rev C            revision 3
=================================== ================================ ================================================

The pins are those of ``doc/pin_order_compact.txt``, which the floorplan writes, and of the hand-off's pin files. The
north and south pins stand at rev A's x positions, so the neighbours' wiring to them keeps its x. The west and east pins
are centred on the derivative's channel at y = 402.57 um, 109.62 um lower than rev A's. ``[frozen]`` holds the ports
and the pin order of every edge to rev A's final layout, and ``make compact-pins`` compares the die width and the
pins' positions and layers with rev A's.

The chip's TopMetal2 straps, every 180 um from y = 90 um (VDD) and y = 180 um (VSS), cross the lower die at y = 90,
270, 450 and 630 um (VDD) and 180, 360, 540 and 720 um (VSS), 216 points of each, listed in
``signoff/feed_points_compact.toml``, which ``scripts/feed_points`` writes from the routed DEF. VDD's stripes are fed
only from y = 630 um up to their northern end, so the largest drop stands in the north gap of the macro row, under the
``s_axi_`` pins.

The derivative's tree puts the mean arrival at the registers 0.235 ns earlier than rev A's of run errata-01-mends-in-rtl
at the slow corner and 0.106 ns earlier at the fast one. The chip's tree delivers ``clk`` to the pin about 2.36 ns
(slow) and 0.88 ns (fast) ahead of the neighbours' register clocks, or takes the difference out of the budgets. The
figures are from the flow's clock report of revision 3's final layout (run stash-02). The derivative's timing models are
written as for rev A, and a chip that uses it must time the block with them.

64 KiB derivative
-----------------

The 64 KiB derivative, ``vltava_l2c_64k``, is made for a chip whose cores need twice the cache. It holds four ways of
512 sets, with the set index in address bits [13:5], and its ports, registers and function are those of revision 3
apart from what the size changes (interface, "Addresses", "Core reset" and "Registers"): the tag sweep after a core
reset lasts 515 cycles (513 in test mode), ``INFO`` [19:16] reads 1 and ``OVERFLOW_MAP`` has sixteen words. The chip
keeps the core cluster and the memory controller at rev A's x positions, so the derivative keeps rev A's width and pin
order, and its height grows with the macros. ``make handoff-vltava_l2c_64k`` writes its views into
``build/handoff/vltava_l2c_64k/`` from its database in ``build/64k/``, the same files as for the other levels.

=================================== ================================ ================================================
item                                120 MHz block                    64 KiB derivative
=================================== ================================ ================================================
die                                 4,066.08 x 1,024.38 um           4,066.08 x 1,315.44 um, 28.4% more
core                                8,455 sites by 269 rows          8,455 sites by 346 rows, 4,058.40 x 1,307.88 um
north edge                          y = 1,024.38 um                  y = 1,315.44 um
north and south pins                x 1,938.24 to 2,127.84 um        the same x, layers and order
west pins (158), Metal3, 1.68 um    y 380.52 to 644.28 um            the same order and layers, y 525.84 to 789.60 um
east pins (118), Metal3, 1.68 um    y 414.12 to 610.68 um            the same order and layers, y 559.44 to 756.00 um
supply pins                         54 VDD and 54 VSS TopMetal1      the same stripes, 1,315.44 um long
                                    stripes, 37.8 um pitch
feed points                         324 VDD and 270 VSS              378 VDD and 378 VSS
``clk`` insertion, mean, slow       2.592 ns (2.381 to 2.849)        2.537 ns (2.346 to 2.709)
``clk`` insertion, mean, fast       0.988 ns                         0.960 ns (0.906 to 1.039)
SRAM clock advance, slow            0.315 to 0.650 ns                0.345 to 0.749 ns, set by kind
first ready after ``rst_n`` rises   259 cycles (257 in test mode)    515 cycles (513 in test mode)
power on the workload               91.87 mW (rev A)                 93.45 mW, of which 44.24 mW in the SRAMs
function                            rev A, rev B or rev C            revision 3, 512 sets
=================================== ================================ ================================================

The pins are those of ``doc/pin_order_64k.txt``, which the floorplan writes, and of the hand-off's pin files. The north
and south pins stand at rev A's x positions, so the neighbours' wiring to them keeps its x. The west and east pins are
centred on the derivative's channel at y = 657.72 um, 145.53 um higher than rev A's. ``[frozen]`` holds the ports and
the pin order of every edge to rev A's final layout, and ``make 64k-pins`` compares the die width and the pins'
positions and layers with rev A's.

The chip's TopMetal2 straps, every 180 um from y = 90 um (VDD) and y = 180 um (VSS), cross the taller die at y = 90 to
1,170 um (VDD) and 180 to 1,260 um (VSS), seven of each, 378 points of each, listed in ``signoff/feed_points_64k.toml``,
which ``scripts/feed_points`` writes from the routed DEF. VSS's stripes are fed only from y = 180 um down to their
southern end, and the largest drop stands there, in the south gap of the macro row under the ``m_axi_`` pins.

The derivative's mean arrival at the registers is 0.055 ns earlier than rev A's of run errata-01-mends-in-rtl at the
slow corner and 0.028 ns earlier at the fast one. The chip's tree delivers ``clk`` to the pin about 2.54 ns (slow) and
0.96 ns (fast) ahead of the neighbours' register clocks, or takes the difference out of the budgets. The figures are
from the flow's clock report of revision 3's final layout (run stash-02). The 1024-word macros take more energy for each
access, so the derivative draws 1.58 mW more than rev A on the same workload, with 44.24 mW in its SRAMs against 40.6 mW
in rev A's, at the typical corner (1.2 V, 25 C) by the sign-off command's power check (run signoff-11-release-1.9). The
derivative's timing models are written as for rev A, and a chip that uses it must time the block with them.
