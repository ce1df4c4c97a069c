Vltava-L2C pipeline
===================

Every read, write, stash and unlock passes one lookup pipeline. A lookup reads the tag of its set in all four ways and
both beats of the line in all four ways, decides at select from the corrected tag words, and makes at most one tag
update. Fills and stashes reach the data array through line buffers in slots of their own. This document gives the
slots, the stages of each kind of request, the tag bypass, the hazards and the line buffers. The outcomes seen at the
ports are those of :doc:`interface`.

Slots
-----

Time is divided into slots of two cycles. The first edge of a slot is its A edge and the second its B edge. The cycle
before an A edge is the slot's issue cycle, in which the slot is given to one owner.

===================== ================================================ =============================================
owner                 A edge                                           B edge
===================== ================================================ =============================================
lookup                tag macros read the set, data macros read the    data macros read the other beat; the tag
                      first beat (the critical beat of a read)         macros are free for a queued tag write
write-hit data write  beat 0 of the merged line, halves with strobes   beat 1
array write           beat 0 of a fill or stash, both halves           beat 1, then the buffer is released
none                  a queued tag write                               a queued tag write
===================== ================================================ =============================================

The owner of a slot is chosen in this order.

#. The data write of a write hit takes the slot two after its lookup. Its merged beats exist only in the beat register,
   so this slot is fixed.
#. A read accepted on AR at the edge that opens the issue cycle takes the slot, as ARREADY promised (below).
#. The other work takes turns, by a pointer that moves past each grant: the array write of a fill or stash, the oldest
   stash, the write at the head of the AW order, the oldest unlock, and a replayed read.

A lookup may not read the set of a write lookup issued in the slot before, because that write's merged beats reach the
macros only in the slot after. Such a lookup waits for the next slot.

ARREADY is high only in the cycle before an issue cycle, so an accepted read always issues at the next edge. It is low
when the slot that the read would take might be claimed by a write: when the current slot goes to a write lookup (the
set rule) or the previous one did (its data write). It is also low while other work is ready and the current slot went
to a new read, so that such work gets every second slot, and while a read that is not supported waits to answer. The
read table must have a free entry.

Lookup stages
-------------

A hit read, counted from the edge at which AR is accepted:

===== ============ ==================================================================================================
edge  stage        work up to this edge
===== ============ ==================================================================================================
0     AR           the AR register takes the request
1     issue        arbitration; set and enables reach every tag, data and check macro
2     array        macro access; the array-output registers beside the macros take 4 x 144 data bits and 4 x 28
                   tag bits; the tag words waiting in the tag write queue are copied for this set
3     transport    tag SEC-DED, bypass and compare give the tag words and the hit vector, registered; data syndromes
                   are registered with the data
4     select       correction, way select and the R register; lock check, victim choice and the decision register
5                  first R handshake (beat 1 at edge 6)
===== ============ ==================================================================================================

The latency of 5 cycles is one below the limit of 6. Each stage holds its lookup for two cycles, the second for the
other beat. The decision is made in the first select cycle; the second select cycle takes its controls from the decision
register.

The outcome of each kind of lookup at select is given below, in the order in which the conditions are tested.

========== ================================================= ======================================================
kind       condition                                         outcome
========== ================================================= ======================================================
read       an older read of its ID is in the read table,     dropped, replayed when the older read is gone
           or the R queue has fewer than two free places
read       its line is in a line buffer                      waits for that buffer, or is served from it if the
                                                             buffer holds a line fetched without a way
read       hit                                               R beats from the hit way
read       miss, fewer than two free buffers, or a stash     dropped and replayed
           held back (Line buffers)
read       miss, all four ways locked                        fill without a way; the read waits for the data
read       miss, every unlocked way has a buffer in flight   dropped and replayed, no failure logged
read       miss                                              the victim takes the new tag, valid and clean; fill,
                                                             and eviction if the victim is dirty
write      its line is in a line buffer                      waits for that buffer, or merges into it if the buffer
                                                             holds a line fetched without a way (then written back)
write      hit                                               merged beats go to the array two slots later; dirty is
                                                             set if it was clear; B
write      miss                                              as a read miss; the write waits for the fill and is
                                                             retried
stash      its line is in a buffer other than an undecided   waits for that buffer
           stash or a line fetched without a way
stash      hit                                               dirty, lock set if hinted; the line goes to the way;
                                                             a line of it fetched without a way is dropped
stash      miss, all four ways locked                        written through from its buffer; a hinted lock fails
stash      miss, no way can be chosen yet                    retried, no failure logged
stash      miss                                              the victim takes the new tag, dirty, locked if
                                                             hinted; eviction if the victim is dirty
unlock     hit on a locked way                               lock cleared
unlock     otherwise                                         no effect
========== ================================================= ======================================================

Tag bypass
----------

A lookup must see every tag update to its set that was decided before its select, whether or not it has reached the
macro. Updates are decided only at B edges, because lookups issue only at A edges and decide three edges later. A
decided update sits for one cycle in the decision register and then in the tag write queue until a cycle without a tag
read writes it.

================================================ ======================================================================
update decided                                   how the lookup sees it
================================================ ======================================================================
written to the macro before the lookup's read    in the macro word
in the queue at the lookup's read                copied in the array cycle, from the queue, for the lookup's set
at the B edge that opens the lookup's transport  applied in transport from the decision register, over the copies
the lookup's own                                 not needed
================================================ ======================================================================

No decision is registered at the edge that opens the array cycle, so these cases cover every update. The newest update to
a way wins. A tag word that is overridden counts no ECC error. A tag word with an uncorrectable error and no override is
taken as invalid and unlocked.

Lock check and victim choice
----------------------------

The lock check runs in the first select cycle on the registered tag words, hit vector and pending ways. It looks for a
hit first. A way is available when no fill, stash or eviction of it is in flight and it is not locked. The victim is the
lowest-numbered available way that is invalid; if there is none, it is the first available way after the round-robin
pointer. The pointer is shared by all sets, names the way last taken by the round-robin search, and moves only when a
lookup allocates by that search.

Two conditions are kept apart. No unlocked way (a miss with all four ways locked) sends a stash through to memory and a
core miss through a buffer without a way. Lock failed (a locking stash that is not granted its lock) logs the line in the
overflow log and bitmap and leaves the lock clear. In rev A lock failed is no unlocked way with the lock hint, so a lock
never fails on a hit. The lock limit of rev B changes only the term for lock failed, to also fail when three ways other
than the target (the hit way, or else the victim) are locked, and the stash then still writes its target way.

Hazards
-------

=============================================== ========================================================================
hazard                                          rule
=============================================== ========================================================================
a request meets a line buffer of its line       compared in transport against every busy buffer and against the
                                                allocations of the decision in between; the request waits for that
                                                buffer and is retried once it is released
two misses to one line                          the second finds the first's fill buffer (or its decision) and waits,
                                                so one line never takes two ways
a victim with a fill, stash or eviction         excluded by the pending ways, compared in transport against the buffers
in flight                                       and the decision in between
partial writes to one word                      writes are performed one at a time in AW order; the next lookup to the
                                                set reads the array after the merged write
eviction reads, fills and stash writes          the victim's beats are read by the deciding lookup itself, which issues
                                                after every earlier data write to its set; fill and stash lines reach
                                                the array only in later slots
a filled way taken again before its request     the way stays pending (held) after its array write until the request
replays                                         that missed has been decided again
waits that form a cycle                         stashes are decided in acceptance order, so a stash waits only for
                                                buffers that drain by themselves; a line fetched without a way, which
                                                only a core request drains, is dropped by a stash that goes ahead,
                                                and its request then waits for the stash and fetches the line again
=============================================== ========================================================================

Line buffers
------------

``LINE_BUFFERS`` entries hold one line each. Allocations happen only at A edges, from the decision register or by
stash admission, so the free buffers seen at select do not change before the decision is applied.

=================== ======================================================================= ========================
state               meaning                                                                 left when
=================== ======================================================================= ========================
free
stash               an accepted stash line, awaiting its lookup                             its lookup decides
fill                a fill with its way, AR pending or sent                                 its last R beat arrives
array               a fill or stash line waiting for an array write slot                    its slot ends
held                a written fill whose way stays pending                                  its request is decided
no-allocate fill    a fill without a way (all ways locked)                                  its last R beat arrives
no-allocate ready   its line, for one read to be served or one write to merge               served, merged, or a
                                                                                            stash to it goes ahead
capture             an eviction or merge taking two beats from the beat register            the second beat
memory              an eviction, write-through or merged line on its way to memory          its B response
=================== ======================================================================= ========================

A fill or stash is admitted only while two buffers are free, so that one stays free for an eviction. At most
``LINE_BUFFERS`` - 1 fills are outstanding. A stash is admitted from the assembly register at an A edge at which no
decision allocates and no memory beat is written into a buffer. A stash is held back once it has waited 8 cycles in the assembly
register, until it is admitted, and once the oldest admitted stash has been retried or made to wait, until it is
performed. While a stash is held back, core misses are retried rather than given a buffer or a way, so that the buffers
and ways that fills and evictions free reach the stash. A stash with no other stash pending is therefore performed
within the bound of the ordering rules (:doc:`interface`, Ordering), which the table below derives for up to seven
buffers (L), with the memory's latencies F and W and the conditions on the ports stated there. Fill data goes to the
entry named by RID, the first beat to the critical beat. Evictions and write-throughs leave as INCR bursts of two beats,
one at a time, with AWID naming the buffer.

================= =============== ================================================================================
term              cycles          made of
================= =============== ================================================================================
patience          8               core misses still take buffers
turn              22              one round of the other work: five grants, each after at most one new read's slot,
                                  and one data slot of a write hit
replay            178             a read's turn among at most eight reads of the table (eight turns), and the
                                  registered replay candidate
fill drain        F + 213         its AR behind L - 1 others, F, a turn and the slot of its array write, the held
                                  state until its read has been replayed (178) and decided (4)
write drain       W + 32          capture, its beats behind at most 2L others on the shared port, W
admission         16              an A edge with no memory beat and no allocating decision once the buffers drain
lookups           2 x 26          a turn and the four cycles to the decision, before and after the ways drain
================= =============== ================================================================================

With D the larger drain, the stash is performed within 2D + 76 cycles of its last beat, since the buffers drain once
before it is admitted and the ways, whose fills and evictions began before it was held back, drain once more. The
ordering rules state 2 max(F + 240, W + 40) + 100 cycles, which leaves 78 cycles for a held stash's wait on an older
unlock of its line, the write-hit set rule and a full R queue. The bound is far above what is seen: with fills of 4 to
24 cycles and read misses to the stash's set in every slot that they can take, stashes were performed at most about 60
cycles after their last beat (run stash-01).

The buffers have two read ports. The serve port feeds the select stage for a line fetched without a way. The other port
is shared: an array write owns it in the issue cycle of every slot that it may be granted and in its second cycle, and
the W register of the memory port loads its beats in the other cycles, since it can wait and the slot cannot.

Reads
-----

Each accepted read takes an entry of an eight-entry read table. An entry records which older entries of the same ID are
still in the table; it is served only when there are none. A read issued behind an older read of its ID is therefore
dropped at select unless the older read was served before it, and it is replayed once the older one has left the table.
A read that waits for a buffer is replayed when the buffer is released or, for a fill without a way, when its data has
arrived. Replays take turns from the entry after the last one replayed, so that a read that keeps being retried cannot
starve the one whose replay would release a held way. The replay candidate is registered one cycle before each issue
cycle.

The R queue holds three beats, its first entry being the R register. A read is served at select only if two places are
free, so RREADY low never loses a beat. A read that is not supported is answered by ``len`` + 1 SLVERR beats from the
queue. It waits until no read is in the pipeline and holds new reads off while it answers, so R beats of different IDs
never interleave.

Writes
------

AW and W have their own registers; W beats wait in a queue of two. A supported write is offered to the pipeline once
all its beats are in, and writes are processed one at a time in AW order. A write hit merges the corrected old beat
with the strobed bytes at select and writes the merged halves two slots later, with fresh check bits. Only halves with
strobes are written. B is queued at the edge at which the merged beat 0 is written. A write that is not supported takes
all its beats and answers SLVERR in its place in the AW order.

Stashes and unlocks
-------------------

The stash port takes one line at a time: its first beat sets the line address and the lock hint, and READY rises for
the next line once the assembled line has entered a line buffer. Stash lookups are made one at a time in acceptance
order, so the lock check of a stash always sees the result of the one before.

A stash counts as accepted at its first beat. An unlock counts as accepted at the edge at which the register write
hands it to the unlock queue, and stashes accepted at that same edge count as older. Each queued unlock counts the
stashes in flight that are older than it. The oldest unlock issues only when none of those is to its line, and a stash
to the line of a queued unlock that is older than it is held before issue until that unlock is decided. The unlock
queue holds four entries, and the ring write waits while it is full.

Reset sweep
-----------

After the core reset is released through its synchronizer, the sweep writes an invalid, clean and unlocked tag word
with its check bits into all four tag macros, one set a cycle. ``core_ready`` rises after the last set, 259 cycles
after ``rst_n`` rises. Until then no ready output of the core domain is high and no request issues.

Ring crossing
-------------

The ring node and the core registers exchange one register access at a time by a four-phase handshake. The request
level is synchronized into the core domain and the acknowledge level and ``core_ready`` into the ring domain, each
through two flops. The request fields are held by the ring node and the answer fields by the core registers, in flops
without reset, from before the level that announces them until the other side has lowered its level. Only the handshake
flops are reset, so a reset of one domain never changes a field that the other domain is reading.
