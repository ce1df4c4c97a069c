Vltava-L2C interface
====================

Vltava-L2C is a 32 KiB, four-way, write-back and write-allocate cache with 32-byte lines and 256 sets. The core cluster
reaches it over an AXI4 slave port, the network DMA pushes whole lines into it over a stash port, and misses, evictions
and write-through stashes leave over an AXI4 master port. Control and status registers sit on a register ring clocked by
``ring_clk``. This document states what is seen at the ports and in the registers, fully enough to verify the block from.

The top level is ``vltava_l2c`` with one parameter, ``LINE_BUFFERS`` (default 4, accepted range 4 to 7). With the default, at most three fills are outstanding.

The block comes in three grades and two derivatives with the same ports. The 120 MHz block is delivered as rev A,
``vltava_l2c``, its metal-only respin rev B, ``vltava_l2c_revb``, and its second metal-only respin rev C,
``vltava_l2c_revc``. The 133 MHz grade, ``vltava_l2c_133``, the low-power grade, ``vltava_l2c_lp``, the compact
derivative, ``vltava_l2c_compact``, and the 64 KiB derivative, ``vltava_l2c_64k``, carry revision 3. Rev B adds the
lock limit and the "stash fell back" bit to rev A, and rev C and revision 3 have rev B's function. They differ from rev
B only in the revision that ``INFO`` reads, so what this document states for rev B holds for them as well.

The 133 MHz grade runs ``clk`` at 133 MHz, and the other three revision 3 levels at 120 MHz. The low-power grade's clock
gates are inferred in synthesis and change nothing seen at the ports. The compact derivative is built in a lower outline
for another chip. Its pins keep rev A's order and layers on every edge, and the north and south pins rev A's x
positions. Rev A, rev B, rev C, the grades and the compact derivative are the 32 KiB levels.

The 64 KiB derivative holds 64 KiB in four ways of 512 sets with 32-byte lines. It differs from the other revision 3
levels only where the number of sets enters: the address split, the length of the tag sweep after a core reset, the size
field of ``INFO``, the length of the overflow bitmap and the bit range of tag error injection. Its pins keep rev A's
order and layers on every edge, and the north and south pins rev A's x positions. Every latency and rate below is given
in ``clk`` cycles and holds for every level, apart from the tag sweep, whose length follows the number of sets.

Addresses
---------

A byte address is split as follows.

========== ============= ================= ==========================================
field      32 KiB levels 64 KiB derivative use
========== ============= ================= ==========================================
offset     [4:0]         [4:0]             byte within the 32-byte line
beat       [4]           [4]               16-byte beat within the line
set        [12:5]        [13:5]            one of 256 sets, or of 512
tag        [31:13]       [31:14]           19-bit tag, or 18-bit
========== ============= ================= ==========================================

Lines whose addresses differ only in bit 13 share a set in the 32 KiB levels and fall in different sets in the 64 KiB
derivative.

A line address is bits [31:5] of a byte address. Two accesses are to the same line when their line addresses are equal,
and to the same word when they also have the same beat and the same 64-bit half (bit 3).

Clocks and resets
-----------------

=============== ====== ============================================================================
port            dir    function
=============== ====== ============================================================================
``clk``         in     core clock, 120 MHz (8.333 ns); 133 MHz (7.5 ns) in ``vltava_l2c_133``
``rst_n``       in     core reset, active low, asserted asynchronously, released through two flops
``ring_clk``    in     ring clock, 20 MHz (50 ns), asynchronous to ``clk``
``ring_rst_n``  in     ring reset, active low, asserted asynchronously, released through two flops
``test_mode``   in     1 in scan test: both reset synchronizers pass their reset pin straight through
``scan_en``     in     scan shift enable, also the test enable of every clock gate
``scan_in``     in     [7:0], chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``)
``scan_out``    out    [7:0], chain outputs, low in the RTL and driven by the chains after stitching
=============== ====== ============================================================================

In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Core reset
~~~~~~~~~~

While ``rst_n`` is low, and for the tag sweep that follows its release, the block is in core reset. The sweep marks every
way of every set invalid and unlocked, one set per cycle. It starts when the reset leaves its synchronizer, two ``clk``
edges after ``rst_n`` rises, or at once with ``test_mode`` at 1. A ready output is first seen high exactly sets + 3
cycles after the first edge that sees ``rst_n`` high, or sets + 1 cycles in test mode.

================== ====== =========== =======================
level              sets   first ready first ready, test mode
================== ====== =========== =======================
32 KiB levels      256    259         257
64 KiB derivative  512    515         513
================== ====== =========== =======================

During core reset, for the whole sweep at either size:

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and ``stash_ready`` are low, so no transfer is accepted,
* ``s_axi_bvalid``, ``s_axi_rvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are low,
* ``m_axi_bready`` and ``m_axi_rready`` are low,
* every register of the register map returns to its reset value.

A core reset discards the cache contents, including dirty data, locks and every transfer in flight. Transfers that were
in flight on ``s_axi_`` or ``m_axi_`` when ``rst_n`` fell are not completed afterwards, so the neighbours must be reset
with the block. The first access after the sweep ends is served normally: a ready output that rises in the first cycle
after core reset accepts a transfer in that cycle.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and every frame that arrives is dropped. A ring reset alone returns
the ring node to idle. A register access that the node had passed to the core side before the reset may or may not be
performed, and its answer is dropped, so the ring master must repeat an access whose answer it did not receive. A ring
reset never stops the core side, and it never makes the core side perform an access that was not requested or perform one
access twice. The answer of an access that the node gave up in a ring reset is never given to a later access: the
first access after a ring reset is performed, and answered as its own, also when an ``UNLOCK`` write was held across
the reset by a full unlock queue. It is then performed once that write has entered the queue. The reset synchronizer
holds the node in reset for two more ``ring_clk`` edges after ``ring_rst_n`` rises, so frames sampled at those two edges
are dropped. A frame sampled at the third edge is handled normally. A dropped frame is never performed.

Ring access during core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request frame addressed to the block while the core is in reset is answered with status ``CORE_RESET`` and is not
performed. It never waits for the core reset to end. A core reset that starts while a register access is between the two
domains gives either the normal answer or ``CORE_RESET``; the access itself may or may not have been performed.

AXI4 slave port
---------------

=================== ====== ======================================================
port                dir    notes
=================== ====== ======================================================
``s_axi_awid``      in     [3:0]
``s_axi_awaddr``    in     [31:0]
``s_axi_awlen``     in     [7:0], 0 or 1 supported
``s_axi_awsize``    in     [2:0], 0 to 4 supported (1 to 16 bytes)
``s_axi_awburst``   in     [1:0], INCR (1) or WRAP (2) supported
``s_axi_awvalid``   in
``s_axi_awready``   out
``s_axi_wdata``     in     [127:0]
``s_axi_wstrb``     in     [15:0]
``s_axi_wlast``     in
``s_axi_wvalid``    in
``s_axi_wready``    out
``s_axi_bid``       out    [3:0]
``s_axi_bresp``     out    [1:0], OKAY (0) or SLVERR (2)
``s_axi_bvalid``    out
``s_axi_bready``    in
``s_axi_arid``      in     [3:0]
``s_axi_araddr``    in     [31:0]
``s_axi_arlen``     in     [7:0], 0 or 1 supported
``s_axi_arsize``    in     [2:0], 0 to 4 supported
``s_axi_arburst``   in     [1:0], INCR or WRAP supported
``s_axi_arvalid``   in
``s_axi_arready``   out
``s_axi_rid``       out    [3:0]
``s_axi_rdata``     out    [127:0]
``s_axi_rresp``     out    [1:0], OKAY or SLVERR
``s_axi_rlast``     out
``s_axi_rvalid``    out
``s_axi_rready``    in
=================== ====== ======================================================

The port follows the AXI4 protocol for these signals. Every output is driven from a register.

Supported bursts
~~~~~~~~~~~~~~~~

A burst is supported when all of the following hold. Every beat lies in one line. A burst of one beat (``len`` 0) may
have any supported size and any address, and it uses the byte lanes that AXI4 gives for its address and size. A burst of
two beats (``len`` 1) has size 4 (16 bytes). As INCR it starts at beat 0 of a line (address bits [4:0] zero). As WRAP it
starts at a 16-byte aligned address and wraps within the line, so a WRAP burst that starts at beat 1 carries beat 1 and
then beat 0. Write strobes may be any pattern within the lanes of each beat.

Any other burst (``len`` above 1, size above 4, burst type FIXED or reserved, an INCR burst that crosses a line, a WRAP
burst with an unaligned address or a length other than two) is answered with SLVERR and does not touch the cache or the
master port. A read answered so returns ``len`` + 1 beats with SLVERR and zero data. A write answered so takes all its W
beats before its B response.

Reads
~~~~~

A read returns the latest data written to each byte before the read was accepted, as defined under ordering below.

Responses keep AXI4 order within an ID. Reads of different IDs may complete in any order. A read hit returns its first
beat at most 6 cycles after the cycle in which AR was accepted (the AR handshake at edge 0, the first R handshake no later
than edge 6), when no older read of the same ID is outstanding and ``s_axi_rready`` stays high. The block holds
``s_axi_arready`` low rather than delay a hit that it has accepted. The block streams hits of two-beat reads at one line
every two cycles, one beat a cycle, for as long as the master keeps AR valid and R ready.

A read that misses, or that meets a line that is being filled, evicted or written through, completes later, with no
bound in cycles, since it waits for memory and for a line buffer and a way of its set. A read of a
set whose four ways are all locked and that misses is served from memory through a line buffer without allocating a way.

An uncorrectable data error in a beat of a hit gives SLVERR on that beat, with the data as read. A correctable error is
corrected in the returned data and counted in ``ECC_COUNT``. An uncorrectable tag error is treated as a miss of that way
and counted; the way is then refilled as a normal victim.

Writes
~~~~~~

AW and W are taken independently. A write is performed once its AW and all its W beats have been taken, in the order in
which AW was accepted, and B follows in that order. B is sent after the write is performed in the cache, or merged into
the line buffer that fills its line, so that every read accepted after the B handshake sees the written bytes. The block
is write-allocate. A write that misses a set whose four ways are all locked is merged into a line buffer with the line
from memory and written back to memory without allocating a way.

A write narrower than a 64-bit word is a read-modify-write of that word, and a later write to the same word waits until
the earlier one has been written, so two writes to one word with complementary strobes leave both sets of bytes.

A write hit merges its bytes into each 64-bit half as read. When it writes a half whose read has an uncorrectable error
and its strobes leave a byte of that half uncovered, the half is stored poisoned: the merged data, with check bits 0 and
1 of its code word inverted. Any two inverted check bits decode as uncorrectable, so every later read of the half
answers SLVERR with the merged data, until a write that covers the whole half, a stash or a fill replaces it. A write
that covers all eight bytes of such a half stores it clean. Each half follows the strobes of its own beat, so one
two-beat write can poison one half and store another clean. B is OKAY in every case, and the poisoning is counted and
logged (Error counts and error address).

Ordering
~~~~~~~~

The rules below give the outcome wherever requests can meet on one address or resource.

==================================================== ================================================================
case                                                 outcome
==================================================== ================================================================
two reads, same ID                                   R in acceptance order, also when the older one misses
two reads, different IDs                             order free
read behind a miss of another ID                     served as a hit, not delayed by the miss
two writes, any IDs, same or different address       performed and answered in AW acceptance order
read and write of one byte, both in flight           the read returns the old or the new byte (order free); a read
                                                     accepted after the write's B returns the new byte
two reads of one absent line, different IDs          one fill, one way; both return the fetched data
partial writes to one 64-bit word                    performed in order, no byte lost
write, then a miss that evicts the written line      the eviction carries the written bytes
stash and core write of one line, both in flight     order free; the line ends as either order leaves it
stash and core read of one line, both in flight      the read returns the line before or after the stash, per beat
stash, then read of the line                         a read accepted 2 max(F + 240, W + 40) + 100 cycles after the
                                                     stash's last beat, with no other stash pending, returns the
                                                     stashed data, and a failed lock of the stash is in ``OVERFLOW``
                                                     by then; F is the memory's longest time from a fill's ARVALID to
                                                     its last R handshake, W its longest from a write's last W beat
                                                     to its B handshake, and the bound holds while the cores keep
                                                     RREADY and BREADY high and send only supported reads, and the
                                                     memory keeps AWREADY and WREADY high
write-through stash, then read of the line           the read waits for the write-through to complete and returns the
                                                     stashed data from memory
locking stash and unlock of one line                 the lock state follows acceptance order (below)
stash and unlock of different lines in one set       order free between the unlock's acceptance and its tag update,
                                                     and the stash's outcome follows either order (below)
fills and evictions in one set                       a way with a fill, stash or eviction in flight is never chosen as
                                                     a victim; a request waits when no other way can be chosen
ring access during core reset                        answered ``CORE_RESET`` at once
==================================================== ================================================================

Stash port
----------

=================== ====== =============================================================
port                dir    notes
=================== ====== =============================================================
``stash_valid``     in
``stash_ready``     out
``stash_data``      in     [127:0]
``stash_addr``      in     [31:5], line address, taken with the first beat
``stash_lock``      in     lock hint, taken with the first beat
=================== ====== =============================================================

A stash is one line in two valid/ready transfers, beat 0 first. The address and lock hint are read with the first beat and
ignored with the second. A stash is accepted when its first beat is taken. The stash port has no response. A stash
overwrites the whole line.

Stash and lock outcome
~~~~~~~~~~~~~~~~~~~~~~

The tag check of a stash looks for a hit first.

* A stash that hits writes its way, marks it dirty, and sets the lock bit if the hint is set. It never fails.
* A stash that misses takes a victim: an invalid way if there is one, otherwise the unlocked way found first after a
  round-robin pointer that is shared by all sets. It writes the line into that way, marked dirty, and locked if the hint
  is set. A dirty victim is evicted to memory first. After a core reset the pointer names way 0, so the first
  round-robin victim is way 1.
* A stash that misses a set whose four ways are all locked writes its line through to memory (an INCR burst of two
  beats) and leaves the cache unchanged. If its lock hint is set, the lock has failed: the line address is entered in the
  overflow log, and the set's bit is set in the overflow bitmap. A stash without the hint is written through without a log
  entry.
* A stash whose only unlocked ways have a fill, stash or eviction in flight waits and is retried. No failure is logged.

Every level but rev A keeps one unlocked way in every set. A stash with the lock hint fails once three ways of its set
are locked, unless it hits a way that is already locked. Its target is then the one unlocked way (a hit on it, or the
victim), and the line is written there with the lock bit clear. The failure is logged as above, in the overflow log
and the overflow bitmap. Since a set never has four locked ways in these levels, no stash writes through in fault-free
operation. A stash that does write through sets the "stash fell back" bit of ``OVERFLOW``.

Locks are cleared only by the unlock command (``UNLOCK``) or by a core reset. A locked line is never chosen as a victim.

An unlock of line L is ordered against stashes to L by acceptance. The unlock waits for every stash to L accepted before
it, up to the end of that stash's tag write. A stash to L accepted after the unlock is held until the unlock has cleared
the lock bit. A stash accepted in the same cycle as the unlock's register write counts as the earlier one. An unlock of a
line that is not present or not locked has no effect.

An unlock waits for no stash to another line. For a stash and an unlock of different lines in one set, the order is free
between the unlock's acceptance and its tag update. The stash's tag check may come before or after that update, whether
the stash was accepted before or after the unlock, and each order gives a correct outcome. The two outcomes differ only
for a stash that misses a set whose four ways are locked, the unlocked line among them. Checked before the update, the
stash writes through, and with the lock hint its lock fails and is logged. Checked after it, the stash takes the freed
way, and with the lock hint it keeps its lock and nothing is logged. A stash can wait in the block, behind an older stash
or for a line buffer, long after its acceptance, so a stash accepted before the ``UNLOCK`` write can also be checked
after the update.

AXI4 master port
----------------

The master port carries the same signals as the slave port with the prefix ``m_axi_``, in the opposite directions.

=================== =====================================================================================
transfer            form
=================== =====================================================================================
fill                AR, WRAP burst of two 16-byte beats, critical beat first, ``arid`` = line buffer number
eviction            AW and W, INCR burst of two 16-byte beats from beat 0, all strobes set
write-through stash AW and W, as an eviction
=================== =====================================================================================

An eviction carries each beat corrected where it holds a single error, and as read where its error is uncorrectable.

At most ``LINE_BUFFERS`` - 1 fills are outstanding at any time. A fill or stash is admitted only while one more line buffer
stays free for an eviction. Misses with clean victims to different sets, each of them the oldest read of its ID, reach
exactly ``LINE_BUFFERS`` - 1 outstanding fills while the memory holds back its responses.
``m_axi_rid`` and ``m_axi_bid`` route responses to their line buffer, and responses may return in any order across IDs. An
eviction or write-through of a line completes at its B response, and every later fill of that line is issued after it.
An error response on the master port is recorded in ``MEM_ERROR``; the data of a failed fill is installed as delivered,
and the reads that it serves answer OKAY.

Register ring
-------------

=================== ====== =============================================
port                dir    notes
=================== ====== =============================================
``ring_in_valid``   in     a frame is present
``ring_in_data``    in     [47:0], the frame
``ring_out_valid``  out
``ring_out_data``   out    [47:0]
=================== ====== =============================================

The ring is a daisy chain of nodes on ``ring_clk``. Each frame is one word on one ``ring_clk`` edge.

========== ======== ===========================================================
bits       field    meaning
========== ======== ===========================================================
[47]       response 0 for a request, 1 for a response
[46]       write    1 for a write
[45:44]    status   in a response: 0 OK, 1 CORE_RESET, 2 NO_REGISTER, 3 reserved
[43:40]    node     node number; this block is node 1
[39:32]    register word address
[31:0]     data     write data, or read data in a response
========== ======== ===========================================================

A frame that is not a request to node 1 passes to ``ring_out`` one ``ring_clk`` cycle later, unchanged. A request to
node 1 is taken off the ring and answered by one response frame with the same node, register and write fields, sent in
the first cycle in which no passing frame occupies ``ring_out``. The response to a read carries the read data, and to a
write the data written. The ring master sends at most one request to node 1 at a time. A request to node 1 that arrives
while one is pending is answered with status 3 and not performed.

The answer normally follows within 10 ``ring_clk`` cycles. The unlock queue holds four unlocks, so the answer to a fifth
``UNLOCK`` write is delayed until one has left the queue.

Registers
~~~~~~~~~

Reset values are 0 unless the table gives another. Bits that the table does not name read 0, and so do
``OVERFLOW_LOG`` entries at or above the log count.

========= ================ ====== =====================================================================================
address   name             access contents
========= ================ ====== =====================================================================================
0x00      ``INFO``         R      [7:0] 0x4C, [11:8] ``LINE_BUFFERS``, [15:12] revision (0 for rev A, 1 for rev B, 2 for rev C, 3 for both grades and both derivatives),
                                  [19:16] size, log2(sets) - 8 (0 in the 32 KiB levels, 1 in the 64 KiB derivative)
0x01      ``ECC_COUNT``    R/W    [15:0] corrected errors, [31:16] uncorrectable errors, data and tag, both saturating; a write clears
0x02      ``ECC_ADDRESS``  R      [26:0] line address of the latest error, [28:27] kind (1 data corrected, 2 data
                                  uncorrectable, 3 tag, either), [31] valid; cleared by a write to ``ECC_COUNT``
0x03      ``ECC_INJECT``   R/W    [0] arm data, [1] arm tag, [8:2] first bit, [15:9] second bit, [16] flip both
0x04      ``UNLOCK``       R/W    write: [26:0] line address to unlock; read: [0] an unlock is waiting or in progress
0x05      ``OVERFLOW``     R/W    [3:0] log entries, [4] log overrun, [8] stash fell back (every level but rev A; 0 in rev A);
                                  write 1 to [0] clears the log (its count, entries and overrun bit), to [1] the bitmap, to [8] the stash bit
0x06      ``MEM_ERROR``    R/W    [0] fill error seen, [1] write error seen; write 1 to clear
0x10-0x17 ``OVERFLOW_LOG`` R      entry n at 0x10 + n: [26:0] line address of the n-th failed lock since the log was cleared
0x20-0x2F ``OVERFLOW_MAP`` R      word n at 0x20 + n: bit b is set n * 32 + b, 1 when a lock failed in that set;
                                  eight words (0x20 to 0x27) in the 32 KiB levels, sixteen in the 64 KiB derivative
========= ================ ====== =====================================================================================

Any other address answers ``NO_REGISTER``, and so do 0x28 to 0x2F in the 32 KiB levels. A write to a read-only register
is answered OK and has no effect.

The overflow log holds the first eight failed locks since it was last cleared, in order. A failure after the eighth sets
the overrun bit and is not logged, but still sets its bitmap bit.

Error counts and error address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data errors are counted in the beats that a read returns and in those that an eviction carries, once a beat for each
class of error found in it. A lookup counts one corrected and one uncorrectable tag error at most, however many of
the ways that it reads hold one. A write hit is counted only when it poisons a half, as one uncorrectable data error,
however many halves of either beat it poisons. ``ECC_ADDRESS`` holds the kind and line of the latest error.

==================================== ===================== =======================================================
event                                kind                  line
==================================== ===================== =======================================================
error in a beat that a read returns  1 or 2                the read's line
error in a beat that an eviction     1 or 2                the line of the request whose miss made the eviction
carries
tag error                            3                     the line of the lookup that read it
write hit that poisons a half        2                     the write's line
==================================== ===================== =======================================================

Lookups follow one another in slots of two cycles, and each event is counted in one cycle, which the following table
gives relative to the first beat of the same lookup (cycle 0).

================================= =======================================================================
event                             cycle in which it is counted
================================= =======================================================================
data error in the first beat      0
data error in the second beat     1, which is cycle -1 of the lookup one slot later
poisoning write hit               1, the cycle in which a read counts its second beat; no beat and no
                                  tag error is counted in it
tag error                         0, one cycle after the data errors of the second beat of the lookup one
                                  slot earlier
================================= =======================================================================

A cycle counts at most one beat, so two uncorrectable data errors never share a cycle. A poisoning write is counted
alone in its cycle, so the write and an uncorrectable first beat of the lookup after it count two uncorrectable errors,
and ``ECC_ADDRESS`` ends with that lookup's line. Every error counted in one cycle belongs to one lookup and has its
line, and of such errors an uncorrectable data error is logged first, then a tag error, then a corrected data error. So
a two-beat read of line A followed in the next slot by a lookup of line B with a tag error, and clean beats of B, leaves
kind 3 with B's line in ``ECC_ADDRESS``, whether A's second beat was clean, corrected or uncorrectable. A tag error and
a corrected error in the first beat of its own read leave kind 3.

A write to ``ECC_COUNT`` clears both counters and ``ECC_ADDRESS``, and an error counted in the cycle of that write is
counted after the clear and kept in ``ECC_ADDRESS``. This holds at the cycle in which each error is counted, as the
table above gives it.

Error injection
~~~~~~~~~~~~~~~

``ECC_INJECT`` corrupts the next write of the armed kind and then clears its arm bit. For data, the next write into the
data array (a core write, a fill or a stash) stores its lowest-addressed 64-bit word with bit ``first`` of the code word
(0 to 71, bits 64 to 71 being the check bits) inverted, and also bit ``second`` when ``flip both`` is set. A bit named as both ``first`` and ``second`` is inverted once,
and a data bit number above 71 inverts nothing. For tags, the next tag write
stores its code word with those bits inverted. The tag code word has 28 bits in the 32 KiB levels (0 to 27, bits 22 to 27
being the check bits) and 27 bits in the 64 KiB derivative (0 to 26, bits 21 to 26 being the check bits). A tag bit
number above the code word inverts nothing. A single inverted bit is then corrected on every read, and two give an
uncorrectable error.

An injection armed for a write that poisons a half is applied on top of the poison when it falls on that half (the
write's lowest-addressed stored word), and an injection that falls on another half leaves the poison as it is. The
stored check bits of a poisoned half are its merged data's check bits with the poison (check bits 0 and 1) and the armed
check bits inverted, its data bits the merged data with the armed data bits inverted, and a read decodes that word like
any other. The write counts its poisoning in every case. Reads of the half give the following.

===================================== ========================================= ====================================
bits armed on the poisoned half       inverted in the stored word               reads of the half
===================================== ========================================= ====================================
none                                  check bits 0 and 1                        SLVERR, counted as uncorrectable
check bit 0 or 1 alone (64 or 65)     the other of the two                      OKAY, counted as corrected
check bits 0 and 1 (64 and 65)        none, the poison cancels                  OKAY, not counted
check bit 0 or 1 and a third bit      the other of the two, and that bit        SLVERR, counted as uncorrectable
any other one or two bits             three or four bits                        as the syndrome decodes
===================================== ========================================= ====================================

In every row the data returned is the merged data with the armed data bits inverted, and with a bit corrected where the
syndrome names one. With both check bits injected the half is stored clean, so reads return its bad bytes with OKAY and
nothing is counted after the write. Check bit 0 with data bit 40 leaves check bit 1 and data bit 40 inverted, whose
syndrome has weight 4. Three or four inverted bits are not always detected by this code: check bit 2 alone gives the
syndrome of data bit 0, which is then inverted and returned with OKAY as a corrected error, and data bits 2 and 3
together give a zero syndrome, so the half reads OKAY with both bits inverted and nothing is counted.

Errata
------

From release 1.9 on, no level carries an erratum. The hand-offs of earlier releases carried the four below. Their
levels read the same revision in ``INFO`` as those of release 1.9, apart from the grades and derivatives up to release
1.5, which read revision 1, so ``INFO`` does not tell an earlier hand-off of rev A, rev B or rev C from a later one.
Software that may meet an earlier hand-off keeps the workaround of each erratum that its level carried. Every
workaround is harmless on a level without the erratum.

==== ============================================ ======================== ============================================
id   seen at the ports                            carried by               workaround
==== ============================================ ======================== ============================================
E1   An ``UNLOCK`` write that a full unlock queue rev A and rev B up to    Before a ring reset, let every ``UNLOCK``
     holds across a ring reset gives its answer   release 1.8, the grades  write be answered (``UNLOCK`` then reads 0
     to the first access after the reset, which   and derivatives up to    once the queue has drained). After a ring
     is not performed. An ``INFO`` read there is  release 1.5              reset, read ``INFO`` first and repeat the
     answered OK with 0x00000001, and an                                   read until it returns ``INFO``'s value. A
     ``UNLOCK`` write of another locked line is                            read that took a held answer returns
     answered OK and leaves that line locked.                              0x00000001, which ``INFO`` never reads.
E2   A write that merges into a 64-bit half with  rev A, rev B and rev C   Write whole 64-bit halves (all eight strobes
     an uncorrectable error stores the merged     up to release 1.8, the   of each half that the write touches) to
     data with fresh check bits. Later reads      grades and derivatives   lines that may hold an uncorrectable error,
     return the bad bits of the half with OKAY,   up to release 1.5        or scrub. Once the uncorrectable count
     and nothing is counted. For example, with                             rises, rewrite the line named in
     data bits 3 and 40 of a half inverted, a                              ``ECC_ADDRESS`` with whole halves or a stash
     one-byte write of byte 1 leaves both bits                             before any partial write reaches it.
     inverted and reads OKAY.
E3   A tag error is counted in the cycle of the   rev A and rev B up to    Take a tag error's logged line as that of
     second beat of the lookup one slot earlier.  release 1.8, the grades  the lookup or of the read accepted two
     When that beat is counted, the tag error is  and derivatives up to    cycles before it. To locate it, read each
     logged with the beat's line, which may be in release 1.5              candidate line again alone, with no other
     another set, and with kind 2 when the beat                            read outstanding, and see which one logs it.
     is uncorrectable.
E4   A request frame for node 1 that arrives in a rev C up to release 1.8. Send no request to node 1 from the fall of
     ring reset or at the first or second         Rev A and rev B hold no  ``ring_rst_n`` until the third ``ring_clk``
     ``ring_clk`` edge after ``ring_rst_n`` rises access behind an         edge after it rises.
     is dropped by the node and yet performed,    ``UNLOCK`` write, so
     with no answer, when it comes within about   they show E1 in this
     one ``clk`` cycle after the unlock queue     sequence.
     takes a held ``UNLOCK`` write behind which a
     later access waited. An ``UNLOCK`` write
     sent there unlocks its line.
==== ============================================ ======================== ============================================
