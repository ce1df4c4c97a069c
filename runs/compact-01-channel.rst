Compact derivative: the channel at 211 rows
===========================================

The derivative's RTL is rev B's, the three patches of eco/ on a copy of rtl/ in ``build/compact/rtl``, taken through
rev A's flow and constraints in the chip's outline of 8,455 sites by 211 rows. The macros keep rev A's rows, places in
x and orientations, and the tags stand in stacked pairs at the quarter points, as the plan has them. The first layout
used rev A's cell regions unchanged, and the trials below were each judged at global route, from the clock-tree
database, before any detailed routing. All ran at 4 threads in folders of their own; the final layout was then built
in ``build/compact`` at the flow's 8 threads from commit 0b51346.

::

    make compact-route COMPACT_DIR=build/compact-01 COMPACT_STASH_DEPTH= THREADS=4    # first layout
    make compact-finish                                                               # final layout
    make compact-congestion compact-wires compact-channel compact-classes

First layout
------------

With rev A's regions the stash path runs at the channel's middle from the west edge to the western tag pair, 800 um
long and 288 um tall. Placement filled it with 7,906 cells, of which only 595 are the stash port's: the placer put 2,185
cells of the line buffers, 1,066 of the read select, 806 of the AXI slave and 3,152 top-level cells and buffers there,
since the central region is sized to the cells' need less what the bands hold. Everything those cells exchange with the
centre then passes the western pair, whose tags leave 87.47 um to each row (197.09 um in rev A).

Setup was met at placement (+0.869 ns) and after the tree (+0.278 ns), but global routing did not converge::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 193% near (1166.4, 288.0) um.
    With 8428 tracks over 115% and 12 gcell edges short of free tracks (1.9 tracks a crowded gcell), it is unlikely to close
    [WARNING GRT-1285] 749 nets must cross the edge of the area from (813.6, 187.2) to (1216.8, 288.0) um, but at these
    settings the router counts 625 tracks across it, so the route can't finish.

The congestion map at global route (``scripts/congestion_map`` on the stage's congestion report, drawn over the clock
tree's DEF, since the failed stage writes none of its own) shows gcells into their reserve round both western tags and
along the west end of the channel. 3,587 edges were over their adjusted capacity by 9,292 tracks in all.

.. image:: ../doc/images/congestion_compact_01.png

========================================== ======== ===== ====
worst edges, first layout                  capacity usage over
========================================== ======== ===== ====
V (792.00, 280.80) - (799.20, 288.00)      19       32    13
V (799.20, 273.60) - (806.40, 280.80)      19       32    13
V (799.20, 280.80) - (806.40, 288.00)      19       32    13
V (1231.20, 273.60) - (1238.40, 280.80)    19       31    12
V (1821.60, 187.20) - (1828.80, 194.40)    19       31    12
========================================== ======== ===== ====

The crowded edges stand at the south-west and south-east corners of tag 2, where the stash path's wires turn round the
pair, and at the east end of way 2's check macro.

Trials
------

Each trial changed one thing, or added one to the trial before it. Routability-driven placement, the layer
adjustments and the shorter stash path were tried as local changes to the scripts and not kept. The tags side by side and the stash patch are
floorplan settings (``COMPACT_TAG_PAIRS``, ``COMPACT_STASH_DEPTH``).

======================================================= ============ ================ ======================================
trial                                                   overflow     edges short      at global route
======================================================= ============ ================ ======================================
first layout                                            yes          12               193% at (1166.4, 288.0)
Metal3 adjusted by 0.2 in the channel only              yes          13               the router counted 571 tracks, not 625
routability-driven global placement                     yes          4                185% at (1123.2, 288.0)
the same, Metal3 adjusted by 0.3                        yes          3                196% at (820.8, 288.0)
the same, Metal3 adjusted by 0.2                        yes          6                192% at (820.8, 302.4)
routability, Metal3 0.3, stash path ending 60 um short  yes          7                178% at (1108.8, 288.0)
routability, Metal3 0.3, tags side by side              none         0                setup -0.816 ns after repair
routability, Metal3 0.3, stash patch of 150 um          none         0                setup -0.217 ns, 92 array registers
                                                                                      over 60 um from their macro
stash patch of 150 um alone                             none         0                setup -0.071 ns after repair
======================================================= ============ ================ ======================================

More capacity on Metal3 did not help, since the crowded edges lie at the tags' corners, where the wires that turn
north or south round a tag meet the macro pins. Routability-driven placement spread the cells but moved the array-output
registers away from their macros. Side by side, each tag leaves 148 um to its row, and global routing converged, but
the outer tag of each pair stands 210 um further from the centre: the paths into tag 0 ran through a ``sg13g2_buf_1``
driving 0.347 pF (2.18 ns slew), and setup was -1.498 ns before repair and -0.816 ns after it, against -0.1 ns for
detailed routing to start. The worst path at placement in that trial was already +0.616 ns into a data macro, against
+0.723 ns stacked.

The cause was the logic in the stash path, not the pair. The stash path became a patch of 150 um at the west edge, as
the ring node's patch is at the east edge (``COMPACT_STASH_DEPTH``), and the central region takes the rest: 1,323.4 um
wide against 878.9 um in the first layout. That logic moved to the centre, and the tags stay stacked.

Final layout
------------

Global routing converged with no overflow and setup -0.071 ns after repair, so detailed routing started. It ended with
no violation in 60 s, and hold repair met hold at +0.080 ns.

.. image:: ../doc/images/congestion_compact.png

1,627 edges still use part of their reserve (3,715 tracks), most of them in the strips between the western tags and
their rows, 9 tracks at worst, against 385 edges and 545 tracks in rev A. ``scripts/channel_tracks`` counts 757 nets
across the channel at the western pair (280 on Metal3, 480 on Metal5), 82% of the 927 tracks that global route offers
there, where rev A's layout has 1,085.

========================================== ======== ===== ====
worst edges, final layout                  capacity usage over
========================================== ======== ===== ====
H (806.40, 273.60) - (813.60, 280.80)      25       34    9
H (1216.80, 273.60) - (1224.00, 280.80)    25       34    9
H (1202.40, 223.20) - (1209.60, 230.40)    25       33    9
H (1216.80, 525.60) - (1224.00, 532.80)    24       33    9
H (806.40, 252.00) - (813.60, 259.20)      23       32    9
========================================== ======== ===== ====

Wire length by layer on the final layouts (``scripts/wire_length``):

========= =============== ============= =====
layer     derivative (mm) rev A (mm)    ratio
========= =============== ============= =====
Metal2    659.1           739.5         0.891
Metal3    1,517.5         1,729.8       0.877
Metal4    958.2           1,177.5       0.814
Metal5    1,715.4         1,871.7       0.917
all       4,850.3         5,518.4       0.879
========= =============== ============= =====

The vertical layers lost most, since the rows stand 219 um closer. Vias rose 1% (393,326 against 389,019).

Worst path of each class (``make compact-classes``, on rev A ``make path-classes``), slack in ns, at placement on
ideal clocks and on the final layout at the slow corner with maximum RC:

============== ============= =============== =============== =============
class          first layout  side by side    final,          final layout
               placement     placement       placement
============== ============= =============== =============== =============
into_macros    +0.875        +0.616          +0.723          +0.314 (rev A +0.453)
macro_read     +0.982        +0.979          +0.981          +1.175 (+0.994)
transport      +1.046        +0.989          +0.900          +0.236 (+0.327)
select         +0.869        +1.076          +0.923          +0.798 (+0.714)
lock_check     +2.995        +3.594          +3.063          +2.848 (+3.465)
port_inputs    +0.869        +1.076          +1.022          +0.624 (+0.808)
port_outputs   +0.945        +1.219          +0.971          +1.078 (+1.060)
crossing_ring  +0.943        +1.499          +0.905          +1.003 (+0.998)
resets         +1.252        +0.884          +0.773          +2.992 (+3.251)
============== ============= =============== =============== =============

The worst final path is the transport from the tag array's register of way 2 to the hit vector, +0.236 ns, and the
paths into the macros end at tag 0's data pins, +0.314 ns. Shorter wires from the south row did not help the transport:
the derivative's central region is wider, and the tag pipe's cells spread over it.

Stage by stage (flow's summaries):

=========== ========= ========= =========== ======================
stage       setup     hold      lock check  cells, area
=========== ========= ========= =========== ======================
placement   +0.723    +0.056    +3.063      42,026
tree        +0.312    +0.100    +2.814      44,324
global      -0.071    +0.090    +2.865      no overflow
routed      +0.236    +0.051    +2.848
hold        +0.236    +0.080    +2.848      802,382 um2 without fill
=========== ========= ========= =========== ======================

Not checked here: the trials' layouts were not detailed-routed, and the side-by-side trial's array registers and
transport were not examined further once it missed setup.
