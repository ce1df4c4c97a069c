Protocol models
===============

The ordering rules of ``l2c_request``, ``l2c_tag_pipe`` and ``l2c_lock_manager`` are checked in two Murphi models
before their RTL is written. The message model treats each lookup as one step and checks what the ports and the cache
hold. The pipeline model runs the tag pipeline cycle by cycle with its tables and checks that every decision sees the
current tag words and current data. Both models are in ``model/`` and are checked by rumur. ``make model`` generates,
compiles and runs them into ``build/model/`` and fails on any error or on a run longer than five minutes.

Every rule that the models check is a constant (``RULE_...``) in the model. ``make model-counterexamples`` runs each
model once for each rule with that rule switched off, and fails unless every such run finds an error. The error traces
are the directed tests listed below.

Message model
-------------

``model/messages.m`` holds one set with two ways and three lines that map to it, four line buffers as built, two AXI IDs, and
the memory controller as a separate party with its own record of outstanding reads and writes. Its requests are core
reads, core writes (one at a time, in AW order), stashes with and without the lock hint, unlocks from the ring, and the
fills, evictions and write-throughs that they cause. A response from the memory controller that no line buffer expects
is an error. The environment can stop sending at any time, and a state in which requests are pending but no rule
changes the state is reported as a deadlock. Revisions A and B are both start states.

Data is tracked in one 64-bit half of one line, chosen freely, with one bit of value. The control never depends on data
and the two halves of a line are merged independently, so this covers every line and half. A partial write covers the
tracked half, the other half or both.

======================================================= =============================================================
check                                                   meaning
======================================================= =============================================================
a line is in at most one way                            ownership
a way holds the line of its tag                         ownership, data filled into the right way
a line has at most one fill, eviction or write-through  ownership of a line by the line buffers
a cached line holds the latest data                     no written or stashed byte lost in the array
an eviction or write-through carries the latest data    the master port writes the latest bytes
a fill holds the latest data                            a fill reads memory after every older write of the line
memory holds the latest data of an idle line            nothing is lost once all traffic has drained
read data                                               every read returns a value that the ordering table allows
same-ID order                                           every read is answered after all older reads of its ID
lock order                                              locking stashes and unlocks of a line take effect in
                                                        acceptance order, and the lock bits match that order
rev B keeps one unlocked way                            lock limit of rev B
fills in flight stay below the buffer count             at most ``LINE_BUFFERS`` - 1 fills outstanding
deadlock                                                a drained state with pending requests always moves on
======================================================= =============================================================

It leaves out the cycle timing of the pipeline (covered by the pipeline model), more than one set, the ECC paths,
SLVERR bursts, R and B back-pressure, the overflow log contents, resets, error responses from memory, and the
64-cycle rule for a stash followed by a read. At most two requests are in flight at once. The spare-buffer deadlock
needs one request in flight for each buffer but one, so the admission rule is shown necessary with three buffers and
three requests, and is checked as sufficient with four buffers and two requests. A
cycle of states that never completes a request (livelock) is not checked.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per clock cycle. It holds one set with two ways and three lines, the tag macro
word of each way, the tag write queue, up to two lookups in flight with their tag words as read, their per-way
overrides and per-way stale-data flags, four line buffers, and the data write schedule. Lookups (core read, core
write, stash with and without lock, unlock) issue in even cycles, read the tag macro at the end of their issue cycle,
read data beat 0 in that cycle and beat 1 in the next, and decide in the select stage three cycles after issue. A
decided tag update is written in the next odd cycle. Fills arrive and evictions complete at any time. Revisions A and B
are both start states.

======================================================= =============================================================
check                                                   meaning
======================================================= =============================================================
select sees an old tag word                             the override gives exactly the written and queued words (R1)
update decided after a lookup's array stage             the lock check needs no bypass in its own cycle (R5)
hit on a way whose fill is in flight                    two misses to one line never use two ways (R2)
hit returns or merges data read before the line was     a read or partial write uses current data (R3)
written
eviction carries data read before an earlier write      an eviction reads the latest data (second review, case 6)
reached the array
a fill goes to a way that holds its line                a way with a fill in flight is never a victim
a locked line stays in the cache and locked             no lock is lost
a modified line stays dirty until it is evicted         no dirty line is dropped as clean
data macros read and written in one cycle               the slot rules keep the data macros free
======================================================= =============================================================

It leaves out more than one set (so it does not use the allowance for other sets in the slot after a write), data
values, the stash port and the unlock queue, replays (a dropped lookup is gone and may be sent again), and the round-
robin pointer, whose value is replaced by a free choice of the first way searched. Lookups are assumed to issue in
even cycles only.

Results
-------

Both models were run on the 15-core build machine with 15 verifier threads.

========== ============ ============== ============ ============ ================================
model      states       rules fired    time (s)     result       size
========== ============ ============== ============ ============ ================================
messages   3,553,508    15,825,824     23 to 59     no error     1 set, 2 ways, 3 lines, 3 buffers
pipeline   172,579      2,110,424      2 to 4       no error     1 set, 2 ways, 3 lines, 3 buffers
========== ============ ============== ============ ============ ================================

The message model's time depends on the load of the machine. A pipeline model with three ways and four lines has
2,870,272 states and takes 275 s, too close to the limit, so two ways are used.

Number of sets
--------------

The models are sized at the smallest case in which requests collide, and no ordering rule depends on the number of
sets, so they stand unchanged for the 64 KiB derivative. Neither model has a constant, type or variable for the number
of sets or for a set index. Every line maps to the one modelled set, and the round-robin pointer, which all sets share,
is a free choice of the first way searched in both models. In the RTL the number of sets enters the ordering only
through the set compares of the tag write queue's override, the bypass of the decision in between, the pending ways
of the line buffers and the slot after a write, and each of these compares is true for every pair of lines in the
models. More sets make fewer pairs of lines collide and add nothing to what the sets share (line buffers, slots, the
tag write queue and the unlock queue). The tag sweep after a core reset is outside both models, which start from the
swept state with every way invalid, and so is the overflow bitmap, whose length follows the number of sets.

Rules for the RTL
-----------------

The models fix the rules below. Rules 1, 10 and 14 were found by the models, and the others are the planned rules as
the models confirmed them.

1. A fill writes its data into the array only in a slot whose preceding slot issued no lookup to the same set, so that
   no lookup in flight has read the way's old data. Without it, a lookup issued before the fill's data write selects
   after the fill's buffer is released and hits or evicts the way with data read before the fill.
2. A lookup that may write the array (core write, stash) and issues in slot k keeps slot k+1 free of lookups to its
   set, and its data write in slot k+2 keeps that slot free of all lookups.
3. Each lookup copies the tag write queue when it issues, and takes every update decided while it is in flight. The
   select stage uses an override where there is one and the word as read otherwise.
4. With lookups issued in even cycles, a lookup receives updates only up to the end of its array stage. The transport
   stage can therefore register the merged words, and the lock check in the select stage reads registers only.
5. A decided tag update is written in the next free tag cycle, two cycles later. The tag write queue never holds more
   than one entry.
6. The same-line comparison against the line buffers is made at issue and again at select. A lookup that meets a
   buffer of its line at select is replayed.
7. A way with a fill in flight is never chosen as a victim. A request whose only unlocked ways are being filled waits,
   and no lock failure is logged.
8. A core miss to a set whose ways are all locked is served through one line buffer without allocating a way. The read
   is answered from the buffer, and a write is merged with the line from memory and written back.
9. The lock check looks for a hit first. In rev B a failed lock still writes the target way, dirty and unlocked. Only a
   miss with no unlocked way writes a stash through (rev A).
10. Stashes take line buffers and look up in acceptance order. The line comparison of a stash skips the buffers of
    younger stashes, because two stashes to one line would otherwise wait for each other.
11. An unlock waits for every older stash to its line from the stash port's first register, and a younger stash to
    that line is held before its lookup until the unlock's update is decided.
12. Only the oldest outstanding read of an ID allocates a line buffer. A younger read of the ID is replayed while an
    older one is missing or waiting for a buffer.
13. A fill or stash takes a line buffer only while two are free. A request to a line waits for that line's eviction or
    write-through until its write response.
14. In rev B a set always keeps one unlocked way, so no stash is ever written through, and a "stash fell back" bit set
    only on a write-through stash stays 0. The model checks this as an invariant.

Counterexamples and directed tests
----------------------------------

Each rule switched off gives the error trace below, which becomes a directed test. Lines A, B and C map to one set.
With four ways, "all ways" and "three locked ways" stand where the model has two and one.

=============================== ================== ===========================================================
test                            rule switched off  scenario and expected outcome
=============================== ================== ===========================================================
test_stash_buffers_full         spare buffer       Dirty lines fill the set. ``LINE_BUFFERS`` stashes to absent
                                (messages)         lines arrive back to back. Every stash completes and the
                                                   dirty lines are evicted. Without the rule every buffer
                                                   holds a stash that waits for an eviction buffer.
test_victim_filling_way         victim not         A write miss to C is filling way 0 while A sits in way 1.
                                pending (both)     A read miss to B arrives before C's fill returns. B waits,
                                                   then C reads back with the written bytes and B with memory
                                                   data. Without the rule B takes way 0 and C's bytes are lost.
test_locked_set_write_miss      locked set buffer  All ways locked. A partial write to an absent line of the
                                (messages)         set is merged with the line from memory and written back.
                                                   Every locked line still hits. Without the rule a locked line
                                                   is evicted.
test_revb_lock_fail             fail keeps target  Rev B, three ways locked. A locking stash to absent A fails
                                (messages)         and is logged, and A is written into the fourth way, dirty
                                                   and unlocked, with nothing written through. The test is
                                                   repeated with A present unlocked in the fourth way (a hit).
                                                   A read of A returns the stashed data.
test_stash_locked_line_full_set hit first          All ways locked, including A. A stash of A, with and without
                                (messages)         the hint, hits and writes A's way. No failure is logged and
                                                   a read of A returns the stashed data.
test_unlock_behind_port_stash   unlock waits in    A locking stash of A is in the stash port's registers when
                                port (messages)    the ring writes ``UNLOCK`` for A. A ends unlocked and is
                                                   evicted by later misses to the set.
test_stash_after_unlock         stash held         A is locked. ``UNLOCK`` of A is written, and a locking stash
                                (messages)         of A is accepted right after it. A ends locked.
test_same_id_read_behind_wait   same-ID replay     A stash of A holds a buffer. ID 1 reads A twice. Both reads
                                (messages)         return the stashed line, in AR order.
test_read_during_eviction       line hazard        A is locked, B is dirty in the other way. A read of B is
                                (messages)         accepted, then a stash of C evicts B. The read's fill of B
                                                   is issued only after the eviction's write response, and the
                                                   read returns B's data.
test_miss_pair_gap2             override           Read miss to A at edge 0 and write miss to B at edge 2, all
                                (pipeline)         ways invalid. A and B take different ways and both read
                                                   back. Without overrides B's select, after A's tag write,
                                                   sees the word that B read before it.
test_miss_pair_gap4             queue copy         Read misses to A at edge 0 and to B at edge 4. B reads the
                                (pipeline)         tag macro before A's queued update is written. A and B take
                                                   different ways.
test_two_reads_absent_line      recheck at select  Reads of absent A with different IDs at edges 0 and 2. One
                                (pipeline)         fill, one way, both reads return the fetched data. Without
                                                   the recheck the second lookup hits the way being filled
                                                   (the shortest trace uses an unlock of A as that lookup).
test_stash_then_read_gap2       same-set gap       Stash of A at edge 0 and read of A at edge 2. The read is
                                (pipeline)         delayed to slot k+3 and returns the stashed data. The same
                                                   test with a write hit to A followed by a miss that evicts A
                                                   checks that the eviction carries the written bytes.
test_fill_write_race            fill slot gap      Read miss to A at edge 0, partial write to A at edge 2, fill
                                (pipeline)         returned at once. The read returns memory data and a later
                                                   read returns memory data merged with the written bytes.
=============================== ================== ===========================================================

Two further tests follow from the review cases whose scenario the slot rules already prevent:
``test_lock_pair_gap2`` sends two locking stashes to absent lines of a set with three locked ways two cycles apart.
The first locks the fourth way and the second fails, is logged and is written through, and both lines read back with
their stashed data. ``test_write_hit_then_miss`` writes to a clean line that is the set's only unlocked way and then
misses to another line of that set in the next slot. The eviction carries the written bytes.
