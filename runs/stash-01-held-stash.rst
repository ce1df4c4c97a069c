stash-01: a stash held behind core misses to its set
=====================================================

A locking stash to a set with three locked ways was admitted and then retried, since the one free way had a fill in
flight. Each time the way freed, the next slot went to a read miss of another line of the set, which took the way for
its own fill. The 8-cycle patience of the line buffers held misses back only while a stash waited in the assembly
register, so nothing bounded the wait, and the ordering rule's 64 cycles also stated no condition on the memory.

Fix
---

``l2c_line_buffers`` holds a stash back from the first retry or wait of the oldest admitted stash until it is
performed, as well as after 8 cycles in the assembly register (``stash_turned_back`` beside ``stash_waited``). While a
stash is held back, read and write misses are retried rather than given a buffer or a way. The change is in ``rtl/``,
so every level carries it. The ordering rule now states a bound from the memory's longest fill latency F and write
response latency W, 2 max(F + 240, W + 40) + 100 cycles, derived in the pipeline notes (Line buffers); with the
bench's fills of 4 to 24 cycles it is 632 cycles.

Test
----

The buffers run's case ``stash_among_set_misses`` (32 rounds, fills of 4 to 24 cycles in even rounds and one fixed
latency in odd rounds) checks each stash at that bound. The bench ran in the simulator at seed 1:

======================== ============================================= =========================
RTL                      before the fix                                with the fix
======================== ============================================= =========================
rev A                    fails rounds 5 and 17: read missed, first     passes
                         beat 35 cycles after acceptance
rev B                    fails round 27: ``OVERFLOW`` reads 0 at 602   passes
                         cycles, expected 1
rev C, revision 3        not run at this bound                         passes
======================== ============================================= =========================

::

    BENCH FAIL at 1742651.9 ns: stash among set misses: stash not performed by the settle bound in 2 of 32 rounds 5 17, first in round 5, set 181, 609 cycles after the stash's last beat (bound 608): missed, first beat 35 cycles after acceptance

Before the bound was derived, the case ran with 40 misses and the old bound form of 64 + 2F + W (137 cycles): the
earlier RTL failed 8 of 32 rounds on rev A and 2 of 32 on rev B, rev C and revision 3, and the fixed RTL passed on all
four. A probe of the line buffers' decisions, outside the bench, saw the fixed RTL perform every stash of this case
within 60 cycles of its last beat on rev A and 56 on the later levels (seeds 1 to 6). On rev A's fixed RTL the order,
lock, workload and buffers runs and the random runs of seeds 1, 2 (10% locking), 3 and 10 (10% locking) pass. The
random runs of the random sweep and the other levels' full function checks were left to the sign-off runs.

Not checked: the bound's eviction term, since no eviction precedes the stash in the case, and the derivation's terms
one by one, which rest on the slot rules of the pipeline notes.
