Errata E1 to E3: the directed tests before and after rev C
==========================================================

Each erratum of rev A and rev B became directed cases of the top-level bench, in the ring run (E1) and the ecc run (E2,
E3), as the testbench notes list them (Errata E1 to E3). At revisions 0 and 1 they check the errata behaviour that
the interface specification's errata section gives, and at revision 2 rev C's. ``make bench-revc-bad`` runs rev C's
expectations (``+rules=2``) on rev A's RTL and on rev B's patched copy, one erratum a run.

Before any fix
--------------

The six runs of ``make bench-revc-bad`` each failed on their own erratum, and the target passed. With the bench as it
now stands:

.. code-block:: text

    broken input: reva, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000044c
    broken input: reva, E2: BENCH FAIL at 9381.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000
    broken input: reva, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    broken input: revb, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000144c
    broken input: revb, E2: BENCH FAIL at 9381.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000
    broken input: revb, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355

Each later case of the three was also run alone on rev A's RTL and on rev B's copy with ``+rules=2`` and
``+erratum_case=K``, with the rules of the next section. The ``UNLOCK`` variant of E1 fails (``line 305a27a after its
UNLOCK write after a ring reset, unlocked, OVERFLOW: register 05 reads 00000002, expected 00000001``), and so do E2's
injected, two-beat and eviction cases, and E3's four first cases. Three cases do not fail there, because rev A and
rev B already behave as rev C must: E1's ring reset at the take (no fix in rev B to break, and in none of the 48
offsets did the ``INFO`` read meet E1), E2's write of the whole half, and E3's case with a tag error and an
uncorrectable error in the first beat of the same read, which logs kind 2 with that read's line in every revision.
On both RTLs the E3 cases fail so:

.. code-block:: text

    E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    E3: tag error of 2e5a355 read one slot after a read with a corrected error of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    E3: tag error of 2e5a355 read one slot after a read with an uncorrectable error of 2c5a430: register 02 reads 92c5a430, expected 9ae5a355
    E3: tag error of 2c5a430 with a corrected error in its own first beat: register 02 reads 8ac5a430, expected 9ac5a430

The plan gave beat 0 of the E2 case as OKAY with bit 40 inverted. On rev A's RTL and rev B's copy it reads OKAY with
bits 3 and 40 inverted and byte 1 written, as the syndrome of two data bits corrects neither, and the bench checks
that. An eviction's uncorrectable beat is logged with the line of the miss that made the eviction, not the victim's,
which the specification had not said; the specification now says it for every revision.

Ring reset at the take
~~~~~~~~~~~~~~~~~~~~~~

The ports do not show the cycle in which the unlock queue takes the held write, so RC5's case sweeps the ring reset
over 48 offsets after the stash's second beat. A copy of the top module with a display of the register block's take
and synchronized request, run once on rev A's RTL and not kept, showed the synchronized request first reading 0 in
the cycle of the take at one offset (cycle 17582), and one cycle before or after it at its neighbours.

Rev C
-----

On rev C's first patched copy, ``make bench-revc`` gave 11 of 12 runs passing, with the workload's figures 2.000 and
5. The ecc run failed in E2's case of two partial beats:

.. code-block:: text

    FAIL test=ecc,revision=2: BENCH FAIL at 80231.6 ns: E2: two beats, a byte over each, after the write: register 01 reads 00010000, expected 00020000

The specification then counted one uncorrectable error for each written beat that poisons a half, and rev C's copy
counted one for the write. The three E3 cases did not run, as the failure ended the run.

Rules of rev C's second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two choices of rev C's design changed the specification, and the bench and its reference model follow them.

A write hit that poisons any half in either beat counts one uncorrectable data error, in the write's data slot (the
issue cycle in which the decision register holds the write), with the write's line (kind 2). No beat is counted in
that cycle, so two uncorrectable data errors never share a cycle, and the earlier rule for two in one cycle is gone.
``POISON_COUNT_EACH_BEAT`` is now 0, and the eviction case expects a count of two at every offset.

A tag error reaches the register block one cycle later than in rev A and rev B, in the cycle after the data errors of
its slot, with its own line. The plan's same-cycle order of kinds could not be built of spare cells within the
period: the tag events settle 9.0 to 9.3 ns after the clock edge, and the line select must settle by about 8.5 ns.
In all three of E3's cases rev C therefore ends with kind 3 and B's line, with the counts unchanged, where the plan
had kind 2 and A's line for an uncorrectable beat of A. The model holds this in ``TAG_EVENT_AFTER_DATA``. The same
change makes a tag error share its cycle with the first beat of its own read, so a corrected error in that beat,
logged after the tag error as kind 1 in rev A and rev B, is logged as kind 3 in rev C, and two E3 cases were added for
it (a corrected and an uncorrectable error in that beat). A clearing write to ``ECC_COUNT`` in the cycle of a delayed
tag event keeps the rule that the event is counted after the clear, at the later cycle. No case checks that, because
the ring write's cycle is not fixed at the ports.

Rev C without E2's poison
~~~~~~~~~~~~~~~~~~~~~~~~~

During this round rev C's poison patch for E2 was moved out of ``revc/*.patch`` into ``revc/e2/``, so the copy of
``make revc-rtl`` now holds E1's and E3's fixes and the revision field only, and stores a partial write over an
uncorrectable half with fresh check bits, as rev B does. The specification still fixes E2 in rev C, and the bench
expects that at revision 2 (``E2_FIXED_REVISION`` is 2), so the ecc run of ``make bench-revc`` fails on that copy at
its first E2 case:

.. code-block:: text

    FAIL test=ecc,revision=2: BENCH FAIL at 42681.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000

It is a listed miss, and a decision on E2 in rev C is open. Rev C's sign-off configuration, whose design description
names that copy, gave the same with ``--only design,bench,coverage,mutants``:

.. code-block:: text

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        15 of 16 items passed, 39 s
            fail run/test=ecc,revision=2: BENCH FAIL at 42681.6 ns: E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000, ...
    ERROR coverage     1 of 2 items passed, 39 s
    ERROR mutants      0 of 1 items passed, 48 s
            error run: with no mutant on, run test=ecc,revision=2 of vltava_l2c_tb does not pass on the RTL as Yosys reads it: ...

A copy of the bench with ``E2_FIXED_REVISION`` at 3, not kept,
passed the whole ecc run on that copy (an earlier form of this bench, before the clean lines that move the E2 lines to
other ways), E2's cases with rev B's behaviour and E3's five cases with rev C's.

The rest of rev C's results below are on a copy made with E2's poison in the patches' order (``revc/01_ring_answer``,
``revc/02_tag_address``, ``revc/e2/03_poison``, ``revc/03_revision``), in ``build/bench-revc/revc-e2``, and the
sign-off's function checks on it ran with a copy of rev C's configuration whose design description names that copy,
also not kept. The patches' SHA-256 begin 6d952f32, a96632dd, 749d926e and 52744eba, unchanged from the start of
these runs to their end.

Results
~~~~~~~

=================================== =================== ======================================================
run                                 RTL                 result
=================================== =================== ======================================================
``make bench-revc``                 rev C               11 of 12 pass; the ecc run fails on E2 as above
``make bench-revc``                 rev C with E2's     12 of 12 pass; figures 2.000 and 5
                                    poison
sign-off design, bench, coverage    rev C with E2's     design 14 of 14, bench 16 of 16 items; lines
and mutants                         poison              97.414% (1281 of 1315), branches 96.449% (516 of 535); mutants
                                                        26 of 30, 16 of 20 in control logic
``make bench-revc-bad``             rev A and rev B     6 of 6 runs fail on their erratum, target passes
``make bench-revb``                 rev B               12 of 12 pass; figures 2.000 and 5
the twelve runs of ``design.json``  rev A               12 of 12 pass; figures 2.000 and 5
``make bench-64k``                  64 KiB derivative   12 of 12 pass; figures 2.000 and 5
sign-off bench, ``vltava_l2c_revb`` rev B               16 of 16 items; figures 2 and 5
sign-off bench, ``vltava_l2c``      rev A               16 of 16 items; figures 2 and 5
=================================== =================== ======================================================

In the ecc run on the copy with E2's poison, every case of E2 counted one event for its write, and the write's line
was logged last at 15 of the eviction case's 21 offsets and the missed line at the others. E1's three cases
passed in the ring run on both copies, with no ``INFO`` read of the 48 offsets answered with the held write's answer.

The sign-off mutant check drew its mutants from the copy with E2's poison, and the same eight survive as in rev B's
draw (0, 12, 17, 30, 92, 96, 97 and 101), each the same change in a line that rev C's patches leave as it was, so the
reasons that the testbench notes give for rev B hold for them. No mutant of the draw falls in a line of rev C's
patches, and no line or branch of them is left uncovered. Sixteen mutants of those lines were written by hand, each
in a copy of that RTL, and run through the ring run (E1) or the ecc run (E2, E3). In the first pass three of them
survived, all of which pick the poison from way 0 instead of the write's way (10, 11 and 16), because every E2 line
was in way 0. The E2 cases now read clean lines into the set first, which puts their lines in later ways, and all
sixteen fail, each as the testbench notes list it (Rev C mutants).

Not run here: the gate-level checks of rev C (its synthesized netlist is older than the patches), the sign-off lock
check, and random sweeps of rev C. No case checks that a tag error in the cycle of a clearing write to ``ECC_COUNT``
is counted after the clear, because the ports do not fix the cycle in which the ring write reaches the register
block, and an event lost in that cycle would leave the registers as consistent as one counted before the clear.

E2 after these runs
-------------------

After the runs above, E2 was taken out of rev C: three forms of the poison, made of spare cells on rev B's layout,
missed rev A's setup limit by 1.8 to 5.4 ns (run eco-04). Its patch, finder and change script stay in ``revc/e2/``
and are not part of rev C, and the item stands in ``signoff/pending``. The model now has ``E2_FIXED_REVISION`` at 3,
with E1 and E3 still fixed at 2, so rev C's twelve runs check E2's rev B behaviour. ``make bench-revc-bad`` now runs
E1 and E3 only, four runs (rev A and rev B, each with E1 and E3), because rev C's rules for E2 equal rev B's
behaviour. With the changed bench, ``make bench-revc`` on rev C's patched RTL (E1, E3 and the revision field) and
``make bench-revc-bad`` gave:

::

    bench-revc: 0 of 12 runs failed
    broken input: reva, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000044c
    broken input: reva, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    broken input: revb, E1: BENCH FAIL at 7831.6 ns: E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000144c
    broken input: revb, E3: BENCH FAIL at 9181.6 ns: E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355
    bench-revc-bad: rev C's expectations rejected rev A and rev B on each of E1 and E3

The E2 lines of ``make bench-revc-bad`` under "Before any fix", the E2 cases run alone with ``+rules=2``, and every
result above with E2 expected fixed at revision 2 were taken before that change. The figures of the copy with E2's
poison are that copy's, not rev C's.
