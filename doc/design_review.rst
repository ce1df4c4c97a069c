Design review
=============

The plan was reviewed before design work against the requirements and the sign-off limits. Each row gives the failing
case, its severity, the change made or the reason for none, and the test or run that covers it. Rows R1 to R11 come from
the first review. Rows S1 to S6 come from a second reading of the plan, and were checked against the design as built.
Row V1 comes from the random runs on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two locking stashes to a set with three locked ways, two cycles apart. The second reads the tag before the first
       writes it, and the first's update has already reached the macro when the second is checked, so the override skips
       it and both lock the same way. A write hit followed by a miss to the same set can likewise evict a dirty line as
       clean.
     - high
     - Every tag field is overridden by every update to the set that its read could not see, until its check.
     - pipeline model (``test_miss_pair_gap2``); bench run ``+test=order``
   * - R2
     - Two reads of one absent line with different IDs, two cycles apart. The first misses after the second's issue
       check, so both take a buffer and a way.
     - high
     - The same-line comparison is made at issue and again at select, against the buffers and the allocations decided in
       between.
     - pipeline model (``test_two_reads_absent_line``); bench run ``+test=order``
   * - R3
     - Two partial writes with complementary strobes to one 64-bit word. The second reads the old word before the first
       writes its merge, and undoes it.
     - high
     - A later request to the set reads the array only after every earlier write to it has been written.
     - pipeline model (``test_stash_then_read_gap2``); bench run ``+test=order``
   * - R4
     - A locking stash to a line already locked in a fully locked set fails, writes through and leaves stale data.
     - high
     - The check looks for a hit first. A locking stash that hits locks its own way and never fails.
     - message model (``test_stash_locked_line_full_set``); bench run ``+test=lock``
   * - R5
     - Tag SEC-DED, compare, bypass and lock decision in one transport cycle leave 1.6 ns, too little for rev B.
     - high
     - The lock check runs in the select stage on tag words registered in transport.
     - placed timing of the lock-check path in the run records; rev B sign-off
   * - R6
     - Spare clusters cannot cover the whole channel within 100 um at a 2% share.
     - high
     - Standard cells are kept to a central region and bands by placement blockages, and the cluster count is derived
       from that area.
     - spare-cell check on each placed layout
   * - R7
     - A same-ID hit behind a miss would return before the miss.
     - medium
     - A read whose older same-ID read missed is dropped at select and replayed after that read has returned.
     - message model (``test_same_id_read_behind_wait``); bench run ``+test=order``
   * - R8
     - Stashes or misses with dirty victims fill every line buffer and wait forever for an eviction buffer.
     - medium
     - A fill or stash is admitted only while one more buffer stays free. At most ``LINE_BUFFERS`` - 1 fills are
       outstanding.
     - message model (``test_stash_buffers_full``); bench run ``+test=buffers``
   * - R9
     - An unlock arrives while a locking stash of the same line is still in the stash port, completes, and the stash then
       locks the line for good.
     - medium
     - An unlock waits behind every stash to its line accepted before it, until that stash's tag write.
     - message model (``test_unlock_behind_port_stash``); bench run ``+test=lock``
   * - R10
     - A ring reset clears the request fields while the core side is reading them, so the core performs a write of 0
       to register 0.
     - medium
     - The fields held across the crossing take no reset. Only the handshake flops do.
     - bench runs ``+test=ring`` and ``+test=reset``
   * - R11
     - The size check allows 1.5 times the limits' 60,000 cells.
     - note
     - No change to the check. The run records hold the project's own counts against the planned 30,000: 36,667
       standard cells at six line buffers, 22% over the plan, and the counts at four, five and seven. The block is
       built with four, 32,327 standard cells.
     - run records ``flow-01-synthesis``, ``flow-13-line-buffer-sizes`` and ``flow-16-tag-word-flops``
   * - S1
     - A locking stash is decided before a later request's tag read, but its tag write waits behind that read. The later
       request sees the old word and takes the same way.
     - high
     - The override also takes every update that was decided but not yet written when the tag was read.
     - pipeline model (``test_miss_pair_gap4``); bench run ``+test=order``
   * - S2
     - A way whose fill is still outstanding is chosen as the victim of a second miss in the set.
     - high
     - Ways with a fill, stash or eviction in flight are excluded from the choice. With no other way the request waits,
       and no failure is logged.
     - both models (``test_victim_filling_way``); bench run ``+test=buffers``
   * - S3
     - A core miss to a set with four locked ways has no way to allocate and could wait for an unlock that never comes.
     - high
     - The access is served through a line buffer without allocating a way.
     - message model (``test_locked_set_write_miss``); bench run ``+test=lock``
   * - S4
     - In rev B, a failed lock on a hit that writes through leaves stale data in the cache.
     - high
     - "Lock failed" and "no unlocked way" are separate decisions. Rev B changes only the first, and the data still goes
       to the target way.
     - message model (``test_revb_lock_fail``); rev B bench run ``+test=lock +revision=1`` (``make bench-revb``), whose
       failing locks on a hit of the free way then read the stashed data from the target way
   * - S5
     - An unlock waiting behind stashes to its line also waits for a stash accepted after it, which then loses its lock.
     - medium
     - An unlock waits only for stashes accepted before it. Later stashes to the line are held until the unlock is
       decided.
     - message model (``test_stash_after_unlock``); bench run ``+test=lock``
   * - S6
     - An eviction reads a line before an earlier partial write has reached the data macros.
     - medium
     - The eviction data is taken from the deciding lookup's read, which comes after every earlier write to the set.
     - pipeline model (``test_stash_then_read_gap2``); bench run ``+test=order``
   * - V1
     - A stash to a set with four locked ways waits in the block behind an older stash, and an unlock of another locked
       line of the set, written after the stash was accepted, is performed first. The stash takes the freed way instead
       of writing through, and with the lock hint it keeps its lock instead of failing. The specification gave no
       outcome for this order, and the model decided the stash at its acceptance.
     - note
     - No design change. The specification leaves the order free between the unlock's acceptance and its tag update,
       and the model accepts either outcome and learns it from the write-through.
     - bench runs ``+test=lock`` and ``+test=random +seed=348 +lock_percent=35``
