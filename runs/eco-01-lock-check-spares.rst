Rev B change scripts on the six-line-buffer layout
==================================================

The change scripts of rev B (``eco/lock_limit.tcl``, ``eco/fell_back.tcl``, ``eco/revision.tcl``) were first run
on a routed rev A database with six line buffers, the layout that rev A had before the change to four. That run
decided how the spare gates are placed.

First run
---------

Each gate took the nearest unused spare of its kind to the centre of all the nets that its change joins. The
lock-limit gates then spread over five clusters up to 142 um from the lock check, and the path from the hit vector
to ``decision.lock_failed`` ran through five spare gates. The detailed router left no violation and no antenna
violation, but the lock check lost 2.25 ns:

.. code-block:: text

     4    0.059    0.906    0.770    6.015 ^ u_tag_pipe/_3741_/Y (sg13g2_o21ai_1)
     2    0.084    0.865    1.080    7.094 v spare_80_nand2/Y (sg13g2_nand2_1)
     1    0.030    0.538    0.698    7.792 ^ spare_102_nor2/Y (sg13g2_nor2_1)
     1    0.043    0.324    0.482    8.274 v spare_95_inv0/Y (sg13g2_inv_1)
     1    0.048    0.671    0.661    8.934 ^ spare_105_nor2/Y (sg13g2_nor2_1)
     1    0.041    0.228    0.602    9.536 v spare_102_mux2/X (sg13g2_mux2_1)
                                     0.777   slack (MET)

A NAND2 of the smallest size drove 84 fF of wire to two clusters, and each later gate sat in another cluster.

Fix
---

Each gate now stands nearest to the cells of its own input nets, new nets included, and the three gates of the
hit path (``fail_n``, ``stash_failed`` and the ``lock_failed`` mux) take their clusters first, beside the decision
logic. The select-cycle and lock-hint terms were folded into one mux ahead of the hit path, so that the path
crosses three spare gates. Rev A's slack below was taken with the same extraction as rev B's (``eco/timing.tcl``),
since the database's own report came from an older setup of the flow's extraction (lock check 3.031 ns, setup
0.749 ns there).

===================================== ============= ============= ==========================
figure                                rev A         rev B         note
===================================== ============= ============= ==========================
lock check slack (ns)                 2.801         2.346         first run: 0.777
setup WNS (ns)                        0.248         0.247         not on a changed path
hold WNS (ns)                         0.019         0.019
router violations, antenna violations                0, 0
spare cells used                                    24            13 lock limit, 10 fall-back,
                                                                  1 revision
nets changed in the DEF                             69            22 new, 36 touched, 11
                                                                  neighbours moved by the
                                                                  router
===================================== ============= ============= ==========================

The first gate structure run again with the new placement gave a lock check slack of 2.361 ns, so the placement,
not the shorter path, recovered the slack.

Proofs and checks
-----------------

Each step proved equal to its patched RTL (``revb-equivalence-steps``), in 5 to 7 s each, and the routed layout
proved equal to the whole patch set. Rev A's layout against the rev B RTL gave NOT-EQUIVALENT at
``ring_out_data[12]`` (``revb-equivalence-bad``). Each step was also held against the next patch set by hand, and
each failed where the missing change shows: rev A against patch 1 at a tag macro's write data, step 1 against
patches 1 and 2 at ``ring_out_data[8]``, step 2 against all three at ``ring_out_data[12]``.

The base-layer comparison passed on 11 layers, 108,222 shapes and 100,024 instances, and found one Activ fill
square moved by 0.2 um in a copy of rev B's GDS. ``signoff run --only frozen,goals`` passed all seven frozen items
with 0 cells added, removed, moved or resized, and ``nets_rerouted`` 69.

Not checked in this run: the sign-off's equiv and rtl items (the six-line-buffer RTL has no patched copy in the
repository), routing, DRC, LVS and timing at sign-off.
