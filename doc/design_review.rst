Design review
=============

The plan was reviewed before design work against the requirements and the sign-off limits. Each row gives the failing
case, its severity, the change made or the reason for none, and the test or run that covers it. Rows R1 to R11 come from
the first review. Rows S1 to S6 come from a second reading of the plan, and were checked against the design as built.
Row V1 comes from the random runs on the design as built. Rows G1 to G5 come from the review of the 133 MHz grade.
Rows P1 to P4 come from the review of the low-power grade, section "Low-power grade at 120 MHz" of *Design review of
the plan*, rows C1 and C2 from the review of the compact derivative, section "Compact derivative at 120 MHz", rows
M1 and M2 from the review of the 64 KiB derivative, section "64 KiB derivative at 120 MHz", and rows E1 to E3 and RC1
to RC5 from the reading of rev B's RTL after release 1.4 and the review of rev C's plan, section "Rev C metal-only
respin (errata E1 to E3)". Rows F1 to F4 and R3-1 to R3-5 come from the reading of release 1.5 and the review of the
plan for revision 3, section "Revision 3 in the grades and derivatives (errata fixed in RTL)". Row H1 comes from a
case found after release 1.6, in which a stash waited for a way behind core misses to its set on every level.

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
       built with four, 31,889 standard cells in release 1.9.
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
   * - G1
     - At 7.5 ns the data macros' read path leaves about 0.01 ns before the clock advance, and the paths into the same
       macros were expected at about 0 before the advance, from the write data path of flow-09. The advance only moves
       slack between the two, so both could not be closed by the clock.
     - high
     - The advance is set from the read path (0.5 ns), and the paths into the macros are repaired to a 0.15 ns margin.
       On the grade's RTL the paths into the macros were at +0.355 ns at placement on ideal clocks, and their worst
       paths start at the issue stage's order and burst registers, not at the write data, so the structural patch that
       the review proposed would not reach them and none was made. Both budgets are given in :doc:`plan`.
     - runs grade-01 to grade-03 (placed and final classes); the grade's sign-off
   * - G2
     - Rev A's worst path at sign-off, tag compare through the read select into the R register, would be at -0.475 ns
       at 7.5 ns, and the plan kept every cycle of hit latency.
     - high
     - A timing-only patch may spend the sixth cycle on the read data path. On a layout made for 7.5 ns the select
       class was at +0.825 ns placed and +0.368 ns on the final layout, so the cycle is not spent and the hit latency
       stays at 5 cycles.
     - runs grade-01 and grade-03; the grade's bench (``make g133-bench``: latency 5, 2.000 cycles a line) and its sign-off
   * - G3
     - Port budgets count from the mean clock arrival at the registers, so a later tree in the grade would take time
       from the neighbours while the block's own sign-off still passes.
     - medium
     - The grade's insertion delay of ``clk``, mean at the registers, is held within 0.15 ns of rev A's at both corners.
     - ``make g133-clock`` on the flow's clock report, with ``make g133-clock-bad``; README targets table
   * - G4
     - A die bound of 4,210,000 um2 would let the grade take a larger die or another shape.
     - medium
     - The grade's limit is 4,166,000 um2, and its configuration holds the outline, ports, pins and pin order to rev A's
       final layout with ``[frozen]``. Supply pins and feed points, which ``[frozen]`` leaves out, are compared by
       ``scripts/compare_supply``.
     - the grade's sign-off (``frozen``, ``goals``); ``make g133-supply`` and ``make g133-supply-bad``
   * - G5
     - The integration notes gave the block 0.5% of each rail, but the limits held it to the whole 3%.
     - medium
     - Both levels' limits hold the block's static drop to 0.5% on each rail.
     - the sign-off's ``ir`` check on every level
   * - P1
     - The goal of 80.0 mW needed 10.86 mW from rev B's 90.86 mW. Every lookup of the workload reads all 16 macros
       (40.6 mW), the workload has no unlock, tag-write slots already leave the data and check macros off, and a
       macro's output changes only on a read, so selecting macros or holding the read path saves nothing. Clock gating
       alone gives about 6 to 9 mW.
     - high
     - The goal is 85.0 mW, derived from that estimate with the tree and hold buffers added. The RTL is not changed.
       The power comes from clock gates inferred by synthesis, a tree built with the gates as nodes and power
       recovery on the routed block. The one RTL lever of the right size, a stash lookup that reads only the tags
       (about 8 mW), changes the slot structure and is left to a later job with its own review.
     - run lp-01 (rev B's breakdown); the first layout's sign-off power, 78.314 mW (run lp-02); recovery on the routed
       block (run lp-03); the grade's sign-off power in the sign-off run of release 1.2
   * - P2
     - Downsizing wherever setup keeps the repair margin sees the lock check, at about +2.15 ns for rev B's logic, as
       spare and shrinks it below the 2 ns of R5. Gating ``hit`` and ``word`` one tree level above them, with
       ``decision`` on another branch, moves their launch 0.33 to 0.52 ns later at the slow corner, which alone breaks
       R5.
     - high
     - The lock check's registers (``word``, ``hit``, ``select_``, ``pending`` and ``decision`` in ``u_tag_pipe``) get
       no inferred gate, so launch and capture are both ungated leaves. No constraint puts them on one branch of the
       tree. Power recovery keeps the cells of the decision register's fan-in (1,123 cells) as they are. The lock margin
       is checked after every stage that changes cells. It was 2.352 ns on the first layout (run lp-02), and 2.905 ns
       before recovery and 2.888 ns after it on the layout of run lp-03.
     - ``make lp-lock`` and ``make lp-lock-bad``; runs lp-02 and lp-03; the sign-off run of release 1.2
   * - P3
     - Rev B's draw catches 26 of 30 mutants against a bar of 26. A power patch in the RTL adds gate enables, and a
       mutant that holds one at 1 only loads a bank in every cycle, as rev B does, so no run can catch it and the locked
       bench cannot take a better test. One such survivor fails the check.
     - high
     - The RTL is rev B's, so the draw and its results are rev B's. The gates are inferred by synthesis on enabled banks
       of 8 flops or more, and the equivalence check proves each as the enable of its flops. A netlist with one
       inferred gate's enable tied high must be found unequal.
     - ``make lp-equivalence`` (in CI) and ``make lp-equivalence-bad``; the sign-off mutants and equivalence checks
       (``equiv``, ``rtl``) in the sign-off run of release 1.2
   * - P4
     - An enable rule of one logic level after a register assumes a gate one tree level above its bank, which the tree
       builder does not make (rev A's RTL gates are clocked 1.64 ns before their registers), and it excludes banks that
       the plan lists (the read data's load on ``m_axi_rvalid``, the R queue's push). Balancing a gated leaf after its
       gate's 0.33 to 0.52 ns either moves the mean insertion delay out of its 0.15 ns bound or opens that skew over
       about 3,000 flops and their scan hops, which had 20 to 50 ps of hold before repair in rev A.
     - medium
     - No depth rule. The enables are timed by the gating check on the tree as built. The clock report of every stage
       from the tree on gives the worst gating slack and the mean insertion delay and skew of the gated and ungated
       registers. The gates stay where placement put them, and the tree's skew bound is 0.25 ns, since at 0.2 ns the
       tree builder delayed every branch and put the mean 1.1 ns later than rev A's at the tree stage. The first
       layout had a worst gating slack of 0.856 ns and hold of +0.082 ns.
     - the tree-stage clock reports in run lp-02; ``make lp-clock`` and ``make lp-clock-bad`` on the final layout; the
       sign-off hold and gating slack in the sign-off run of release 1.2

   * - C1
     - At 211 rows and rev A's width the starting utilization is 66.2% and the aspect 5.05, and no 211-row outline can
       reach 52% or about 4:1. The floorplan check, which every level's build runs, holds 52 +- 1%, 4.0 +- 0.1 and
       stacked tag pairs at the quarter points, so it would fail the derivative on four counts, and release 1.3 could
       pass only by loosening it.
     - high
     - The chip's outline sets the derivative's utilization and aspect, which are its own targets (66 +- 1%, 5.05 +-
       0.1), given in the derivative's settings of the floorplan check beside rev A's (``--settings compact``). Rev A,
       rev B and both grades keep 52% and 4:1. The derivative's settings also hold its stash patch of 150 um, and the
       tag pairs stay stacked at the quarter points in both. The derivative's final layout gave 66.21% and 5.050.
     - ``make compact-checks`` (the floorplan check on the derivative's layout) and ``make compact-floorplan-bad``
       (rev A's layout against the derivative's settings, which must fail on utilization and aspect); CI step
       ``compact-floorplan``
   * - C2
     - The channel sum counted the wrong layers: the tags block Metal1 and Metal3 whole and Metal2 and Metal4 in part,
       Metal5 is free over them but for the macro grid's stripes, and the grid draws no Metal5 in the channel. A cut at
       a stacked pair offers about 1,270 tracks, side by side about 1,630, against about 540 wires.
     - high
     - The floorplan document derives the tracks per layer from the tag's LEF obstructions, the grid script and rev A's
       via stacks: 1,115 free tracks on Metal3 and Metal5 at a stacked pair and 1,345 side by side, since the via
       stacks take 144 and 272 of the single line's 1,259 and 1,617 (927 and 1,030 at global route). Rev A's final
       layout has 1,085 nets crossing there, not 540, because its stash path holds logic of the centre. The first
       layout overflowed at global route round the western pair. Side by side converged but missed setup by 0.8 ns on
       the paths into the outer tag. With the stash path cut to a patch at the west edge, 757 nets cross, global
       routing converged with the tags stacked, and the detailed route was clean.
     - the floorplan document's channel tables (``make compact-channel``, ``make compact-channel-bad``) and the
       congestion maps at global route of the first and final layouts in run compact-01
   * - M1
     - Every 512-set run fails before its first test. The bench waits 305 cycles after power-on and then reads
       ``INFO`` over the ring, which a 512-set sweep answers with the core-reset status until cycle 515. It also requires
       ``INFO`` [31:16] to be 0, which the size field breaks, and its reset tests bound the sweep by 300 and 400 cycles.
       Raising those figures for every size would loosen the 32 KiB runs.
     - medium
     - The interface gives the sweep for each size: first ready at sets + 3 cycles after ``rst_n`` rises, sets + 1 in
       test mode (259 and 257, 515 and 513). The bench takes its power-on wait, bounds, watchdog and expected ``INFO``
       from the set-count argument (``+sets=``), so that every 256-set figure and sequence stays as it was. The 256-set
       runs of rev A and rev B gave byte-identical logs before and after the change.
     - the bench's runs at both sizes: the sign-off bench check of every level, ``make bench-64k`` (twelve runs at 512
       sets) in CI and ``make signoff``
   * - M2
     - Nothing showed that the sweep or a core reset clears sets 256 to 511, since every generator kept address bit 13
       at 0. A sweep that stops after set 255 passes every test. With line L in set 300 read and written and line M in
       set 300 locked, a core reset in mid-traffic leaves a read of L hitting stale data and a lock in set 300 failing
       one lock early.
     - high
     - The bench checks the first ready exactly for each size after power-on and every core reset, draws sets over the
       whole index range at the run's size, and gains a directed core reset in mid-traffic with a dirty line and three
       locked lines in an upper set, after which their reads must return memory's data without reaching memory and
       three locks in the set must succeed.
     - the reset run at 512 sets; ``make bench-64k-bad``, whose copy with a sweep that stops after set 255 fails all
       twelve runs at the first ready and whose copy with a core reset that leaves sets 256 to 511 fails the reset run;
       the mutants drawn on the derivative's RTL by the sign-off command

   * - E1
     - Stash beat 0 of line L accepted, beat 1 held; four ``UNLOCK`` writes fill the queue and a fifth, of M, is
       performed but not acknowledged; ``ring_rst_n`` pulses; ``INFO`` is read at the third ``ring_clk`` edge after
       release; beat 1 arrives. The queue's take raises ``acknowledge`` for M, and the node, which waits only for
       ``acknowledge`` low, takes M's answer (OK, 0x00000001) for ``INFO``, which is never performed. An ``UNLOCK`` of
       N in its place is answered OK and N stays locked.
     - high
     - A flop in the core domain, reset by ``rst_n``, set while ``unlock_valid`` is high and ``request_synced`` low
       with no take, cleared by the take; while it is set the take raises no ``acknowledge``. Every level has it in
       the RTL. Rev A and rev B up to release 1.8 carry the erratum, with the workaround in :doc:`interface`.
     - the ``ring`` run's E1 cases at every revision; the handshake model (``make model``,
       ``make model-counterexamples``); ``make bench-errata-bad``
   * - E2
     - ``ECC_INJECT`` data bits 3 and 40 on a stash of L, then ``ECC_INJECT`` rewritten to one disarmed bit; a
       one-byte write to L (``WSTRB`` 0x0002) hits and is answered OKAY; a read of beat 0 returns OKAY with the
       uncorrected bytes, and ``ECC_COUNT`` [31:16] stays 0. The merge takes the uncorrected bytes and the line
       buffers encode fresh check bits over them.
     - high
     - A half whose read was uncorrectable and that a write covers only in part is stored poisoned, with check bits 0
       and 1 inverted, and the write counts one uncorrectable error with its line (rows RC1 to RC3, F2, R3-3). Every
       level has it in the RTL. Rev A, rev B and rev C up to release 1.8 carry the erratum, with the workaround in
       :doc:`interface`.
     - the ``ecc`` run's E2 cases at every revision; ``make bench-errata-bad``
   * - E3
     - A single-bit tag error on line B; clean two-beat reads of A, in another set, and B in consecutive slots.
       ``ECC_ADDRESS`` gives kind 3 with A's line: the error address takes the decision's line whenever a beat is
       counted in the cycle, with or without an error in that beat.
     - medium
     - Tag errors reach the register block a cycle after the data errors of their slot, when the transport and
       select stages both hold the lookup that found them, so each event is logged with its own line. Every level
       has it in the RTL. Rev A and rev B up to release 1.8 carry the erratum, with the workaround in
       :doc:`interface`.
     - the ``ecc`` run's E3 cases at every revision; ``make bench-errata-bad``
   * - RC1
     - The plan's poison joined the injection's word-wide enable, which XORs the armed mask over the lowest stored
       half; with ``ECC_INJECT`` rewritten to a disarmed bit 0 the half gets data bit 0 inverted and fresh check bits,
       and a read corrects bit 0 and returns OKAY.
     - high
     - The poison inverts two fixed check bits of its own half, an operand of their own XOR, with an injection on
       top; the test rewrites ``ECC_INJECT`` before the write.
     - E2's cases in the ``ecc`` run; ``make bench-errata-bad``
   * - RC2
     - Counting the poison at the array write logs the transport's line for beat 0 and offers only ``look_s.line``
       or ``transport.line`` for beat 1, beside a possible eviction's own uncorrectable beat.
     - high
     - The poison is counted once in the write's slot, where the decision register holds the write and no beat is
       counted, with beat 1's poison found in the slot from the decoder's terms through the decision's way.
     - the ``ecc`` run's E2 case with the write swept around a read miss whose dirty victim has an uncorrectable beat
   * - RC3
     - E2's flag and E3's select read ``select_way``, ``beat_uncorrectable`` or ``beat_corrected``, whose first-cycle
       cone is rev A's worst path.
     - medium
     - Neither reads them. E3's form reads only the tag event registers, and E2's registers every way's terms at
       select and picks them with the decision's way.
     - the sign-off timing of every level
   * - RC4
     - Tests that fail on rev A and rev B would end their runs, take down the levels' mutants and gate-level checks
       and fail every later release, the grades and the derivatives.
     - medium
     - The errata cases sit in the existing ``ring`` and ``ecc`` runs and check the same rules at every revision
       (``+revision=``). The runs that must fail take each erratum's cases on a copy of each level's RTL with that
       erratum's mend taken out, apart from the levels' runs.
     - ``make bench-errata-bad`` in CI and ``make signoff``; the sign-off bench check of every level
   * - RC5
     - E1's flop could be set and cleared in one cycle when ``request_synced`` first reads 0 in the cycle of the take;
       if the set wins, the next ``UNLOCK`` is taken silently.
     - low
     - The take wins, the set requires no take, and ``rst_n`` resets the flop.
     - the handshake model (``RULE_TAKE_WINS``); the ``ring`` run's case with the ring reset swept across the take
   * - F1
     - The handshake model's trace of rev C's handshake (the flag without the reset gate) with frames allowed into a
       ring reset has no bench case, although every counterexample of a model becomes a test. A frame that reaches the
       node in a second ring reset, about one ``clk`` cycle after the take of a held ``UNLOCK`` write, reloads the
       request fields and is performed although the node dropped it.
     - medium
     - The node's synchronized reset gates the field load, in the RTL of every level. Rev C up to release 1.8
       carries the erratum (E4), with its workaround in :doc:`interface`. E4's directed case joins the ``ring`` run,
       swept over the offsets of the second ring reset and of the frame around the take, since the ports do not show
       the take.
     - E4's directed case in the ``ring`` run; ``make bench-errata-bad``; run rev3-01-errata-tests
   * - F2
     - No run checks the rules of E2's fix, so no run shows that rev A, rev B and rev C carry E2.
     - medium
     - The ``ecc`` run checks the poison's rules at every revision, and E2's cases on each level's RTL with the
       poison taken out must fail on E2.
     - the ``ecc`` run of every level; ``make bench-errata-bad``
   * - F3
     - E2's row in ``signoff/pending`` has a key with colons, the form of a row of the sign-off command, while an item
       of the project's own takes a key without a colon.
     - low
     - The row takes a key without a colon.
     - the keys of the project's own items in ``signoff/pending``
   * - F4
     - The crossing reason of the request fields says that they are held until the acknowledge has been seen, but in
       a ring reset rev C's node reloads them from a frame while the core side may still perform a held request from
       them (E4).
     - low
     - Each level's reason states that the node's synchronized reset gates the load in a ring reset, so the fields
       hold until ``request_synced`` has fallen.
     - the crossing reasons of the request fields in each level's sign-off configuration
   * - R3-1
     - The plan had revision 3's expectations fail on E4 on rev A's and rev B's RTL too. There the take raises
       ``acknowledge`` and an access is performed only while it is low, so no request waits behind a held ``UNLOCK``
       write, E4's sequence stops at E1, and a must-fail check for E4 would fail in CI.
     - medium
     - E4's must-fail runs take out E4's mend alone, so every level keeps E1's mend and the sequence reaches E4. The
       errata table says that rev A and rev B up to release 1.8 show E1 in E4's sequence.
     - ``make bench-errata-bad``; the errata table of :doc:`interface`
   * - R3-2
     - The node is held by its synchronized reset, which is released two ``ring_clk`` edges after the pin rises. With
       a reset pulse of 3 ns just after the take and a frame for the node at the first edge after the pin rises,
       ``request_synced`` still reads 1 in the next ``clk`` cycle and the dropped frame is performed, although no
       frame was sent while the pin was low. A workaround or a gate bounded by the pin misses this case.
     - medium
     - The load is gated with the synchronized reset, not with the pin. E4's workaround sends no request to the node
       from the fall of ``ring_rst_n`` until the third ``ring_clk`` edge after it rises. E4's sweep includes pulses
       shorter than two ``clk`` cycles that are released before the frame's edge.
     - E4's swept case with short pulses; the handshake model (``make model``) with frames at the release edges
   * - R3-3
     - The plan let E2's count move a cycle later for timing. That cycle carries the next lookup's first beat and its
       tag event, so a poisoning write followed by a read whose first beat is uncorrectable gives two uncorrectable
       events in one cycle, counted once and logged with one line.
     - medium
     - The count stays in the cycle that the specification gives, the one after the write's data slot, in which no
       beat and no tag event is counted. Any other cycle is a change of the rule and is reviewed as one.
     - the E2 case with a back-to-back read whose first beat is uncorrectable
   * - R3-4
     - The interface said that an injected check bit 0 or 1 on a poisoned half leaves one inverted check bit, and any
       other armed bit three or more. With bits 64 and 65 both injected the poison cancels, the half is stored clean
       and reads return the bad bytes with OKAY, uncounted. Check bit 0 with data bit 40 leaves two inverted bits, a
       syndrome of weight 4, and reads give SLVERR. The bench's model decodes the stored word and disagreed with the
       text.
     - medium
     - The specification gives the stored check bits of a poisoned half as the poison and the armed mask combined,
       decoded like any other word, and lists the cases, the cancelling one among them.
     - the E2 case with bits 64 and 65 injected
   * - R3-5
     - Rebasing the 64 KiB derivative's patch in place would stop it applying to rev B's copy, because its context
       holds the revision field and the patches apply with no fuzz, so that level could no longer be built at revision
       1.
     - low
     - ``grade/64k/sets.patch`` stays as it is for revision 1, and a rebased copy, ``rev3/64k/sets.patch``, goes into
       revision 3's folder, which no existing wildcard takes.
     - ``rev3/64k/sets.patch`` beside ``grade/64k/sets.patch``; ``K64_REVISION=1`` builds the level at revision 1
   * - H1
     - Three ways of a set locked, read misses to other lines of the set in every slot that they can take, and a
       locking stash of a new line: the stash is retried while the free way has a fill in flight, and each time the
       way frees a core miss takes it for its own fill. The stash was performed 159 cycles after its last beat, so
       ``OVERFLOW`` read at 64 cycles showed no failure (rev A: a read of the line at 64 cycles missed). The
       8-cycle patience held misses back only before admission, and the 64 cycles stated no condition on the memory.
     - high
     - Core misses are also retried from the first retry or wait of the oldest admitted stash until it is performed,
       in ``l2c_line_buffers`` on every level. The ordering rule states a bound from the memory's fill and write
       response latencies, derived in the pipeline notes (Line buffers).
     - ``stash_among_set_misses`` in the bench's buffers test, failing on the earlier RTL (run stash-01); the seven
       levels laid out again and signed off (run stash-02)

The review of the low-power grade made two lesser points. Gating the ring node saves under 0.1 mW (133 flops at
20 MHz) and its enables follow a port, so synthesis leaves ``u_ring_node`` ungated. A change judged at placement with rev B's activity misses
the gated clock nets, so every netlist is judged with activity from a simulation of that netlist.

The review of the compact derivative made three lesser points. Nothing held the width, since a narrower die passes the
area goal, ``ports`` and ``pin_order``, so ``scripts/compare_pins`` also compares the die width and the west and east
pins' order and layers with rev A's, and fails on a die one site narrower (``make compact-pins``, ``make
compact-pins-bad``). The placement density was taken over the whole channel, while placement sees the cell regions:
after repair the cells stand at 76% of the derivative's regions, against 68% in rev A (doc/plan.rst, "Cell regions and
spare cells"). The IR estimate scaled by the number of feed points, while what changes is VDD's northern end, fed from
y = 630 um up to about 801 um, so the IR map of the sign-off run is read there (doc/levels.rst, compact derivative).

The review of the 64 KiB derivative made five lesser points. The floorplan places the two tags of a pair 2.4 um apart,
so a pair is 385.08 um tall with 124.94 um to each row, and the plan's figures were corrected (doc/plan.rst, "64 KiB
derivative at 120 MHz"). Tags 2 and 3 face the south row, so their pins stand 72 um farther from the north centre,
about 0.04 ns on the worst transport path, and the AXI port registers stand 145 um farther from the channel, so the
derivative's wires are only close to rev A's; the final layout's transport class keeps +0.431 ns (``make
64k-classes``, run signoff-09-release-1.7). Under rev B's lock limit only three lines of a set can lock, so the test of lines that share a set at
256 sets locks three in each of their two sets. The data macros' clock-to-output reaches about 7.5 ns at the tree's
clock slews, so the read path has about -0.1 ns before the advance; the advance of each macro kind was set from the
read and into-macro classes at placement, and the data read keeps +0.391 ns on the final layout. The testbench was in
the locked files, which the change in place would have failed on every level, and it is no longer locked.

The work on rev C found three more points. The handshake model, with frames allowed into a ring reset, finds that after
the take the register block can perform a frame that the node dropped in reset, whose fields it loaded, while
``request_synced`` still shows the old request (:doc:`models`). Loading the fields only out of reset mends it, in the
ring node, which no rev C change touched, so rev C carried it up to release 1.8 as erratum E4 (row F1). An eviction's
uncorrectable beat is logged with the line of the miss that caused it, not the victim's; the specification now says so
for every revision. The plan gives rev A's and rev B's E2 read as OKAY with bit 40 inverted; with both injected bits
left in the word they return bits 3 and 40 inverted, and the bench checks that.

The review of revision 3 read its plan against the RTL, the patches and the specification, and confirmed that E4 does
not occur in rev A or rev B at the ``func`` or 133 MHz clock ratio, that gating the field load with the node's
synchronized reset closes E4, and that E2's count cycle shares nothing with a counted beat or a tag event. It estimated
that the mends of E2 and E4 add under 1% of the cells of any level; the synthesized counts of the four revision 3
levels are in :doc:`levels`.

The work on revision 3's specification found two more points. A bit injected beside check bit 0 or 1 on a poisoned
half leaves two inverted bits, whose syndrome has weight 2, 4 or 6 by that bit's column (4 for data bit 40), so every
such read gives SLVERR, not only the case of R3-4. Two other injected bits can cancel the poison's syndrome (data bits
2 and 3, whose columns differ only in check bits 0 and 1), and the half then reads OKAY with both bits inverted,
uncounted. The specification therefore states the rule of each case rather than a list of bits.
