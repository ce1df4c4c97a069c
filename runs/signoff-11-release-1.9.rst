signoff-11-release-1.9: the seven levels with the errata mended in rev A's RTL
==============================================================================

``SIGNOFF_SLOTS=3 make signoff`` ran from a clean clone of commit dc73669 beside the working tree, so that ``lock``
compared the locked limits. It built the seven levels and their hand-off views in 44 minutes and then ran the sign-off
command on each with ``--record``, three at a time, in 113 minutes more, 157 minutes in all.

======================= ================= ========= ========= ========== ========= ============= ============ ========
level                   verdict           setup     hold      IR drop    power     cells         coverage     mutants
======================= ================= ========= ========= ========== ========= ============= ============ ========
rev A                   ``SIGNOFF PASS``  +0.491    +0.081    0.176%     91.87 mW  31,889        99.7, 99.3   27, 16
133 MHz grade           ``SIGNOFF PASS``  +0.118    +0.083    0.157%     98.19 mW  32,794        97.4, 96.5   26, 16
low-power grade         ``SIGNOFF PASS``  +0.374    +0.083    0.124%     80.51 mW  28,222        97.4, 96.5   26, 16
compact derivative      ``SIGNOFF PASS``  +0.312    +0.087    0.150%     89.22 mW  32,501        97.4, 96.5   26, 16
64 KiB derivative       ``SIGNOFF PASS``  +0.385    +0.085    0.103%     93.45 mW  33,724        97.4, 96.5   26, 16
rev B                   ``SIGNOFF PASS``  +0.491    +0.081    0.176%     91.88 mW  32,383        97.4, 96.5   26, 16
rev C                   ``SIGNOFF PASS``  +0.491    +0.081    0.176%     91.88 mW  32,344        97.4, 96.5   26, 16
======================= ================= ========= ========= ========== ========= ============= ============ ========

Setup and hold are in ns, the worst over both modes and every corner; mutants are those caught of 30 and of the 20
control mutants. The survivors are the same as release 1.8's on each draw: seven on rev A's RTL (12, 17, 30, 92, 96, 97
and 101) and those and mutant 0 on the draws of the six other levels.

::

    SIGNOFF PASS vltava_l2c: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS vltava_l2c_133: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_compact: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_64k: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS vltava_l2c_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS vltava_l2c_revc: 30 passed; not applicable: rebuilt, levels, faults, record

Every one of the project's own steps passed, rev B's and rev C's with their changes, layer comparisons and proofs,
and the errata runs with each mend taken out::

    revb: eco: 36 spare cells used, 77 nets touched
    revb: compare_base_layers: PASS, every layer below Metal1 is identical
    revb: revb-equivalence: revb PASS, revb.v equals reference_3.v
    revc: eco: 1 spare cells used, 5 nets touched
    revc: revc-equivalence: revc PASS, revc.v equals reference_1.v
    errata: broken input: reva, E1: BENCH FAIL at 12481.6 ns: E1: INFO read after a ring reset with an UNLOCK write
            held answered 00000001, expected INFO 0000044c
    errata: bench-errata-bad: the RTL before each mend failed on its own erratum at every level, 16 of 16 runs
    signoff: failed: none

What changed since release 1.8 (commit fe0275e, run signoff-10-release-1.8):

* Errata E1 to E4 are mended in rev A's RTL (run errata-01). Rev A was laid out again, and rev B and rev C were made
  again on it: rev B with 36 spare cells and 77 nets, rev C with one spare cell and 5 nets, since its change now only
  sets the revision field. Both kept every cell, and their layers below Metal1 are identical to rev A's.
* The bench checks the errata rules at every revision, and ``errata`` (``make bench-errata-bad``) replaced the two
  runs of one stepping's rules on another's RTL; its sixteen runs each failed on their own erratum.
* The four levels at revision 3 kept their RTL byte for byte. Their sign-off figures are equal to those of release 1.8
  in every figure that runs/signoff.csv held, and their flow figures equal those of runs stash-02 and lp-04. Their
  checks against rev A's layout passed against the new one: the 133 MHz grade's mean insertion is 0.148 ns earlier
  than rev A's at the slow corner, 2 ps inside its bound, and the low-power grade's 0.091 ns::

      pass clk slow_late  mean at the registers 2.444 ns against 2.592 ns, -0.148 ns (within 0.150)
      pass clk slow_late  mean at the registers 2.501 ns against 2.592 ns, -0.091 ns (within 0.150)

Rev A's setup slack fell from +0.515 to +0.491 ns and its lock check from +3.213 to +2.555 ns; its power rose from 89.60
to 91.87 mW on the sustained workload, and its static IR drop from 0.125% to 0.176% (2.11 mV) of the rail. The
synthesized count fell from 32,512 to 31,889 cells, within synthesis's own spread.
