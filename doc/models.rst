Protocol models
===============

The ordering rules of ``l2c_request``, ``l2c_tag_pipe`` and ``l2c_lock_manager`` are checked in two Murphi models
before their RTL is written. The message model treats each lookup as one step and checks what the ports and the cache
hold. The pipeline model runs the tag pipeline cycle by cycle with its tables and checks that every decision sees the
current tag words and current data. A third model checks the handshake between ``l2c_ring_node`` and ``l2c_regs``
under either reset. The models are in ``model/`` and are checked by rumur. ``make model`` generates,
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
bound of the ordering rule for a stash followed by a read. At most two requests are in flight at once. The spare-buffer deadlock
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

Handshake model
---------------

``model/handshake.m`` holds the four-phase handshake between ``l2c_ring_node`` on ``ring_clk`` and ``l2c_regs`` on
``clk`` as the RTL builds it. The ring side has the node's four states, ``request``, the request fields (no reset,
loaded in ``IDLE`` while the node's synchronized reset is released) and the two-flop synchronizers of ``acknowledge``
(reset to 1) and ``core_ready`` (reset to 0). The core side has the two-flop synchronizer of ``request``, ``perform``,
``acknowledge``, the answer fields (no reset, loaded at ``perform``), the unlock hold (``unlock_valid`` until the unlock
queue's take) and the flag ``unlock_dropped``. Each reset is asserted at any time, its pin rises at any later time, and
its synchronizer keeps the logic in reset for two more edges of its clock, so a pulse can also fall and rise between two
edges of either clock. ``core_ready`` is low from ``rst_n`` falling until the sweep ends.

One rule firing is one edge of one clock, one reset pin changing, or the end of the sweep. The edges of the two clocks
interleave freely, with two limits taken from the ``func`` mode. A limit is a least count, so every result at these
values holds at any larger one.

================================= ======= ==========================================================================
constant                          value   reason
================================= ======= ==========================================================================
``CORE_EDGES_PER_RING``           3       least ``clk`` edges between two ``ring_clk`` edges (6 in ``func``). The
                                          register block reads the request fields at most three ``clk`` edges
                                          after ``request`` rises, and the fields must hold until then. With 2 and
                                          a field load without the reset gate, the model performs a frame that
                                          overwrote the fields during a ring reset (11 steps).
``SWEEP_RING_EDGES``              4       least ``ring_clk`` edges from ``rst_n`` falling to ``core_ready`` rising
                                          (the sweep takes about 43)
``IDS``                           3       identity tags of accesses, reused once no register holds them
``ASSUME_FIRST_FRAME_EDGE``       0       first ``ring_clk`` edge after ``ring_rst_n`` rises at which a frame may
                                          reach the node, with none while the pin is low. 0 allows a frame at any
                                          time, as the interface does, and the workaround of erratum E4 is 3.
================================= ======= ==========================================================================

The ring master sends ``UNLOCK`` writes and ``INFO`` reads, one at a time, each with its own tag. It may send a request
while ``ring_rst_n`` is low or at either of the two ``ring_clk`` edges that release the node's reset, where the
interface says the frame is dropped. ``unlock_ready`` is a free input at every ``clk`` edge, so the take can fall in any
cycle. The ring master can also stop sending and resetting at any time.

============================================================= =========================================================
check                                                         meaning
============================================================= =========================================================
answer of another access given to the ring                    the answer fields that the node takes belong to its
                                                              own access
unlock answered OK before the queue took it                   an ``UNLOCK`` is answered only after the take
access performed that the ring node never requested           the core side performs only the fields of a raised
                                                              request
access performed twice                                        each access is performed at most once
unlock taken twice                                            each unlock write reaches the queue at most once
a drained handshake settles (liveness)                        once the ring master has stopped, a state with both
                                                              domains out of reset and nothing pending can always be
                                                              reached
cover: take in the ``clk`` cycle that sets the flag           the take meets the first cycle in which
                                                              ``request_synced`` reads 0 with an unlock held
cover: take with a new request waiting after a ring reset     the take of the ``ring`` run's E1 case, with the flag set
cover: frame in a ring reset with a perform pending           a frame reaches the node with ``ring_rst_n`` low while
                                                              ``request_synced`` reads 1, ``core_ready`` is high and
                                                              ``acknowledge`` and ``unlock_valid`` are low, so the
                                                              register block performs from the request fields at its
                                                              next edge
cover: frame at a release edge with a perform pending         the same at the first or second ``ring_clk`` edge after
                                                              ``ring_rst_n`` rises
============================================================= =========================================================

A ``CORE_RESET`` answer and an access cut by a reset may or may not have been performed, and are not checked further. A
cover that is never reached fails the run. The model leaves out register contents and data, the unlock queue's own
logic, status-3 answers (the one-request rule is assumed), passing frames, which only keep the node longer in
``ANSWER``, ``test_mode``, and an answer lost on the ring after it has been taken.

``RULE_DROPPED_FLAG`` selects the flag, ``RULE_TAKE_WINS`` makes the take win over the flag's set, and
``RULE_FIELDS_OUT_OF_RESET`` loads the request fields only while the node's synchronized reset is released. Every level
has all three. Up to release 1.8 rev A and rev B had neither the flag nor the reset gate, and rev C had the flag
without the gate, so that its fields were loaded in ``IDLE`` in a ring reset as well. The model is checked on one
thread, so that its error traces are the shortest and repeat.

``make model`` checks the model with all three rules on and frames at any time. It also checks the handshake without
the reset gate under the workaround of erratum E4 (``RULE_FIELDS_OUT_OF_RESET`` false, ``ASSUME_FIRST_FRAME_EDGE`` 3)
as the run ``handshake-revc``, whose model make writes from ``model/handshake.m``. That run shows that the workaround
holds for rev C's hand-offs up to release 1.8. The two frame covers cannot be reached under the workaround and are left
out of it. ``make model-counterexamples`` takes out each rule in turn, with frames at any time, and must find an
error in each run. Without ``RULE_DROPPED_FLAG`` the model finds erratum E1, without ``RULE_FIELDS_OUT_OF_RESET``
erratum E4, and without ``RULE_TAKE_WINS`` an access performed twice. It also runs the handshake without the reset gate
with frames kept off only while ``ring_rst_n`` is low (``ASSUME_FIRST_FRAME_EDGE`` 1), which must fail as well, so E4's
workaround must keep the two release edges free too. Each rule is taken out alone, so the runs without
``RULE_DROPPED_FLAG`` and ``RULE_TAKE_WINS`` keep the reset gate. Their traces have no frame in a reset and are the same
with either load.

The figures below come from one ``make model`` and one ``make model-counterexamples`` on the build machine, with the
times that the verifier reports.

=================================================== ======== =========== ====== ======================================
run                                                 states   rules fired time   result
=================================================== ======== =========== ====== ======================================
all three rules (``handshake``)                     36,030   152,440     1 s    no error, liveness holds, covers
                                                                                reached 22, 92, 8 and 8 times
E4's workaround, no reset gate (``handshake-revc``) 36,030   148,066     1 s    no error, liveness holds, covers
                                                                                reached 22 and 92 times
``RULE_FIELDS_OUT_OF_RESET`` false (E4)             26,887   110,055     < 1 s  error: access performed that the ring
                                                                                node never requested (36 steps)
no reset gate, frames from the first edge           28,017   113,161     < 1 s  the same error, with the frame at the
                                                                                first edge after the pin rises (37
                                                                                steps)
``RULE_DROPPED_FLAG`` false (E1)                    21,225   86,204      < 1 s  error: unlock answered OK before the
                                                                                queue took it (34 steps)
``RULE_TAKE_WINS`` false                            21,711   88,529      < 1 s  error: access performed twice (35
                                                                                steps)
=================================================== ======== =========== ====== ======================================

Further runs were made by hand on copies of the model with constants changed. With ``CORE_EDGES_PER_RING`` at 6, all
three rules give no error (64,420 states, 3 s), and the handshake without the reset gate with frames at any time gives
the same error as at 3 (60 steps). With ``CORE_EDGES_PER_RING`` at 2, all three rules give no error (27,204 states).
The handshake without the reset gate with ``ASSUME_FIRST_FRAME_EDGE`` at 2 gives no error (36,042 states).

Trace without the flag
~~~~~~~~~~~~~~~~~~~~~~

``RULE_DROPPED_FLAG`` false gives erratum E1 as the trace below. The ``ring_clk`` edges are counted from the rise of
``ring_rst_n``, and the unlock queue is full (``unlock_ready`` low) except in step 4.

==== =============================================================================================================
step event
==== =============================================================================================================
1    An ``UNLOCK`` write of line M arrives at the node, and ``request`` rises at the next ``ring_clk`` edge. At the
     third ``clk`` edge after that the register block performs M: ``unlock_valid`` rises, the answer fields take
     M's answer (OK, data 1), and ``acknowledge`` stays low because the queue is full.
2    ``ring_rst_n`` falls and rises. ``request`` falls, and two ``clk`` edges later ``request_synced`` is low.
3    Edges 1 and 2 after release keep the node in reset. At edge 3 the node runs and samples ``acknowledge`` low
     into the first synchronizer flop. No frame arrives.
4    At the third ``clk`` edge after edge 3, the queue takes M: ``unlock_valid`` falls and ``acknowledge`` rises,
     although ``request_synced`` is low.
5    Edge 4: an ``UNLOCK`` write of line N arrives (``LAUNCH``). The first synchronizer flop samples
     ``acknowledge`` high. At the next ``clk`` edge ``acknowledge`` falls, so it was high for one ``clk`` cycle.
6    Edge 5: ``LAUNCH`` sees the low sample of edge 3 and raises ``request`` for N, while the high sample moves on.
7    At the third ``clk`` edge after edge 5, N is performed: ``unlock_valid`` rises and the queue is full again.
8    Edge 6: ``WAIT`` sees ``acknowledge`` high, lowers ``request`` and answers N with status OK while N is still
     held in ``l2c_regs``. When the queue takes N later, its ``acknowledge`` can answer the next access in turn.
==== =============================================================================================================

The ring master sees an ``UNLOCK`` of N answered OK before it has reached the queue, and a core reset in between would
leave N locked. The pulse of step 4 is one ``clk`` cycle wide, so in the ``func`` mode it is caught only when the take
falls in the last ``clk`` cycle before a ``ring_clk`` edge. The plan's failing case, in which the take falls after the
core side has seen the new request and that access gets M's answer and is not performed, is the shortest error when the
take is allowed only while ``request_synced`` is high ("answer of another access given to the ring", 42 steps).

Trace without the reset gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag removes both forms. The access after the take is then performed from ``request_synced`` and the request
fields without a fresh look at ``request``, and a ring reset may already have taken that request away. Without the
reset gate of the field load a dropped frame can reload the fields, which gives erratum E4 as the trace below.

==== =============================================================================================================
step event
==== =============================================================================================================
1    As steps 1 and 2 of the trace without the flag, with M held, and the flag is set in the ``clk`` cycle after
     ``request_synced`` falls.
2    Edge 4 after release: an ``UNLOCK`` of N arrives, and ``request`` rises at edge 5. The core side sees it but
     does not perform it, because M is held.
3    At the third ``clk`` edge after edge 5 the queue takes M. The flag clears and ``acknowledge`` stays low.
4    Before the next ``clk`` edge, ``ring_rst_n`` falls and a ``ring_clk`` edge brings a request (an ``UNLOCK`` of
     P). The node drops it, but the request fields, which load in ``IDLE``, take P's write, register and data.
5    At the next ``clk`` edge ``request_synced`` still reads 1, ``acknowledge`` and ``unlock_valid`` are low, so
     the register block performs P, whose frame the node dropped and never requested.
==== =============================================================================================================

The window is about one ``clk`` cycle after the take and does not close with a larger clock ratio. The frame need not
come while the pin is low. With frames kept off only while ``ring_rst_n`` is low, the trace is the same up to step 3,
and then ``ring_rst_n`` falls and rises before the next ``clk`` edge, P's frame comes at the first ``ring_clk`` edge
after the rise, where the node is still in reset, and P is performed at the next ``clk`` edge (37 steps). E4's
workaround therefore keeps frames off the node from the fall of ``ring_rst_n`` until the third ``ring_clk`` edge after
it rises. A frame at the second edge gives no error in the model, because at least three ``clk`` edges separate it from
the first, and by then ``request_synced`` reads 0. The workaround keeps that edge free as well, because the interface
drops a frame there too.

The take meets every ``clk`` cycle around the fall of ``request_synced``, including the cycle that sets the flag (the
review's case of a reset at the take, RC5): the first cover is reached 22 times in both runs of ``make model``, which
pass. With the set winning (``RULE_TAKE_WINS`` false) the take falls in the last cycle in which
``request_synced`` reads 0 before N's request is seen, the flag stays set with no unlock held, and N is taken without
``acknowledge`` and then performed again.

The reset gate
~~~~~~~~~~~~~~

The node loads the request fields only while its own synchronized reset is released. That reset holds the node's
state in ``IDLE``, falls with ``ring_rst_n`` and is released two ``ring_clk`` edges after the pin rises. A frame in a
ring reset or at either release edge is then dropped and leaves the fields as they were, so the register block can
only perform the access that the node requested. With frames allowed at any time the model finds no error. The two
frame covers show that such frames reach the node while the register block can still perform from the fields, 8 times
each. Because a dropped frame changes nothing with the gate, the run explores the same 36,030 states as the run
without the gate under E4's workaround.

Results
-------

Both models were run by ``make model`` on the 15-core build machine with 15 verifier threads, beside two layout
runs. The figures are from the same run as the handshake figures above, with the four line buffers that both models
have had since they were sized to the built block.

========== ============ ============== ============ ============ ================================
model      states       rules fired    time (s)     result       size
========== ============ ============== ============ ============ ================================
messages   4,460,772    20,139,712     59           no error     1 set, 2 ways, 3 lines, 4 buffers
pipeline   172,579      2,110,424      5            no error     1 set, 2 ways, 3 lines, 4 buffers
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
