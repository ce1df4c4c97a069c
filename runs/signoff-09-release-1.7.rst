signoff-09-release-1.7: the seven levels with the held stash
=============================================================

``SIGNOFF_SLOTS=3 make signoff`` ran from a clean clone of commit c4cf04f beside the working tree, so that ``lock``
compared the locked limits. It built the seven levels in 82 minutes and then ran the sign-off command on each with
``--record``, three at a time.

======================= ================= ========= ========= ========== ========= ============= ============ ========
level                   verdict           setup     hold      IR drop    power     cells         coverage     mutants
======================= ================= ========= ========= ========== ========= ============= ============ ========
rev A                   ``SIGNOFF PASS``  +0.515    +0.080    0.125%     89.60 mW  32,512        99.7, 99.2   27, 16
133 MHz grade           ``SIGNOFF PASS``  +0.118    +0.083    0.157%     98.19 mW  32,794        97.4, 96.5   26, 16
low-power grade         ``SIGNOFF PASS``  +0.390    +0.064    0.208%     78.90 mW  27,497        97.4, 96.5   26, 16
compact derivative      ``SIGNOFF PASS``  +0.312    +0.087    0.150%     89.22 mW  32,501        97.4, 96.5   26, 16
64 KiB derivative       ``SIGNOFF PASS``  +0.385    +0.085    0.103%     93.45 mW  33,724        97.4, 96.5   26, 16
rev B                   ``SIGNOFF PASS``  +0.499    +0.080    0.125%     89.60 mW  32,015        97.4, 96.4   26, 16
rev C                   ``SIGNOFF PASS``  +0.499    +0.080    0.125%     89.61 mW  31,930        97.4, 96.5   26, 16
======================= ================= ========= ========= ========== ========= ============= ============ ========

Setup and hold are in ns, the worst over both modes and every corner; mutants are those caught of 30 and of the 20
control mutants. The survivors are the same as release 1.6's on each draw.

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_compact: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_64k: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vltava_l2c_revc: 30 passed; not applicable: rebuilt, levels, faults, record

Two of the project's own steps failed. ``lp-clocks`` failed on the low-power grade's insertion delay, 0.691 ns late
at the slow corner and 0.268 ns at the fast (pending, run stash-02). ``g133-clocks`` failed on its broken input: the
copy of the grade's report with the mean 0.2 ns later stayed inside the 0.15 ns tolerance, since the grade is 0.093 ns
early. Commit 5c2a01d moves the copy 0.4 ns, and on this run's reports the comparison then fails as it must. Every
other own step passed, and rev A's final DEF is byte for byte that of run stash-02.

Measured afterwards on this run's layouts
-----------------------------------------

In the same clone, with every stage up to date:

* ``make path-classes``, ``make g133-classes`` and ``make 64k-classes``: the flow's worst path of each class on the
  final layouts, slow corner with maximum RC. Rev A: transport +0.471 ns (the worst), into the data macros +0.565 ns,
  tag read +2.570 ns, lock check +3.213 ns. The 133 MHz grade: transport +0.111 ns (sign-off +0.118 ns on the same
  path into the uncorrectable tag event register), into the check macros +0.222 ns, data read +0.260 ns. The 64 KiB
  derivative: into the data macros +0.390 ns, data read +0.391 ns (sign-off +0.385 ns on the same path), into the
  check macros +0.437 ns, check read +0.780 ns, into the tags +0.447 ns, tag read +1.335 ns, transport +0.431 ns.
* ``make handoff-compare`` on rev A's hand-off views: at the 27 signal ports compared the timing models read within
  5 ps of the routed block at both corners and never looser; the resets' recovery arcs give 2.188 ns (``rst_n``) and
  0.371 ns (``ring_rst_n``) more setup slack than the block's bound at the slow corner, and 0.941 and 0.170 ns at the
  fast; the handed-off constraints give the committed ones' worst slack within 1 ps in both modes at both corners.

::

    slow corner: worst slack in ns at each port, the routed block against its timing model
    port               dir     setup_b  setup_m     diff   hold_b   hold_m     diff
    scan_out[0]        out      -0.436   -0.441   -0.005    4.464    4.461   -0.003
    rst_n              inp       6.232    8.420   +2.188     none     none        -
    ring_rst_n         inp       8.033    8.404   +0.371     none     none        -

Rev B's sign-off run
--------------------

Rev B's sign-off run started last and had not ended when the machine's session stopped, which ended it. In the same
clone, with every stage of the build up to date, the same command was run again, ``signoff run
signoff/vltava_l2c_revb.toml --out build/signoff/vltava_l2c_revb -j 3 --record``, beside the layouts of the next
release run. It ended ``SIGNOFF PASS`` after 90 minutes, and recorded rev B's figures, so ``runs/signoff.csv`` of
that clone holds all seven levels and is the committed record. Its worst setup path runs from a tag array
register to the hit register of way 3 (+0.499 ns).
