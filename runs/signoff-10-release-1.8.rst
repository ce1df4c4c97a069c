signoff-10-release-1.8: the seven levels with the low-power grade's stash port ungated
======================================================================================

``SIGNOFF_SLOTS=3 make signoff`` ran from a clean clone of commit fe0275e beside the working tree, so that ``lock``
compared the locked limits. It built the seven levels and their hand-off views in 86 minutes and then ran the sign-off command on each with
``--record``, three at a time, in about 3.1 hours more.

======================= ================= ========= ========= ========== ========= ============= ============ ========
level                   verdict           setup     hold      IR drop    power     cells         coverage     mutants
======================= ================= ========= ========= ========== ========= ============= ============ ========
rev A                   ``SIGNOFF PASS``  +0.515    +0.080    0.125%     89.60 mW  32,512        99.7, 99.2   27, 16
133 MHz grade           ``SIGNOFF PASS``  +0.118    +0.083    0.157%     98.19 mW  32,794        97.4, 96.5   26, 16
low-power grade         ``SIGNOFF PASS``  +0.374    +0.083    0.124%     80.51 mW  28,222        97.4, 96.5   26, 16
compact derivative      ``SIGNOFF PASS``  +0.312    +0.087    0.150%     89.22 mW  32,501        97.4, 96.5   26, 16
64 KiB derivative       ``SIGNOFF PASS``  +0.385    +0.085    0.103%     93.45 mW  33,724        97.4, 96.5   26, 16
rev B                   ``SIGNOFF PASS``  +0.499    +0.080    0.125%     89.60 mW  32,015        97.4, 96.4   26, 16
rev C                   ``SIGNOFF PASS``  +0.499    +0.080    0.125%     89.61 mW  31,930        97.4, 96.5   26, 16
======================= ================= ========= ========= ========== ========= ============= ============ ========

Setup and hold are in ns, the worst over both modes and every corner; mutants are those caught of 30 and of the 20
control mutants. The survivors are the same as release 1.7's on each draw.

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_compact: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_64k: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vltava_l2c_revc: 30 passed; not applicable: rebuilt, levels, faults, record

Every one of the project's own steps passed::

    signoff: failed: none

What changed since release 1.7 (commit c4cf04f, run signoff-09-release-1.7):

* The low-power grade's stash port stays off its inferred clock gates (run lp-04). Its final layout's mean ``clk``
  insertion at the registers is 2.501 ns slow and 0.948 ns fast, 0.036 and 0.022 ns earlier than rev A's, and
  ``lp-clocks`` passes with its broken input failing::

      pass clk slow_late  mean at the registers 2.501 ns against 2.537 ns, -0.036 ns (within 0.150)
      pass clk fast_early mean at the registers 0.948 ns against 0.970 ns, -0.022 ns (within 0.150)
      broken input: FAIL clk slow_late  mean at the registers 2.101 ns against 2.537 ns, -0.436 ns (within 0.150)

  Its lock check is +3.430 ns on the final layout and at least +3.366 ns after every stage; power recovery resized
  1,554 cells and took the routed block from +0.614 to +0.313 ns on its own estimate; the flow's power report of the
  final layout gives 72.12 mW.
* The route stage's summary no longer writes a global-route overflow of 0. The six other levels' final DEFs are
  byte for byte those of release 1.7, and their sign-off figures are equal to that release's.

The low-power grade's power rose from 78.90 to 80.51 mW with 284 bits off the gates, 4.49 mW under its 85.0 mW goal,
and its worst setup path runs from the issue stage into a check macro (+0.374 ns).
