Rev B on a four-line-buffer netlist
===================================

The scripts were run on a copy of a routed rev A database with four line buffers, built while rev A's final run
was still under way, to see whether they find their nets and spares on another synthesis of the same RTL.

Nets not found
--------------

``eco/find_nets.py`` stopped at its first miss:

.. code-block:: text

   find_nets: no net is ~(hit_any & word[hit_way].lock)

This synthesis computes ``word[hit_way].lock`` and ``hit_any`` apart and joins them only inside the decision
logic, and it decodes the ring write to ``OVERFLOW`` as a positive net where the six-line-buffer netlist had its
complement. The finder now lists every miss before it stops, and looks for the parts where the whole term is
missing. The lock-limit script then builds ~(hit & word[hit_way].lock) from one more spare NAND2, which takes its
cluster ahead of the rest, and the clear of the fall-back bit becomes one spare mux (``overflow_write & data[8]``).

Spare flops without the core reset
----------------------------------

The fall-back bit needs a flop reset with the lock-overflow state. Of the 204 spare flops, 172 have their
``RESET_B`` on a net tied high, whose root is the tie cell of registers without reset; only 32 are on the core
reset tree. Taking the nearest spare flop with the right reset put the bit 364 um from its logic. A spare flop
whose reset root differs from the reference register's now takes the reset net of the nearest register with
that root: 15 um away for the clear flop and 19 um for the bit.

Results
-------

====================================== ============ ============
figure                                 rev A        rev B
====================================== ============ ============
lock check slack (ns)                  3.059        2.409
setup WNS (ns)                         0.442        0.442
hold WNS (ns)                          0.023        0.023
router violations, antenna violations               0, 0
spare cells used                                    24
nets changed in the DEF                             71
====================================== ============ ============

The spares used were: lock limit, ``spare_{0,1,2,83,86,92}_nand2``, ``spare_{1,83,86}_nor2``,
``spare_{1,2,83,86,92}_mux2``; fall-back, ``spare_55_flop0`` (clear) and ``spare_83_flop0`` (bit),
``spare_94_nand2``, ``spare_94_nor2``, ``spare_83_inv0``, ``spare_83_inv1``, ``spare_{7,55,94}_mux2``; revision,
``spare_10_mux2``. The router rerouted 7 untouched nets beside the changed ones (incremental global routing left
an overflow of 11 on 63 nets and rerouted the nets around it).

All three steps and the routed layout proved equal to their patched RTL, rev A's layout failed against the rev B
RTL, and the base-layer comparison passed (107,926 shapes, 88,730 instances) and failed on the moved fill square.
``signoff run --only equiv,rtl,frozen,structure,crossings,goals`` on this layout passed equiv (6 of 6), rtl (7 of 7,
6,508 of 6,511 next states proved and 23 of 23,205 compare points on 64 random runs with no difference), frozen (7
of 7), structure and crossings, and the four cell goals at 0, with ``nets_rerouted`` 71. The bench figures of the
goals need the bench and were not run.
