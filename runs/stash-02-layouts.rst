stash-02: the seven levels laid out again with the held stash
=============================================================

The held stash of run stash-01 is in ``rtl/``, so every level was built again: rev A through the flow, rev B and rev C
by their change scripts on rev A's new routed database, and the four levels at revision 3 through the flow from their
patched copies. Each stage ran at its fixed thread count on the working tree, and the release run later rebuilt all
seven from a clean clone (run signoff-09-release-1.7). Four causes were found and fixed on the way.

Rev C's change scripts on the new netlist
-----------------------------------------

The first run of ``make revc`` failed its own timing check on one pin over the fanout limit::

    check_eco_timing: setup +0.455 ns, hold +0.080 ns, 1 pins over a limit
    check_eco_timing: over the limit, max fanout: rebuffer6128/X

Rev B's complement of the unlock take, the net that the ring answer's new NOR2 reads, now leaves a repair buffer
with 8 loads, the library's limit. Where that net is full, the change now takes the complement from a spare inverter on
the take, whose net has 4 loads. The run after that passed the timing check, but the proof of its first step ran 12
minutes and ended inconclusive, with the lock manager's input registers among the points that differ. On the new
netlist the acknowledge reads the take through two repair buffers, and the first of them also feeds seven loads of
the lock manager, so moving that buffer's input to the gated take changed the lock manager's view of the take.
``revc/find_nets.py`` now follows the take's loads through buffers to the gate in the acknowledge's next state
(``u_regs/_1960_`` A_N), and every step was then proved equal to its RTL in about 10 seconds. Rev C uses 9 spare cells
and touches 29 nets.

The compact derivative's gate to detailed routing
-------------------------------------------------

The route stage stopped at its gate:

::

    route: after global routing setup -0.777 ns, hold -0.230 ns
    Error: route.tcl, 100 route: global routes give setup -0.272 ns and hold -0.023 ns, under -0.10 and -0.05

Repair had brought setup to at least 0 ns, since the second repair pass did not start, and the gate read -0.272 ns
after the fill cells had gone in, on ``m_axi_rdata[9]`` through a ``sg13g2_buf_1`` with 3.167 ns of delay over 0.098
pF. The saved database read again gave +0.005 ns on global routes, and detailed routing of a copy, with the gate set
aside, ended the flow at +0.219 ns setup and +0.083 ns hold. The gate now reads the timing after antenna repair and
before fill. The levels whose gate passed take the same commands in the same order, and rev A's database came out
unchanged.

The derivative's global routes are not free of overflow. The first global route reported 8 gcell edges with more
wires than free tracks, and the incremental route after setup repair 16, near (1180.8, 273.6) um, by the western tags:

::

    [WARNING GRT-1288] Incremental routing left 1306 tracks of overflow above the least that the routes held; 16 gcell edges have more wires than free tracks

Detailed routing ended with no violation. The route stage's summary writes an overflow of 0 whenever the first global
route does not stop the stage, so it does not show these edges; no other level reports either warning.

Clock insertion of the grades
-----------------------------

Rev A's new tree ends at 2.537 ns at the slow corner (2.810 ns after the tree stage, on placement parasitics), against
2.735 ns before, so the grades' root buffers aim at 2.810 ns. The 133 MHz grade took four buffers at the root and
ends 0.093 ns early. The low-power grade's tree came out at 3.534 ns after the tree stage, 0.724 ns above the aim, and
ends 0.691 ns late at the slow corner and 0.268 ns late at the fast, outside its 0.15 ns bound::

    cts: registers of clk at 3.534 ns on average with 0 buffers at the root, aimed at 2.810 ns

Its tree reaches the line buffers' clock gates, whose 128 registers each span the strip from x = 111 to 2,015 um, at
1.02 ns, against 0.54 ns in rev A, and is 18 to 24 levels deep, with 2,133 leaf buffers, against rev A's 14 to 16 and
1,364. Buffers at the root can only add delay. Skew bounds of 0.35, 0.5 and 0.8 ns gave 3.401, 3.534 and 3.534 ns
after the tree stage, so the grade keeps 0.25 ns and the miss stands in ``signoff/pending`` (``lp-clock-insertion``).

The broken input of the insertion check moved the slow mean 0.2 ns later, which left the 133 MHz grade's tree, 0.093
ns early, inside the tolerance, so the release run's ``g133-clock-bad`` step failed. The copy now moves the mean 0.4
ns, more than twice the tolerance.

Results
-------

Flow figures on the final layouts (the flow's reports; setup and hold on the flow's extraction, which reads a little
under the sign-off's):

================== ========= ========= ========= ========= ========= ========= =========
figure             rev A     rev B     rev C     133 MHz   low-power compact   64 KiB
================== ========= ========= ========= ========= ========= ========= =========
setup (ns)         +0.471    +0.455    +0.455    +0.111    +0.316    +0.219    +0.390
hold (ns)          +0.080    +0.080    +0.080    +0.083    +0.080    +0.083    +0.087
lock check (ns)    +3.213    +2.641    +2.641    +2.494    +3.123    +2.962    +2.987
insertion (ns)     2.537     rev A's   rev A's   2.444     3.228     2.357     2.537
================== ========= ========= ========= ========= ========= ========= =========

Not run on the working tree: the sign-off command in full, whose figures are those of the release run.
