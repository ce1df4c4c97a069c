# Vltava-L2C

Vltava-L2C is a 32 KiB, four-way, write-back L2 cache with lock-on-stash for four real-time cores, built in IHP SG13G2 at
120 MHz as one flat block, `vltava_l2c`, with 16 SRAM macros. Cores reach it over an AXI4 slave port, a network DMA
stashes and locks whole lines over a stash port, misses and evictions go to memory over an AXI4 master port, and its
registers sit on a register ring clocked at 20 MHz. Rev B, `vltava_l2c_revb`, is its metal-only respin: a set always
keeps one unlocked way, a sticky "stash fell back" bit, and the revision field reading 1, made of spare cells and wired
on Metal1 and above on rev A's routed database. The 133 MHz grade, `vltava_l2c_133`, carries rev B's function at a
7.5 ns core clock, built anew from the same RTL and patches through the same flow, in rev A's outline with rev A's
pins, pin order, supply pins and feed points, so that it takes the same place on the chip. The low-power grade,
`vltava_l2c_lp`, carries rev B's function at 120 MHz in a layout of its own in the same place, with clock gates that
synthesis infers on the enabled register banks, a clock tree built round them and power recovery on the routed block.
The compact derivative, `vltava_l2c_compact`, carries rev B's function at 120 MHz for a second chip, in an outline of
211 rows at rev A's width (21.4% less die), with rev A's north and south pins at the same x positions and every pin on
rev A's edge in rev A's order.

![routed layout of rev A](doc/images/routed.png)

![routed layout of the compact derivative](doc/images/routed_compact.png)

All five levels are signed off. **Release 1.3 is commit 319c281**: `SIGNOFF_RELEASE=1 make signoff` from a clean clone
of it, placed beside the working tree so that the sign-off command's `lock` check compared the locked limits, built
all five levels with every one of the project's own checks passing and ended `SIGNOFF PASS` on `vltava_l2c`,
`vltava_l2c_133`, `vltava_l2c_lp`, `vltava_l2c_compact` and `vltava_l2c_revb` under the release bars, with every
figure matching the record (17 of 17 on each level; run
[signoff-05-release-1.3](runs/signoff-05-release-1.3.rst)). The record is [runs/signoff.csv](runs/signoff.csv) by
commit 319c281, from `make signoff` on a clean clone of commit 27c4ebe, which ended `SIGNOFF PASS` for rev A, rev B,
the low-power grade and the compact derivative, and in which the system stopped the 133 MHz grade's sign-off run for
lack of memory; so no record run gave `SIGNOFF PASS` on all five levels at once, and the grade's row is the one
recorded for release 1.2, which the release run matched. `make signoff` now runs at most two sign-off runs at once.
Releases 1.2, 1.1 and 1.0 were commits 1eb8e23, 34241ce and 0062050. signoff/pending lists no open item.

## Targets and results, rev A

Figures are from the record run of `make signoff` on commit 83f7814, which the release run on commit 1eb8e23 repeated
to the same values (run `signoff-04-release-1.2`), on the layout of flow run `flow-16-tag-word-flops`, which the
flow rebuilt byte for byte; rev B's changes are recorded in `eco-03-final-layout`. The runs of releases 1.0 and 1.1 on
the same layout gave the same figures. All runs are in [runs/](runs/table.rst). Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner
(1.32 V, -40 C, minimum RC) for hold, with 5% OCV, in both modes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup uncertainty | setup slack +0.358 ns | sign-off `slack` |
| hold | 50 ps uncertainty; at least +0.05 ns at the fast corner for rev B | hold slack +0.079 ns (fast corner) | sign-off `slack` |
| ring clock, scan shift | 20 MHz asynchronous, 25 MHz | met in `func` and `shift` | sign-off `slack`, `crossings` |
| port budgets | 3.3, 3.75, 4.5 and 20 ns | met, from the mean clock arrival | sign-off `sdc`, `clocks` |
| hit stream | one line every two cycles | 2 cycles per line | bench `+test=workload` |
| hit latency | first beat within 6 cycles | 5 cycles | bench `+test=workload` |
| size | about 30,000 cells, 16 SRAMs | 32,327 standard cells and 16 SRAMs after synthesis, `LINE_BUFFERS` = 4 | sign-off `size` |
| starting utilization | 52% | 51.92% (macros included) | `make floorplan-check` |
| outline | strip of about 4:1; die at most 4,210,000 um2 | 8,455 sites by 269 rows; core 4,058.40 x 1,016.82 um; die 4,066.08 x 1,024.38 um, 4,165,211 um2 (3.97:1) | `make floorplan-check`, sign-off goal `die_area_um2` |
| static IR drop | within 0.5% on each rail, the block's share of 3% | 0.157% (1.88 mV) on the worse rail, fed where the chip's TopMetal2 crosses | sign-off `ir` |
| spare cells | about 2% of cell area, every cell within 100 um | 2.26%, farthest cell 98.0 um | `make spares-check` on the routed DEF |
| lock check (design review R5) | at least 2 ns of slack, slow corner with maximum RC | +3.465 ns | `make lock-margin-check` |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | sign-off `mutants` |
| power | no limit | 90.85 mW on the sustained workload, 40.6 mW of it in the SRAMs | sign-off `power` |

## Targets and results, rev B

| Target | Specification | Measured | Source |
|---|---|---|---|
| metal-only | no cell added, removed, moved or resized | 0, 0, 0 and 0; 34 spare cells used, 83 nets rerouted | sign-off goals, `frozen` |
| frozen | placement, base layers, clock tree, ports, pins, pin order and outline of rev A | all kept | sign-off `frozen` |
| layers below Metal1 | identical to rev A, fill included | identical, 107,579 shapes and 89,074 instances | `make revb-compare` |
| function | the patched RTL | equal: each change against its patch, and the routed layout against all three | `make revb`, sign-off `equiv`, `rtl` |
| core clock, hold | as rev A | setup +0.358 ns, hold +0.079 ns | sign-off `slack` |
| lock check | positive | +2.278 ns | flow report of the changed layout |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| static IR drop | within 0.5% on each rail | 0.157% (1.88 mV) | sign-off `ir` |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80% (16 of 20) | sign-off `mutants` |
| hit stream, hit latency | 2 cycles a line, 6 cycles | 2 and 5 | bench `+test=workload +revision=1` |

## Targets and results, 133 MHz grade

Figures are from the same record run of `make signoff` on commit 83f7814, repeated by the release run on commit 1eb8e23,
as in release 1.1, on the grade's layout of run [grade-03-repair-margin](runs/grade-03-repair-margin.rst); the closure is recorded in runs
grade-01 to grade-03. Timing is at the corners of rev A, with `clk` at 7.5 ns.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 133 MHz (7.5 ns), 250 ps setup uncertainty | setup slack +0.300 ns | sign-off `slack` |
| hold | 50 ps uncertainty; at least +0.05 ns at the fast corner for the grade's own metal-only changes | hold slack +0.075 ns | sign-off `slack` |
| clock insertion delay | `clk`, mean at the registers, within 0.15 ns of rev A's 2.735 ns slow and 1.060 ns fast | 2.702 ns slow and 1.027 ns fast, 0.033 ns earlier at both | `make g133-clock` on the flow's clock report |
| static IR drop | within 0.5% on each rail | 0.120% (1.44 mV) on the worse rail | sign-off `ir` |
| utilization | 52% at the start | 51.96% (macros included) | `make g133-checks` (floorplan check) |
| outline and pins | rev A's; die at most 4,166,000 um2 | 4,165,211 um2; outline, ports, pins and pin order kept; 108 supply pin shapes and 594 feed points equal to rev A's | sign-off `frozen`, goal `die_area_um2`; `make g133-supply` |
| spare cells | about 2% of cell area, every cell within 100 um | 2.25%, farthest cell 96.3 um | `make g133-checks` on the routed DEF |
| power | no limit | 99.58 mW on the sustained workload at 7.5 ns | sign-off `power` |
| hit latency | first beat within 6 cycles | 5 cycles | bench `+test=workload +revision=1` at 7.5 ns |
| hit stream | one line every two cycles | 2 cycles per line | bench `+test=workload +revision=1` at 7.5 ns |
| size | about 30,000 cells, 16 SRAMs | 32,075 standard cells and 16 SRAMs after synthesis | sign-off `size` |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 97.5% of lines, 96.6% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80% (16 of 20) | sign-off `mutants` |

## Targets and results, low-power grade

Figures are from the record run of `make signoff` on commit 83f7814, repeated by the release run on commit 1eb8e23
(run [signoff-04-release-1.2](runs/signoff-04-release-1.2.rst)), on the grade's layout of that commit; the closure is
recorded in runs lp-01 to lp-03. Timing is at the corners of rev A, with `clk` at 8.333 ns.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup uncertainty | setup slack +0.187 ns | sign-off `slack` |
| hold | 50 ps uncertainty; at least +0.05 ns at the fast corner for the grade's own metal-only changes | hold slack +0.065 ns | sign-off `slack` |
| gating | every gate's enable in time at the gate, on the tree as built | worst gating slack +0.664 ns, slow corner with maximum RC | flow's clock report; sign-off `slack` times the enables with setup |
| clock insertion delay | `clk`, mean at the registers gated and ungated together, within 0.15 ns of rev A's 2.735 ns slow and 1.060 ns fast | 2.601 ns slow and 1.010 ns fast, 0.134 ns and 0.050 ns earlier; gated 2.616 and 1.015 ns, ungated 2.582 and 1.003 ns; skew 0.670 ns slow, 0.233 ns fast | `make lp-clock` on the flow's clock report |
| scan hops across the gates | hold read on every scan hop between a gated and an ungated register | 684 hops, worst hold slack +0.101 ns at the tree stage and +0.082 ns on the final layout, fast corner | flow's clock report of each stage |
| lock check (design review R5, P2) | at least 2 ns after every stage that changes cells | +3.257 ns placed, +3.159 ns after the tree, +2.905 ns routed, +2.901 ns after recovery, hold repair and on the final layout | `make lp-lock` |
| static IR drop | within 0.5% on each rail | 0.140% (1.68 mV) on the worse rail | sign-off `ir` |
| utilization | 52% at the start | 51.08% (macros included) | `make lp-checks` (floorplan check) |
| outline and pins | rev A's; die at most 4,166,000 um2 | 4,165,211 um2; outline, ports, pins and pin order kept; 108 supply pin shapes and 594 feed points equal to rev A's | sign-off `frozen`, goal `die_area_um2`; `make lp-supply` |
| spare cells | about 2% of cell area, every cell within 100 um | 2.16%, farthest cell 97.6 um | `make lp-checks` on the routed DEF |
| power | at most 85.0 mW on the sustained workload | 79.01 mW: SRAMs 40.63, registers 18.60, clock network 13.22, logic 6.56, leakage 0.01 mW; the flow's own report of the same layout gives 71.13 mW | sign-off `power`, goal `power_mw`; `make lp-power` |
| hit latency | first beat within 6 cycles | 5 cycles | bench `+test=workload +revision=1` |
| hit stream | one line every two cycles | 2 cycles per line | bench `+test=workload +revision=1` |
| size | at most 60,000 cells, 16 SRAMs | 27,478 standard cells and 16 SRAMs after synthesis, with 352 inferred clock gates | sign-off `size` |
| function | rev B's RTL, gates proved as enables | equal: the CI flow's netlist and the final netlist against the RTL | `make lp-equivalence`, sign-off `equiv`, `rtl` |
| scan | every chain shifts through the gated banks | 8 chains, all 360 gates held low and opened by `scan_en` alone | `make lp-checks` (`scan-sim-gated`) |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80% (16 of 20) | sign-off `mutants` |

## Targets and results, compact derivative

Figures are from the record run of `make signoff` on commit 27c4ebe, recorded by commit 319c281 and repeated by the
release run of that commit (run [signoff-05-release-1.3](runs/signoff-05-release-1.3.rst)), on the derivative's
layout; the closure is recorded in run
[compact-01-channel](runs/compact-01-channel.rst). Timing is at the corners of rev A, with `clk` at 8.333 ns.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup uncertainty | setup slack +0.314 ns | sign-off `slack` |
| hold | 50 ps uncertainty; at least +0.05 ns at the fast corner for the derivative's own metal-only changes | hold slack +0.080 ns | sign-off `slack`, goal `hold_slack_ns` |
| lock check (design review R5) | at least 2 ns after every stage that changes cells | +3.063 ns placed, +2.814 ns after the tree, +2.865 ns on global routes, +2.848 ns routed, after hold repair and on the final layout | `make compact-lock` |
| die | at most 3,280,000 um2, rev A's width, at most 211 rows | 8,455 sites by 211 rows; core 4,058.40 x 797.58 um; die 4,066.08 x 805.14 um, 3,273,764 um2, 21.4% less than rev A's 4,165,211 um2 | sign-off goal `die_area_um2`; `make compact-pins` (width) |
| starting utilization, aspect | the derivative's own, 66 +- 1% and 5.05 +- 0.1 (design review C1) | 66.21% (macros included), 5.050 | `make compact-checks` (floorplan check, `--settings compact`) |
| pins | ports and pin order of rev A's final layout; north and south x and layers, width, west and east order and layers | ports and pin order kept; 396 north and 394 south pins at rev A's x and layers, 158 west and 118 east pins in rev A's order and layers, die width equal | sign-off `frozen`; `make compact-pins` |
| feed points | where the chip's TopMetal2 straps cross the shorter die | 216 VDD (y = 90, 270, 450, 630 um) and 216 VSS (y = 180, 360, 540, 720 um), signoff/feed_points_compact.toml | `scripts/feed_points`; sign-off `rebuilt` |
| static IR drop | within 0.5% on each rail; the IR map read at the northern end of VDD | 0.203% (2.44 mV) on VSS, the worse rail; VDD 2.35 mV at worst, at (2128.3, 7.7) um by the south pins, and 1.46 mV north of its last strap, at (2132.8, 763.2) um in the north row gap | sign-off `ir`; `make compact-ir` |
| spare cells | about 2% of cell area, every cell within 100 um of a cluster | 94 clusters, 2.08%, farthest cell 98.6 um | `make compact-checks` on the routed DEF |
| congestion at global route | no overflow before detailed routing | no overflow; 1,627 gcell edges use part of their reserve (3,715 tracks, 9 at worst) against rev A's 385 (545); 757 nets cross the channel at the western tag pair on 927 tracks | run compact-01, `make compact-congestion`, `make compact-channel` |
| wire length | no limit | 4,850 mm against rev A's 5,518 mm (Metal2 0.89, Metal3 0.88, Metal4 0.81, Metal5 0.92 of rev A's) | `make compact-wires` |
| clock insertion delay | no limit; given to the chip | `clk` 2.543 ns slow and 0.953 ns fast, mean at the registers, 0.19 and 0.11 ns earlier than rev A's | flow's clock report, doc/integration.rst |
| power | no limit; reported against rev B's 90.86 mW | 89.06 mW on the sustained workload (SRAMs 40.63 mW) | sign-off `power` |
| hit latency, hit stream | 6 cycles, 2.0 cycles a line | 5 cycles, 2 cycles per line | bench `+test=workload +revision=1` |
| size | at most 60,000 cells, 16 SRAMs | 32,523 standard cells and 16 SRAMs after synthesis | sign-off `size` |
| function | rev B's RTL | equal: the CI flow's netlist and the final netlist against the RTL | `make compact-equivalence`, sign-off `equiv`, `rtl` |
| scan | every chain shifts | 8 chains on the routed netlist, with a broken chain that must fail | `make compact-checks` |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 97.4% of lines, 96.4% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% (26 of 30), 80% (16 of 20) | sign-off `mutants` |

## Status

Closed:

- The specification (doc/plan.rst, doc/interface.rst), the protocol models (`make model`), the review table
  (doc/design_review.rst), the RTL, the testbench and its reference model.
- Rev A: the flow from synthesis through scan, floorplan, power grid, placement, spare cells, clock trees, routing,
  hold and limit repair on the extracted block, final views, GDS merge and density fill, at four line buffers on the
  outline derived again for them.
- Rev B: the three patches in eco/, the change scripts that make them of spare cells on rev A's routed database, their
  proofs, the layer comparison, its bench and the unit bench of the stash bit (doc/testbench.rst).
- The 133 MHz grade: rev B's RTL through the same flow at 7.5 ns with its own constraints, a macro advance set from
  the read path and a setup repair margin for the paths into the macros (runs grade-01 to grade-03), its own checks,
  bench runs, hand-off views and sign-off. Its paths did not call for a timing-only patch: the paths into the macros
  were at +0.355 ns placed on ideal clocks, their worst paths start at the issue stage rather than at the write data,
  and the read select met 7.5 ns without the sixth cycle of hit latency (doc/design_review.rst, G1 and G2).
- The low-power grade: rev B's RTL through the same flow at 8.333 ns with clock gates inferred by synthesis on the
  enabled banks (the lock check's registers and the ring node left ungated), the gates' test enables on `scan_en`, a
  tree skew bound of 0.25 ns, power recovery on the routed block ahead of hold repair, its own checks (the shift with
  every gate's enable held low, the lock check after every stage, the clock insertion against rev A's, the supply pins,
  the equivalence with the gates as enables, the flow's own power report), hand-off views and sign-off (runs lp-01 to
  lp-03). 85.0 mW is met by synthesis and layout, so the RTL lever of a stash lookup that reads only the tags (about
  8 mW) is left to a later job.
- The compact derivative: rev B's RTL through the same flow at 8.333 ns in the chip's outline of 211 rows at rev A's
  width, with its own floorplan targets (66% and 5.05, design review C1), the channel's tracks derived against the wires
  that cross it (C2), the stash path cut to a patch at the west edge after the first layout overflowed at global route
  round the western tags (run compact-01), its own pin order and feed-point files, its own checks (floorplan with rev
  A's layout as the failing case, pins against rev A's, scan, reset, spares, layers, lock check after every stage,
  equivalence, the IR map north of the last VDD strap), hand-off views and sign-off.
- The hand-off views of all five levels (`make handoff`) and the integration notes (doc/integration.rst).
- Density: the kit's density rules are not run at block level, because their global TopMetal2 minimum (TM2.c) can
  only be met by the chip, which owns TopMetal2 over the block. The block draws no TopMetal2, which
  `make gds-layers-check` checks, and is filled from Activ to TopMetal1. After fill, as a share of the die (fill step
  of flow-16): Activ 41.8%, GatPoly 20.6%, Metal1 46.4%, Metal2 43.3%, Metal3 42.4%, Metal4 44.1% (44.0% in rev B),
  Metal5 39.6%, TopMetal1 43.6%, TopMetal2 0%.
- Release 1.0, commit 0062050: both levels signed off from a clean checkout, under the release bars
  (`signoff-02-release-1.0`).
- Release 1.1, commit 34241ce: all three levels signed off from a clean checkout, under the release bars
  (`signoff-03-release-1.1`).
- Release 1.2, commit 1eb8e23: all four levels signed off from a clean clone beside the working tree, with `lock`
  compared, under the release bars (`signoff-04-release-1.2`).
- Release 1.3, commit 319c281: all five levels signed off from a clean clone beside the working tree, with `lock`
  compared, under the release bars (`signoff-05-release-1.3`).
- The reset-path delays of the integration notes, from the final layouts of every level (`make reset-paths`), and the
  routed picture above, which draws the macros by kind and the routing thin over the placement.
- CI with the function checks of both revisions, coverage, mutants, the protocol models, a random sweep with its
  failing cases, the four-state reset check, the flow through global placement, equivalence, the early checks and the
  floorplan and scan check, and for each grade and the compact derivative its flow through global placement with its
  checks, the equivalence of that netlist with its RTL and its early checks, and the derivative's floorplan check with
  its failing case.

RTL freeze: the RTL was frozen at commit 355d5da. Two changes followed it, each with its reason. Commit 058a6bd set
`LINE_BUFFERS` to 4, since synthesis counted 36,667 cells with six line buffers against the planned 30,000 (design
review R11; 32,250 at four), and the outline was derived again at 52% starting utilization and frozen: 8,455 sites by
269 rows, a core of 4,058.40 x 1,016.82 um and a die of 4,066.08 x 1,024.38 um. Commit 5d0cf85 stopped core misses
taking line buffers from a stash that has waited 8 cycles, after 20 of the 300 random runs with four buffers failed
on reads that returned a line from before its stash (doc/testbench.rst, "A stash held behind misses"); it adds 77
cells. The floorplan keeps the outline for every later netlist.

Open:

- Seven mutants survive rev A's draw and eight rev B's, the same seven and one that rev B's lock limit makes equal to
  the design (doc/testbench.rst, Mutants). For each, the document gives the reason why no sequence at the ports can
  tell it from the design; they are listed rather than caught.
- Rev B's "stash fell back" bit, which both grades and the compact derivative carry too, is built as the requirement words it, but under rev B's
  lock limit no stash writes through in fault-free operation, so its set path cannot be reached from the ports; a unit
  bench sets, reads and clears it (`make revb-unit`). This stays open with the customer.
- The timing models leave out path exceptions with `-through` or `-to` points and have not been used at chip level.
- Both grades' and the compact derivative's RTL is rev B's, and the sign-off command drew the same mutants on it: the
  same eight survive (0, 12, 17, 30, 92, 96, 97 and 101), for the reasons given in doc/testbench.rst.
- The compact derivative routes with no overflow at global route, but 1,627 gcell edges use part of their reserve,
  most of them in the 87 um strips between the western tags and their rows, against 385 in rev A (run compact-01). The
  detailed route was clean; a later metal-only change there has less room than in rev A.
- The derivative's lock check is +2.848 ns on the final layout, above the 2 ns of R5 but 0.6 ns under rev A's, and its
  worst flow path is the transport into the hit vector (+0.236 ns in the flow, +0.314 ns at sign-off).
- The side-by-side tags were tried together with routability-driven placement and a lower Metal3 adjustment, so its
  missed setup (-0.816 ns at global route) is not that arrangement's alone (run compact-01).
- The channel's track count is a model of the tag's obstructions, the grid and the via stacks, checked against the
  macros and special nets of rev A's and the derivative's layouts, not a router's count; the router's own count of the
  first layout's crowded area (625 tracks for 749 nets) is in run compact-01.
- The pin comparison leaves out the size of each pin shape and does not check that the west and east pins are centred on
  the new channel; the floorplan writes them there, and doc/pin_order_compact.txt is held to the built file.
- The 133 MHz grade's lock check has +1.094 ns on the flow's final report, less than the 2 ns that rev A keeps for rev
  B's change. The grade already carries that change and no limit applies, but a later change to its lock check has less
  room than rev A had.
- The path classes are measured by the flow's own report (`make path-classes`), whose slack on the 133 MHz grade's final
  layout reads 0.1 ns under the sign-off command's (+0.203 against +0.300 ns).
- The low-power grade's mean insertion delay at the slow corner is 0.134 ns ahead of rev A's, 0.016 ns inside its
  bound, and its skew at the registers is wider than rev A's (0.670 against 0.468 ns slow). No limit applies to the
  skew; hold repair covers it, and the sign-off hold is +0.065 ns against the grade's +0.05 ns.
- The sign-off command counts each flop's clock-pin power twice over, once by the state-dependent table that matches and
  once by the default table, while the flow's own report counts only the first (run lp-01). The grade's 79.01 mW is
  the sign-off figure, on which the 85.0 mW goal is judged; the flow's report of the same layout gives 71.13 mW.
- Power recovery holds its 0.15 ns setup margin on its own estimate of the wires: on the final layout setup came out at
  +0.124 ns after the block was routed again. It gained 0.22 mW (run lp-03).
- The lock check's launch and capture registers are both ungated, but no constraint places them on one branch of the
  tree; the lock check is measured after every stage instead.
- The inferred clock gates exist only in the netlist, so the rule that clock gates stand behind wrappers holds for the
  RTL's own gates (`l2c_clock_gate`), not for these. This follows the plan's choice of gates inferred by synthesis over
  gates in the RTL (design review P3).
- The record runs of release 1.3 lost the 133 MHz grade's sign-off run to lack of memory twice, so its record row is
  release 1.2's; the release run of commit 319c281 signed it off and matched that row (run signoff-05).
- CI took 33 minutes on commit 82bd2ec, beside the release run, against the aim of about 20; alone it took 10 to 12
  minutes before the compact derivative's four steps (about 4 minutes) were added.
- Under the release bars the sign-off command's DRC check runs without the kit's extra rules on a design of over
  10,000 cells, and says so. The record run ran them and found every level clean.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks on rev A (lock, design, bench, mutants and coverage) and on rev B's
patched RTL (lock, design and bench), rev B's unit bench and the failing cases of both benches, the proof of each of
rev B's changes against its patch on rev A routed from the clean checkout, with rev A's layout as its failing case,
the protocol models
with a counterexample for each of their rules, a sweep of the random test over 300 seed and lock-rate pairs with its
failing cases, the four-state reset simulation, the flow through global placement with its checks, the equivalence of
that flow's netlist with the RTL, the sign-off command's early checks on the placed layout, and the floorplan and scan
target check, and for each grade and the compact derivative its flow through global placement with its checks in
each of its modes, that netlist's equivalence with the level's RTL (with the low-power grade's clock gates proved as
enables) and the sign-off command's early checks, and the derivative's floorplan check with rev A's layout as its
failing case. It prints `N passed, N failed` and exits non-zero on any failure. It took 10 to 12 minutes on 15
cores from a clean checkout with an empty HOME (18 of 18 steps passed on commits a26b672 and b79f564); with the
compact derivative's steps, 22 of 22 passed on commit 82bd2ec in 33 minutes, beside a release run.

Other targets:

| target | what it builds or checks |
|---|---|
| `make synth` | the synthesized netlist in build/flow/ |
| `make floorplan` | outline, macros, pins, scan flops and power grid |
| `make place` | global placement, spare cells, scan chains, repair and detailed placement |
| `make cts`, `make route` | clock trees and repair; global and detailed routing |
| `make finish` | final database, netlist, parasitics and the filled GDS (build/flow/6_final.gds) |
| `make views` | the block's LEF abstract and slow and fast timing models |
| `make signoff` | all five levels from a clean checkout: rev A to GDS, both grades, the compact derivative, rev B from rev A, the project's own checks on each, the hand-off views and the whole sign-off run of each level (`SIGNOFF_RELEASE=1` applies the release bars; `SIGNOFF_RECORD=0` leaves runs/signoff.csv alone) |
| `make revb` | rev B: the patched RTL, the changes on rev A's routed database, its GDS, the layer comparison, the timing and limit check and the proofs, each with its failing case |
| `make revb-signoff` | the sign-off run of `vltava_l2c_revb` |
| `make bench-revb`, `make revb-unit` | rev B's bench runs and the unit bench of the stash bit |
| `make handoff` | the hand-off views of all five levels in build/handoff/ (GDS, LEF, Liberty and SPEF of both corners, netlist, SDC of both modes, pin files, manifest) |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make dft-checks` | scan shift through every chain, the reset check and the spare-cell check, each also on a broken input |
| `make bench-sweep` | the random test over many seeds |
| `make flow-picture`, `make flow-routed-picture` | doc/images/placed.png and doc/images/routed.png |
| `make path-classes`, `make reset-paths` | the worst path of each path class at placement and on the final layout; the reset pins' delays to their synchronizers |
| `make g133-finish` | the 133 MHz grade to its filled GDS in build/g133/ (`g133-synth`, `g133-place`, `g133-route` stop earlier) |
| `make g133-checks`, `make g133-supply`, `make g133-clock` | the grade's floorplan, scan, reset, spare-cell and layer checks; its supply pins and feed points against rev A's; its clock insertion delay against rev A's; each also on a broken input (`-bad`) |
| `make g133-bench`, `make g133-classes`, `make g133-reset-paths` | rev B's bench runs on the grade's RTL at 7.5 ns; the grade's path classes and reset paths |
| `make g133-ci`, `make g133-equivalence`, `make g133-early` | the grade's flow through global placement with its checks, that netlist against its RTL, and the sign-off command's early checks |
| `make g133-signoff` | the sign-off run of `vltava_l2c_133` |
| `make lp-finish` | the low-power grade to its filled GDS in build/lp/ (`lp-synth`, `lp-place`, `lp-cts`, `lp-route` stop earlier) |
| `make lp-checks`, `make lp-supply`, `make lp-clock`, `make lp-lock` | the grade's floorplan, scan (also with every clock gate's enable held low), reset, spare-cell and layer checks; its supply pins and feed points against rev A's; its clock insertion delay against rev A's; the lock check after every stage that changes cells; each also on a broken input (`-bad`) |
| `make lp-power`, `make lp-power-cts`, `make lp-power-units` | the flow's own power report of the grade on the workload, by group and by unit, on the final layout or the tree stage; the sign-off run's instance power grouped the same way |
| `make lp-ci`, `make lp-equivalence`, `make lp-early` | the grade's flow through global placement with its checks, that netlist against its RTL with its clock gates, and the sign-off command's early checks |
| `make lp-signoff` | the sign-off run of `vltava_l2c_lp` |
| `make compact-finish` | the compact derivative to its filled GDS in build/compact/ (`compact-synth`, `compact-floorplan`, `compact-place`, `compact-cts`, `compact-route` stop earlier) |
| `make compact-checks`, `make compact-floorplan-bad`, `make compact-pins`, `make compact-lock` | the derivative's floorplan, scan, reset, spare-cell and layer checks; rev A's layout against its floorplan targets; its pins against rev A's; the lock check after every stage that changes cells; each also on a broken input (`-bad`) |
| `make compact-congestion`, `make compact-wires`, `make compact-channel`, `make compact-ir` | the congestion map at global route (doc/images/congestion_compact.png); wire length by layer against rev A's; the tracks across the channel at the western tag pair against the wires that cross it; the sign-off run's IR map north of the last VDD strap |
| `make compact-ci`, `make compact-equivalence`, `make compact-early`, `make compact-floorplan-check` | the derivative's flow through global placement with its checks, that netlist against its RTL, the sign-off command's early checks, and its floorplan check on the placed layout |
| `make compact-signoff`, `make compact-routed-picture` | the sign-off run of `vltava_l2c_compact`; doc/images/routed_compact.png |
| `make power-report` | the flow's own power report of any level's tree stage or final layout (`FLOW_DIR`, `POWER_STAGE`) |

## Needed tools

The flow runs on the installed EDA tools for synthesis, placement and routing, simulation and equivalence, named with
their versions and the steps they run in [tools/README.rst](tools/README.rst); OpenROAD and KLayout (its Python module)
for pictures, the GDS merge and fill; Python 3; rumur and gcc for the protocol models; and the installed sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module a file, and `files.f` |
| tb/ | the testbench and its reference model |
| model/ | the Murphi protocol models |
| constraints/ | the SDC of each mode |
| flow/ | the layout scripts, one a stage, `flow.mk` and the hand-off rules |
| eco/ | rev B: its patches of the RTL and the change scripts that make them on rev A's routed database |
| grade/ | the two grades' and the compact derivative's make includes, and the place for timing-only patches of the 133 MHz grade (none so far) |
| tools/ | everything that names the EDA tools: make includes, synthesis script, versions |
| scripts/ | the project's own checks, the CI steps and `make signoff` |
| tests/ | scan benches (also with every clock gate held low), the reset bench, the power workload's dump, the unit bench of rev B's stash bit; `tests/cases/` holds the generators of the broken inputs |
| signoff/ | the sign-off configuration of each level, the locked limits, the IR-drop feed points (the compact derivative's of its own) and the pending list |
| doc/ | the specification (start at doc/plan.rst), the integration notes, the pin files of each edge and the pin order files |
| runs/ | the table of runs and a record of each run that decided something |
