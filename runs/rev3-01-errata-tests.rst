Errata E2 and E4: the directed tests for revision 3
===================================================

Revision 3 is rev C's function with E2 and E4 fixed, and the 133 MHz grade, the low-power grade and both derivatives
move to it. The bench gained ``+revision=3`` and ``+rules=3``, ``E4_FIXED_REVISION`` beside the other errata
constants of the reference model, E4's swept case at the end of the ring run and three cases of E2's fix at the end of
the ecc run, as the testbench notes list them (Errata E1 to E4). The design files of the four levels now give
``+revision=3``. ``make bench-rev3-bad`` runs revision 3's expectations on rev C's RTL, one erratum a run.

The include of ``tools/rev3_bench.mk`` is not in the Makefile yet, so its targets were run as ``make -f Makefile -f
tools/rev3_bench.mk``. The copies of rev B's and rev C's RTL were older than the checkout of ``rtl/`` and the patches,
and make would have written them again. Each was compared with the patches applied afresh to a scratch copy, and all
23 files and the file list were equal byte for byte, so the targets ran with ``-o`` on the two file lists and the
copies were left as they were. Revision 3's two copies were up to date. Every run used ``clk`` at 8.333 ns unless
stated.

E4
--

The ports do not show the cycle in which the unlock queue takes the held ``UNLOCK`` write, so the case sweeps the
ring edge of the dropped frame over 0 to 31 ``clk`` cycles after the stash's second beat, in five forms of the second
ring reset, 160 trials on each RTL. An ``ECC_INJECT`` write is the access deferred behind the held write, another one
is the dropped frame, and ``ECC_INJECT`` read afterwards tells which of them was performed.

On rev C's RTL the dropped write was performed in 4 of the 160 trials, at frames 15 to 17 cycles after the second
beat, in the reset across the frame's edge and at the first edge after a 3 ns pulse. The 1.5 ``clk`` pulse, the reset
held over two edges and the frame at the second edge after release never performed it in this run. From
``make bench-revc``:

.. code-block:: text

    E4 frame 16 clk cycles after the stash's second beat, in a reset across its edge: the dropped write was performed
    E4 frame 17 clk cycles after the stash's second beat, in a reset across its edge: the dropped write was performed
    E4 frame 15 clk cycles after the stash's second beat, first edge after a 3 ns pulse: the dropped write was performed
    E4 frame 16 clk cycles after the stash's second beat, first edge after a 3 ns pulse: the dropped write was performed
    E4 in a reset across its edge: 32 offsets, dropped write performed 2, deferred write performed 14, E1 seen 0
    E4 in a reset over two edges: 32 offsets, dropped write performed 0, deferred write performed 15, E1 seen 0
    E4 first edge after a 3 ns pulse: 32 offsets, dropped write performed 2, deferred write performed 15, E1 seen 0
    E4 first edge after a 1.5 clk pulse: 32 offsets, dropped write performed 0, deferred write performed 14, E1 seen 0
    E4 second edge after a 3 ns pulse: 32 offsets, dropped write performed 0, deferred write performed 10, E1 seen 0

Which trials hit depends on where the random point of the reset falls and on the phase of the two clocks, which drift
through each other over the run. A first form of the case, with 48 offsets a form, so that the later forms met other
phases, performed the dropped write at 16 and 17 cycles in the reset over two edges as well (6 of 240 trials), and a run
of the case alone at 7.5 ns performed it in 3 of 160. E4 reproduced in every run of rev C's RTL that was made.

Rev A's and rev B's RTL performed neither write in any of the 160 trials, at their own rules and at ``+rules=3``. The
take raises ``acknowledge`` there, and an access is performed only while it is low, so the deferred write is dropped
as E1 gives it. Within 31 cycles the second reset always came before that write's answer. In the first form of the
case, with offsets up to 47, rev A's RTL answered the deferred write OK without performing it in seven trials, at
offsets 46 and 47, which is E1, and rev B's showed E1 in seven trials as well. Since revision 3's rules for E4 pass on
rev A's and rev B's RTL, no E4 run is made there.

The first full ring run on rev A's RTL failed the case's own check that every offset was reached:

.. code-block:: text

    FAIL test=ring: BENCH FAIL at 1371831.6 ns: E4: frame never placed at offsets 12, second edge after a 3 ns pulse

The case took the ``clk`` period from ``+period_ns``, while the simulated clock, with half periods rounded to the
picosecond, runs at 8.334 ns, and late in the run the planned edge fell one cycle off. The case now measures both
clocks at its start and repeats a trial whose frame misses its offset, twice at most. No trial was repeated in the runs
below. A copy of the bench that still took the period from ``+period_ns``, not kept, repeated the same trial once and
passed, which exercised the repeat.

Revision 3's RTL performed the dropped write in none of the trials, at 256 and 512 sets and at 7.5 ns, and the deferred
write in 9 to 17 of 32 a form, whenever the second reset came after the take.

E2
--

The three new cases follow the review's rows R3-3 and R3-4. In R3-3 a poisoning write and a read whose first beat is
uncorrectable must count two errors. A new read never takes the slot after a write lookup in the design as built
(``s_axi_arready`` stays low for five cycles after the write's W beat), so the first form of the case, with the read's
AR from 2 cycles before the write to 8 after it, never met the slot after the write: a scratch copy of revision 3's RTL
with the count one cycle later passed it. The read now waits behind a miss of its own ID and is looked up again when
the memory lets the fill go, 0 to 20 cycles before the write is issued. The same copy then fails:

.. code-block:: text

    BENCH FAIL at 84581.6 ns: E2: write over an uncorrectable half 10 cycles after a fill let go, read of 2e5a330 with an uncorrectable first beat answered 8 cycles after the write's AW: ECC_COUNT 00010000, expected 00020000

On revision 3's RTL every offset counts two, and the read's line is logged last at the first 14 offsets and the
write's at the last seven, where the read is looked up first. The R3-4 cases inject check bits 0 and 1 together, and
check bit 0 with data bit 40, on the poisoning write. On revision 3's RTL:

.. code-block:: text

    E2 write then a read with an uncorrectable first beat: 21 offsets, the read's line last at 14
    E2 one byte written with check bits 0 and 1 injected: 1 poisoning events, syndrome 00 in half 0 of beat 0, read counted 0 corrected and 0 uncorrectable
    E2 one byte written with check bit 0 and data bit 40 injected: 1 poisoning events, syndrome 8e in half 0 of beat 0, read counted 0 corrected and 1 uncorrectable

On rev C's RTL at its own rules the write counts nothing, the two injected bits give syndrome 03 and SLVERR, and the
data bit gives syndrome 8d. With ``+rules=3`` each new case fails there alone (``+erratum_case=8`` to ``10``):

.. code-block:: text

    BENCH FAIL at 13481.6 ns: E2: write over an uncorrectable half 0 cycles after a fill let go, read of 2e5a330 with an uncorrectable first beat answered 18 cycles after the write's AW: ECC_COUNT 00010000, expected 00020000
    BENCH FAIL at 10781.6 ns: E2: one byte written with check bits 0 and 1 injected, after the write: register 01 reads 00000000, expected 00010000
    BENCH FAIL at 9781.6 ns: E2: one byte written with check bit 0 and data bit 40 injected, after the write: register 01 reads 00000000, expected 00010000

Two more scratch copies of revision 3's RTL were run against the cases. With the injection replacing the check bits
of its half instead of going on top of the poison, the case with bits 64 and 65 fails, and with the field load gated
by the ``ring_rst_n`` pin instead of the node's synchronized reset (R3-2), E4's case fails at the first edge after a
3 ns pulse:

.. code-block:: text

    BENCH FAIL at 406011.6 ns: E2: one byte written with check bits 0 and 1 injected: read of line 784be57 beat 0 resp 2 data b2bda4c84dc0a80275871357ed464762, expected resp 0 data b2bda4c84dc0a80275871357ed464762
    BENCH FAIL at 380331.6 ns: E4: write dropped in a ring reset was performed, frame 15 clk cycles after the stash's second beat, first edge after a 3 ns pulse: ECC_INJECT reads 00000280

Must-fail runs
--------------

.. code-block:: text

    broken input: revc, E2: BENCH FAIL at 9381.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000
    broken input: revc, E4: BENCH FAIL at 82231.6 ns: E4: write dropped in a ring reset was performed, frame 16 clk cycles after the stash's second beat, in a reset across its edge: ECC_INJECT reads 00000088
    bench-rev3-bad: revision 3's expectations rejected rev C on each of E2 and E4

``make bench-revc-bad`` still fails each of its four runs on its own erratum. With rev C's file list replaced by
revision 3's, ``bench-rev3-bad`` reports both runs as passing and fails, and ``bench-rev3`` with ``design_revc.json``
stops at the entries without ``+revision=3``.

Results
-------

=============================================== ====================== ==============================================
run                                             before                 after
=============================================== ====================== ==============================================
twelve runs of ``design.json``, rev A           12 of 12 pass          12 of 12 pass; figures 2.000 and 5
``make bench-revb``, rev B                      12 of 12 pass          12 of 12 pass; figures 2.000 and 5
``make bench-revc``, rev C                      12 of 12 pass          12 of 12 pass; figures 2.000 and 5
``make bench-revc-bad``                         4 of 4 fail as meant   4 of 4 fail as meant
``make bench-rev3``, revision 3 at 256 sets     no target              12 of 12 pass; figures 2.000 and 5
``make bench-rev3-64k``, revision 3 at 512 sets no target              12 of 12 pass; figures 2.000 and 5
``make bench-rev3-bad``, rev C                  no target              2 of 2 fail as meant
``design_133.json`` at 7.5 ns, revision 3       not run                12 of 12 pass
ring run, rev C, ``clk`` cycles                 74,614                 165,603
ecc run, rev C, ``clk`` cycles                  101,018                121,326
=============================================== ====================== ==============================================

The "before" column is that of the testbench notes' results and run record revc-01, with the bench of the last release,
apart from the two run lengths, which that bench gave on rev C's RTL here. The ring run takes about 4 s in the
simulator, and the ecc run about 3 s.

Not run: the sign-off command's bench, coverage and mutant checks on any level, the grades' own bench targets (``make
g133-bench`` at 7.5 ns on the grade's own copy), the random sweeps and the gate-level runs. The E4 case cannot tell
whether revision 3 performs the deferred write after a take that it does not see, so it accepts a deferred write that is
never performed unless it was answered; E1's own cases check that the access after a ring reset is performed. In R3-3
the ports do not show which of the two lookups came first, so the case accepts either line with a count of exactly two.
The errata section of the interface specification does not yet give E4's row, and the case's revision 2 expectation,
that the dropped frame may be performed, is E4 as the design review states it.
