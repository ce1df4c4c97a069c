errata-01: the mends of errata E1 to E4 in rev A's RTL
======================================================

Rev A and rev B carried errata E1, E2 and E3, and rev C E2 and E4, while the four levels at revision 3 carried the
mends in RTL. E2 could not be made of spare cells (run eco-04), so the mends went into ``rtl/`` at commit 4c96f97, in
the form that revision 3 carries: ``revc/01_ring_answer.patch``, ``revc/02_tag_address.patch`` and revision 3's poison
and field-load patches, applied in that order with offsets only. Rev A was laid out again from synthesis, rev B made
again on its routed database by its change scripts, and rev C on rev B's by one change script that sets the revision
field, since its fixes of E1 and E3 are in ``rtl/`` now.

Revision 3's RTL, rev B's patches and ``rev3/03_revision.patch`` on the new ``rtl/``, came out byte for byte as before
for the 256-set levels and for the 64 KiB derivative with its size patch, compared file by file with the copies that
the previous commit makes. Their layouts in the release run (signoff-11-release-1.9) gave the same flow figures as run
stash-02 and lp-04.

Rev B's change scripts on the new netlist
-----------------------------------------

The first ``make revb`` stopped in the net finder::

    find_nets: no net of the cone of u_regs/answer_data[8] D is the read data

Synthesis now builds the answer register's next state as an ``o21ai`` whose read-data input is an ``and4`` of
``a22oi`` terms, the complement of read data bit 8; no net of the netlist carries the bit itself. With the finder
taught to accept either polarity, it stopped on the lock limit's net::

    find_nets: no net is ~new_lock of rev A

The new netlist holds ``new_lock`` (``u_tag_pipe/_0541_``) and no ``~new_lock``. The finder now accepts either
polarity of read data bits 8 and 12 and of ``new_lock``, and the change scripts take the other polarity with one more
spare inverter each: the fell-back read mux passes ``~bit`` from a third inverter beside the register read onto
``~read_data8``, and an inverter after the NAND2 of ``~new_lock`` drives the loads of ``new_lock``. Rev C's finder does
the same for bit 13, and checks that rev B's revision mux passes the ``INFO`` decode, which its tie low replaces. The
next run made every change, and each step was proved equal to the RTL with the patches up to it.

Results
-------

Flow figures on the final layouts, the same in the working tree's trial and in the release run's clean clone, whose
final DEFs were byte for byte equal (setup and hold on the flow's extraction, which reads a little under the
sign-off's):

====================== ============= ============= ============= ============= ============= =============
figure                 rev A before  rev A         rev B before  rev B         rev C before  rev C
====================== ============= ============= ============= ============= ============= =============
setup (ns)             +0.471        +0.455        +0.455        +0.455        +0.455        +0.455
hold (ns)              +0.080        +0.082        +0.080        +0.082        +0.080        +0.082
lock check (ns)        +3.213        +2.555        +2.641        +2.525        +2.641        +2.525
``clk`` insertion (ns) 2.537, 0.970  2.592, 0.988  rev A's       rev A's       rev A's       rev A's
``clk`` skew (ns)      0.257, 0.111  0.468, 0.180  rev A's       rev A's       rev A's       rev A's
spare cells            2.28%, 96.4um 2.22%, 97.0um 33 used       36 used       9 more used   1 more used
nets touched           n/a           n/a           74            77            29            5
====================== ============= ============= ============= ============= ============= =============

"Before" is run stash-02. Insertion is the mean at the registers, and skew the spread of arrivals at them, slow and fast
corner. With the wider spread of the new tree and the mends' cells, setup fell by 0.016 ns on the flow's extraction
(0.024 ns at sign-off, +0.491 against +0.515 ns), and hold rose by 0.002 ns. Rev A has 88,620 cells with fill and
817,903 um2 of standard cells without it (``make spares-check``). The lock check fell by 0.66 ns on rev A and stays
above its 2 ns target; rev B's bound is positive.

``make reset-paths`` on the final layouts gives ``rst_n`` 1.415 ns slow and 0.592 ns fast to its synchronizer
(1.945 and 0.848 ns before) and ``ring_rst_n`` 0.121 and 0.051 ns, the same in rev B and rev C.

The grades' insertion is checked against rev A's: the 133 MHz grade's 2.444 ns is 0.148 ns earlier than rev A's new
2.592 ns, inside the 0.15 ns bound by 2 ps, and the low-power grade's 2.501 ns 0.091 ns earlier. Their roots still aim
at rev A's 2.810 ns after the tree of run stash-02; rev A's new tree gives 2.767 ns there. The grades were not laid out
again, since their RTL did not change.

The bench's errata cases now check the interface specification's rules at every revision, and ``make
bench-errata-bad`` runs them on sixteen copies of the RTL, each level with one erratum's mend taken out: every run
failed on its own erratum. Not run: the spare-cell changes of rev C's fixes of E1 and E3 and the forms of E2 in
``revc/e2/``, which stay in the tree and run at commit d3363ab.
