Scan chains and spare cells
===========================

Every flop of ``vltava_l2c`` is a scan flop on one of eight chains, seven on ``clk`` and one on ``ring_clk``, which
shift at 25 MHz with ``test_mode`` and ``scan_en`` high. Every clock gate opens while ``scan_en`` is high, so that the
flops behind it shift. Spare clusters of logic gates and scan flops are spread over every region that holds standard
cells, so that the metal-only respin finds spare logic within 100 um of any cell. Three layout steps build them, and
four checks of the project's own test them.

================================ ======================================== ==========================================
step                             runs                                     writes
================================ ======================================== ==========================================
``flow/scan_replace.tcl``        on the floorplan, before the power grid  ``2_2_scan``
``flow/spares.tcl``              after global placement                   ``3_2_spares``
``flow/scan_stitch.tcl``         after the spares, before repair          ``3_2_stitch`` and ``scan_chains.txt``
================================ ======================================== ==========================================

Each step is a router session that reads the database named by ``INPUT_DB`` and writes ``OUTPUT_DB`` and, if set,
``OUTPUT_DEF``. The stitching step also writes the chain list to ``SCAN_CHAINS``.

Scan replacement
----------------

Each flop is rebuilt as its scan twin with the same name, place and connections. The router's own scan replacement
crashes on this kit once the power grid exists, so the step runs on the floorplan and works on the database directly.

======================= ======================= ===============================================
flop                    scan twin               note
======================= ======================= ===============================================
``sg13g2_dfrbp_1``      ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``      ``sg13g2_sdfrbp_2``     barred in synthesis, handled all the same
``sg13g2_dfrbpq_1``     ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``     ``sg13g2_sdfrbpq_2``
``sg13g2_sdfbbp_1``     itself                  the kit's only flop with a set; test pins rewired
======================= ======================= ===============================================

The kit has no flop without a reset pin. A register without a reset is a ``dfrbp`` with ``RESET_B`` tied high, and its
twin keeps the tie. ``SCE`` of every twin joins ``scan_en``, and ``SCD`` takes the flop's own ``Q`` until the chains are
stitched, so that no tie cell and no floating pin takes part in placement. A scan flop from synthesis whose ``SCE`` is
driven by logic would be a data mux, and stops the step. Latches are counted and left out of the chains. The RTL has
none.

Clock gates
-----------

Every clock gate is a ``sg13g2_slgcp_1``, whose clock passes while ``GATE`` or its test enable ``SCE`` is high. Rev A
has the eight gates of the RTL, one for each beat of each line buffer, whose wrapper (``l2c_clock_gate``) takes
``scan_en`` to ``SCE``. The low-power grade adds the gates that synthesis infers on every bank of 8 or more flops with a
shared load enable, but for the lock check's registers, the ring node and the stash port: 316 beside the RTL's 8.

Synthesis ties the test enable of each gate that it infers low, at times through buffers. The scan replacement step
moves each such ``SCE`` to ``scan_en`` and removes the tie cells and buffers left without a load (316 gates and 45
cells on the grade). A gate whose test enable is neither on ``scan_en`` nor tied low stops the step.

Chains
------

The stitching step finds each flop from its clock port through buffers, inverters and clock gates. A clock gate counts
only if its test enable comes from ``scan_en``, since shift relies on every gate being open, and a flop on a falling
edge, on both clocks or on no clock stops the step. The test enable is traced back through up to 1,000 buffers and
inverters, because global placement can string several hundred repair buffers along ``scan_en``. On the grade more
than 64 of them once made the step take a gate for one that ``scan_en`` does not open. The flops on ``clk`` are cut by
their place into seven slabs of equal count from west to east, which gives chains 0 to 6. Chain 7 holds the flops on
``ring_clk``. No chain mixes clocks, so none needs a lockup latch.

Within a slab the order starts from a nearest-neighbour path out of the slab's east side, where the scan pins are, and
is shortened by 2-opt moves between near neighbours on the Manhattan distance. The path is closed through the east side,
so that each chain also ends there. ``scan_in[i]`` drives the first ``SCD``, each ``Q`` the next ``SCD``, and the last
``Q`` drives ``scan_out[i]``. The RTL ties ``scan_out`` low, and the tie's buffers are removed.

A chain never ends on the first stage of a synchronizer, which is the flop of an ``l2c_sync`` or ``l2c_reset_sync``
instance whose D does not come from another flop of the same instance. The scan output would be a second load on it,
which the crossing check rejects. A chain does not end on a flop that already drives a port either. The nearest flop
that is neither takes the last place.

The chains of the placed layout (7,302 flops, 210 of them spare flops, five synchronizer first stages):

======= ============ ======= ==================== ====================================================
chain   clock        flops   flop to flop (um)    last flop
======= ============ ======= ==================== ====================================================
0       ``clk``      1,024   13,755               ``spare_41_flop1``
1       ``clk``      1,024   14,671               ``u_line_buffers/g_entry[5].g_beat[0].stored[54]``
2       ``clk``      1,024   14,292               ``u_axi_slave/r_data[1][64]``
3       ``clk``      1,024   13,517               ``u_line_buffers/g_entry[3].g_beat[1].stored[97]``
4       ``clk``      1,024   14,136               ``u_line_buffers/line[3][7]``
5       ``clk``      1,024   14,084               ``u_lock_manager/stash_line[1][4]``
6       ``clk``      1,025   17,790               ``spare_65_flop1``
7       ``ring_clk`` 133     1,449                ``u_ring_node/request_data[31]``
======= ============ ======= ==================== ====================================================

The seven core chains differ by one flop. At global placement the chains add up to 104 mm from flop to flop, against
189 mm for the same slabs walked in 20 um columns. The wires from the east edge to the slabs come on top, two for each
chain. The list of every chain, in shift order, is written to ``scan_chains.txt`` beside the databases for the shift
simulation.

Spare cells
-----------

A cluster holds the cells below in two rows of about 24 um, and its tie cell feeds every spare input. The logic gates
and the tie are ``dont_touch``. The flops stay free, because a ``dont_touch`` flop stops the clock tree builder. They
take ``clk``, ``scan_en`` and the reset net of the nearest flop on ``clk``, so that an ECO finds them ready as reset
registers, and they are stitched into the chains like any other flop. Clusters are FIRM, so legalisation moves the cells
around them and the reach measured at placement still holds.

=============== ======================= ======= ===============
name            cell                    count   area (um2)
=============== ======================= ======= ===============
``flop0/1``     ``sg13g2_sdfrbpq_1``    2       127.0
``nand2``       ``sg13g2_nand2_1``      1       7.3
``nor2``        ``sg13g2_nor2_1``       1       7.3
``inv0/1``      ``sg13g2_inv_1``        2       10.9
``mux2``        ``sg13g2_mux2_1``       1       18.1
``tielo``       ``sg13g2_tielo``        1       7.3
cluster                                 8       177.8
=============== ======================= ======= ===============

Cells are named ``spare_<n>_<name>``.

Cluster count
~~~~~~~~~~~~~

The count follows from the area that can hold standard cells, which is the rows less the hard placement blockages and
the macros: the central region, the bands along the macros' pin edges and the tag macros, the stash path and the ring
patch. On the layout measured here that is 1.287 mm2, in 22 maximal rectangles. A rectangle of width w and height h is
covered whole by k rows of clusters at a pitch p = h/k, with clusters 2 sqrt(r^2 - (p/2)^2) apart, and k is chosen for
the fewest clusters. A band of 50 um so takes a cluster every 190 um. The centres of these lattices, moved to where a
cluster can legally stand, are the candidates. A greedy cover then picks candidates until every sample of the region is
reached. The samples lie on every row centre, where every cell centre lies, 2.5 um apart, so a cell is at most 1.25 um
from a sample, and the cover uses a radius of 98.5 um to hold the 100 um reach with the rounding of places.

Two places get clusters of their own before the cover: three about the lock check, whose select-stage decision registers
are in ``u_tag_pipe``, and two about the lock-overflow register in ``u_lock_manager``. The rev B lock limit and the
sticky fall-back bit are built there. Each group of clusters stands about the cell of its group with the most others
within reach.

=========================================== ===================
item                                        value
=========================================== ===================
area that holds standard cells              1.287 mm2
clusters at the lock check                  3
clusters at the lock-overflow register      2
clusters for the reach                      99
clusters for the share                      1
clusters in all                             105
spare area                                  18,670 um2
=========================================== ===================

The count for the share, 2% of the cell area at global placement raised by 15% for the clock tree and repair, is 105.
The reach alone needs 104, because the four bands along the macro rows are about 1.8 mm long each, and at one cluster
every 190 um they take 40 clusters alone. The one cluster left over for the share goes where the most cells are, away
from the others.

Near the lock check, 3 clusters lie within 50 um and within 100 um. Near the lock-overflow register, 2 lie within 50 um
and 3 within 100 um. Over all cells the mean is 0.51 within 50 um and 1.61 within 100 um.

Share and reach
~~~~~~~~~~~~~~~

``scripts/check_spares DEF`` measures both from a layout. It counts every placed cell of class CORE, fill, decap,
antenna and tap cells aside, as standard-cell area, and measures the Euclidean distance from each cell's centre to the
centre of the nearest cluster. It fails when the share is more than 0.5 points from 2%, when any cell lies farther than
100 um, when a cluster lacks one of its eight cells or has another cell, or when a spare flop shifts into itself and so
is in no chain. It stops with status 2 when the DEF or a LEF cannot be read.

=============================== =============== =============== ====================================
layout                          share           farthest cell   result
=============================== =============== =============== ====================================
after the spares step           2.29%           98.2 um         measured by the step on its samples
after placement and repair      2.25%           97.9 um         pass
same, one cluster removed       2.23%           261.4 um        fail, 92 cells beyond 100 um
=============================== =============== =============== ====================================

The last row comes from ``tests/cases/drop_spare_cluster.py``, which removes the cluster whose loss leaves a cell
farthest from the others. The share falls as the clock tree and timing repair add cells. It is still to be measured on
the routed layout.

Simulations
-----------

Scan shift
~~~~~~~~~~

``tests/scan/scan_shift_tb.sv`` runs the placed netlist with the kit's cell models without their timing, and the SRAMs'
functional models. Both clocks run at 40 ns, ``test_mode`` and ``scan_en`` are high, the resets are held inactive and
every other input is low, so every flop starts unknown. The bench reads the chain lengths from ``scan_chains.txt`` and
shifts into each chain a 0011 flush and then a 31-bit LFSR sequence of its own, for the longest chain plus 256 cycles.
At each cycle past a chain's length, ``scan_out`` must equal the bit shifted in that many cycles before, so the check
fails on a wrong length, a break, a stuck flop, a lost clock or a flop that stays unknown.

=============================================== ==================================================================
run                                             result
=============================================== ==================================================================
placed netlist, all eight chains                pass, 256 or 257 bits compared on each core chain and 1,148 on chain 7
one ``SCD`` in chain 3 tied low                 fail, 131 mismatches on chain 3
=============================================== ==================================================================

The broken netlist is written by ``tests/cases/break_scan_chain.py``.

Shift with the gates held
~~~~~~~~~~~~~~~~~~~~~~~~~

In the plain shift a gate's own enable may be high or unknown, and a gate that ``scan_en`` does not open can then
pass unseen. With a hold list, the same bench forces the ``GATE`` pin of every clock gate of the netlist to 0, so that
``scan_en`` alone can open it. ``scan_en`` starts low, and before the shift every gate must hold its clock low. It then
rises, and every gate must pass the clock, in the first cycle and in every cycle of the shift, while each chain is
compared as in the plain shift.

``tests/scan/gate_hold.py`` writes the list from the netlist and the chain list: every gate, and the flops that each
clocks through buffers, inverters and further gates, counted by chain. It stops on a gated clock that reaches any other
pin, on a gate without a test enable and on a gated flop in no chain. The bench also takes the count of gates in the
netlist (``+netlist_gates``) and fails on a list that is shorter or empty. ``tests/cases/break_clock_gate.py`` writes
the failing case, in which the test enable of one gate with flops in chain 3 is tied low, an inferred gate where the
chain has one.

======================================= ============= =========================================================
run                                     gates         result
======================================= ============= =========================================================
rev A, final layout                     8             pass, 1,024 flops behind gates, 1,197 cycles
same, one line-buffer gate's ``SCE``    8             fail, its gate stopped with ``scan_en`` high, 256
tied low                                              mismatches on each of chains 0 to 3
grade, first layout                     366           pass, 3,669 flops behind gates, 1,196 cycles
same, one inferred gate's ``SCE`` in    366           fail, ``u_tag_pipe/clockgate$_32`` stopped with
chain 3 tied low                                      ``scan_en`` high, 256 mismatches on chain 3 alone
grade, final layout                     360           pass, 3,628 flops behind gates, 1,195 cycles
same, one inferred gate's ``SCE`` in    360           fail, ``u_stash_port/clockgate$_6`` stopped with
chain 3 tied low                                      ``scan_en`` high, 256 mismatches on chain 3 alone
======================================= ============= =========================================================

The passing runs printed ``GATE HOLD PASS: 8 of 8 clock gates held low for 1197 cycles, opened by scan_en alone`` and
``GATE HOLD PASS: 366 of 366 clock gates held low for 1196 cycles, opened by scan_en alone``. The grade's first layout
carries its first synthesis, with the ring node gated, so its 366 gates include six in the ring node and 41 of the
flops behind gates are on chain 7. The final layout's figures are those of the record run of release 1.2, with the
ring node ungated: 606, 562, 432, 628, 595, 474 and 331 flops behind gates on chains 0 to 6 and none on chain 7
(``GATE HOLD PASS: 360 of 360 clock gates held low for 1195 cycles, opened by scan_en alone``).

Four-state reset
~~~~~~~~~~~~~~~~

``tests/reset/reset_tb.sv`` runs the RTL from an unknown start. Both clocks run at their functional periods, every valid
input is low, every ready input high and every other input low. ``rst_n`` and ``ring_rst_n`` are asserted apart from any
clock edge, held for eight ring cycles and released one after the other. For 600 core cycles after the release, which
covers the tag sweep, every valid, ready, last and resp output, ``scan_out`` and ``ring_out_valid`` must be 0 or 1 at
each falling edge of its clock.

=============================================== ==================================================================
run                                             result
=============================================== ==================================================================
both resets                                     fail: ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rlast`` unknown
                                                in every checked cycle
core reset withheld (``+withhold=core``)        fail: 13 outputs unknown
ring reset withheld (``+withhold=ring``)        the same three outputs only
=============================================== ==================================================================

The R and B response fields take no reset in the RTL, and RVALID and BVALID guard them, so the three outputs stay
unknown until the first response. This is a listed miss of the RTL against the check. The check also cannot see a
withheld ring reset. With ``ring_in_valid`` low, the output register of the ring node takes the branch that clears
``ring_out_valid``, because an unknown ``if`` condition counts as false in RTL simulation. A netlist would not hide it
so, but the check is not run on one.

Running the checks
------------------

The make targets are in ``tools/dft.mk``.

=========================== =================================================================================
target                      does
=========================== =================================================================================
``scan-sim``                writes the netlist of ``SCAN_STAGE`` (``3_3_place``) and shifts every chain
``scan-sim-broken``         the same on a netlist with one broken chain; passes only if the shift fails
``scan-sim-gated``          the shift with every clock gate's ``GATE`` pin held at 0
``scan-sim-gated-broken``   the same with one gate's test enable tied low; passes only if chain 3 fails
``reset-sim``               the four-state reset check on the RTL
``reset-sim-withheld``      the same without the core reset; passes only if the check fails
``spares-check``            ``scripts/check_spares`` on ``SPARES_DEF`` (``3_3_place.def``)
``spares-check-dropped``    the same with one cluster removed; passes only if the check fails
=========================== =================================================================================

``make signoff`` runs the scan shift on the final layouts of rev A and both grades, and the shift with the gates held
on the low-power grade's (``make lp-checks``). Rev B's layout is not shifted. No test patterns are generated. Only
shift is simulated. Capture is not.
