Levels
======

Vltava-L2C is built at seven levels, each a hard block made by the same make in a build folder of its own. Rev A is
built from ``rtl/``. Rev B is made from rev A by change scripts on its routed database, and rev C from rev B the same
way. The other four levels are built anew through the same flow from revision 3's RTL: rev B's patches and
``rev3/03_revision.patch`` applied to a copy of ``rtl/``, with a patch of their own where the level needs one. Up to
release 1.5 they carried rev B's function at revision 1, which each still builds with its ``REVISION`` variable set to
1, from the ``rtl/`` of the checkout. ``rtl/`` carries the mends of errata E1 to E4, so every level does.

========================================== ================== ============================================== ========
level                                      build folder       RTL                                            ``clk``
========================================== ================== ============================================== ========
rev A, ``vltava_l2c``                      ``build/flow/``    ``rtl/``                                       8.333 ns
rev B, ``vltava_l2c_revb``                 ``build/revb/``    ``rtl/`` with the patches of ``eco/``          8.333 ns
rev C, ``vltava_l2c_revc``                 ``build/revc/``    rev B's with ``revc/03_revision.patch``        8.333 ns
133 MHz grade, ``vltava_l2c_133``          ``build/g133/``    revision 3's                                   7.5 ns
low-power grade, ``vltava_l2c_lp``         ``build/lp/``      revision 3's, with clock gates inferred        8.333 ns
compact derivative, ``vltava_l2c_compact`` ``build/compact/`` revision 3's                                   8.333 ns
64 KiB derivative, ``vltava_l2c_64k``      ``build/64k/``     revision 3's with ``rev3/64k/sets.patch``      8.333 ns
========================================== ================== ============================================== ========

Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and at the fast corner (1.32 V, -40 C, minimum RC)
for hold, with 5% OCV, in the functional and scan-shift modes. Figures named as sign-off checks are the sign-off
command's, whose record of every signed-off level is ``runs/signoff.csv``. The other figures come from the project's
own checks and the flow's reports named in each table. Every run named here has a record in ``runs/``, and
``runs/table.rst`` lists them.

Rev A
-----

Figures are those of the layout of run errata-01, and the sign-off figures are from the release run of ``make
signoff`` on commit dc73669 (run signoff-11-release-1.9).

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 120 MHz, 250 ps setup uncertainty
     - setup slack +0.491 ns
     - sign-off ``slack``
   * - hold
     - 50 ps uncertainty, and at least +0.05 ns at the fast corner for rev B
     - hold slack +0.081 ns (fast corner)
     - sign-off ``slack``
   * - ring clock, scan shift
     - 20 MHz asynchronous, 25 MHz
     - met in ``func`` and ``shift``
     - sign-off ``slack``, ``crossings``
   * - port budgets
     - 3.3, 3.75, 4.5 and 20 ns
     - met, from the mean clock arrival
     - sign-off ``sdc``, ``clocks``
   * - hit stream
     - one line every two cycles
     - 2 cycles per line
     - bench ``+test=workload``
   * - hit latency
     - first beat within 6 cycles
     - 5 cycles
     - bench ``+test=workload``
   * - size
     - about 30,000 cells, 16 SRAMs
     - 31,889 standard cells and 16 SRAMs after synthesis, ``LINE_BUFFERS`` = 4
     - sign-off ``size``
   * - starting utilization
     - 52%
     - 51.96% (macros included)
     - ``make floorplan-check``
   * - outline
     - strip of about 4:1, die at most 4,210,000 um2
     - 8,455 sites by 269 rows, core 4,058.40 x 1,016.82 um, die 4,066.08 x 1,024.38 um, 4,165,211 um2 (3.97:1)
     - ``make floorplan-check``, sign-off goal ``die_area_um2``
   * - static IR drop
     - within 0.5% on each rail, the block's share of 3%
     - 0.176% (2.11 mV) on the worse rail, fed where the chip's TopMetal2 crosses
     - sign-off ``ir``
   * - spare cells
     - about 2% of cell area, every cell within 100 um
     - 2.22%, farthest cell 97.0 um
     - ``make spares-check`` on the routed DEF
   * - lock check (design review R5)
     - at least 2 ns of slack, slow corner with maximum RC
     - +2.555 ns
     - ``make lock-margin-check``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - coverage
     - 90% of lines and branches
     - 99.7% of lines, 99.3% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 90% (27 of 30), 80% (16 of 20)
     - sign-off ``mutants``
   * - power
     - no limit
     - 91.87 mW on the sustained workload, 40.6 mW of it in the SRAMs
     - sign-off ``power``

Rev A is closed through the flow from synthesis through scan, floorplan, power grid, placement, spare cells, clock
trees, routing, hold and limit repair on the extracted block, final views, GDS merge and density fill, at four line
buffers on the outline derived again for them. The routed picture ``doc/images/routed.png`` draws the macros by kind
and the routing thin over the placement. The reset-path delays in :doc:`integration` come from the final layouts of
every level (``make reset-paths`` and the levels' own targets).

The RTL was frozen at commit 355d5da, and two changes followed it, each with its reason. Commit 058a6bd set
``LINE_BUFFERS`` to 4, since synthesis counted 36,667 cells with six line buffers against the planned 30,000 (design
review R11, 32,250 at four), and the outline was derived again at 52% starting utilization and frozen. Commit 5d0cf85
stopped core misses taking line buffers from a stash that has waited 8 cycles, after 20 of the 300 random runs with four
buffers failed on reads that returned a line from before its stash (:doc:`testbench`, "A stash held behind misses"). It
adds 77 cells. The floorplan keeps the outline for every later netlist. Later, the held stash of run stash-01 and, at
commit 4c96f97, the mends of errata E1 to E4 that revision 3 carried went into ``rtl/``, and rev A was laid out again
after each (runs stash-02 and errata-01).

The kit's density rules are not run at block level, because their global TopMetal2 minimum (TM2.c) can only be met by
the chip, which owns TopMetal2 over the block. The block draws no TopMetal2, which ``make gds-layers-check`` checks, and
is filled from Activ to TopMetal1. After fill, as a share of the die (fill step of run errata-01, the same in rev B and
rev C):

======== ======== ======== ======== ======== ======== ======== ========== ==========
Activ    GatPoly  Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1  TopMetal2
======== ======== ======== ======== ======== ======== ======== ========== ==========
41.8%    20.6%    46.4%    43.5%    41.8%    44.5%    39.8%    43.6%      0%
======== ======== ======== ======== ======== ======== ======== ========== ==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make synth``
     - the synthesized netlist in ``build/flow/``
   * - ``make floorplan``
     - outline, macros, pins, scan flops and power grid
   * - ``make place``
     - global placement, spare cells, scan chains, repair and detailed placement
   * - ``make cts``, ``make route``
     - clock trees and repair, global and detailed routing
   * - ``make finish``
     - final database, netlist, parasitics and the filled GDS (``build/flow/6_final.gds``)
   * - ``make views``
     - the block's LEF abstract and slow and fast timing models
   * - ``make dft-checks``
     - scan shift through every chain, the reset check and the spare-cell check, each also on a broken input
   * - ``make bench-sweep``
     - the random test over many seeds
   * - ``make flow-picture``, ``make flow-routed-picture``
     - ``doc/images/placed.png`` and ``doc/images/routed.png``
   * - ``make path-classes``, ``make reset-paths``
     - the worst path of each path class at placement and on the final layout, and the reset pins' delays to their
       synchronizers
   * - ``make power-report``
     - the flow's own power report of any level's tree stage or final layout (``FLOW_DIR``, ``POWER_STAGE``)

Rev B
-----

Figures are those of the change scripts on rev A's layout of run errata-01, and the sign-off figures are from the
release run on commit dc73669 (run signoff-11-release-1.9).

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - metal-only
     - no cell added, removed, moved or resized
     - 0, 0, 0 and 0, with 36 spare cells used and 77 nets rerouted
     - sign-off goals, ``frozen``
   * - frozen
     - placement, base layers, clock tree, ports, pins, pin order and outline of rev A
     - all kept
     - sign-off ``frozen``
   * - layers below Metal1
     - identical to rev A, fill included
     - identical, 107,451 shapes and 89,175 instances
     - ``make revb-compare``
   * - function
     - the patched RTL
     - equal: each change against its patch, and the routed layout against all three
     - ``make revb``, sign-off ``equiv``, ``rtl``
   * - core clock, hold
     - as rev A
     - setup +0.491 ns, hold +0.081 ns
     - sign-off ``slack``
   * - lock check
     - positive
     - +2.525 ns
     - flow report of the changed layout
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - static IR drop
     - within 0.5% on each rail
     - 0.176% (2.11 mV)
     - sign-off ``ir``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20)
     - sign-off ``mutants``
   * - hit stream, hit latency
     - 2 cycles a line, 6 cycles
     - 2 and 5
     - bench ``+test=workload +revision=1``
   * - size
     - as rev A
     - 32,383 standard cells and 16 SRAMs after synthesis of the patched RTL, with rev A's cells in the layout
     - sign-off ``size``
   * - power
     - no limit
     - 91.88 mW on the sustained workload
     - sign-off ``power``

The three patches in ``eco/`` are made of spare cells by the change scripts on rev A's routed database and proved
against the patched RTL, and the layer comparison, the bench and the unit bench of the stash bit (:doc:`testbench`)
check the result.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make revb``
     - the patched RTL, the changes on rev A's routed database, the GDS, the layer comparison, the timing and limit
       check and the proofs, each with its failing case
   * - ``make revb-signoff``
     - the sign-off run of ``vltava_l2c_revb``
   * - ``make bench-revb``, ``make revb-unit``
     - the bench runs and the unit bench of the stash bit

Rev C
-----

Figures are those of the change script on rev B's layout of run errata-01, and the sign-off figures are from the
release run on commit dc73669 (run signoff-11-release-1.9).

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - metal-only
     - no cell added, removed, moved or resized
     - 0, 0, 0 and 0, with 1 spare cell used and 5 nets rerouted
     - sign-off goals, ``frozen``
   * - frozen
     - placement, base layers, clock tree, ports, pins, pin order and outline of rev B
     - all kept
     - sign-off ``frozen``
   * - layers below Metal1
     - identical to rev A and to rev B, fill included
     - identical to both, 107,451 shapes and 89,175 instances
     - ``make revc-compare``
   * - function
     - rev B's RTL with ``INFO`` revision 2
     - equal: the change against its patch, and the routed layout against it
     - ``make revc``, sign-off ``equiv``, ``rtl``
   * - core clock, hold
     - as rev A, hold at least +0.05 ns
     - setup +0.491 ns, hold +0.081 ns
     - sign-off ``slack``, goals
   * - lock check
     - at least 2 ns
     - +2.525 ns
     - flow report of the changed layout
   * - DRC and LVS
     - clean, no waiver
     - clean, 862 rules
     - sign-off ``drc``, ``lvs``
   * - static IR drop
     - within 0.5% on each rail
     - 0.176% (2.11 mV)
     - sign-off ``ir``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20), rev B's eight survivors
     - sign-off ``mutants``
   * - hit stream, hit latency
     - 2 cycles a line, 6 cycles
     - 2 and 5
     - bench ``+test=workload +revision=2``
   * - size
     - as rev A
     - 32,344 standard cells and 16 SRAMs after synthesis of the patched RTL, with rev A's cells in the layout
     - sign-off ``size``
   * - power
     - no limit
     - 91.88 mW on the sustained workload
     - sign-off ``power``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make revc``
     - the patched RTL, the changes on rev B's routed database, the GDS, the layer comparisons with rev A and rev B,
       the timing and limit check and the proofs, each with its failing case
   * - ``make revc-signoff``
     - the sign-off run of ``vltava_l2c_revc``
   * - ``make bench-revc``
     - the bench runs at ``+revision=2``
   * - ``make bench-errata-bad``
     - each erratum's cases on the RTL of rev A, rev B, rev C and revision 3 with that erratum's mend taken out, which
       must fail on it

The spare-cell changes that made rev C's fixes of E1 and E3 on rev B's database (``revc/01_ring_answer.patch``,
``revc/ring_answer.tcl``, ``revc/02_tag_address.patch``, ``revc/tag_address.tcl``) and the three forms of E2's fix in
``revc/e2/`` (run eco-04) are not needed now that ``rtl/`` carries the mends. They stay in the tree outside the build
and run at commit d3363ab (``make revc`` and ``make revc-e2-timing`` there).

Open on rev A, rev B and rev C, as on every level: tag errors reach ``ECC_COUNT`` and ``ECC_ADDRESS`` a cycle after the
data errors of their slot, so an uncorrectable data error and a tag error of one slot end with the tag error in
``ECC_ADDRESS``, where the plan gave the data error.

133 MHz grade
-------------

Figures are those of revision 3's layout of run stash-02, and the sign-off figures are from the release run on commit
c4cf04f (run signoff-09-release-1.7). Timing is at the corners of rev A, with ``clk`` at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 133 MHz (7.5 ns), 250 ps setup uncertainty
     - setup slack +0.118 ns
     - sign-off ``slack``
   * - hold
     - 50 ps uncertainty, and at least +0.05 ns at the fast corner for the grade's own metal-only changes
     - hold slack +0.083 ns
     - sign-off ``slack``
   * - clock insertion delay
     - ``clk``, mean at the registers, within 0.15 ns of rev A's 2.592 ns slow and 0.988 ns fast
     - 2.444 ns slow and 0.963 ns fast, 0.148 and 0.025 ns earlier, with four buffers at the root
     - ``make g133-clock`` on the flow's clock report
   * - static IR drop
     - within 0.5% on each rail
     - 0.157% (1.88 mV) on the worse rail
     - sign-off ``ir``
   * - utilization
     - 52% at the start
     - 52.01% (macros included)
     - ``make g133-checks`` (floorplan check)
   * - outline and pins
     - rev A's, die at most 4,166,000 um2
     - 4,165,211 um2, with outline, ports, pins and pin order kept, and 108 supply pin shapes and 594 feed points
       equal to rev A's
     - sign-off ``frozen``, goal ``die_area_um2``, ``make g133-supply``
   * - spare cells
     - about 2% of cell area, every cell within 100 um
     - 2.24%, farthest cell 96.2 um
     - ``make g133-checks`` on the routed DEF
   * - lock check
     - no limit, since the grade already carries rev B's change
     - +2.494 ns on the final layout
     - flow report of the final layout
   * - power
     - no limit
     - 98.19 mW on the sustained workload at 7.5 ns
     - sign-off ``power``
   * - hit latency
     - first beat within 6 cycles
     - 5 cycles
     - bench ``+test=workload +revision=3`` at 7.5 ns
   * - hit stream
     - one line every two cycles
     - 2 cycles per line
     - bench ``+test=workload +revision=3`` at 7.5 ns
   * - size
     - about 30,000 cells, 16 SRAMs
     - 32,794 standard cells and 16 SRAMs after synthesis
     - sign-off ``size``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20)
     - sign-off ``mutants``

The grade takes revision 3's RTL through the same flow at 7.5 ns with its own constraints, a macro advance set from the read
path and a setup repair margin for the paths into the macros (runs grade-01 to grade-03). Its paths did not call for a
timing-only patch. The paths into the macros were at +0.355 ns placed on ideal clocks, their worst paths start at the
issue stage rather than at the write data, and the read select met 7.5 ns without the sixth cycle of hit latency
(:doc:`design_review`, G1 and G2). ``grade/`` is the place for such patches.

Open items of the grade:

- The worst path at sign-off, +0.118 ns, runs from a tag array register through the tag check into the uncorrectable
  tag event register. The flow's path classes on the same layout read it at +0.111 ns, with the paths into the check
  macros at +0.222 ns and the data read at +0.260 ns the next classes (``make g133-classes``, run
  signoff-09-release-1.7).
- The insertion delay is held to rev A's by buffers at the root of the tree, aimed at rev A's mean after its own tree
  stage on placement parasitics in run stash-02 (2.810 ns). The final layout came out 0.093 ns earlier than that rev
  A's final tree and is 0.148 ns earlier than rev A's layout of run errata-01 (2.592 ns), 2 ps inside the 0.15 ns
  bound. The grade was not laid out again, since its RTL did not change.
- The synthesized netlist has 719 cells more than at revision 1 (2.2%), within synthesis's own spread, which hides the
  cells of E2, E4 and the held stash. They were not counted apart.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make g133-finish``
     - the grade to its filled GDS in ``build/g133/`` (``g133-synth``, ``g133-place`` and ``g133-route`` stop earlier)
   * - ``make g133-checks``, ``make g133-supply``, ``make g133-clock``
     - the grade's floorplan, scan, reset, spare-cell and layer checks, its supply pins and feed points against rev A's,
       and its clock insertion delay against rev A's, each also on a broken input (``-bad``)
   * - ``make g133-bench``, ``make g133-classes``, ``make g133-reset-paths``
     - the bench's runs of ``design_133.json`` on the grade's RTL at 7.5 ns, and the grade's path classes and reset paths
   * - ``make g133-ci``, ``make g133-equivalence``, ``make g133-early``
     - the grade's flow through global placement with its checks, that netlist against its RTL, and the sign-off
       command's early checks
   * - ``make g133-signoff``
     - the sign-off run of ``vltava_l2c_133``

Low-power grade
---------------

Figures are those of revision 3's layout with the stash port left ungated (run lp-04) in the release run of commit
fe0275e (run signoff-10-release-1.8), flow and sign-off alike. Timing is at the corners of rev A, with ``clk`` at
8.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 120 MHz, 250 ps setup uncertainty
     - setup slack +0.374 ns
     - sign-off ``slack``
   * - hold
     - 50 ps uncertainty, and at least +0.05 ns at the fast corner for the grade's own metal-only changes
     - hold slack +0.083 ns
     - sign-off ``slack``
   * - gating
     - every gate's enable in time at the gate, on the tree as built
     - worst gating slack +0.889 ns, slow corner with maximum RC
     - flow's clock report, and sign-off ``slack`` times the enables with setup
   * - clock insertion delay
     - ``clk``, mean at the registers gated and ungated together, within 0.15 ns of rev A's 2.592 ns slow and 0.988 ns
       fast
     - 2.501 ns slow and 0.948 ns fast, 0.091 and 0.040 ns earlier, gated 2.509 and 0.954 ns, ungated 2.492 and
       0.942 ns, skew 0.435 ns slow and 0.158 ns fast, with no buffer at the root
     - ``make lp-clock`` on the flow's clock report
   * - scan hops across the gates
     - hold read on every scan hop between a gated and an ungated register
     - 557 hops, worst hold slack +0.085 ns on the final layout, fast corner
     - flow's clock report of each stage
   * - lock check (design review R5, P2)
     - at least 2 ns after every stage that changes cells
     - +3.562 ns placed, +3.513 ns after the tree, +3.366 ns on global routes, +3.416 ns routed, +3.430 ns after
       recovery, after hold repair and on the final layout
     - ``make lp-lock``
   * - static IR drop
     - within 0.5% on each rail
     - 0.124% (1.48 mV) on the worse rail
     - sign-off ``ir``
   * - utilization
     - 52% at the start
     - 51.26% (macros included)
     - ``make lp-checks`` (floorplan check)
   * - outline and pins
     - rev A's, die at most 4,166,000 um2
     - 4,165,211 um2, with outline, ports, pins and pin order kept, and 108 supply pin shapes and 594 feed points
       equal to rev A's
     - sign-off ``frozen``, goal ``die_area_um2``, ``make lp-supply``
   * - spare cells
     - about 2% of cell area, every cell within 100 um
     - 2.29%, farthest cell 96.5 um
     - ``make lp-checks`` on the routed DEF
   * - power
     - at most 85.0 mW on the sustained workload
     - 80.51 mW (SRAMs 40.62, registers 19.77, clock network 12.46, logic 7.66, leakage 0.01 mW), where the
       flow's own report of the same layout gives 72.12 mW
     - sign-off ``power``, goal ``power_mw``, ``make lp-power``
   * - hit latency
     - first beat within 6 cycles
     - 5 cycles
     - bench ``+test=workload +revision=3``
   * - hit stream
     - one line every two cycles
     - 2 cycles per line
     - bench ``+test=workload +revision=3``
   * - size
     - at most 60,000 cells, 16 SRAMs
     - 28,222 standard cells and 16 SRAMs after synthesis, with 316 inferred clock gates
     - sign-off ``size``
   * - function
     - revision 3's RTL, gates proved as enables
     - equal: the CI flow's netlist and the final netlist against the RTL
     - ``make lp-equivalence``, sign-off ``equiv``, ``rtl``
   * - scan
     - every chain shifts through the gated banks
     - 8 chains, all 324 gates held low and opened by ``scan_en`` alone
     - ``make lp-checks`` (``scan-sim-gated``)
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20)
     - sign-off ``mutants``

The grade takes revision 3's RTL through the same flow at 8.333 ns with clock gates inferred by synthesis on the enabled
banks. The lock check's registers, the ring node and the stash port are left ungated, the gates' test enables are on
``scan_en``, the tree's skew is bounded at 0.25 ns, buffers at the tree's root aim its insertion delay at rev A's, and
power recovery runs on the routed block ahead of hold repair (runs lp-01 to lp-04). The stash port's registers sit at
the west end of the strip, the farthest sinks from the clock pin, where a gate's delay lengthened the tree's longest
branch and the tree builder delayed every other branch to balance it (run lp-04). Its own checks cover the shift with
every gate's enable held low, the lock check after every stage, the clock insertion against rev A's, the supply pins,
the equivalence with the gates as enables and the flow's own power report. The 85.0 mW goal is met by synthesis and
layout, so the RTL change of a stash lookup that reads only the tags (about 8 mW) is left to a later job.

Open items of the grade:

- The skew at the registers is wider than rev A's (0.435 against 0.257 ns slow). No limit applies to the skew. Hold
  repair covers it, and the sign-off hold is +0.083 ns against the grade's +0.05 ns.
- The sign-off command counts each flop's clock-pin power twice, once by the state-dependent table that matches and
  once by the default table, while the flow's own report counts only the first (run lp-01). The 85.0 mW goal is judged
  on the sign-off figure of 80.51 mW, and the flow's report of the same layout gives 72.12 mW.
- Power recovery keeps 0.3 ns of setup on its own estimate of the wires, since at 0.15 ns revision 3's block came out
  at -0.009 ns once routed again (run rev3-02). At 0.3 ns it resizes 1,554 cells of this layout, 1,451 of them to
  smaller cells, and takes the routed block from +0.614 to +0.313 ns on that estimate. The grade meets 85.0 mW by
  4.49 mW.
- The lock check's launch and capture registers are both ungated, but no constraint places them on one branch of the
  tree. The lock check is measured after every stage instead.
- The inferred clock gates exist only in the netlist, so the rule that clock gates stand behind wrappers holds for the
  RTL's own gates (``l2c_clock_gate``) and not for these. This follows the plan's choice of gates inferred by synthesis
  over gates in the RTL (design review P3).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make lp-finish``
     - the grade to its filled GDS in ``build/lp/`` (``lp-synth``, ``lp-place``, ``lp-cts`` and ``lp-route`` stop
       earlier)
   * - ``make lp-checks``, ``make lp-supply``, ``make lp-clock``, ``make lp-lock``
     - the grade's floorplan, scan (also with every clock gate's enable held low), reset, spare-cell and layer checks,
       its supply pins and feed points against rev A's, its clock insertion delay against rev A's, and the lock check
       after every stage that changes cells, each also on a broken input (``-bad``)
   * - ``make lp-power``, ``make lp-power-cts``, ``make lp-power-units``
     - the flow's own power report of the grade on the workload, by group and by unit, on the final layout or the tree
       stage, and the sign-off run's instance power grouped the same way
   * - ``make lp-ci``, ``make lp-equivalence``, ``make lp-early``
     - the grade's flow through global placement with its checks, that netlist against its RTL with its clock gates, and
       the sign-off command's early checks
   * - ``make lp-signoff``
     - the sign-off run of ``vltava_l2c_lp``

Compact derivative
------------------

.. image:: images/routed_compact.png
   :alt: routed layout of the compact derivative

Figures are those of revision 3's layout of run stash-02, and the sign-off figures are from the release run on commit
c4cf04f (run signoff-09-release-1.7). Timing is at the corners of rev A, with ``clk`` at 8.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 28 38 18

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 120 MHz, 250 ps setup uncertainty
     - setup slack +0.312 ns
     - sign-off ``slack``
   * - hold
     - 50 ps uncertainty, and at least +0.05 ns at the fast corner for the derivative's own metal-only changes
     - hold slack +0.087 ns
     - sign-off ``slack``, goal ``hold_slack_ns``
   * - lock check (design review R5)
     - at least 2 ns after every stage that changes cells
     - +3.436 ns placed, +3.196 ns after the tree, +2.846 ns on global routes, +2.962 ns routed, after hold repair and
       on the final layout
     - ``make compact-lock``
   * - die
     - at most 3,280,000 um2, rev A's width, at most 211 rows
     - 8,455 sites by 211 rows, core 4,058.40 x 797.58 um, die 4,066.08 x 805.14 um, 3,273,764 um2, 21.4% less than
       rev A's 4,165,211 um2
     - sign-off goal ``die_area_um2``, ``make compact-pins`` (width)
   * - starting utilization, aspect
     - the derivative's own, 66 +- 1% and 5.05 +- 0.1 (design review C1)
     - 66.24% (macros included), 5.050
     - ``make compact-checks`` (floorplan check, ``--settings compact``)
   * - pins
     - ports and pin order of rev A's final layout, with north and south x and layers, width, and west and east order
       and layers
     - ports and pin order kept, 396 north and 394 south pins at rev A's x and layers, 158 west and 118 east pins in
       rev A's order and layers, die width equal
     - sign-off ``frozen``, ``make compact-pins``
   * - feed points
     - where the chip's TopMetal2 straps cross the shorter die
     - 216 VDD (y = 90, 270, 450, 630 um) and 216 VSS (y = 180, 360, 540, 720 um), in
       ``signoff/feed_points_compact.toml``
     - ``scripts/feed_points``, sign-off ``rebuilt``
   * - static IR drop
     - within 0.5% on each rail, with the IR map read at the northern end of VDD
     - 0.150% (1.79 mV) on the worse rail
     - sign-off ``ir``, ``make compact-ir``
   * - spare cells
     - about 2% of cell area, every cell within 100 um of a cluster
     - 2.06%, farthest cell 99.0 um
     - ``make compact-checks`` on the routed DEF
   * - congestion at global route
     - no overflow before detailed routing
     - missed: 8 gcell edges with more wires than free tracks at global route and 16 after the incremental route of
       setup repair, with 1,980 gcell edges using part of their reserve (6,095 tracks, 17 at worst) against rev
       A's 185 (216), and 763 nets crossing the channel at the western tag pair on 927 tracks; detailed routing
       ended clean
     - router's log and congestion report, ``make compact-congestion``, ``make compact-channel``
   * - wire length
     - no limit
     - 4,865 mm against rev A's 5,518 mm (Metal2 0.89, Metal3 0.86, Metal4 0.83, Metal5 0.93 of rev A's)
     - ``make compact-wires``
   * - clock insertion delay
     - no limit, given to the chip
     - ``clk`` 2.357 ns slow and 0.882 ns fast, mean at the registers, 0.235 and 0.106 ns earlier than rev A's
     - flow's clock report, :doc:`integration`
   * - power
     - no limit, reported against rev B's 91.88 mW
     - 89.22 mW on the sustained workload
     - sign-off ``power``
   * - hit latency, hit stream
     - 6 cycles, 2.0 cycles a line
     - 5 cycles, 2 cycles per line
     - bench ``+test=workload +revision=3``
   * - size
     - at most 60,000 cells, 16 SRAMs
     - 32,501 standard cells and 16 SRAMs after synthesis
     - sign-off ``size``
   * - function
     - revision 3's RTL
     - equal: the CI flow's netlist and the final netlist against the RTL
     - ``make compact-equivalence``, sign-off ``equiv``, ``rtl``
   * - scan
     - every chain shifts
     - 8 chains on the routed netlist, with a broken chain that must fail
     - ``make compact-checks``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20)
     - sign-off ``mutants``

The derivative takes revision 3's RTL through the same flow at 8.333 ns in the chip's outline of 211 rows at rev A's width,
with its own floorplan targets (66% and 5.05, design review C1) and the channel's tracks derived against the wires that
cross it (C2). The stash path was cut to a patch at the west edge after the first layout overflowed at global route
round the western tags (run compact-01), and setup is repaired a second time on the global routes (run rev3-02). It has its own pin order and feed-point files and its own checks: the
floorplan with rev A's layout as the failing case, the pins against rev A's, scan, reset, spares, layers, the lock
check after every stage, equivalence and the IR map north of the last VDD strap.

Open items of the derivative:

- Global routing leaves 8 gcell edges with more wires than free tracks, near (806.4, 216.0) um by the western tags,
  and the incremental route after setup repair leaves 16, near (1180.8, 273.6) um, against none in rev A.
  1,980 gcell edges use part of their reserve, against 185 in rev A. The detailed route was clean, but a later
  metal-only change there has less room than in rev A. The second setup repair is needed because the incremental
  route after the first detoured a read net there (run rev3-02).
- The lock check is +2.962 ns on the final layout, above the 2 ns of R5 but 0.25 ns under rev A's. The worst path at
  sign-off runs from a tag array register into the hit vector (+0.312 ns).
- The mean insertion delay of ``clk`` is 0.235 ns earlier than rev A's, which the chip's tree takes from the timing
  models; the derivative has no limit on it.
- The side-by-side tags were tried together with routability-driven placement and a lower Metal3 adjustment, so that
  arrangement's missed setup (-0.816 ns at global route) is not its alone (run compact-01).
- The channel's track count is a model of the tag's obstructions, the grid and the via stacks, checked against the
  macros and special nets of rev A's and the derivative's layouts, and not a router's count. The router's own count of
  the first layout's crowded area (625 tracks for 749 nets) is in run compact-01.
- The pin comparison leaves out the size of each pin shape and does not check that the west and east pins are centred
  on the new channel. The floorplan writes them there, and ``doc/pin_order_compact.txt`` is held to the built file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make compact-finish``
     - the derivative to its filled GDS in ``build/compact/`` (``compact-synth``, ``compact-floorplan``,
       ``compact-place``, ``compact-cts`` and ``compact-route`` stop earlier)
   * - ``make compact-checks``, ``make compact-floorplan-bad``, ``make compact-pins``, ``make compact-lock``
     - the derivative's floorplan, scan, reset, spare-cell and layer checks, rev A's layout against its floorplan
       targets, its pins against rev A's, and the lock check after every stage that changes cells, each also on a broken
       input (``-bad``)
   * - ``make compact-congestion``, ``make compact-wires``, ``make compact-channel``, ``make compact-ir``
     - the congestion map at global route (``doc/images/congestion_compact.png``), wire length by layer against rev A's,
       the tracks across the channel at the western tag pair against the wires that cross it, and the sign-off run's IR
       map north of the last VDD strap
   * - ``make compact-ci``, ``make compact-equivalence``, ``make compact-early``, ``make compact-floorplan-check``
     - the derivative's flow through global placement with its checks, that netlist against its RTL, the sign-off
       command's early checks, and its floorplan check on the placed layout
   * - ``make compact-signoff``, ``make compact-routed-picture``
     - the sign-off run of ``vltava_l2c_compact``, and ``doc/images/routed_compact.png``

64 KiB derivative
-----------------

``vltava_l2c_64k`` holds 64 KiB in four ways of 512 sets with 32-byte lines, for a chip whose cores need twice the
cache. It carries revision 3 at 8.333 ns with rev A's constraints, corners, port budgets, ports, pin order and
``LINE_BUFFERS`` = 4, without the low-power grade's inferred gates (rev B's function, revision 1, up to release 1.5).
Its RTL is revision 3's patched copy with ``rev3/64k/sets.patch`` on top (rev B's with ``grade/64k/sets.patch`` at
revision 1), which changes the sizes and what follows from
them and nothing of the order or outcome of requests. The set index is address [13:5] with an 18-bit tag, the overflow
bitmap has 512 flops at ``OVERFLOW_MAP`` 0x20 to 0x2F, ``INFO`` [19:16] reads 1, and the tag sweep after ``rst_n``
gives the first ready after 515 cycles (513 in test mode). Tags are held in 512x32 macros, data in 1024x64 macros and
check bits in 1024x16 macros, 2.749 mm2 of macros in all.

The derivative keeps rev A's width, its north and south pins at rev A's x positions and layers, and every pin on rev
A's edge in rev A's order, and its height grows with the macros. It is planned at 8,455 sites by 346 rows, a core of
4,058.40 x 1,307.88 um and a die of 4,066.08 x 1,315.44 um (5,348,684 um2), with macro rows 336.46 um tall and a
channel of 634.96 um between their pin edges. The stash path starts as the compact derivative's patch at the west edge.
The read path is its hard part. A data macro's clock-to-output, the OCV, the setup uncertainty and the register's
setup leave about -0.1 ns of the 8.333 ns before the macros' clock advance, so the advance of each macro kind is set
from the slack of the paths into and out of the macros after placement.

Figures are those of revision 3's layout of run stash-02, and the sign-off figures are from the release run on commit
c4cf04f (run signoff-09-release-1.7). ``grade/64k.mk`` holds the derivative's targets, which carry the prefix
``64k-``. ``make 64k-rtl`` writes its patched RTL to ``build/64k/rtl/``, ``make 64k-finish`` builds
it to its filled GDS in ``build/64k/`` (``64k-synth``, ``64k-floorplan``, ``64k-place``, ``64k-cts`` and
``64k-route`` stop earlier), and ``make 64k-signoff`` runs its sign-off. ``make 64k-checks``, ``64k-pins``,
``64k-lock``, ``64k-equivalence``, ``64k-classes``, ``64k-reset-paths``, ``64k-congestion``, ``64k-wires``,
``64k-channel`` and ``64k-ir`` run its own checks and reports, each with a ``-bad`` target for its failing case where
it has one, and ``make bench-64k`` and ``bench-64k-bad`` its bench at 512 sets.

.. list-table::
   :header-rows: 1
   :widths: 16 38 28 18

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 120 MHz (8.333 ns), 250 ps setup uncertainty
     - setup slack +0.385 ns
     - sign-off ``slack``
   * - hold
     - 50 ps uncertainty, and at least +0.05 ns at the fast corner for the derivative's own metal-only changes
     - hold slack +0.085 ns
     - sign-off ``slack``, goal ``hold_slack_ns``
   * - ring clock, scan shift
     - 20 MHz asynchronous, 25 MHz
     - met in ``func`` and ``shift``
     - sign-off ``slack``, ``crossings``
   * - port budgets
     - 3.3, 3.75, 4.5 and 20 ns, with 50 fF on the stash port
     - met, from the mean clock arrival
     - sign-off ``sdc``, ``clocks``
   * - read path
     - each macro kind's clock advance set from the read and into-macro classes at placement
     - data 0.65 ns, check 0.7 ns, tag 0.5 ns; the data read is the worst path at sign-off, +0.385 ns, and the
       flow's classes on the final layout give +0.391 ns on the data read and +0.390 ns into the data macros
     - ``make 64k-classes``
   * - lock check (design review R5)
     - at least 2 ns after every stage that changes cells
     - +3.302 ns placed, +3.202 ns after the tree, +2.982 ns at global route, +2.987 ns routed and final
     - ``make 64k-lock``
   * - die
     - at most 5,355,000 um2, rev A's width, 346 rows
     - 8,455 sites by 346 rows, core 4,058.40 x 1,307.88 um, die 4,066.08 x 1,315.44 um, 5,348,684 um2
     - sign-off goal ``die_area_um2``
   * - starting utilization, aspect
     - the derivative's own, the first synthesis's figure at this outline +- 1% and 3.09 +- 0.1
     - 62.82% (62.8 +- 1), 3.091
     - floorplan check, ``make 64k-floorplan-bad``
   * - pins
     - ports and pin order of rev A's final layout, with north and south x and layers, width, and west and east order
       and layers at the new channel's middle
     - kept: die width and 1,066 signal ports agree with rev A's
     - sign-off ``frozen``, ``make 64k-pins``
   * - feed points
     - where the chip's TopMetal2 straps cross the taller die, VDD at y = 90 to 1,170 um and VSS at 180 to 1,260 um,
       378 points of each
     - 378 VDD and 378 VSS points in signoff/feed_points_64k.toml
     - sign-off ``rebuilt``
   * - static IR drop
     - within 0.5% on each rail, with the IR map read at its worst place
     - 0.103% (1.24 mV) on the worse rail
     - sign-off ``ir``, ``make 64k-ir``
   * - spare cells
     - about 2% of cell area, every cell within 100 um of a cluster
     - 2.11%, farthest cell 97.1 um
     - ``make 64k-checks`` on the routed DEF
   * - power
     - no limit, reported against rev B's 91.88 mW
     - 93.45 mW, of which 44.24 mW in the SRAMs
     - sign-off ``power``
   * - hit latency, hit stream
     - 6 cycles, 2.0 cycles a line
     - 5 cycles, 2 cycles per line, at 512 sets
     - bench ``+test=workload +revision=3 +sets=512``
   * - size
     - at most 67,000 cells, 16 SRAMs (about 33,500 cells estimated)
     - 33,724 standard cells and 16 SRAMs after synthesis
     - sign-off ``size``
   * - function
     - revision 3's RTL with the derivative's patch
     - equal: the final netlist against the synthesized one and against the RTL; the CI flow's netlist against the RTL
     - sign-off ``equiv``, ``rtl``, ``make 64k-equivalence``
   * - DRC and LVS
     - clean, no waiver
     - clean
     - sign-off ``drc``, ``lvs``
   * - coverage
     - 90% of lines and branches
     - 97.4% of lines, 96.5% of branches
     - sign-off ``coverage``
   * - mutants
     - 85% of all, 70% of control
     - 86.7% (26 of 30), 80% (16 of 20)
     - sign-off ``mutants``

The read path, which the plan gave about -0.1 ns before the advance, was closed on the first layout by each kind's
advance (doc/plan.rst, "64 KiB derivative at 120 MHz", and run 64k-01). Open on the derivative:

* At global route 834 gcell edges run into their reserve by 1,247 tracks, 10 at worst (rev A 185 edges), with no
  overflow of the hard capacity and a clean detailed route.
* The worst path at sign-off, +0.385 ns, is a data macro's read into its array register.
* The mean insertion delay of ``clk`` is 2.537 ns slow and 0.960 ns fast, 0.055 and 0.028 ns earlier than rev A's
  (run errata-01). The derivative has no limit on it, and the chip's tree takes it from the timing
  models.
* The ``[frozen]`` comparison starts from rev A's final DEF with its macro masters swapped for the derivative's, a view
  that the project writes (``scripts/swap_macros``), since a run that loads the derivative's macros cannot read rev
  A's. Ports and pins are rev A's in it, and ``make 64k-pins`` compares the derivative with rev A's own DEF.
* The channel count is a model of the tracks, checked against the derivative's floorplan and final layout, not a
  router's figure.
* The bench's copy whose core reset leaves sets 256 to 511 relies on a flag that starts at 0 by an initial value, which
  only simulation gives. No run changes ``test_mode`` during a sweep. Each random run draws its pool of six sets, so a
  single run reaches a few sets of each half of the index.
* The eight mutants that survive are rev B's eight at the same places, with rev B's reasons (doc/testbench.rst).

Releases and whole-block runs
-----------------------------

Releases 1.0 to 1.3 were signed off by ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout, under the release
bars, and release 1.4 by ``make signoff``, which records the figures and runs the kit's extra DRC rules on every level.

==================== ========== ============================================================== ========================
release              commit     levels signed off                                              run
==================== ========== ============================================================== ========================
1.0                  0062050    rev A and rev B                                                signoff-02-release-1.0
1.1                  34241ce    rev A, rev B and the 133 MHz grade                             signoff-03-release-1.1
1.2                  1eb8e23    the three levels above and the low-power grade, from a clean   signoff-04-release-1.2
                                clone beside the working tree with ``lock`` compared
1.3                  319c281    the four levels above and the compact derivative, from a       signoff-05-release-1.3
                                clean clone beside the working tree with ``lock`` compared
1.4                  2983862    the five levels above and the 64 KiB derivative, by one        signoff-06-release-1.4
                                ``make signoff`` that recorded every level's figures, from a
                                clean clone beside the working tree with ``lock`` compared
1.5                  089c7da    the six levels above and rev C, by one ``make signoff`` that   signoff-07-release-1.5
                                recorded every level's figures, from a clean clone beside the
                                working tree with ``lock`` compared
1.6                  43e58af    the seven levels, the grades and derivatives at revision 3,    signoff-08-release-1.6
                                by one ``make signoff`` that recorded every level's figures,
                                three sign-off runs at a time, from a clean clone beside the
                                working tree with ``lock`` compared
1.7                  c4cf04f    the seven levels with the held stash, by one ``make signoff``  signoff-09-release-1.7
                                as for 1.6, with rev B's sign-off run, stopped with the
                                machine's session, run again in the same clone
1.8                  fe0275e    the seven levels with the low-power grade's stash port         signoff-10-release-1.8
                                ungated, by one ``make signoff`` as for 1.6, with every own
                                step passed
==================== ========== ============================================================== ========================

The record in ``runs/signoff.csv`` comes from the run of release 1.9 on commit dc73669 (run signoff-11-release-1.9),
which ended ``SIGNOFF PASS`` on all seven levels with three sign-off runs at a time, passed every one of the project's
own steps and recorded each level's figures, those of the levels' sections above. It built the seven levels and their
views in 44 minutes on the present machine. Its four levels at revision 3 have the sign-off figures of release 1.8
(commit fe0275e), whose six levels other than the low-power grade had final DEFs byte for byte those of release 1.7.
Release 1.7 ran on commit c4cf04f. It built the seven levels in 82 minutes; rev B's sign-off run, which started last and
had not ended when the machine's session stopped, took 90 minutes when run again beside other layouts. Release 1.6
(commit 43e58af) took 139 minutes for all seven, before the held stash.
The record runs of release 1.3 lost the 133 MHz grade's sign-off run to lack of memory, and so did a first run of
release 1.4 with two sign-off runs beside the builds, so ``make signoff`` now starts the sign-off runs once every level
is built, at most two at a time.

``make signoff`` builds every level from a clean checkout: rev A to GDS, both grades and both derivatives at revision
3, rev B from rev A and rev C from rev B, with the project's own checks on each and the errata runs on every level's
RTL with a mend taken out, the hand-off views, and then the whole sign-off run of each level.
``SIGNOFF_RELEASE=1`` applies the release bars, and ``SIGNOFF_RECORD=0`` leaves ``runs/signoff.csv`` alone.

``make ci`` runs the sign-off command's function checks on rev A (lock, design, bench, mutants and coverage) and on rev
B's patched RTL (lock, design and bench), rev B's unit bench and the failing cases of both benches, and the proof of
each of rev B's changes against its patch on rev A routed from the clean checkout, with rev A's layout as its failing
case. It runs the protocol models with a counterexample for each of their rules, a sweep of the random test over 300
seed and lock-rate pairs with its failing cases, the four-state reset simulation, the flow through global placement
with its checks, the equivalence of that flow's netlist with the RTL, the sign-off command's early checks on the placed
layout, and the floorplan and scan target check. For each grade and both derivatives it runs the flow through global
placement with its checks in each of its modes, that netlist's equivalence with the level's RTL (with the low-power
grade's clock gates proved as enables) and the sign-off command's early checks, and each derivative's floorplan check
with rev A's layout as its failing case. It runs the bench at 512 sets on the 64 KiB derivative's RTL with its two
broken copies. For rev C it runs the sign-off command's lock, design and bench checks on its patched RTL and the proof
of rev C's change on rev B routed from the clean checkout, with rev B's layout as its failing case. For revision 3 it
runs the twelve runs of ``design_133.json`` on the 256-set RTL (the 512-set RTL runs in the 64 KiB derivative's
bench). For every level it runs each erratum's cases on the level's RTL with that erratum's mend taken out, which must
fail on it (``make bench-errata-bad``). The steps run in six lanes side by side, each in
order, once the patched RTL of every level is made: rev A's flow and proofs at the flow's eight threads, the grades'
and the derivatives' flows at four threads each, the sign-off command at three cores. From a clean clone of commit
7039d39 with an empty HOME, on 15 cores with nothing else running, 33 of 33 steps passed in 438 seconds (7.3
minutes); commit 2c8a947, before revision 3, passed 31 of 31 in 401 seconds, and commit b8abae1, before rev C, 28 of 28
in 367 seconds. Before the lanes, 18 steps took 10 to 12 minutes
alone, and 22 took 33 minutes on commit 82bd2ec beside a release run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it builds or checks
   * - ``make handoff``
     - the hand-off views of all seven levels in ``build/handoff/`` (GDS, LEF, Liberty and SPEF of both
       corners, netlist, SDC of both modes, pin files, manifest), described in :doc:`integration`
   * - ``make model``
     - the two protocol models (needs the Debian package rumur)
