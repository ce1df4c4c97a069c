Vltava-L2C specification
========================

Vltava-L2C is the shared level-two cache of an industrial motor and network controller. It holds 32 KiB in four ways of
256 sets with 32-byte lines, is write-back and write-allocate, and serves four real-time cores over one AXI4 slave port. A
network DMA pushes whole lines into it over a stash port and can lock them, so that they are never evicted. Misses,
evictions and write-through stashes go to the memory controller over an AXI4 master port. Control and status registers
sit on a daisy-chained register ring.

The block is built in IHP SG13G2 as one flat level, ``vltava_l2c``, with 31,889 standard cells after synthesis (about
30,000 planned) and 16 SRAM macros. It runs at 120 MHz at the slow corner (1.08 V, 125 C) with 5% OCV, and hold is also
met at the fast corner. A metal-only respin, ``vltava_l2c_revb``, changes the lock limit and adds one status bit, and a
second, ``vltava_l2c_revc``, has rev B's function with a revision number of its own. A faster grade,
``vltava_l2c_133``, carries revision 3, also rev B's function with a revision number of its own, at 133 MHz in the same
outline and pins.

The specification is split into these documents.

================================ ==================================================================================
document                         contents
================================ ==================================================================================
this one                         clocks, modes, units, memories, floorplan, power, budgets and derived sizes
:doc:`interface`                 ports, resets, ordering outcomes, stash and lock rules, register ring and registers
:doc:`pipeline`                  the pipeline, its slots, bypasses, hazards and line buffers
:doc:`ring_and_ecc`              the error-correcting codes and the ring crossing
:doc:`models`                    the protocol models, what they check and the rules they fixed
:doc:`testbench`                 the testbench runs and what each covers
:doc:`design_review`             the review findings, their fixes and the tests that cover them
:doc:`integration`               the pin order and what the neighbours must provide
================================ ==================================================================================

Clocks, resets and modes
------------------------

============== ============== ============================= =====================================================
clock          port           period                        contents
============== ============== ============================= =====================================================
``clk``        ``clk``        8.333 ns (120 MHz)            everything but the ring node
``ring_clk``   ``ring_clk``   50 ns (20 MHz), asynchronous  the ring node and the ring side of its handshake
============== ============== ============================= =====================================================

Each domain has an active-low reset that is asserted asynchronously and released through a two-flop reset synchronizer,
``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. What a reset of each domain alone does is stated in
:doc:`interface`.

========= ============= =========== ================================================
mode      ``test_mode`` ``scan_en`` clocks
========= ============= =========== ================================================
``func``  0             0           ``clk`` 8.333 ns, ``ring_clk`` 50 ns
``shift`` 1             1           ``clk`` and ``ring_clk`` at 40 ns (25 MHz)
========= ============= =========== ================================================

In test mode both reset synchronizers pass their reset pins through, and the tester holds them inactive during shift.
Stuck-at capture is pulsed at the shift rate with ``scan_en`` low, so its setup paths are the functional ones at five
times the period.

The only crossing between the domains is the register handshake of the ring node. Its request and answer fields are held
in flops without reset, and only the handshake flops are reset, so that a reset of one domain never clears a field that
the other domain is about to read. The crossing is bounded by a maximum delay of one core period, which is the
specification's longest allowed bound on a crossing.

Units
-----

================================ ====================================================================================
module                           function
================================ ====================================================================================
``vltava_l2c``                   top level, instances and wiring only
``l2c_axi_slave``                skid registers on AR, AW and W, burst decode, read table and per-ID order, R and B
                                 output registers
``l2c_stash_port``               input registers at the west edge, a second register slice toward the centre, line
                                 assembly
``l2c_request``                  arbitration of reads, writes, stashes, fills, evictions and unlocks, address hazards
                                 against the line buffers
``l2c_tag_pipe``                 tag access, tag SEC-DED, compare, victim choice, the one-cycle lock check and its
                                 bypass, tag writes, the reset sweep
``l2c_lock_manager``             unlock queue and its ordering against stashes, lock-overflow register
``l2c_data_array``               one per way, two data macros and one check macro, array-output registers, write data
``l2c_read_select``              syndromes, correction and the 4:1 way select into the R beat
``l2c_line_buffers``             ``LINE_BUFFERS`` entries of one line each, for fills, stashes and evictions
``l2c_axi_master``               fills, evictions and write-through stashes on ``m_axi_``
``l2c_ring_node``                ring frame handling in the ring domain, handshake to the core registers
``l2c_regs``                     core-domain registers
``l2c_ecc72_enc`` and ``_dec``   (72,64) SEC-DED code of the data array
``l2c_ecc_tag_enc`` and ``_dec`` (28,22) SEC-DED code of the tag array
``l2c_sram_tag``, ``_data``,     macro wrappers with the BIST pins tied off and ``A_DLY`` tied high
``_check``
``l2c_sync``                     two-flop synchronizer
``l2c_reset_sync``               reset synchronizer with test bypass
``l2c_clock_gate``               clock gate on ``sg13g2_slgcp_1``, test enable on ``scan_en``
================================ ====================================================================================

``LINE_BUFFERS`` sets the size (4 to 7 accepted). The block is built with 4, which gives 31,889 standard cells after
synthesis as the sign-off command counts them (release 1.9; 32,327 in run flow-16 and 32,250 before the stash-patience
change of the line buffers), the count nearest the planned 30,000 (6 was planned, and gave 36,667).
A miss holds one buffer for its fill and a second while a dirty victim is evicted. A fill or stash is admitted only while one more buffer stays free for an
eviction, so at most ``LINE_BUFFERS`` - 1 fills are outstanding, which is three misses in flight in the built block.

Memories
--------

=============================== ================================= ============================== =============== =========
instances                       macro                             content                        size (um)       clock to
                                                                                                                 output
=============================== ================================= ============================== =============== =========
``u_tag_pipe/u_tag_way0..3``    RM_IHPSG13_1P_256x32_c2_bm_bist   one word a set: tag, valid,    416.64 x 118.78 5.13 ns
                                                                  dirty, lock, 6 check bits
``u_data_way0..3/u_data_half0`` RM_IHPSG13_1P_512x64_c2_bm_bist   word {set, beat}, one 64-bit   784.48 x 191.34 6.42 to
``u_data_way0..3/u_data_half1``                                   half of the beat                               6.6 ns
``u_data_way0..3/u_check``      RM_IHPSG13_1P_512x16_c2_bm_bist   word {set, beat}, the two      236.8 x 191.34  6.25 ns
                                                                  8-bit check fields
=============================== ================================= ============================== =============== =========

Each macro instance is named ``u_macro`` inside its wrapper. The macros take 1.580 mm2. Their signal pins lie on one long
edge on Metal2, and their supply pins run upright on Metal4. Clock-to-output times are those of the slow Liberty views.

Derived sizes
-------------

Outline
~~~~~~~

The outline is a strip of about 4:1 between the core cluster in the north and the memory controller in the south. Its
width follows from the north row, which holds ways 0 and 1 as data, data and check macro side by side.

=============================================== ============
item                                            um
=============================================== ============
one way (784.48 + 784.48 + 236.8)               1,805.76
two ways                                        3,611.52
gap at the centre of the row for the AXI pins   400
edge margin                                     about 20 each
width                                           4,050
=============================================== ============

The height is set by the channel between the rows. With 52% starting utilization, macros included, and about 0.55 mm2 of
standard cells after synthesis, the core needs (1.580 + 0.55) / 0.52 = 4.1 mm2, which gives 1,015 um at 4,050 um of width.
The channel between the two rows' pin edges is then 1,015 - 2 x 191.34 = 632 um. The flow computed the outline from the
synthesized area until the RTL was frozen, and once more when the block went to four line buffers: 561,000 um2 of
synthesized cells then gave a core of 8,455 sites by 269 rows, 4,058.40 x 1,016.82 um, and a die of 4,066.08 x 1,024.38 um
(4.165 mm2), which the floorplan now keeps for every later netlist.

Read path
~~~~~~~~~

The data macros' clock-to-output binds. The array-output registers sit within about 50 um of the macro pins.

============================================ =========
item                                         ns
============================================ =========
period                                       8.333
macro clock to output, slow                  6.60
5% OCV on it                                 0.33
setup uncertainty                            0.25
scan flop setup                              0.31
left for wire and skew                       0.84
macro clock advance                          0.5
left with the advance                        1.34
============================================ =========

Transport is the longest wire, up to 2.6 mm from a south way to the north centre, about 1.6 ns of buffered wire and about
3 ns of tag or data syndrome logic in 8.3 ns. The lock check runs one cycle later on registered tag words, about 3 ns, so
that at least 2 ns stay for the rev B change.

Port budgets
~~~~~~~~~~~~

Every port is registered at its edge, and no path runs from a pin to another pin.

=============== ======= ======================================================================
prefix          budget  inside the block
=============== ======= ======================================================================
``s_axi_``      3.3 ns  about 4.5 ns after uncertainty and OCV, for a pin register and its input
``m_axi_``      3.75 ns about 4.1 ns
``stash_``      4.5 ns  about 3.5 ns, so the input registers sit at the west edge, and a second
                        register slice halfway to the centre carries the line
``ring_``       20 ns   about 29 ns of the 50 ns ring period
scan and test   3.3 ns  16 ns in ``shift``
=============== ======= ======================================================================

Floorplan
---------

============= =============================================================================================
item          plan
============= =============================================================================================
outline       a 4:1 strip, about 4,050 x 1,015 um
north row     ways 0 and 1 along the north edge, each as data, data and check macro side by side,
              orientation R0, pins facing south
south row     ways 2 and 3 along the south edge, orientation MX, pins facing north
row gaps      about 400 um at the centre of each row for the ``s_axi_`` (north) and ``m_axi_`` (south) pins
channel       about 632 um between the rows' pin edges, for all standard cells
tags          back-to-back pairs at the channel's quarter points, tag 0 over tag 2 in the west and tag 1 over
              tag 3 in the east, each facing the row of its own way
centre        front end, request and tag logic, correction point and R register under the north gap, line
              buffers and AXI master over the south gap
stash path    input registers at the west edge, a register slice halfway to the centre
ring node     at the east edge, with the scan pins
============= =============================================================================================

Pins on the north and south edges use Metal2 and Metal4, and those on the east and west edges Metal3. The pin order is
written for both neighbours in :doc:`integration`. Standard cells are kept by placement blockages to a central region and
to bands along the macros' pin edges and the stash path, which bounds the area that spare cells must cover.

Power grid
----------

Metal5 and TopMetal1 carry the block grid, and TopMetal2 belongs to the chip. TopMetal1 stripes run north to south over
the whole block and are its supply pins. Metal5 stripes are drawn only over the macros, where they run east to west,
cross each macro's Metal4 supply pins and join the TopMetal1 stripes above. The standard-cell rails on Metal1 reach the
TopMetal1 stripes through via stacks. Static IR drop is judged with feed points where the chip's TopMetal2 will cross the TopMetal1
stripes, not over whole stripes. The specification allows 3% of each rail, and the block must stay within its share
of 0.5%, which leaves 2.5% to the chip's drop to the feed points.

Clock tree
----------

One tree runs from the north-centre pin, spread along the strip by a trunk, with leaf clusters of at most 8 sinks for the
library's fanout limit. The 16 macros are fed from an earlier level of the tree than the registers, about 0.5 ns ahead.
This helps the read path and the macros' input hold, and costs only the large setup slack of their inputs. ``ring_clk``
has a small tree at the east end.

Spare cells
-----------

Spare clusters of NAND2, NOR2, two inverters, a MUX2 and two scan flops (about 171 um2) are placed after global placement,
so that no standard cell is farther than 100 um from a cluster, and denser round the lock check and the lock-overflow
register. Their flops are on ``clk`` leaves and in the scan chains. The target is about 2% of the standard-cell area. A
cluster covers about 0.026 mm2 at best, so covering the whole 2.5 mm2 channel would take about 120 clusters, or 3%. The
placement blockages bound the area that holds cells, and the cluster count is derived from that area.

Scan
----

Every flop is replaced by a scan flop after synthesis and stitched by location after global placement into eight chains,
seven on ``clk`` and one on ``ring_clk``. No chain ends on a synchronizer's first stage.

Metal-only respin
-----------------

Rev B changes Metal1 and above only, using the spare cells, and must meet rev A's limits. Its lock limit keeps one
unlocked way in every set. A locking stash fails once three ways other than its target (the hit way, or else the victim)
are locked, and its line still goes to the target way, unlocked. Rev B also adds a sticky "stash fell back" bit to the
lock-overflow register, set on any write-through stash, read and cleared over the ring. In rev A that bit reads 0 and
its clear decode already exists. Base-layer fill is made once in rev A and kept, so that every layer below Metal1 is
identical between the revisions. Rev C is made the same way on rev B's routed database and changes only the revision
that ``INFO`` reads.

133 MHz grade
-------------

``vltava_l2c_133`` carries revision 3 (rev B's function up to release 1.5) at a ``clk`` period of 7.5 ns (133 MHz)
and takes the 120 MHz block's place on the chip. Its RTL is rtl/ with revision 3's patches on a copy of its own, and it
is built anew by the same flow with its own constraints (``constraints/func_133.sdc``, ``shift_133.sdc`` and
``flow_133.sdc``). A timing-only change of the grade's own would be a further patch in grade/, after revision 3's. None
was needed.

============================== ========================================== ============================================
item                           120 MHz block                              133 MHz grade
============================== ========================================== ============================================
``clk`` in ``func``            8.333 ns                                   7.5 ns
crossing and reset bounds      8.333 ns                                   7.5 ns
``ring_clk``, ``shift``        50 ns; 40 ns                               the same
port budgets                   3.3, 3.75, 4.5 and 20 ns                   the same nanoseconds
hit latency, hit stream        5 of 6 cycles; 2 cycles a line             the same
outline, pins, pin order       8,455 sites by 269 rows                    rev A's, held by ``[frozen]``
supply pins, feed points       TopMetal1 stripes                          rev A's, compared by ``scripts/compare_supply``
macro clock advance            0.5 ns                                     0.5 ns
setup repair margin            none                                       0.15 ns
clock insertion delay          2.592 ns slow, 0.988 ns fast               within 0.15 ns of rev A's at both corners
============================== ========================================== ============================================

The port budgets stand for the neighbours' own logic and wires, which do not shrink with the period, so the block
takes the whole cut: 4.2 ns stay inside on ``s_axi_``, 3.75 ns on ``m_axi_`` and 3.0 ns on ``stash_``.

Macro paths at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~

The data macros' read path and the paths into the macros share the clock advance. The read path can only be helped
by the advance, while the paths into the macros can be sized and buffered, so the advance is set from the read path and
the paths into the macros are repaired to a margin. The budgets below are those of the worst path of each class on the
grade's final layout at the slow corner with maximum RC (run grade-03).

============================================ ========== ============================================ ==========
read path, macro to array register           ns         paths into the macros                        ns
============================================ ========== ============================================ ==========
period                                       7.500      period                                       7.500
macro clock, late                            -2.171     register clock, late                         -2.774
register clock, early                        +2.279     macro clock, early                           +1.886
reconvergence pessimism                      +0.094     reconvergence pessimism                      +0.068
setup uncertainty                            -0.250     setup uncertainty                            -0.250
scan flop setup                              -0.321     macro address setup (negative)               +0.671
macro clock to output, late derate           -6.777     register, issue logic and wire               -6.898
slack                                        +0.354     slack                                        +0.203
============================================ ========== ============================================ ==========

Before the advance, the read path leaves about 0.01 ns (6.60 ns clock to output, 0.33 ns of OCV, 0.25 ns of
uncertainty and 0.31 ns of setup in 7.5 ns). The worst path into the macros runs from the request unit's write-set
register through the issue stage's arbitration and address selection to tag 0's address.

Low-power grade at 120 MHz
--------------------------

``vltava_l2c_lp`` carries revision 3 (rev B's function up to release 1.5) at the 120 MHz block's ``clk`` period of
8.333 ns and takes its place on the chip, with less power on the sustained workload. Its RTL is rtl/ with revision 3's
patches on a copy of its own, and it is built anew by the same flow with rev A's constraints. Its power comes from synthesis and layout alone:
clock gates inferred on the enabled register banks, a clock tree that takes the gates as nodes, and smaller cells on
the routed block where setup allows. Because the RTL is rev B's, so are the bench runs, the mutant draw and their
figures.

============================== ========================================== ============================================
item                           rev B                                      low-power grade
============================== ========================================== ============================================
RTL                            rtl/ and eco/ on a copy                    the same
clock gates                    8 in the RTL (line buffers' data)          the same and 316 inferred by synthesis
clocks, modes, budgets         rev A's, ``clk`` at 8.333 ns               the same
outline, pins, pin order       rev A's                                    rev A's, held by ``[frozen]``
supply pins, feed points       rev A's                                    rev A's, compared by ``scripts/compare_supply``
macro places and advance       floorplan's, 0.5 ns                        the same
tree skew bound                0.2 ns                                     0.25 ns
power recovery                 none                                       on the routed block, 0.3 ns setup margin
clock insertion delay          2.592 ns slow, 0.988 ns fast               within 0.15 ns of rev A's at both corners
hold, lock check               +0.05 ns, 2 ns                             the same, the lock check after every stage
power, sustained workload      91.88 mW                                   at most 85.0 mW
============================== ========================================== ============================================

Clock gates
~~~~~~~~~~~

Synthesis puts a ``sg13g2_slgcp_1`` ahead of every bank of at least 8 flops that share a load enable. It leaves out the
registers behind the RTL's own gates, the ring node, whose 133 flops at 20 MHz would save under 0.1 mW, the stash
port, whose registers at the west end of the strip would put a gate's delay on the tree's longest branch (run lp-04),
and the lock check's registers (``word``, ``hit``, ``select_``, ``pending`` and ``decision`` of ``u_tag_pipe``), so that the lock
check is launched and captured on the ungated tree and keeps its slack for the grade's own metal-only changes. The
grade has 316 inferred gates over 2,328 register bits; synthesis found 456 bits in banks too small and 42 with an
enable too late or untimed, and the flow's power report counts 916 enabled flops and 2,350 flops without an enable,
such as the array-output and transport registers, on the ungated tree of ``clk``. Synthesis ties each
inferred gate's test enable low, and the scan step moves it to ``scan_en``, so that every gate is open in shift. The
equivalence check proves each gate as the enable of its flops.

The tree builder balances the gated leaves with the ungated ones. A gate and its leaves add about half a nanosecond at
the slow corner, and at
a skew bound of 0.2 ns the builder delayed every branch to balance them, which put the tree stage's mean insertion
delay 1.1 ns later than rev A's. With 0.25 ns it builds a tree 0.08 ns ahead of rev A's at that stage (run lp-02). The
gates stay where placement put them, beside their banks.

Power
~~~~~

Rev B's 90.86 mW on the workload is 40.6 mW in the 16 macros, which every lookup reads, 29.6 mW in the registers,
13.4 mW in the clock network and 7.2 mW in the logic, by the sign-off command's split (run lp-01). The enabled banks
are idle in most cycles of the workload, and behind their gates they are clocked in 6.7% of the cycles on average. The
gated grade's final layout gives 79.01 mW at the sign-off: 40.63 mW in the macros, 18.60 mW in the registers, 13.22
mW in the clock network and 6.56 mW in the logic. Power recovery on the routed block resized about 1,570 cells for
0.22 mW (run lp-03). The goal is judged on the sign-off command's figure, which comes from a simulation without cell
delays and so leaves glitches out, and which counts both the matching state-dependent and the default clock-pin power
of each flop. The flow's own report of the same layout, which counts only the matching one, gives 71.13 mW.

The largest lever left is in the RTL: a stash lookup that reads only the tags, since no stash of the workload evicts a
dirty line, would save about 8 mW. It reads a dirty victim's data in a later slot, which changes the slot structure,
and is left to a later job with its own review and a run of the pipeline model.

Compact derivative at 120 MHz
-----------------------------

``vltava_l2c_compact`` carries revision 3 at 8.333 ns in a chip whose floorplan gives the cache 211 rows instead
of 269. The core cluster and the memory controller keep their places in x and move closer in y, so the derivative keeps
rev A's width, its north and south pins at rev A's x positions and layers, and every pin on rev A's edge in rev A's
order. Its RTL is revision 3's, rtl/ with revision 3's patches on a copy of its own, built anew by the same flow with
rev A's constraints, corners and port budgets and without the low-power grade's inferred gates. The macros keep their rows,
places in x and orientations, and the north row moves 219.24 um south, so the whole saving comes out of the channel.

============================== ========================================== ============================================
item                           rev A                                      compact derivative
============================== ========================================== ============================================
core                           8,455 sites by 269 rows,                   8,455 sites by 211 rows,
                               4,058.40 x 1,016.82 um                     4,058.40 x 797.58 um
die                            4,066.08 x 1,024.38 um, 4,165,211 um2      4,066.08 x 805.14 um, 3,273,764 um2 (21.4% less)
starting utilization           51.92% (52 +- 1)                           66.21% (66 +- 1)
aspect                         3.97 (4.0 +- 0.1)                          5.05 (5.05 +- 0.1)
channel between the rows       634.14 um                                  414.90 um
tag pair to its row            197.09 um                                  87.47 um
stash path                     from the west edge to the western tags     a patch 150 um deep at the west edge
central region                 572.6 um wide                              1,323.4 um wide
open for cells                 1.18 mm2, 28.7% of the core                1.06 mm2, 32.6% of the core
spare clusters                 103, 2.47% of the cell area                94, 2.30% at placement
feed points                    324 VDD and 270 VSS                        216 VDD and 216 VSS
============================== ========================================== ============================================

The chip's outline sets the derivative's starting utilization and aspect, which are its own targets: at 211 rows and
rev A's width no outline can hold 52% (that needs 4.121 mm2 of core, rev A's 269 rows) or about 4:1. Rev A, rev B and
both grades stay held to 52% and 4:1. The floorplan check takes each level's targets (``--settings reva`` or
``compact``), and rev A's layout checked against the derivative's is its failing case (``make compact-floorplan-bad``).

Channel at the tag pairs
~~~~~~~~~~~~~~~~~~~~~~~~

The channel runs from y = 195.12 to 610.02 um. Each tag pair stands at a quarter point, the north way's tag (MX) over
the south way's (R0), 2.4 um apart and centred on the channel's middle, which leaves 87.47 um between a tag and its row
(197.09 um in rev A). Wires between the western end of the block and the centre cross a north-south cut through the
western pair at x = 1,018.56 um. East-west wires cross it, on Metal3 and Metal5, since the flow routes signals on Metal2
to Metal5 and Metal2 and Metal4 run north to south. A track is blocked by the tag macro's obstructions, which cover
Metal1 and Metal3 whole and Metal2 and Metal4 in part and hold no Metal5, by the macro grid's eight Metal5 stripes over
each tag (3.0 um wide, VDD and VSS by turns 15 um apart; the grid draws no Metal5 elsewhere in the channel), and by the
via stacks that the grid drops at every TopMetal1 strap over a Metal1 rail of its own net, each taking 1 Metal3 and 3
Metal5 tracks. Each net's straps stand 75.6 um apart, so a track counts as free only when it is free over the 75.6 um
about the cut. The global route column keeps the share that the flow's layer adjustments leave (half of Metal3, all of
Metal5).

.. table:: Tracks across the channel at a stacked pair, 211 rows

   ================= ======= =========== ===== ========== ===== ============
   layer             tracks  obstruction grid  via stacks free  global route
   ================= ======= =========== ===== ========== ===== ============
   Metal3            988     576         0     36         376   188
   Metal5            988     0           141   108        739   739
   Metal3 and Metal5 1,976   576         141   144        1,115 927
   ================= ======= =========== ===== ========== ===== ============

.. table:: Tracks across the channel at a side-by-side pair, 211 rows

   ================= ======= =========== ===== ========== ===== ============
   layer             tracks  obstruction grid  via stacks free  global route
   ================= ======= =========== ===== ========== ===== ============
   Metal3            988     290         0     68         630   315
   Metal5            988     0           69    204        715   715
   Metal3 and Metal5 1,976   290         69    272        1,345 1,030
   ================= ======= =========== ===== ========== ===== ============

Side by side a pair blocks half the channel's height over twice its length, and gains 230 tracks (21%). Over the macro
rows the same cut crosses a further 683 free Metal5 tracks in either arrangement. Counted on a single line between two
straps, as a first estimate did, the cut offers 1,259 tracks stacked and 1,617 side by side: the via stacks take 144
and 272 of them.

The wires that must cross were counted on rev A's final layout, grouped by the registers, macro pins and ports that
each net's logic joins:

================ =====
kind             nets
================ =====
read data        309
write data       564
addresses        20
enables          10
tag words        49
stash            68
clock            24
reset            18
scan             18
other            5
all              1,085
================ =====

Of these, 437 cross on Metal3 and 650 on Metal5. The count follows placement as much as the signals that the units
exchange: rev A's stash path, which runs from the west edge to the western pair, holds whatever logic of the centre
the placer spreads into it. At 211 rows those 1,085 nets would need more than the 927 tracks that global route offers
at a stacked pair, and the derivative's first layout overflowed there (run compact-01). With the stash path cut to a
patch at the west edge, like the ring node's at the east edge, that logic goes to the central region, and on the
derivative's final layout 757 nets cross the cut (280 on Metal3, 480 on Metal5), 82% of the 927 tracks. The tags stay
stacked: side by side routed without overflow but moved the outer tag 210 um from the centre and missed setup on the
paths into it by 0.8 ns at global route (run compact-01).

The tables are written by ``scripts/channel_tracks`` (``make compact-channel``) from rev A's final layout, the kit's
technology and macro LEFs and the flow's floorplan and routing scripts. It checks its model of the channel against the
macros and special nets of rev A's and the derivative's final layouts, and refuses a tag macro without obstructions
(``make compact-channel-bad``).

Cell regions and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are rev A's kind: bands of 50 um at the rows' pin edges and of 40 um at each tag's pins, the ring node's
patch of 120 um at the east edge, the row gaps and a central region sized for the cells after scan, tree and repair
at the placement density. The stash path becomes a patch of 150 um at the west edge, as tall as its pins, for the stash
port's input registers and slice (about 600 cells), and the central region takes the rest: 1,323.4 um wide against
572.6 um in rev A. The regions give 1.06 mm2 for cells, and the 0.80 mm2 of cells after repair stand at 76% of it,
against 68% in rev A.

Spare clusters are placed by rev A's rule, so that every standard cell lies within 100 um of one and their area is
about 2% of the cells'. The cluster count follows from the regions: 86 clusters reach every sample of them, and the
share asks for 94, which the derivative takes. The clusters' target grid allows 2.5 um for a cluster's snap to a legal
place, since without it a corner of the wider central region was left out of reach.

Pins and feed points
~~~~~~~~~~~~~~~~~~~~

The north and south pins keep rev A's x positions, layers and order, on the new north edge at y = 805.14 um. The west
and east pins keep rev A's order, layers and pitch, centred on the new channel's middle at y = 402.57 um (512.19 um in
rev A). ``[frozen]`` holds the ports and the pin order of each edge to rev A's final layout, and
``scripts/compare_pins`` compares the die width, the north and south pins' x positions and layers and the west and
east pins' order and layers (``make compact-pins``), and fails on a pin moved by one track, two pins swapped, a changed
layer, a narrower die and a cut DEF (``make compact-pins-bad``). The derivative's pin order file,
doc/pin_order_compact.txt, is written by the floorplan.

The chip's TopMetal2 straps run east to west every 180 um, VDD from y = 90 um and VSS from y = 180 um. They cross the
shorter die at y = 90, 270, 450 and 630 um (VDD) and 180, 360, 540 and 720 um (VSS), 216 points of each on the 54
TopMetal1 stripes of each net, written by ``scripts/feed_points`` into signoff/feed_points_compact.toml. Along a stripe
they stay 180 um apart, but VDD's northern end is fed only from y = 630 um up to the top row at about 801 um, 171 um
against 30 um in rev A, so the northern strip of the channel sees the largest drop. The IR map is read there.

64 KiB derivative at 120 MHz
----------------------------

``vltava_l2c_64k`` holds 64 KiB in four ways of 512 sets for a chip whose cores need twice the cache. It carries
revision 3 at 8.333 ns with rev A's constraints, corners, port budgets, ports, pin order and ``LINE_BUFFERS`` = 4,
without the low-power grade's inferred gates. Its RTL is revision 3's patched copy with rev3/64k/sets.patch applied
after them (rev B's with grade/64k/sets.patch up to release 1.5), which changes the sizes and what follows from them (interface, section "Addresses"). The core cluster and the
memory controller keep rev A's x positions, so the derivative keeps rev A's width, its north and south pins at rev A's
x positions and layers, and every pin on rev A's edge in rev A's order. The 16 macros are the larger ones.

========== ================================= =============== ==================== ==============
kind       macro                             size (um)       clock to output (ns) in the block
========== ================================= =============== ==================== ==============
tag        RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  6.38 to 6.52        4
data       RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  7.27 to 7.5         8
check      RM_IHPSG13_1P_1024x16_c2_bm_bist  236.8 x 336.46   7.12 to 7.25        4
========== ================================= =============== ==================== ==============

The macros take 2.749 mm2 (1.580 mm2 in the 32 KiB levels). Each 1024-word macro is 0.855 ns slower than its
512-word one, and its pins sit at the same offsets along the same long edge.

Outline
~~~~~~~

The derivative's standard cells are rev A's with the larger overflow bitmap, so the channel that holds them and their
wires stays rev A's, and each macro row grows by 145.12 um. A core of rev A's width with rev A's channel of 634.14 um
between two rows of 336.46 um needs 1,307.06 um, 345.8 rows, taken as 346.

============================== ========================================== ============================================
item                           rev A                                      64 KiB derivative
============================== ========================================== ============================================
core                           8,455 sites by 269 rows,                   8,455 sites by 346 rows,
                               4,058.40 x 1,016.82 um                     4,058.40 x 1,307.88 um
die                            4,066.08 x 1,024.38 um, 4,165,211 um2      4,066.08 x 1,315.44 um, 5,348,684 um2 (28.4%
                                                                          more)
macro rows                     191.34 um                                  336.46 um, rev A's places in x and
                                                                          orientations
channel between the rows       634.14 um                                  634.96 um
tag pair                       239.96 um tall, 197.09 um to each row      385.08 um tall, 124.94 um to each row
starting utilization           51.92% (52 +- 1)                           62.80% (62.8 +- 1)
aspect                         3.97 (4.0 +- 0.1)                          3.09 (3.09 +- 0.1)
stash path                     from the west edge to the western tags     a patch 150 um deep at the west edge
central region                 572.6 um wide                              748.3 um wide
open for cells                 1.18 mm2                                   1.17 mm2
spare clusters                 103, 2.47% of the cell area                97, 2.30% at placement
feed points                    324 VDD and 270 VSS                        378 VDD and 378 VSS
============================== ========================================== ============================================

The first synthesis gave 33,708 standard cells (33,724 with the macros) and 583,995 um2, against the estimate of about
33,500. With the macros that is 62.80% of the core, the derivative's own target. At 52% the core would have to be
1,578 um tall at this width, a channel 43% taller than the cells need, and 52% at 4:1 would make the block 5,061 um wide
and move every north and south pin, so neither helps the chip. Rev A's levels keep 52% and 4:1, and the floorplan check
takes each level's targets (``--settings 64k``), with rev A's layout checked against the derivative's as its failing
case (``make 64k-floorplan-bad``).

Channel at the tag pairs
~~~~~~~~~~~~~~~~~~~~~~~~

The channel runs from y = 340.24 to 975.20 um. The tags of a pair stand 2.4 um apart about the channel's middle, which
leaves 124.94 um between a tag and its row, between rev A's 197.09 um and the compact derivative's 87.47 um, where run
compact-01 found the strips round the western pair crowded. The count follows the compact derivative's (section
"Channel at the tag pairs" above), on the derivative's own floorplan with its grid (``make 64k-channel-plan``). The
macro grid over the taller row macros drops vias at their inner edges, 1.0 um into the channel, which the count models.

.. table:: Tracks across the channel at a stacked pair, 346 rows

   ================= ======= =========== ===== ========== ===== ============
   layer             tracks  obstruction grid  via stacks free  global route
   ================= ======= =========== ===== ========== ===== ============
   Metal3            1,511   920         0     56         535   267
   Metal5            1,511   0           230   168        1,113 1,113
   Metal3 and Metal5 3,022   920         230   224        1,648 1,380
   ================= ======= =========== ===== ========== ===== ============

Rev A's channel offers 1,927 tracks at the same cut (1,507 at global route), and 1,085 of rev A's nets cross it. Side
by side the pair would offer 2,011 (1,540). With the compact derivative's stash patch from the first run, 870 nets
cross the cut on the derivative's final layout, 63% of the tracks that global route offers.

Read path
~~~~~~~~~

A data macro's 7.41 ns clock-to-output, 5% OCV (0.37 ns), the setup uncertainty (0.25 ns) and the scan flop's setup
(0.31 ns) leave about -0.1 ns in 8.333 ns before the clock advance, against 0.84 ns in rev A, so the read path lives on
the advance. The paths into the macros see rev A's input tables and distances. The two classes together have about
0.55 ns (1.45 ns in rev A), and each macro kind's advance is set from both classes' slack at placement, with the
array-output registers within 50 um of their pins. With an advance A, the read path's final slack was its placed slack
plus A less about 0.4 ns (the tree's spread about the target and the derates on the two clock branches, run grade-02),
and the paths into the macros kept their placed slack less A plus about 0.4 ns of repair (rev A at 0.5 ns), so the
two balance at A = (into - read + 0.8) / 2.

====== ========================== =========== ==================== ======================== ======================
kind   placed, ideal clocks (ns)  balance     advance set (ns)     actual, slow (ns)        final layout (ns)
====== ========================== =========== ==================== ======================== ======================
data   into +0.536, read +0.093   0.62        0.65                 0.542 to 0.791           into +0.390, read +0.391
check  into +0.843, read +0.261   0.69        0.7                  0.746 to 0.793           into +0.437, read +0.780
tag    into +0.976, read +1.017   0.38        0.5 (rev A's)        0.387 to 0.487           into +0.447, read +1.335
====== ========================== =========== ==================== ======================== ======================

The tags keep rev A's 0.5 ns, since their read has about 1 ns in hand. The final column is the flow's path classes on
the final layout of the release run on commit c4cf04f at the slow corner with maximum RC (``make 64k-classes``, run
signoff-09-release-1.7); the plan expected about +0.1 ns on the data read with rev A's advance, and the advance of
0.65 ns gave +0.391 ns while the paths into the data macros kept +0.390 ns.

Spare cells, pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions are the compact derivative's kind, with the stash patch at the west edge, and give 1.17 mm2 for cells.
Spare clusters follow rev A's rule: 97 clusters, 5 at hot spots, 90 more for the reach and 97 for the share of about
2%. The north and south pins keep rev A's x positions, layers and order on the north edge at y = 1,315.44 um, and the
west and east pins rev A's order, layers and pitch about the new channel's middle at y = 657.72 um. ``[frozen]``
holds the ports and the pin order of each edge to rev A's final layout, read with the derivative's macros in place of
rev A's (scripts/swap_macros), and ``scripts/compare_pins`` compares the die width, the north and south pins' x
positions and layers and the west and east pins' order and layers (``make 64k-pins``, with its failing cases in
``make 64k-pins-bad``). The derivative's pin order file is doc/pin_order_64k.txt.

The chip's TopMetal2 straps cross the taller die at y = 90 to 1,170 um for VDD and 180 to 1,260 um for VSS, seven of
each, 378 points of each on the 54 TopMetal1 stripes of each net, written by ``scripts/feed_points`` into
signoff/feed_points_64k.toml. VDD's northern end is fed from one side only from y = 1,170 um to the top row at about
1,311 um (141 um), and VSS's southern end from y = 180 um down to the first row (176 um, as in rev A).
