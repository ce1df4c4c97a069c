Testbench
=========

The testbench ``vltava_l2c_tb`` checks ``vltava_l2c`` at its ports against the interface specification. It was written
from that specification alone and holds a transaction-level reference model of the block. The design is instantiated
once, as ``dut``, with its default ``LINE_BUFFERS``. The bench reads that number from ``INFO`` and uses it wherever a
rule depends on it. It also reads the revision field of ``INFO``, which selects the lock limit, so the same files check
rev A's RTL, rev B's patched copy, rev C's and revision 3's. With ``+revision=N`` a run fails unless ``INFO`` reads
revision N. Every rev B run gives ``+revision=1``, every rev C run ``+revision=2``, and every run of the grades and
derivatives built at revision 3 ``+revision=3``. Rev C and revision 3 keep rev B's lock limit, so every rule that rev B
changed applies to revisions 2 and 3 as to revision 1. Every other rule, those of the errata cases (Errata E1 to E4,
below) included, is the same at every revision. The number of sets is a run argument, ``+sets=256`` unless given and
``+sets=512`` for the 64 KiB derivative, ``vltava_l2c_64k`` (below).

Structure
---------

=========================== ============================================================================================
file                        contents
=========================== ============================================================================================
``tb/l2c_tb_control_if.sv`` clocks, resets, ``test_mode`` and cycle counts shared between the top module and the bench
                            class
``tb/l2c_ref_model.sv``     the reference model, the memory image, the transactions and the address and burst rules
``tb/l2c_bench.sv``         the bench class: drivers' queues, ring master, register helpers and every test
``tb/l2c_tb_memory.sv``     the memory controller on ``m_axi_``, with the master port's rules
``tb/vltava_l2c_tb.sv``     the top module: clocks, the design, the channel processes and the protocol checks
=========================== ============================================================================================

``tb/files.f`` lists them in compile order. The tests are methods of a class rather than tasks of the top module,
because a simulator that inlines module tasks into their caller would otherwise compile one very large process.

The clock ``clk`` runs at ``+period_ns`` (8.333 ns unless given) and ``ring_clk`` at 50 ns with a phase that depends on
the seed. Every input is driven just after a rising edge and every output is sampled at the edge, so a handshake is a
cycle in which valid and ready are both high at the edge.

Set count
---------

The 64 KiB derivative holds 512 sets, with the set index in address bits [13:5] and an 18-bit tag in bits [31:14]. The
bench takes the count from ``+sets=`` rather than from ``INFO``, because the wait before its first ring access depends
on the tag sweep, and a ring access during the sweep is answered ``CORE_RESET``. ``INFO`` [19:16] must then give the
same size. Any count other than 256 and 512 fails the run at once.

Every figure that depends on the count is derived from it. The sweep takes one cycle a set, so each wait and bound
that it sets grows by 256 cycles at 512 sets, and a 256-set run keeps exactly the figures it had. Cycles after a reset
count from the first ``clk`` edge that sees ``rst_n`` high.

============================================== ==================================== ====================================
item                                           256 sets                             512 sets
============================================== ==================================== ====================================
wait from power-on release to the ring         305 cycles                           561 cycles
first ready, after power-on and every reset    exactly 259 cycles, 257 with         exactly 515 cycles, 513 with
                                               ``test_mode`` high                   ``test_mode`` high
no ready within                                250 cycles                           506 cycles
reset run: first ready at most                 300 cycles                           556 cycles
reset run: ready awaited for at most           400 cycles                           656 cycles
reset run: held accesses taken within          300 cycles                           556 cycles
reset run: ring write during the sweep before  150 cycles                           406 cycles
traffic after a core reset in mid-traffic      800 cycles                           1,056 cycles
watchdog                                       the test's figure                    256 cycles more for each sweep in
                                                                                    the run
``INFO`` [19:16]                               0                                    1
sets drawn by the tests                        previous set + 37, modulo 256        previous set + 293, modulo 512
workload preload, line n                       set n mod 256, tag 0x100 + n / 256   set n mod 512, tag 0x100 + n / 512
``OVERFLOW_MAP`` words compared                0x20 to 0x27                         0x20 to 0x2F
``NO_REGISTER`` just past the bitmap           0x28                                 0x30
tag code-word bits that ``ECC_INJECT`` inverts 0 to 27                              0 to 26
============================================== ==================================== ====================================

The stride of 293 is 37 modulo 256, so a 512-set run draws the low eight bits of every set in the order of a 256-set
run and adds address bit 13. Over 512 draws it reaches every set.

Reference model
---------------

The model keeps, for every byte of a line that a write or a stash has touched, the set of values that a read may return.
Bytes that nothing has touched read as the memory controller holds them, and that memory starts with a value computed
from each byte's address. A core write is performed at its B handshake. A stash counts as performed at the bound of the
ordering table of the specification after its last beat, once no other stash is in the port, with F and W taken from
the memory's latency settings. A read may return any
value allowed when it was accepted or that of any write or stash to the byte in flight while it was outstanding. A write
and a stash that were in flight together may end in either order, so both results stay allowed until a later read
settles which one the block took. A core reset empties the image, so reads afterwards return what memory holds. A line
whose tag became uncorrectable is dropped in the same way.

The lock state is exact. Stashes are applied in acceptance order: a locking stash to a locked line keeps it, one to a
set with fewer than four locked lines locks its line, and one to a set with four locked lines fails. A failed lock
enters the overflow log (the first eight since it was cleared, then the overrun bit) and sets the set's bitmap bit, and
every stash to a fully locked set is expected on ``m_axi_`` as a write-through with its own data. Unlocks are applied
once the ``UNLOCK`` register reads idle.

Rev B's lock limit changes only the limit. A locking stash to a line that is not locked fails once three lines of its
set are locked, since those are then three ways other than its target. It is logged as in rev A, and its line still
goes to the set, unlocked. A set never holds four locks, so no stash is expected on ``m_axi_`` as a write-through, and
the data of every stash is expected in the cache. The stash fell back bit, ``OVERFLOW[8]``, is expected to read 0 in
both revisions: rev A has no such bit, and rev B sets it only on a write-through stash.

The exception is a stash and an unlock of another line of its set, whose order the specification leaves free. At each
``UNLOCK`` write, the model notes every stash to that set that it still expects to write through while the unlocked
line is locked, and it also notes such a stash accepted while the unlock is in flight. Once the unlock is done and the
block is idle, a noted stash whose write-through was seen came before the unlock, and one without a write-through passed
it and took the freed way. A stash that passed is no longer expected on ``m_axi_``, and a locking one keeps its lock
and loses its log entry and bitmap bit. Because the unlock frees one way, the run fails if two locking stashes passed,
or if a plain stash passed although it was accepted before a locking stash that failed ahead of the unlock, or after
the locking stash that passed. Every stash that passed is read back with its data, and for a locking one the read must
hit.

In rev B no stash is written through, and only a locking stash depends on that order: decided before the unlock it
fails, and decided after it keeps its lock. Nothing at the ports shows when a stash was decided, so at each ``UNLOCK``
write the model notes every failed lock to that set since the block was last idle, and those accepted while the unlock
is in flight. Once the unlock is done and the block is idle, the bench reads the log entry that each noted failure would
take, in acceptance order. A failure whose entry holds another line passed the unlock and keeps its lock. The model then
checks the whole lock-overflow register, and a second locking stash that passed fails the run, since the unlock frees
one lock. The log holds eight entries, so a random run in rev B clears it, with the block idle, before an unlock
whenever more than eight failures have been logged since it was last cleared.

Checks made in every run
------------------------

* Slave port. R and B are held stable until their handshake, R beats follow AXI order within an ID, RLAST marks the
  last beat, B follows AW order across IDs and comes only after the write's AW and every W beat. Every read byte is in
  the model's allowed set, and unsupported bursts answer SLVERR with zero read data.
* Master port. Fills are WRAP bursts of two 16-byte beats and name a line buffer in ARID, never two fills of one line
  and never a fill of a line whose eviction is still waiting for its B. At most ``LINE_BUFFERS`` - 1 fills are
  outstanding. Evictions and write-throughs are INCR bursts of two beats from beat 0 with every strobe set, and every
  byte they carry is one the line held recently or that a write or stash in flight gives it. Valid is never dropped and
  the payload never changes before the handshake. The memory controller answers in any order across IDs, with random
  latency and random ready. It can hold back the fills of chosen lines, and in some phases it raises a ready only in
  the cycle after it has seen the matching valid, as AXI4 allows.
* Valid before ready on the master port. AXI4 forbids a master to wait for WREADY before it asserts WVALID, or for
  AWREADY before AWVALID. A W beat is owed from the AW handshake of its burst and after the first beat of a burst, and
  an AW is owed once W beats of its burst have been taken. The run fails when an owed valid stays low for more than 32
  cycles. Against a memory whose readies wait for their valids, a master that waits for a ready never asserts the valid.
* Resets. From the third edge of ``rst_n`` low, every ready and valid output of the core-side ports and ``m_axi_bready``
  and ``m_axi_rready`` are low, no ready rises in the first 250 cycles after release (the tag sweep), and no response
  or memory request appears before the first accepted request. After power-on and every core reset the first ready
  rises exactly at the cycle that the set count and ``test_mode`` give (Set count), neither earlier nor later.
  ``ring_out_valid`` is low in ring reset.
* Ring. A frame that is not a request to node 1 leaves on ``ring_out`` one cycle later, unchanged. Every frame that the
  block sends is an answer to a pending request with its node, register and write fields, and for a write its data.
* Lock-overflow register. At the end of every run, with the block idle, ``OVERFLOW[8]`` reads 0, and a write of 1 to
  it is answered and leaves the count, overrun bit, log and bitmap as the model has them. The random runs also read
  ``OVERFLOW[8]`` as 0 in the middle of traffic and clear it now and then.
* A run that moves nothing on any port for 5,000 cycles while requests are open fails, and a watchdog ends every run.

Runs
----

Each run is one ``+test=`` entry. Rev A's runs are those of ``design.json`` on ``rtl/``, and rev B's, below, those of
``design_revb.json`` on the patched copy. In the sign-off command's bench check, each revision's twelve runs take about
2.4 s of simulation.

============================================== =============================================================== ========
run                                            what it checks                                                  findings
============================================== =============================================================== ========
``+test=workload``                             384 lines preloaded by locking and plain stashes and by read
                                               misses, then 640 back-to-back two-beat hits (INCR from beat 0
                                               and WRAP from beat 1, sixteen IDs, RREADY high); no hit may
                                               reach memory; prints both figures and fails above 2.0 and 6
``+test=order``                                two locking stashes close together to a set with three locked   R1, R2,
                                               ways; a write hit followed 0 to 5 cycles later by a miss that   R3, R7
                                               must evict it; a locking stash or write miss followed by a
                                               write miss to a set with one free way; two reads of one absent
                                               line 0 to 3 cycles apart (one fill); complementary partial and
                                               narrow writes to one word, on present, absent and filling
                                               lines; a same-ID miss followed by hits, and a hit of another ID
                                               within 6 cycles meanwhile
``+test=lock``                                 a fully locked set: failed lock logged and written through,     R4, R9
                                               hits on the locked lines, a locking stash to a locked line
                                               (hit, no failure), reads and writes that miss served and
                                               written back without allocation, eleven failures (log, overrun,
                                               bitmap, clearing each), unlock then stash, stash then unlock,
                                               an unlock of an absent line, and an unlock issued while a
                                               locking stash of its line waits in the port; four unlocks
                                               written behind a locking stash of the first line whose second
                                               beat is held back, once for a line of all ones and once for one
                                               of all zeros, and two unlocks behind locking stashes of their
                                               lines that wait for fills: ``UNLOCK`` reads busy while the
                                               older stash is pending, each unlock comes after its stash, and
                                               every line ends unlocked; a plain and then a locking stash of a
                                               full set, each held in the block behind a stash of a line whose
                                               fill is held, while an unlock of another line of the set
                                               completes, with either order accepted and a further locking
                                               stash then failing
``+test=buffers``                              exactly ``LINE_BUFFERS`` - 1 fills with every buffer busy and   R8
                                               clean victims; misses, write misses and stashes into sets of
                                               four dirty lines with slow memory whose readies wait for their
                                               valids; a way with a fill in flight is not a victim and
                                               requests wait for it; a miss taken behind seven outstanding
                                               reads with its fill held, a stash that finds no way in that
                                               set, and a read of the stash's line, all completing once the
                                               fill returns; reads, writes and stashes that meet an eviction
                                               of their own line at every eviction latency from 2 to 41
                                               cycles; a stash taken among read misses with fast memory, so
                                               that fills wait for the array in most free slots, and a read
                                               of its line accepted at the ordering bound after its last
                                               beat that returns its data; a locking stash among read misses
                                               to its set with three ways locked, checked at the bound
                                               (the line a hit in rev A, the failure logged from rev B on)
``+test=reset``                                core reset alone at eight points of a ring read (normal answer  R10
                                               or ``CORE_RESET``), an access during the sweep (``CORE_RESET``,
                                               not performed), a read, a write and a stash held through reset
                                               and taken in the first cycle after it, registers back at reset
                                               values, three core resets in mid-traffic, and one core reset
                                               through the synchronizer and one with ``test_mode`` high, whose
                                               first ready must come exactly two cycles earlier
``+test=ring``                                 register map and reset values, ``NO_REGISTER``, answers within  R10
                                               10 ring cycles, passing frames, status 3 for a second request;
                                               ring reset alone at ten points of a register write with core
                                               traffic going on, in mid-traffic, and a request in the first
                                               ring cycle after a ring reset; a request sampled at the first
                                               ring edge after a ring reset, dropped, and answered with
                                               ``test_mode`` high
``+test=ecc``                                  single and double errors injected through ``ECC_INJECT`` into
                                               data (by a stash, a write hit and a fill) and tags; counters,
                                               ``ECC_ADDRESS``, SLVERR with the data as read, the tag that
                                               misses and refills; ``MEM_ERROR`` for a failed fill and a
                                               failed eviction; every code-word bit of each 64-bit half in
                                               each way inverted alone by a write hit (576 cases) and every
                                               tag code-word bit of each way by a stash hit (112 cases), each
                                               corrected, counted and never a miss
``+test=ports``                                every size from 1 to 16 bytes at eleven offsets, WRAP from
                                               either beat, the critical beat first on fills, and fifteen
                                               unsupported burst shapes (SLVERR, no cache or master-port
                                               effect), with and without back-pressure
``+test=random +seed=1``                       random reads, writes, stashes (35% locking) and unlocks on      all
                                               48 lines in six sets, with heavy back-pressure
``+test=random +seed=2 +lock_percent=10``      the same with fast memory whose readies wait for their valids,  all
                                               and 10% locking stashes
``+test=random +seed=3``                       the same with moderate back-pressure and 35% locking stashes    all
``+test=random +seed=10 +lock_percent=10``     heavy back-pressure and 10% locking stashes                     all
============================================== =============================================================== ========

The random run takes its memory settings from the seed modulo 3, so seed 2, and in a sweep every seed that leaves 2,
runs against fast memory whose readies wait for their valids. In seed 2 at 10% the master drops WVALID between the two
beats of a burst 174 times, while an array write holds the line buffers' shared port, and a master that waited for
WREADY there would hang.

The random runs end by reading every line of their pool and comparing the overflow log and bitmap, ``ECC_COUNT``,
``ECC_ADDRESS``, ``MEM_ERROR`` and ``UNLOCK`` with the model. ``+trace`` prints every handshake of a run.

A random run writes an unlock only once no stash is left in the port, and takes no stash until the unlock is done. A
stash accepted earlier can still wait in the block. When such a stash misses the full set of the unlocked line, core
traffic also stops until the block is idle, so that the model learns the order before the next stash. The lock run
reaches the case directly, and in the design as built a plain and a locking stash each pass the unlock there in rev A,
and the locking one in rev B, where a plain stash takes a way in either order. In random runs the case is rare. With
``+lock_percent=35`` and the random streams of the bench as it now stands, a locking stash passes the unlock in rev B
seeds 132, 568 and 571 (of seeds 1 to 600), and in rev A in none of seeds 1 to 1,400, where runs that failed on the
listed miss below ended early.

The interface gives the end of the tag sweep exactly: a ready output is first seen high 259 cycles after the first
``clk`` edge that sees ``rst_n`` high, and 257 cycles after it in test mode. Every run checks that cycle after power-on
and after every core reset. The reset run also keeps its bound of 300 cycles on the first ready and checks that it comes
exactly two cycles earlier with ``test_mode`` high, because ``test_mode`` takes the synchronizer's two flops out of the
reset's path.

In the design as built, the stash port takes one stash every six cycles, so the two locking stashes of the R1 case reach
the tag pipeline six cycles apart rather than two. The same window is reached through the slave port, where requests can
be one cycle apart.

Rev B runs
~~~~~~~~~~

Rev B's runs are rev A's, each with ``+revision=1``, except the last random run, which takes seed 132 with 35% locking
stashes in place of seed 10 with 10%. At 10% no set of the pool reaches the lock limit in that seed, while in seed 132 a
locking stash that waits in the block is decided after an unlock of another line of its set at the limit, and keeps its
lock. Where the revisions differ, each run checks rev B's outcome.

================================= ============================================================================ ========
run                               rev B outcome                                                                findings
================================= ============================================================================ ========
``+test=order``                   two locking stashes close together to a set with three locked ways both      R1
                                  fail and are logged; the first takes the free way, unlocked, and the second
                                  evicts it from there, so neither line reaches memory but by that eviction;
                                  a locking stash followed by a write miss, 0 to 4 cycles apart
``+test=lock``                    rev A's sequences on sets with three locks: the failed lock's line goes to   R4, R9,
                                  the free way and hits; a plain stash and core misses to the set take the     S4, S5
                                  free way and are not written back; eleven failures with the log, overrun and
                                  bitmap; unlock then stash, stash then unlock, R9 and the queued unlocks, the
                                  last written of a locked line; a locking stash waiting in the block while an
                                  unlock of another line of its set completes (decided after it in the design
                                  as built, so it kept its lock). Then the lock limit itself: a locking stash
                                  that misses a set with three locked ways and a dirty line in the free way,
                                  and one that hits the free way, each failing and logged once, its line in
                                  that way, read back as a hit and evicted dirty by the next miss, so
                                  unlocked; locking and plain stashes that hit the locked ways, never failing,
                                  and the three locks kept through misses; an unlock, a lock granted and kept
                                  through misses, the set at the limit again, and the unlocked line locked
                                  again
``+test=buffers``                 a locking stash that waits while the only unlocked way has its fill held     S2
                                  logs nothing while it waits and fails once, when it is decided
``+test=ring``                    two failed locks are kept through the ring resets: the fourth of four
                                  locking stashes to a set, and the one after it
other runs                        as in rev A, under the model's rev B rules
================================= ============================================================================ ========

Under rev B's lock limit a set always keeps an unlocked way, so no sequence at the ports writes a stash through, and
the set path of ``OVERFLOW[8]`` cannot be reached from them. Only lock bits corrupted beyond what the tag code detects
could reach it, and ``ECC_INJECT`` inverts at most two bits of a tag code word, which the code detects, while a tag
word with an uncorrectable error is taken as invalid and unlocked. The top-level bench therefore checks the bit at 0
and its read and clear over the ring, and leaves its set path to the unit bench below.

64 KiB derivative runs
~~~~~~~~~~~~~~~~~~~~~~

The derivative's runs are rev B's twelve, each with ``+revision=3 +sets=512``, as ``design_64k.json`` lists them, on the
derivative's patched copy, which make builds at revision 3 (Revision 3 runs, below). The set count adds no run, because
the sign-off bench check takes twelve at most. The cases that only 512 sets have are added to the runs where they belong
and run only at 512 sets, so the 256-set runs keep their tests. Every other run draws its sets over all 512, so its
pools, and the core and ring resets of the reset and ring runs in mid-traffic with an access in the first cycle after
each, reach both halves of the index.

======================================= ============================================================================
run                                     added at 512 sets
======================================= ============================================================================
``+test=reset +revision=3 +sets=512``   first, a dirty line and three locked lines take every way of an upper set
                                        while lines of other sets in both halves are in traffic, and a core reset
                                        comes in mid-traffic; a read of the dirty line held through the reset is
                                        taken in the first cycle after it, and it and the reads of the locked lines
                                        must miss and return memory's data, none of the four may reach memory, and
                                        three locks in the set must then succeed
``+test=lock +revision=3 +sets=512``    eight lines of one 256-set set, four with address bit 13 set, three of each
                                        four locked and the fourth read or written: all eight stay cached, a miss to
                                        each set evicts only its own unlocked line, and each set's lock limit is
                                        logged in its own bitmap half; a failed lock in one set of each upper bitmap
                                        word, read from ``OVERFLOW_MAP`` 0x28 to 0x2F, then both clears; rev B's lock
                                        limit case in an upper set
``+test=ecc +revision=3 +sets=512``     the tag code-word sweep over bits 0 to 26 (108 cases); bits 20 and 26, the
                                        tag's top bit and the last check bit, inverted together in an upper set, so
                                        that the way misses and is refilled
======================================= ============================================================================

Revision 3 runs
~~~~~~~~~~~~~~~

The 133 MHz grade, the low-power grade, the compact derivative and the 64 KiB derivative are built at revision 3, which
has rev B's function, and ``INFO`` reads revision 3 in each. Their design files list rev B's twelve runs with
``+revision=3``, and the 64 KiB derivative's with ``+sets=512`` as well. The three 32 KiB levels share one RTL and one
list of runs. Revision 3 keeps rev B's lock limit, so every run checks what it checks at revisions 1 and 2.

Errata E1 to E4
~~~~~~~~~~~~~~~

The errata section of the interface specification describes four faults that earlier hand-offs carried. Every level
now carries their mends, so the errata cases check the specification's rules for those sequences at every revision,
and the revision matters to them only through the lock limit. The cases join the ring run (E1, E4) and the ecc run
(E2, E3) at their ends, so that no run is added. Every failure message of these cases begins with the erratum's name.
``+erratum=N`` runs only that erratum's cases, and ``+erratum_case=K`` only the K-th of them, in the order of the
table below. The check bits that a poisoning write inverts are a constant of ``tb/l2c_ref_model.sv``, and the model's
own (72,64) decoder, built from the code's columns as the specification gives them, gives the expected answer of every
half that these cases read.

Each E1 case keeps an ``UNLOCK`` write of a line M, locked except in case 3, waiting across a ring reset. A locking
stash of a line L is kept waiting, four ``UNLOCK`` writes (L first, then three lines of other sets) fill the unlock
queue behind it, and a fifth, of M, is taken by the core side and must stay unanswered for 16 ring cycles. After a ring
reset the first access is sampled at the third ring edge after release, which the bench checks. Except in case 3, it
must stay unanswered for 8 ring cycles while the queue is full, and be answered and performed once the stash goes on.
Each case then sends one more locking stash than the model leaves room for to the set of M, or in case 3 to that of the
line that its ``UNLOCK`` write unlocked, and to that of N where N was unlocked, so that a lock kept or lost against the
model shows in the overflow log.

E2 cases 1 to 6, 9 and 10 stash a line with data bits 3 and 40 of half 0 of beat 0 inverted through ``ECC_INJECT``,
an uncorrectable error. Each then rewrites ``ECC_INJECT`` (disarmed with bit 0 as its first bit, or armed as the table
gives), clears ``ECC_COUNT`` and makes a write hit, which must be answered OKAY. The bench checks ``ECC_COUNT`` and
``ECC_ADDRESS`` after the write, then reads the line twice and checks every beat's response and data against the
model's decoder, and the counters after each read. A half that the write leaves poisoned must answer SLVERR with the
merged data at both reads and be counted at each. Case 11 does the same on a line filled from memory. In the table,
kind is that of ``ECC_ADDRESS`` at the end of the case.

====== ============================================================== ==================================================
case   sequence                                                       expected at every revision
====== ============================================================== ==================================================
E1, 1  L, M and N in three sets, M and N locked, L's locking stash    answered OK with ``INFO``'s value, and M unlocked
       held by its second beat, and an ``INFO`` read as the access
E1, 2  as case 1, with an ``UNLOCK`` write of N as the access         answered OK with N's line as its data, and M and N
                                                                      unlocked
E1, 3  RC5: as case 1, with L's second beat let go and the ring reset at every offset, the read answered OK with
       0 to 47 cycles after it, so that one offset lands in the cycle ``INFO``'s value, and the unlock answered and
       in which the queue takes M's write, then an ``INFO`` read and  performed
       an ``UNLOCK`` write of a locked line
E1, 4  a set locked to the limit (four ways at revision 0, three at   answered OK with ``INFO``'s value once the fills
       revisions 1 to 3) with L, M and N among its locked lines, the  are let go, and M unlocked
       memory holding the fills of ``LINE_BUFFERS`` - 1 read misses
       of other sets, so that the locking stash of the locked line L
       waits for a line buffer, and an ``INFO`` read as the access
E1, 5  as case 4, with an ``UNLOCK`` write of N as the access         answered OK with N's line as its data, and M and N
                                                                      unlocked
E4, 1  the held write of E1, of a line that is not locked, a ring     The dropped write is never performed. The deferred
       reset, and an ``ECC_INJECT`` write as the access, which the    write is answered OK and performed, unless the
       core side defers behind the held write. L's second beat is let second reset dropped its answer. The read is
       go so that a ring edge falls 0 to 31 ``clk`` cycles after it,  answered as its own, never with 0x00000001, and
       and a second ring reset comes around that edge in five forms,  every offset of every form is reached.
       with another ``ECC_INJECT`` write sampled there and dropped.
       ``ECC_INJECT`` is read once the node is out of reset.
E2, 1  a one-byte write (``WSTRB`` 0x0002)                            one uncorrectable error at the write, logged as
                                                                      kind 2 with the line, and beat 0 SLVERR with the
                                                                      merged data
E2, 2  the whole half written (``WSTRB`` 0x00ff)                      the half stored clean, and nothing counted
E2, 3  the one-byte write with check bit 0 injected on it             one uncorrectable error at the write, then beat 0
                                                                      OKAY with the merged data and one corrected error
                                                                      at each read
E2, 4  both beats' half 0 uncorrectable, and a two-beat write with    each half poisoned or clean by its own beat's
       strobes 0x0002 and 0x00ff                                      strobes, and one event for the write, also when it
                                                                      poisons both beats
E2, 5  as case 4, with strobes 0x00ff and 0x0080                      as case 4
E2, 6  as case 4, with strobes 0x0010 and 0x0001                      as case 4
E2, 7  RC2: the one-byte write from 8 cycles before to 12 cycles      the victim evicted once, and exactly two
       after a read miss whose only victim is dirty with an           uncorrectable errors, kind 2 with the line of the
       uncorrectable beat                                             write or of the miss, at every offset
E2, 8  R3-3: a one-byte write of line W over its uncorrectable half,  exactly two uncorrectable errors, kind 2 with the
       and a read of line R whose first beat is uncorrectable, held   line of W or R, at every offset
       behind a miss of its own ID whose fill is let go 0 to 20
       cycles before the write is issued
E2, 9  R3-4: the one-byte write with check bits 0 and 1 injected      the poison cancels and the half is stored clean,
       together (``ECC_INJECT`` bits 64 and 65)                       so beat 0 reads OKAY with the merged data, with
                                                                      one uncorrectable error at the write and none at
                                                                      the reads
E2, 10 R3-4: the one-byte write with check bit 0 and data bit 40      beat 0 SLVERR with the weight-4 syndrome 8e,
       injected together                                              counted at the write and at each read
E2, 11 a line filled by a two-beat read miss, a write of the whole of as case 1
       half 0 of beat 0 (``WSTRB`` 0x00ff) with data bits 3 and 40
       injected, ``ECC_COUNT`` cleared, and the one-byte write hit
E3, 1  line B with one tag bit inverted, and two-beat reads of A, in  kind 3 with B's line, one corrected error
       another set, and then B accepted two cycles apart (the bench
       checks it), with A's beat 1 clean
E3, 2  as case 1, with a corrected error in A's beat 1                kind 3 with B's line, two corrected errors
E3, 3  as case 1, with an uncorrectable error in A's beat 1           A's beat 1 SLVERR, kind 3 with B's line, one error
                                                                      of each class
E3, 4  one stash of a line L with a tag bit and a data bit of beat 0  kind 3 with L's line, two corrected errors
       inverted, and a read of L
E3, 5  as case 4, with a tag bit and two data bits inverted           beat 0 SLVERR, kind 2 with L's line, one error of
                                                                      each class
====== ============================================================== ==================================================

Clean lines read into the set first put the line of E2 cases 1 to 6 in ways 0, 1, 2, 1, 2 and 3, in that order, and
that of cases 9 and 10 in ways 3 and 0, so that a poison picked from the wrong way's terms is seen.

An eviction's error is logged with the line of the request whose miss made the eviction, which E2 case 7 checks. A
poisoning write is counted in its data slot, in which no beat is counted, so it never shares a cycle with the
eviction's beat. The ports do not show which of the two is counted last, and the case accepts either line but only a
count of two.

A poisoning write and a read whose lookup takes the slot after the write's are counted one cycle apart, and a count
moved one cycle later would meet the read's first beat, so that two errors are counted as one (E2 case 8). In the
design as built a new read never takes the slot after a write lookup, because ``s_axi_arready`` stays low for the five
cycles after the write's last W beat, and a read accepted with the write or after it was looked up before the write or
after its data write at every offset tried. The case therefore holds its read behind a miss of the same ID, and the
read is looked up again when the miss's fill returns, which the memory holds until 0 to 20 cycles before the write is
issued. At some of those offsets the read takes the slot after the write's, as a copy of the RTL with the count moved
showed (Revision 3 mutants, below). The ports do not show which lookup came first, and either line is accepted, with a
count of exactly two. Cases 9 and 10 check the stored check bits as the poison and the injected mask combined, which
the model computes, and each E2 write case prints the syndrome that the model expects of half 0 of beat 0.

E4's case repeats E1's held write with an ``ECC_INJECT`` write as the access after the first ring reset, which the
core side defers behind the held write, and a second ring reset near the take, which the ports do not show. The bench
measures both clocks and lets the stash's second beat go at the ``clk`` edge that puts a chosen ``ring_clk`` edge 0 to
31 cycles after it, and a frame for the node, another ``ECC_INJECT`` write, is sampled at that edge. The five forms of
the second reset are a pulse from a random point in the ``clk`` cycle before the edge to half a cycle after it, a reset
from that point held over the next edge, a 3 ns pulse and a pulse of 1.5 ``clk`` cycles, both released 2 ns before the
edge, and a 3 ns pulse released 2 ns before the edge before it, so that the frame lands at the second edge after
release. Each of the 160 trials then reads ``ECC_INJECT``, whose value tells which write was performed, since the two
writes and the value before them differ. A deferred write whose answer the second reset dropped may or may not have
been performed, and the case accepts either. A trial whose frame does not come at its planned offset, as when the two
clocks' edges meet within a picosecond, is repeated, and the run fails if an offset of a form stays unreached.

``make bench-errata-bad`` (Make targets) shows that the cases catch each erratum at every level. ``tests/cases/errata/``
holds one patch for each erratum that takes its mend out of ``rtl/``. The patches of E1, E2 and E4 give back exactly
the code before the mend. E3 was never present in RTL that carried E2's mend, so its patch removes only the late tag
flops and the renamed ports, and leaves E2's mend in place.

The errata cases have these known weaknesses:

* E1 case 3 never caught E1 on the RTL before the mend, in runs with seeds 1 to 5. It checks the timing near the take,
  which row RC5 of the design review asks for, rather than E1.
* E2 case 2 and E3 case 5 cannot catch their erratum, because the block behaves the same before and after the mend
  there. A write of a whole half stores it clean, and an uncorrectable first beat with a tag error of its own read is
  logged as kind 2 either way.
* E4's sweep catches the fault in a few of its trials only. On the RTL without E4's mend, a copy of the bench that
  counts the trials that perform the dropped write, rather than stopping at the first, found 5 to 7 of the 160 for
  each of seeds 1 to 8. All were at frames 15 to 17 ``clk`` cycles after the stash's second beat, in four of the five
  reset forms, and the frame at the second edge after a 3 ns pulse never caught it. No run of the case on that RTL has
  missed it altogether.
* A run ends at its first failure, so ``make bench-errata-bad`` shows for each erratum only the first of its cases that
  fails. The new cases were also run alone (``+erratum_case=``) on the copies that target makes, at all four levels:
  E1 cases 4 and 5 and E2 case 11 failed on their own erratum in each of the twelve runs. The other cases were not run
  alone on those copies.
* The interface specification states that an error counted in the cycle of a write to ``ECC_COUNT`` is counted after
  the clear. The ring write reaches the register block in a cycle that the ports do not fix, and a lost event would
  leave the counters and ``ECC_ADDRESS`` as consistent as one counted before the clear, so no case checks that rule.

Unit bench of the stash fell back bit
-------------------------------------

``tests/revb_unit/revb_unit_tb.sv`` joins ``l2c_lock_manager`` and ``l2c_regs`` by port name, as the block joins them,
and drives the lock manager's stash acceptance, decision and unlock inputs as the tag pipeline would. Register accesses
follow the ring node's side of the handshake. Each step below is read back through ``OVERFLOW``, and the log and bitmap
where given. Ports are joined by name so that rev A's lock manager, which has no input for the clear, builds too.

================================================================ ================================================
step                                                             ``OVERFLOW`` after it
================================================================ ================================================
core reset                                                       0
stash decided into a way                                         0
stash decided into a way with its lock failed (rev B's limit)    1 entry, its line in the log and its set's bit
core read served without a way, core write merged without a way  unchanged
plain stash written through                                      bit 8 set, log unchanged
a further stash into a way, then an unlock queued and decided    unchanged
write of 1 to bit 0, then to bit 1                               log, then bitmap cleared, bit 8 kept
write of 1 to bit 8                                              0
failed lock written through                                      bit 8 and 1 entry
write of 1 to bit 8                                              1 entry
two write-throughs, then one write of 1 to bits 8, 1 and 0       bit 8 and 1 entry, then 0
write-through, then core reset                                   bit 8, then 0
``INFO``                                                         revision field 1
================================================================ ================================================

Make targets
------------

``tools/revb_bench.mk`` holds the rev B targets, which run in the simulator with the kit's cell and SRAM models. It is
included after ``tools/bench.mk`` and ``eco/eco.mk``, whose ``revb-rtl`` writes the patched copy and its file list.

======================= ===============================================================================================
target                  what it does
======================= ===============================================================================================
``bench-revb``          every run of ``design_revb.json`` on the patched RTL, four at a time, with the workload's
                        figures; fails if a run does not end with ``BENCH PASS``
``bench-revb-sweep``    the random run for seeds 1 to 100 at 5, 10 and 35% locking stashes on the patched RTL
``bench-revb-bad``      rev A's RTL with ``INFO`` reading revision 1, from ``tests/cases/revision_on_reva.py``; passes
                        only if ``+test=lock +revision=1`` then fails on rev A's lock check
``revb-unit``           the unit bench on the patched lock manager and register block
``revb-unit-reva``      the unit bench on rev A's modules; passes only if it fails where the bit should have set
======================= ===============================================================================================

``tools/revc_bench.mk`` holds rev C's bench and the errata target, in the same simulator. It is included after
``tools/revb_bench.mk`` and ``rev3/rev3.mk``. Rev C's patched copy and its file list come from ``make revc-rtl``, and
the errata target writes its own copies.

======================= ===============================================================================================
target                  what it does
======================= ===============================================================================================
``bench-revc``          every run of ``design_revc.json`` on rev C's patched RTL, six at a time, with the workload's
                        figures; fails if a run does not end with ``BENCH PASS``
``bench-errata-bad``    sixteen copies of ``rtl/``, each with the mend of one erratum taken out by its patch in
                        ``tests/cases/errata/`` and then one level's patches, for E1 to E4 at rev A, rev B, rev C and
                        revision 3; runs each copy with its level's revision demanded (``+revision=N``), in the ring
                        run for E1 and E4 and the ecc run for E2 and E3, one erratum a run (``+erratum=N``); passes
                        only if each of the sixteen runs fails with its own erratum's message, and prints each after
                        ``broken input:``
======================= ===============================================================================================

``tools/rev3_bench.mk`` holds revision 3's targets, in the same simulator, with ``clk`` at 8.333 ns. It is included
after ``tools/revc_bench.mk``, ``tools/bench_64k.mk`` and ``rev3/rev3.mk``. The RTL copies come from ``make rev3-rtl``
and ``make 64k-rtl``.

======================= ===============================================================================================
target                  what it does
======================= ===============================================================================================
``bench-rev3``          every run of ``design_133.json`` on revision 3's 256-set RTL, which the low-power grade and the
                        compact derivative share, six at a time, with the workload's figures; fails if an entry lacks
                        ``+revision=3`` or a run does not end with ``BENCH PASS``
``bench-rev3-64k``      every run of ``design_64k.json`` on the 64 KiB derivative's RTL, six at a time; fails if an
                        entry lacks ``+revision=3`` or ``+sets=512``, or a run does not end with ``BENCH PASS``
======================= ===============================================================================================

``tools/bench_64k.mk`` holds the derivative's targets, in the same simulator with the derivative's SRAM models. It is
included after ``tools/bench.mk`` and ``grade/64k.mk``, whose ``64k-rtl`` writes the patched copy.

======================= ===============================================================================================
target                  what it does
======================= ===============================================================================================
``bench-64k``           every run of ``design_64k.json`` on the derivative's patched RTL, four at a time, with the
                        workload's figures; fails if an entry lacks ``+sets=512`` or a run does not end with ``BENCH
                        PASS``
``bench-64k-bad``       two copies of that RTL from ``tests/cases/short_sweep.py``: one whose sweep stops after set 255,
                        which every run must reject at the first ready, and one whose core reset leaves sets 256 to 511
                        as they were, which the reset run must reject in its upper-set case; prints each rejection
                        after ``broken input:``
======================= ===============================================================================================

Results
-------

The following were measured on the working tree with the mends of E1 to E4 in ``rtl/``, in the simulator of the make
targets. Rev A's RTL is that of ``rtl/`` with four line buffers, and the other levels' are the patched copies made from
it. At each of revisions 0 to 3 the ring run was made whole and with ``+erratum=1`` and ``+erratum=4``, and the ecc
run whole and with ``+erratum=2`` and ``+erratum=3``.

=============================================== ==================== ==================================================
run                                             RTL                  result
=============================================== ==================== ==================================================
``make bench-errata-bad``                       each level's, one    16 of 16 runs fail on their own erratum, as
                                                mend taken out       intended, in 2.3 s of wall-clock time with six
                                                                     jobs
the same target with no mend taken out          each level's         16 of 16 runs do not fail, and the target fails,
                                                                     as intended
ring and ecc runs, whole and one erratum a run  rev A, rev B, rev C  24 of 24 pass
                                                and revision 3
the twelve runs of rev A's design file          rev A, ``rtl/``      12 of 12 pass
the twelve runs of rev B's design file          rev B                12 of 12 pass
the twelve runs of rev C's design file          rev C                12 of 12 pass
the twelve runs of revision 3's design file     revision 3, 256 sets 12 of 12 pass
the twelve runs of revision 3's design file     revision 3, 512 sets 12 of 12 pass
=============================================== ==================== ==================================================

Each run of ``make bench-errata-bad`` prints its first failure after ``broken input:``. The E1 run at rev A failed
with the first line below, and those of the other levels with ``INFO`` 0000144c, 0000244c and 0000344c. The other two
lines are the failures of an E2 run and an E3 run, from the erratum's name on. An E4 run failed with ``E4: write
dropped in a ring reset was performed``, for the frame 15 ``clk`` cycles after the stash's second beat in a reset
across its edge.

.. code-block:: text

    E1: INFO read after a ring reset with an UNLOCK write held answered 00000001, expected INFO 0000044c
    E2: one byte written over an uncorrectable half, after the write: register 01 reads 00000000, expected 00010000
    E3: tag error of 2e5a355 read one slot after a clean read of 2c5a430: register 02 reads 9ac5a430, expected 9ae5a355

The tables below record earlier runs, on the RTL before the mends moved into ``rtl/`` and with the bench of their
time. The results of the errata cases from that time are in run records revc-01 and rev3-01. Rev A's RTL was that of
``rtl/`` with four line buffers, and rev B's the patched copy made from it.

=============================================== ==================== ==================================================
run                                             RTL                  result
=============================================== ==================== ==================================================
sign-off lock, design and bench checks,         rev A                12 of 12 runs pass; figures 2 and 5
``vltava_l2c``
sign-off lock, design and bench checks,         rev B                12 of 12 runs pass; figures 2 and 5
``vltava_l2c_revb``
``make bench-revb``                             rev B                12 of 12 runs pass; figures 2.000 and 5
``make revb-unit``                              rev B                passes
``make revb-unit-reva``                         rev A's modules      fails as intended: ``write-through stash: register
                                                                     05 reads 00000001, expected 00000101``
``make bench-revb-bad``                         rev A, revision 1    the lock run fails as intended: ``lock failure,
                                                                     OVERFLOW: register 05 reads 00000000, expected
                                                                     00000001``
``make bench-revb-sweep``, seeds 1 to 100 at 5, rev B                282 of 300 pass, 18 fail (listed miss below)
10 and 35%
the same sweep, seeds 1 to 200 at 5, 10, 20     rev B                762 of 800 pass, 38 fail (listed miss below)
and 35%
``make bench-sweep``, seeds 1 to 100 at 5, 10   rev A                280 of 300 pass, 20 fail (listed miss below)
and 35%
=============================================== ==================== ==================================================

The mutant and coverage checks were not run for these results, on either revision. The three sweep rows are from the
RTL before the change described under "A stash held behind misses" below; after it both sweeps pass 300 of 300.

The bench of commit 62760a7, which added the master port's valid-before-ready check, gave the following on rev A's RTL
and on rev B's patched copy. The sign-off runs are ``fn``, ``mut-1`` (on the RTL with the bench before that commit)
and ``mut-2``.

=============================================== ==================== ==================================================
run                                             RTL                  result
=============================================== ==================== ==================================================
sign-off lock, design, bench, coverage (``fn``) rev A                12 of 12 runs pass; figures 2 and 5; lines
                                                                     99.688% (1278 of 1282), branches 99.238% (521 of
                                                                     525)
sign-off mutants before the commit (``mut-1``)  rev A                27 of 30 caught over all modules, 15 of 20 in
                                                                     control logic
sign-off mutants (``mut-2``)                    rev A                27 of 30 caught over all modules, 16 of 20 in
                                                                     control logic
``make bench-sweep``                            rev A                300 of 300 pass (seeds 1 to 100 at 5, 10 and 35%)
``make bench-revb``                             rev B                12 of 12 runs pass; figures 2.000 and 5
random run, seed 2 at 10%                       rev A copy, W held   fails as intended: ``m_axi WVALID low for 33
                                                for WREADY           cycles with a W beat owed``
random run, seed 2 at 10%                       rev A copy, AW held  fails as intended: ``m_axi AWVALID low for 33
                                                for AWREADY          cycles after W beats of its burst``
random run, seed 1 at 35%                       rev A copy, W held   passes, as its memory raises WREADY without
                                                for WREADY           waiting for WVALID
=============================================== ==================== ==================================================

The copies are written by ``tests/cases/master_waits_for_ready.py``, and ``make bench-master-bad`` runs both in the
simulator that the sign-off bench check uses; it passes only if the bench rejects each with the message above. CI
runs it. The copy with ``--channel w`` holds the second W beat of a
burst for WREADY, which is mutant 107 of the sign-off draw, and the one with ``--channel aw`` raises AWVALID only in a
cycle in which AWREADY is already high.

A stash held behind misses
~~~~~~~~~~~~~~~~~~~~~~~~~~

With four line buffers the random sweep found reads accepted more than 64 cycles after a stash's last beat, with no
other stash in the port, that returned the line as it was before the stash, against the ordering table of the
specification. In rev A, seed 1 with 5% locking stashes, the stash of line 7657fc4 took its beats at cycles 1175 and
1176, and ``stash_ready`` then stayed low for 220 cycles while read misses took the line buffers for their fills. A
read of the line accepted at cycle 1292 missed and returned memory's data::

    BENCH FAIL at 11638.4 ns: read ecaff884 ID 10 (accepted at 1292) beat 0 byte 4 of line 7657fc4 is 1d, allowed: 0a s:0a(1175..1240)

Twenty of the 300 runs of rev A's sweep (seeds 1 to 100 at 5, 10 and 35% locking) failed so, and eighteen of rev B's.
The line buffers now stop giving buffers to core misses once a stash has waited 8 cycles (:doc:`pipeline`, Line
buffers), and all 300 runs of rev A's sweep pass with that change, as do all 300 of rev B's (``make
bench-revb-sweep``, seeds 1 to 100 at 5, 10 and 35%, on the patched copy of that RTL).

An admitted stash could still wait for a way. The buffers run's case ``stash_among_set_misses`` locks three ways of a
fresh set, sends read misses to 60 other lines of the set whenever the read table can take them, and stashes a locking
line of the set among them, in 32 rounds: the even rounds with fills of 4 to 24 cycles, the odd ones with one fixed
latency from 4 to 24 cycles, at which the slots that free the way repeat. At the bound of the ordering rules after the
stash's last beat, which the model computes from the memory's settings, rev A reads the line and requires the stashed
data as a hit, and the later levels read ``OVERFLOW`` and the log and require the failed lock. On the RTL before the
mend it failed 2 of the 32 rounds on rev A and 1 on rev B, with the stash still waiting more than 600 cycles after
its last beat. The model settles every stash at that bound, also in the random runs whose memory and masters hold
their ready signals low, where the specification states no bound.

The set count
~~~~~~~~~~~~~

The bench with the set count was compared at 256 sets with the bench before it. Both ran every run of ``design.json``
on rev A's RTL and of ``design_revb.json`` on rev B's patched copy, and the random run for seeds 4 to 40 at 5, 10 and
35% locking stashes on both, 245 runs in all, with ``+trace`` in the simulator and models of ``tools/bench.mk``. Each
pair of logs was identical byte for byte, with every handshake and its cycle and every ring frame. The same 245 runs
with ``+sets=256`` given gave the same logs again. Built with Verilator, the two benches gave identical traced logs for
the 24 runs of the two design files and twelve random runs on each revision, apart from the source line that
``$finish`` reports. The runs pass, so the first ready came exactly 259 cycles after every core reset, and 257 in test
mode.

The 512-set runs below are on the copy that ``make 64k-rtl`` wrote from ``grade/64k/sets.patch`` of commit 1bba8a5.

=============================================== ==================== ==================================================
run                                             RTL                  result
=============================================== ==================== ==================================================
``make bench-64k``                              64 KiB derivative    12 of 12 runs pass; figures 2.000 and 5
the twelve runs, built with Verilator           64 KiB derivative    12 of 12 runs pass; figures 2.000 and 5
random run, seeds 1 to 40 at 5, 10 and 35%      64 KiB derivative    120 of 120 pass
``make bench-64k-bad``                          sweep stopped after  12 of 12 runs fail as intended: ``first ready
                                                set 255              259 cycles after core reset with test_mode 0,
                                                                     expected 515``
``make bench-64k-bad``                          reset leaves sets    the reset run fails as intended: ``line 60b0533,
                                                256 to 511           valid and dirty in set 307 before the core reset,
                                                                     hit after it``; the eleven other runs pass, as
                                                                     they make no core reset after power-on
lock, reset and workload runs                   set index without    all three fail: ``lock failure, OVERFLOW_MAP:
                                                address bit 13       register 21 reads 00010000, expected 00000000``,
                                                                     an eviction carrying the wrong data, and a hit
                                                                     returning another line's data
the same three runs                             ``OVERFLOW_MAP``     the lock run fails: ``lock failure, OVERFLOW_MAP:
                                                0x28 to 0x2F reading register 29 reads 00000000, expected
                                                the lower words      00010000``; the reset run and the workload pass
=============================================== ==================== ==================================================

Every 512-set run here has ``+revision=1 +sets=512``. The random runs and the last two copies were run by hand, with
the command line of ``bench-64k``, and the last two copies are not kept as test inputs.

Mutants
-------

With four line buffers, in mutant run mut-2 on commit 62760a7, the sign-off mutant check caught 27 of the 30 mutants
drawn over all modules and 16 of the 20 drawn in control logic. The run before that commit, mut-1, caught 27 and 15:
mutant 107, which holds the second W beat of a memory write for WREADY, survived it, and the valid-before-ready check
with the memory of the seed-2 random run now catches it there. The seven that survive mut-2 change nothing that the
interface constrains, for the reasons below, so no run can catch them. The check's own proof leaves them undecided.
Each was also run, in the mutant check's build with the bench of that commit, through the random run for seeds 1 to 40
at 5, 10 and 35% locking stashes, and all 120 runs of each passed, as did the same runs with no mutant.

=========== ======================================= ===================================================================
mutant      change                                  why no run can catch it
=========== ======================================= ===================================================================
12, 17      read enable of the check macro of way   The macro then also drives the written word on its output. A
            1, or of the low data macro of way 2,   lookup reads every macro in both cycles of its slot, and its data
            left high during writes                 is taken from the array-output and transport registers only in
                                                    the two cycles after those reads. The request stage never gives
                                                    a lookup read and an array write the same cycle, so the written
                                                    word reaches those registers only in cycles that no lookup uses.
92          the halves of a write hit loaded in     The write keeps the head of the AW order, with its address and W
            every cycle, not only when a write's    beats unchanged, from its lookup to the edge that ends the first
            lookup is granted                       cycle of its data write. The second cycle uses the halves loaded
                                                    at that edge, which are still its own, so every load takes the
                                                    same halves.
97          the merge load of beat 1 of line        A merge is decided only for a write, and the request stage issues
            buffer 0 lost, for a merge that starts  every write lookup from beat 0, so this load is never asked for.
            at beat 1                               Beat 1 of a merge is loaded one cycle later, as the second beat.
                                                    A count of merge decisions over the twelve runs found 172, all
                                                    from beat 0. The merge load of beat 0 of line buffer 0, removed
                                                    in a copy of the RTL, failed the lock run and random seeds 1 and
                                                    3 on read data.
101         bit 0 of the memory-write pick set when The pick changes only from 0 to 1, and only while no line buffer
            no line buffer asks                     asks for a memory write. The pick loads AW and W only when one
                                                    asks, the second beat is read through the master's own buffer
                                                    register, and an array write reads the line buffers through its
                                                    own register.
30          the pointer among the other work left   Turns then restart at the array write after each array write, so
            at the array write after it, not moved  array writes come first while they are ready, and the stash comes
            on to the stash                         next. The interface states no order between classes of work, and
                                                    new reads keep their own slots, so the hit latency and the
                                                    streaming rate are unchanged. Each fill is held after its array
                                                    write until its request is decided again, and a miss is only
                                                    filled while two line buffers are free, so array writes run out
                                                    after a few slots and the stash gets its turn well inside the 64
                                                    cycles after which a read must see it. The buffers run checks that
                                                    bound with a stash taken among a stream of read misses.
96          the buffers seen free during a stash's  Line buffers are taken only at the edge that ends an issue cycle,
            lookup not noted, only those free at    by a decision or by stash admission. The only such edge inside the
            its issue or in the decision cycle      lookup is the one after its line compare, and a buffer that is free
                                                    there can only be named in the compare by the decision of the
                                                    lookup before, which gives it a fill or an eviction of the stash's
                                                    own line. That work drains without the stash, so the stash waits
                                                    for it instead of first retrying and then waiting. The random runs
                                                    reach this case, and it shifts only the order of fills and reads
                                                    of different IDs.
=========== ======================================= ===================================================================

Rev B mutants
~~~~~~~~~~~~~

Rev B's sign-off run ``revb-c``, with the bench and RTL patches of commit ce6e67d, draws its mutants from the patched
copy. It caught 26 of the 30 drawn over all modules and 15 of the 20 drawn in control logic. Seven of its nine
survivors are rev A's 12, 17, 30, 92, 96, 97 and 101, for the reasons above. Mutants 0 and 99 survive only in rev B.
Each was applied by hand to a copy of the patched RTL and run through rev B's twelve runs, where both passed, and
mutant 0 also through the random run for seeds 1 to 40 at 5, 10 and 35% locking stashes. Rev A's draws catch mutant 0
in the random runs. Mutant 99 is not in them, and a copy of rev A's RTL with it fails the lock run.

=========== ======================================= ===================================================================
mutant      change                                  reason, or the run that now catches it
=========== ======================================= ===================================================================
0           the fill request of a line buffer that  No run can catch it. A line is fetched without a way only for a
            fetches a line without a way dropped,   miss of a set whose four ways are locked. Under rev B's lock limit
            as the term compares the state with     a lock is only granted while fewer than three ways of the set are
            ``BUFFER_HELD`` instead                 locked, or on a hit of a locked way, so a set never holds four.
                                                    A held buffer has always sent its AR, since its flag is set when
                                                    AR is taken and cleared only by a new fill, so the changed term
                                                    never asks. In the copy all 132 runs passed, 196,123 lookups met a
                                                    set with three locked ways, none met four, and no fill without a
                                                    way was decided. Rev B's coverage in run ``fnb`` leaves the same
                                                    paths unreached.
99          the last place of the unlock queue      Caught by ``+test=lock +revision=1``. The place is taken only by a
            loaded by each unlock that enters       fourth unlock written while three wait. The lock run writes four
            another place, and not by the one that  behind a locking stash of the first line, but in rev B the last
            enters it                               was of the line whose own lock failed, so losing it changed
                                                    nothing. The run now writes that line's unlock second, so the last
                                                    is of a locked line in both revisions. Lost, it leaves that lock,
                                                    and the locking stashes that follow fail twice: ``OVERFLOW:
                                                    register 05 reads 00000002, expected 00000001``.
=========== ======================================= ===================================================================

With that bench (commit 7278c20), run ``mutb`` of rev B's mutant check drew the same mutants and caught 26 of 30 over
all modules and 16 of 20 in control logic. Its eight survivors are rev A's seven and mutant 0. The lock run of the same
bench passes on rev A's RTL and on the patched copy, and the sign-off lock, design, bench and coverage checks pass for
both (runs ``fn`` and ``fnb``: 12 of 12 runs each, figures 2 and 5, rev A lines 99.688% and branches 99.238%, rev B
lines 97.362% and branches 96.408%).

The 133 MHz grade's RTL is rev B's, and its runs use rev B's bench runs with ``clk`` at 7.5 ns. In the record run of
release 1.1 its mutant check drew the same mutants as rev B's and the same eight survive (26 of 30, 16 of 20 in
control logic), with lines 97.517% and branches 96.597% covered.

The low-power grade's RTL is rev B's too, the patches of eco/ on its own copy with no change for power, and its
design description gives rev B's twelve bench runs with ``+revision=1`` at 8.333 ns. The mutants are drawn from the
RTL, so the grade's draw, its survivors and their reasons above are rev B's, and so are its bench runs and their
figures. Its clock gates are inferred by synthesis and exist only in its netlists. The sign-off run of release 1.2
gives the grade's own figures.

The compact derivative's RTL is rev B's as well, on its own copy, with rev B's twelve bench runs at 8.333 ns. In the
record run of commit 27c4ebe its mutant check drew rev B's mutants and the same eight survive (0, 12, 17, 30, 92, 96,
97 and 101; 26 of 30, 16 of 20 in control logic), with lines 97.362% and branches 96.408% covered, and its workload run
gave 2 and 5.

The 64 KiB derivative's RTL is rev B's with its size patch, on its own copy, and its runs are rev B's twelve with
``+sets=512``. The sign-off mutant check on commit a897009 drew its mutants from
that copy, at the same places as rev B's, and the same eight survive (0, 12, 17, 30, 92, 96, 97 and 101; 26 of 30, 16
of 20 in control logic), each the same change in a line that the size patch leaves as it was, so the reasons above
hold for them. Lines 97.05% and branches 96.03% were covered, and the workload run gave 2 cycles per line and 5 cycles
at 512 sets.

Mutants of the errata mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev C's draw is made from its patched copy, and its figures come from its sign-off run (see :doc:`levels`). The mends
of E1 to E4 were patches of rev C and revision 3 before they moved into ``rtl/``. In run revc-01 the sign-off mutant
check drew its mutants from a copy of rev C's RTL of that time with E2's poison added, and caught 26 of 30 over all
modules and 16 of 20 in control logic. Its eight survivors are rev B's (0, 12, 17, 30, 92, 96, 97 and 101), each the
same change in a line that the patches leave as it was, so the reasons above hold for them. No mutant of that draw
fell in a line of the mends of E1, E2 and E3, so the following sixteen were made by hand, each in a copy of that RTL,
and run through the ring run (E1) or the ecc run (E2, E3) of that run's bench with ``+revision=2``. Every one failed
its run. The same lines are now in ``rtl/``, and so in every level.

=== ====================================================================== ===========================================
no. change                                                                 first failure
=== ====================================================================== ===========================================
1   ``l2c_tag_pipe``: the corrected tag event registered once, as in rev A E3, clean read then tag error: ``register
                                                                           02 reads 9de50b48, expected 9e050a6d``
2   ``l2c_read_select``: the poison count held at 0                        E2, one byte: ``register 01 reads 00000000,
                                                                           expected 00010000``
3   ``l2c_read_select``: beat 1's poison not stored                        E2, byte over beat 1: beat 1 ``resp 0``,
                                                                           expected 2
4   ``l2c_tag_pipe``: the write slot does not take the decision's line     E2, one byte: ``register 02 reads 90000000,
                                                                           expected 94459858``
5   ``l2c_read_select``: a write of the whole half counts as partial       the ecc run's first uncorrectable read:
                                                                           ``beat 0 answered 2, expected OKAY``
6   ``l2c_regs``: E1's flop never set                                      E1, ``INFO`` read: ``answered 00000001,
                                                                           expected INFO 0000244c``
7   ``l2c_regs``: E1's flop not cleared by the take                        ``no answer to ring write of register 04
                                                                           within 200 ring cycles``
8   ``l2c_line_buffers``: half 0 poisoned by half 1's flag                 E2, one byte: beat 0 ``resp 0``, expected 2
9   ``l2c_line_buffers``: one check bit of half 0 inverted, not two        E2, one byte: beat 0 ``resp 0``, expected 2
10  ``l2c_read_select``: beat 0's poison from way 0's terms                E2, check bit 0 injected (two lines before):
                                                                           ``register 01 reads 00000000``
11  ``l2c_read_select``: beat 1's count from way 0's terms                 E2, byte over beat 1 (two lines before):
                                                                           ``register 01 reads 00000000``
12  ``l2c_tag_pipe``: the first cycle's count takes the decision's line    ``ECC_ADDRESS after a corrected data error:
                                                                           register 02 reads 88000000``
13  ``l2c_read_select``: beat 0's poison not counted                       E2, one byte: ``register 01 reads 00000000,
                                                                           expected 00010000``
14  ``l2c_read_select``: beat 1's poison not counted                       E2, byte over beat 1: ``register 01 reads
                                                                           00000000``
15  ``l2c_read_select``: beat 1's poison stored in the slot, over beat 0   E2, byte over beat 1: beat 0 ``resp 2``,
                                                                           expected 0
16  ``l2c_read_select``: beat 1's poison from way 0's terms                E2, byte over beat 1 (two lines before):
                                                                           beat 1 ``resp 0``, expected 2
=== ====================================================================== ===========================================

Mutants 10, 11 and 16 passed the ecc run while every E2 line was in way 0, and the clean lines read into the set
before each E2 line were added for them.

Revision 3 mutants
~~~~~~~~~~~~~~~~~~

The sign-off runs of the 133 MHz grade and the compact derivative on revision 3's RTL (run rev3-02) each caught 26 of
the 30 mutants drawn over all modules and 16 of the 20 in control logic. The eight survivors are rev B's (0, 12, 17,
30, 92, 96, 97 and 101), the same change in the same lines, which revision 3's patches leave as they were, so the
reasons above hold for them. Revision 3's RTL came out byte for byte the same when the mends moved into ``rtl/``.

In run rev3-01 three more copies of revision 3's RTL, not kept, each failed the case written for it. The poison
counted one cycle later failed E2 case 8 (R3-3) at 10 cycles (``ECC_COUNT 00010000, expected 00020000``), the injection
replacing the poison's check bits instead of going on top failed E2 case 9 (R3-4) with beat 0 ``resp 2``, expected 0,
and the field load gated by the ``ring_rst_n`` pin instead of the node's synchronized reset failed the E4 case at the
first edge after a 3 ns pulse (R3-2). Without E4's mend the RTL fails the E4 case in ``make bench-errata-bad``.

Figures
-------

``+test=workload`` prints two figures. ``hit_cycles_per_line`` counts cycles from the first R handshake of the stream to
its last, plus one, divided by the 640 lines. ``hit_latency_cycles`` is the largest number of cycles from a hit's AR
handshake to its first R handshake in the stream. Every read of the stream has an ID that no older read in flight holds,
so each is under the latency guarantee. The specification's limits are 2.0 and 6. With four line buffers, rev A's
workload run in the sign-off bench check gives 2 and 5, and rev B's in ``make bench-revb`` gives 2.000 and 5, as
printed. The 133 MHz grade's in ``make g133-bench``, at 7.5 ns, gives 2.000 and 5. The 64 KiB derivative's in ``make
bench-64k``, at 512 sets, gives 2.000 and 5, with the preload's 384 lines in 384 sets. On the low-power grade's first
layout the workload, run on its final netlist with the inferred gates in the sign-off power run, gave 2.000 and 5 (run
lp-02).
