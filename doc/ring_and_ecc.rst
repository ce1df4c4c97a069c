Register ring node, register block and SEC-DED codes
====================================================

The register ring reaches the block through ``l2c_ring_node``, which runs on ``ring_clk``, and ``l2c_regs``, which
runs on ``clk`` and holds the register map. The two talk over a four-phase request and acknowledge handshake. The data
and tag arrays are protected by Hsiao SEC-DED codes, built from ``l2c_ecc72_enc`` and ``l2c_ecc72_dec`` for data and
``l2c_ecc_tag_enc`` and ``l2c_ecc_tag_dec`` for tags. The behaviour seen at the ports is specified in the interface
document (sections Register ring and Registers). This section describes how it is implemented.

SEC-DED codes
-------------

Both codes are Hsiao codes. Every column of the parity-check matrix has odd weight, and the check bits have the unit
columns, so a single error gives an odd syndrome equal to its column and a double error gives a nonzero even syndrome.

============ ====== ======= ============================================================== ==========================
code         data   check   data columns, in data bit order                                row weights
============ ====== ======= ============================================================== ==========================
(72,64) data 64     8       the 56 codes of weight 3 in increasing order, then the eight   26 in every row
                            rotations of ``8'h1f`` (``8'h1f``, ``8'h3e`` and on to
                            ``8'h8f``)
(28,22) tag  22     6       the 20 codes of weight 3 in increasing order, then ``6'h1f``   11, 12, 12, 12, 12 and 11
                            and ``6'h3e``
(27,21) tag  21     6       the 20 codes of weight 3 in increasing order, then ``6'h1f``   11, 11, 11, 11, 11 and 10
============ ====== ======= ============================================================== ==========================

The (28,22) tag code protects the 19-bit tags of the 32 KiB levels. The 64 KiB derivative's 18-bit tags leave 21 data
bits, which still need six check bits, and its code is the same one without its last column.

Check bit ``i`` is the exclusive OR of the data bits whose column has bit ``i`` set. For the data code the first column
is ``8'h07`` (data bit 0) and the 56th is ``8'he0`` (data bit 55). The column rule is written once in each module as a
constant function.

A code word holds the data in bits 0 to 63 and the check bits above them, which is the bit order that ``ECC_INJECT``
uses. A tag code word holds the tag word in its low bits and the check bits above it, and the tag macro word is the
code word with its unused high bits zero.

================== ==================================== ========== =========== ==========================
level              tag word                             data bits  check bits  tag macro word
================== ==================================== ========== =========== ==========================
32 KiB levels      ``{tag[18:0], valid, dirty, lock}``  0 to 21    22 to 27    ``{4'b0, check, data}``
64 KiB derivative  ``{tag[17:0], valid, dirty, lock}``  0 to 20    21 to 26    ``{5'b0, check, data}``
================== ==================================== ========== =========== ==========================

The decoders do not recompute the check bits. The pipeline registers the data together with its syndrome, which is the
encoder's check bits of the data read XOR the stored check bits, and the decoder corrects from those.

================ ==============================================================================================
decoder output   meaning
================ ==============================================================================================
``corrected``    the data with the bit whose column equals the syndrome inverted
``single_error`` the syndrome equals a data column or has weight one (an error in a check bit, with the data
                 correct)
``double_error`` the syndrome is nonzero and matches no column, which covers every double error and the odd
                 syndromes of weight 3 or more that no column uses
================ ==============================================================================================

Ring node
---------

The output register ``ring_out`` is loaded at every ``ring_clk`` edge. A frame that is not a request to node 1 is
copied to it, so it leaves one cycle later. A request to node 1 is taken off the ring, and its own cycle leaves the
output free, which the node uses as follows.

===================================================== ==========================================================
input frame in the cycle                              ``ring_out`` in the next cycle
===================================================== ==========================================================
passing frame                                         that frame
request to node 1, no access pending                  empty (the request is taken)
request to node 1 while one is pending                the same frame as a response with status 3
none, with an answer waiting                          the answer
none, no answer waiting                               empty
===================================================== ==========================================================

An access is pending from the cycle its request arrives until its answer has been sent. A busy answer takes priority
over a waiting answer, which then goes out one cycle later. This only happens when the ring master breaks the
one-request rule.

An access goes through four states. In ``IDLE`` the node stores the request's write bit, register and data in
``request_write``, ``request_address`` and ``request_data``, but only while its synchronized reset is released. A ring
reset holds the state in ``IDLE``, and the reset term of the load keeps a frame that arrives in the reset, or at the two
edges after it that the synchronizer adds, out of the fields (Held unlock writes, below). In ``LAUNCH`` it waits until
the synchronized acknowledge is low. If the synchronized ``core_ready`` is then low, the node answers ``CORE_RESET`` at
once without raising ``request``. Otherwise it raises ``request`` and moves to ``WAIT``. In ``WAIT`` a synchronized
acknowledge takes the answer status and data, and a synchronized ``core_ready`` that has fallen ends the access with
``CORE_RESET``. Either way ``request`` falls and the node moves to ``ANSWER``, where the answer leaves in the first
cycle without an input frame.

The answer of a read carries ``answer_data``, and the answer of a write carries the data written. ``CORE_RESET`` and
busy answers carry the data field of their request. Without passing frames, the answer is in the output register 5
``ring_clk`` cycles after the request was sampled, and a ``CORE_RESET`` answer 2 cycles after it.

Register block
--------------

``l2c_regs`` synchronizes ``request`` with two flops and performs the access in the first cycle in which the
synchronized request is high, ``acknowledge`` is low, no unlock is waiting and ``core_ready`` is high. In that cycle it
reads the request fields and loads ``answer_status`` and ``answer_data``. ``acknowledge`` rises in the next cycle, and
falls once the synchronized request has fallen. A write to ``UNLOCK`` raises ``unlock_valid`` with the line address
instead, and ``acknowledge`` rises only in the cycle after the unlock queue has taken it, so the answer is delayed
while the queue is full. While ``core_ready`` is low nothing is performed, and the ring node answers.

The register map is as the interface document gives it. The following cases are decided in the implementation.

=================================================== ===========================================================
case                                                outcome
=================================================== ===========================================================
write to ``INFO``, ``ECC_ADDRESS``, the log or map  no effect, status OK
read of an address outside the map                  status ``NO_REGISTER``, data 0
ECC error in the cycle of a write to ``ECC_COUNT``  counted after the clear, and kept in ``ECC_ADDRESS``; a tag
                                                    error is judged in the cycle in which it reaches the
                                                    register block
two ECC errors in one cycle                         both are counted, and ``ECC_ADDRESS`` takes kind 2 before
                                                    3, and 3 before 1; both are of one lookup
write to ``ECC_INJECT`` in the cycle of an          the write takes effect, so an arm bit written as 1 stays
injection                                           set
``MEM_ERROR`` error in the cycle of its clear       the bit stays set
``OVERFLOW`` read                                   bits 0 to 4 from the lock manager, every other bit 0
``OVERFLOW`` write                                  one-cycle pulses on ``clear_log``, ``clear_map`` and
                                                    ``clear_fell_back`` for bits 0, 1 and 8, one cycle later
=================================================== ===========================================================

The ``ECC_COUNT`` counters saturate at ``16'hffff``, and up to two errors of each class can be counted in one cycle, a
data error and a tag error.
Rev B reads bit 8 of ``OVERFLOW`` by widening ``OVERFLOW_READ_MASK``, and its clear is already decoded in rev A.
The 64 KiB derivative reads its size field from a constant beside the revision, and selects its sixteen bitmap words
with address bits [3:0].

Held unlock writes
~~~~~~~~~~~~~~~~~~

A write to ``UNLOCK`` keeps ``unlock_valid`` high until the queue takes it, and only then raises ``acknowledge``. A
ring reset in that time returns the node to ``IDLE``, which raises the next request as soon as it sees ``acknowledge``
low. Were the take to raise ``acknowledge`` then, the node would take the held write's answer (``answer_data`` 1, the
queue being busy) for its new request, which would never be performed.

One flop in the ``clk`` domain, ``unlock_dropped``, reset by ``rst_n``, prevents this. It is set in a cycle in which
``unlock_valid`` is high, the synchronized request is low and the queue does not take the unlock, and it is cleared by
the take, which wins over the set. While it is set, the take clears ``unlock_valid`` without raising ``acknowledge``,
so the request that follows the ring reset is performed once, after the take, and answered as its own. Without a ring
reset the flop is never set, because ``unlock_valid`` is raised only from a synchronized request, which stays high
until the acknowledge that the take raises.

The register block performs that request in the cycle after the take, from ``request_synced`` and the request fields,
without a fresh look at ``request``. A second ring reset that starts about one ``clk`` cycle before then lowers
``request``, but ``request_synced`` still reads 1 for two more ``clk`` edges. The node therefore loads the fields only
while its synchronized reset is released, so a request that it samples in the reset, from the fall of ``ring_rst_n``
to the second ``ring_clk`` edge after its rise, is dropped and leaves the fields as they were. Gating the load with the
pin would not do, because after a pulse of a few nanoseconds a frame at the first edge after the pin rises can still
meet ``request_synced`` at 1. The first load after a ring reset is at the third ``ring_clk`` edge after the pin rises,
at least two ``ring_clk`` cycles after ``request`` fell, when ``request_synced`` has long been low.

Error counts and the error address
----------------------------------

The tag pipeline signals at most one data error event of each class and one tag event a cycle, with one line
address, ``ecc_line_address``. Data errors are counted in the beats that a read returns or an eviction carries, and
the line of a counted beat is that of its request. A lookup's first beat is counted in the first cycle of a slot, with
the line of the select stage, and its second beat in the issue cycle, with the line of the decision register. Tag
errors are found in the transport stage in every issue cycle.

The tag event is registered twice from the transport stage, so it is signalled a cycle after the data events of its
slot, together with the first beat of its own lookup, which is counted in the first cycle of the next slot. In that
cycle the lookup that read the tag is in the select stage, and the transport stage still holds it, so the address
takes its line whether or not its first beat is counted. Every event signalled in one cycle therefore belongs to one
lookup, and the register block's order of kinds (2, then 3, then 1) decides only the kind. With a single register the
tag event would meet the second beat of the lookup one slot earlier, and the address, which takes a counted beat's
line, would log the tag error with that earlier read's line.

A write to ``ECC_COUNT`` loads the counters with the events of its own cycle, so an event reaching the register block
in that cycle is counted after the clear. A tag error read in the transport stage two cycles before the clearing write
reaches the register block in the write's cycle, so it is counted after the clear.

A write hit reads its halves like a read and merges its bytes in the select stage. A half whose read was
uncorrectable and whose bytes the write does not all cover is stored poisoned, as the interface specification gives it.

The poison is built in ``l2c_read_select`` and ``l2c_line_buffers``. Nothing reads ``select_way``,
``beat_uncorrectable`` or ``beat_corrected`` in the first select cycle, so that cycle's paths stay those of correction
and way select. The write's data slot is the issue cycle in which the decision register holds it, and its beats are
selected in the cycle before (beat 0) and in the slot (beat 1). The select way settles too late for more logic, so
``l2c_read_select`` registers at each select, for every way and half, whether the read was uncorrectable, together with
both beats' strobe covers, and picks them with the decision's way when each beat is written: in the slot for beat 0 and
in the next cycle for beat 1. A half read as uncorrectable and written only in part is written with check bits 0 and 1
inverted, as an operand of those bits' own XOR, and never through the injection's word-wide mask. The mask is then
applied on top, to the check bits as poisoned, so the stored check bits are the poison and the mask combined. For the
count, beat 1's poison is also found in the slot from the decoder's own terms through the decision's way, and the
poisoning of either beat is signalled once, at the end of the slot, as an uncorrectable data event with the write's line
from the decision register. No beat is counted in that slot, since the decision holds a write, and the next lookup's tag
event reaches the register block a cycle after the poison, with that lookup's first beat, so the poisoning is counted
alone. Counting it a cycle later, for timing, would put it beside those events, and two uncorrectable events would then
share one count and one line.

Clock-domain crossing
---------------------

Every signal that crosses goes through ``l2c_sync`` or is held stable while a synchronized signal selects it.

======================================== ============ ============ =============================================
signal                                   from         to           scheme
======================================== ============ ============ =============================================
``request``                              ring node    registers    two-flop synchronizer, reset to 0
``acknowledge``                          registers    ring node    two-flop synchronizer, reset to 1
``core_ready``                           request unit ring node    two-flop synchronizer, reset to 0
``request_write``, ``request_address``,  ring node    registers    held, taken while the synchronized
``request_data``                                                   ``request`` selects it, no reset
``answer_status``, ``answer_data``       registers    ring node    held, taken while the synchronized
                                                                   ``acknowledge`` selects it, no reset
======================================== ============ ============ =============================================

The request fields are loaded at least one ``ring_clk`` cycle before ``request`` rises and are not loaded again until
the access has ended, nor while the node's reset holds it. The answer fields are loaded at the ``clk`` edge at which
``acknowledge`` rises (for an ``UNLOCK`` write, at the edge at which the write is performed, before the queue's take
raises ``acknowledge``) and are not loaded again until the next request has been seen. The ring node takes them only
once its two-flop synchronizer shows ``acknowledge``, so they are stable when taken.

Resets
------

Both resets are asserted asynchronously and released by ``l2c_reset_sync`` on the second rising edge of their clock
after the pin rises. In test mode the synchronizer passes its pin straight through. The fields that cross take no
reset, so that a reset of one domain never changes what the other domain may be reading, and only the handshake flops
are reset.

A ring reset returns the node to ``IDLE`` with ``request`` low and drops any answer. If the core side has already seen
the request, it performs the access once with the fields that were requested, raises ``acknowledge`` and lowers it
once it sees ``request`` low. Because the acknowledge synchronizer resets to 1, the node raises no new request until it
has seen ``acknowledge`` low, so a late acknowledge is never taken as the answer to a new access. By then the
``core_ready`` synchronizer, reset in the same cycle, also shows a sampled value. This costs the first access after a
ring reset up to two cycles. A frame sampled at the first or second ``ring_clk`` edge after ``ring_rst_n`` rises is
dropped, because the node is still in reset. A frame at the third edge is handled normally.

The request fields must not change while the core side may still take the request. The register block takes them at
most four ``clk`` edges (34 ns) after ``request`` rose, or, for a request held behind an ``UNLOCK`` write, in the cycle
after the take, which it does only while ``request_synced`` is still high, within two ``clk`` edges after ``request``
falls. The node loads no fields while its reset holds it, from the fall of ``ring_rst_n`` to the second ``ring_clk``
edge after its rise, so neither a frame in the reset nor the next request can overwrite them in time. This margin
rests on the ratio of the two clocks in the ``func`` mode.

A core reset lowers ``acknowledge``, ``unlock_valid`` and ``core_ready`` and clears every register. The ring node sees
``core_ready`` low within three ``ring_clk`` cycles and answers ``CORE_RESET``, so a pending access never waits for the
reset to end. If the acknowledge of the access had already been sampled, the node takes the normal answer from the
answer fields, which the reset leaves as they were. The tag sweep keeps ``core_ready`` low for about 260 ``clk``
cycles after the reset (about 515 in the 64 KiB derivative), longer than the ring node needs to lower ``request``, so
the register block never performs an access that was cut by the core reset.
