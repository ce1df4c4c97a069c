64 KiB derivative: first layout
===============================

The derivative's RTL is rev B's patched copy with grade/64k/sets.patch on top, in ``build/64k/rtl``, taken through
rev A's flow and constraints in an outline of 8,455 sites by 346 rows with the 512x32, 1024x64 and 1024x16 macros at
rev A's places in x and orientations. The stash path was the compact derivative's patch at the west edge from the start
(run compact-01), and the tags stood in stacked pairs at the quarter points. The flow ran at its 8 threads from the
scripts of commit 1bba8a5, with each macro kind's clock advance set after placement as below.

::

    make 64k-place 64k-classes-place           # placement, and the path classes on it
    make 64k-finish                            # tree, global and detailed route, hold repair, GDS
    make 64k-congestion 64k-wires 64k-channel 64k-classes 64k-reset-paths

Placement and the clock advance
-------------------------------

Synthesis gave 33,708 standard cells (33,724 with the macros) and 583,995 um2, 62.80% of the core with the macros.
Placement met setup on ideal clocks at +0.093 ns, on the data macros' read path. The path classes of each macro kind
(``flow/path_classes.tcl``, ideal clocks, slow corner, wires from placement) were:

====== ============ ========= ================================================================================
kind   into macro   read      worst read path
====== ============ ========= ================================================================================
data   +0.536       +0.093    ``u_data_way2/u_data_half0/u_macro/A_DOUT[25]`` to ``u_data_way2/array_q_data[25]``
check  +0.843       +0.261    ``u_data_way1/u_check/u_macro/A_DOUT[2]`` to ``u_data_way1/array_q_check[2]``
tag    +0.976       +1.017    ``u_tag_pipe/u_tag_way0/u_macro/A_DOUT[26]`` to ``u_tag_pipe/tag_array_q[0][26]``
====== ============ ========= ================================================================================

The read path is the macro's own clock-to-output into an array register 42.4 um away at most, 7.655 ns at zero clock
slew, and only the advance moves it. From run grade-02, a read path ends near its placed slack plus the actual advance
less about 0.4 ns (the tree's spread about the target and the derates of the two clock branches), and the paths into
the macros near their placed slack less the advance plus about 0.4 ns of repair (rev A's +0.453 ns at 0.5 ns). The two
balance at an advance of (into - read + 0.8) / 2: 0.62 ns for the data macros and 0.69 ns for the check macros, which
were given 0.65 and 0.7 ns (``K64_MACRO_ADVANCES``). The tags kept rev A's 0.5 ns, since their read has about 1 ns in
hand. The plan's estimate was about -0.1 ns on the data read before the advance and +0.1 ns after rev A's 0.5 ns.

The tree placed the macros' clocks at these advances on the registers' mean arrival (slow corner, flow's clock
report of the final layout):

====== ========== ================
kind   target     actual
====== ========== ================
data   0.65 ns    0.542 to 0.791 ns
check  0.7 ns     0.746 to 0.793 ns
tag    0.5 ns     0.387 to 0.487 ns
====== ========== ================

Stages
------

Global route was judged before detailed routing: no overflow and setup +0.312 ns, so the route stage went on to the
detailed route in the same make.

============ ========= ========= ========== ======= =================================
stage        setup     hold      lock check cells   note
============ ========= ========= ========== ======= =================================
3_3_place    +0.093    +0.090    +3.364     43,935  ideal clocks; -0.069 ns before repair
4_cts        +0.091    +0.100    +3.187     46,153  -0.382 ns before repair
5_1_groute   +0.312    +0.034    +2.939     88,752  no overflow; fill and taps counted
5_2_route    +0.225    +0.082    +2.944     88,755  clean detailed route
5_3_hold     +0.225    +0.082    +2.944     88,753  +0.082 ns before hold repair
6_final      +0.225    +0.082    +2.944     88,753  827,864 um2 of cells without fill
============ ========= ========= ========== ======= =================================

Slacks are the flow's, in ns, at the slow corner with maximum RC for setup and the fast corner with minimum RC for
hold. The lock check stayed above 2 ns after every stage that changes cells (``make 64k-lock``).

Congestion at global route
--------------------------

The congestion map (``make 64k-congestion``) shows 499 gcell edges into their reserve by 760 tracks, against 1,627
edges in the compact derivative's final layout and 385 in rev A's, and none over the hard capacity. The crowded edges
stand at the corners of the western pair's south tag, where wires between the west end and the centre turn into the
band at its pins, and at the mouths of the row gap over the south row.

.. image:: ../doc/images/congestion_64k.png

========================================== ======== ===== ====
worst edges                                capacity usage over
========================================== ======== ===== ====
H (1216.80, 453.60) - (1224.00, 460.80)    27       36    9
V (1576.80, 331.20) - (1584.00, 338.40)    11       20    9
V (1231.20, 460.80) - (1238.40, 468.00)    17       25    8
V (1224.00, 460.80) - (1231.20, 468.00)    8        16    8
V (1224.00, 842.40) - (1231.20, 849.60)    8        16    8
========================================== ======== ===== ====

The channel count at the western pair (``make 64k-channel``) gives 1,648 free tracks on Metal3 and Metal5, 1,380 at
global route, and 870 nets crossing on the final layout (rev A: 1,927 and 1,507 for 1,085 nets).

Wire length
-----------

=========== ============ ============ ======
layer       64 KiB (mm)  rev A (mm)   ratio
=========== ============ ============ ======
Metal2      748.0        739.5        1.012
Metal3      1,542.4      1,729.8      0.892
Metal4      1,300.7      1,177.5      1.105
Metal5      1,711.5      1,871.7      0.914
all         5,302.6      5,518.4      0.961
=========== ============ ============ ======

The taller macro rows move the north and south port registers 145 um farther from the channel, which Metal4 carries,
while the stash patch takes the stash path's long east-west wires off Metal3 and Metal5.

Path classes
------------

============= =================== ========================================================================================
class         placed / final (ns) worst path on the final layout
============= =================== ========================================================================================
into macros   +0.536 / +0.430     ``u_axi_slave/aw_length[5]`` to ``u_tag_pipe/u_tag_way2/u_macro/A_ADDR[4]``
data read     +0.093 / +0.342     ``u_data_way3/u_data_half1/u_macro/A_DOUT[61]`` to ``u_data_way3/array_q_data[125]``
check read    +0.261 / +0.715     ``u_data_way0/u_check/u_macro/A_DOUT[14]`` to ``u_data_way0/array_q_check[14]``
tag read      +1.017 / +1.177     ``u_tag_pipe/u_tag_way3/u_macro/A_DOUT[24]`` to ``u_tag_pipe/tag_array_q[3][24]``
transport     +0.814 / +0.494     ``u_tag_pipe/tag_array_q[2][14]`` to ``u_tag_pipe/hit[2]``
select        +0.866 / +0.225     ``u_tag_pipe/hit[0]`` to ``u_read_select/beat_q[55]``
lock check    +3.364 / +2.944     ``u_tag_pipe/word[2][2]`` to ``u_tag_pipe/decision[36]``
port inputs   +0.764 / +0.675     ``stash_addr[11]`` to ``u_stash_port/edge_line[6]``
port outputs  +0.944 / +1.155     ``u_stash_port/stash_ready`` to ``stash_ready``
resets        +0.417 / +3.118     ``rst_n`` to ``u_core_reset_sync/second_stage``
============= =================== ========================================================================================

The placed figures are on ideal clocks and the final ones with the tree, the extracted slow corner and the functional
mode, so the two columns differ by the tree's latency at each end as well as by the layout. The final worst path is the
select stage's, from the hit flags to the read select, as in rev A.

Checks and sign-off
-------------------

On the final layout the floorplan check passed (62.80%, aspect 3.091), with rev A's layout failing the derivative's
targets as it must; scan shift passed through 8 chains in 1,231 cycles and failed on the broken chain; the reset check
passed and failed with the core reset withheld; spares took 2.08% with the farthest cell 97.1 um from a cluster; the
pins agreed with rev A's (die width and 1,066 signal ports) and each of the five broken copies was found; the CI
flow's netlist was proved equal to the RTL and the changed netlist unequal.

A first sign-off run of the logic, layout, deck and timing checks stopped at ``frozen``, which could not read rev A's
final DEF with the derivative's macros loaded. The comparison now starts from rev A's DEF with each macro master
swapped for the derivative's of the same kind (``scripts/swap_macros``), whose ports and pins are rev A's, and passed.
Every other check of that run passed, DRC after 37 minutes at 6 cores.
The sign-off timing figures of that run were setup +0.224 ns (functional mode, slow corner) and hold +0.074 ns (fast
corner). A second run of the function, power and IR checks on the same layout passed: the bench's twelve runs at 512
sets, coverage of 97.05% of lines and 96.03% of branches, mutants 26 of 30 and 16 of 20 in control logic, 93.42 mW on
the workload (44.24 mW in the SRAMs) and an IR drop of 0.105% on VDD (1.27 mV at (2907.8, 393.6) um) and 0.130% on
VSS (1.55 mV at (2081.7, 11.6) um, under the ``m_axi_`` pins of the south row gap). Its goal check could not judge the
die area and hold goals, whose figures only the layout and timing checks measure, so neither part is a sign-off; the
whole run is in the record of release 1.4.
