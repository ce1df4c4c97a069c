# Vltava-L2C

Vltava-L2C is a 32 KiB, four-way, write-back L2 cache with lock-on-stash for four real-time cores, built in IHP SG13G2 at
120 MHz as one flat block, `vltava_l2c`, with 16 SRAM macros. Cores reach it over an AXI4 slave port, a network DMA
stashes and locks whole lines over a stash port, misses and evictions go to memory over an AXI4 master port, and its
registers sit on a register ring clocked at 20 MHz. A metal-only respin, `vltava_l2c_revb`, is planned and not built.

![routed layout](doc/images/routed.png)

The design is routed and filled to GDS, and **not signed off**: the last whole sign-off run, `signoff-01-frozen-rtl`, ended
`SIGNOFF OPEN` with one open item, the global TopMetal2 density rule, which the block cannot meet because TopMetal2
belongs to the chip (see [signoff/pending](signoff/pending)).

## Targets and results

Figures are from the layout that commit 233a597 builds (flow run `flow-12-signoff-corner-rc`) and its sign-off run
`signoff-01-frozen-rtl`, both recorded in [runs/](runs/table.rst). Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and
the fast corner for hold, with 5% OCV, in both modes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 120 MHz, 250 ps setup uncertainty | setup slack +0.291 ns | sign-off `slack` |
| hold | 50 ps uncertainty, slow and fast corners | hold slack +0.020 ns (fast corner) | sign-off `slack` |
| ring clock, scan shift | 20 MHz asynchronous, 25 MHz | met in `func` and `shift` | sign-off `slack`, `crossings` |
| port budgets | 3.3, 3.75, 4.5 and 20 ns | met, from the mean clock arrival | sign-off `sdc`, `clocks` |
| hit stream | one line every two cycles | 2 cycles per line | bench `+test=workload` |
| hit latency | first beat within 6 cycles | 5 cycles | bench `+test=workload` |
| size | about 30,000 cells, 16 SRAMs | 36,667 standard cells and 16 SRAMs after synthesis, `LINE_BUFFERS` = 6 | `flow-13-line-buffer-sizes` |
| starting utilization | 52% | 51.87% (macros included) | `make floorplan-check` |
| outline | strip of about 4:1 | die 4,125.60 x 1,039.50 um (3.97:1) | `make floorplan-check` |
| static IR drop | within 3% on each rail | 0.102% (1.2 mV) on the worse rail, fed where the chip's TopMetal2 crosses | sign-off `ir` |
| spare cells | about 2% of cell area, every cell within 100 um | 2.13%, farthest cell 98.9 um | `make spares-check` on the routed DEF |
| lock check (design review R5) | at least 2 ns of slack | +3.031 ns | flow report, nominal extraction |
| DRC and LVS | clean, no waiver | LVS clean; DRC clean but TM2.c | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | sign-off `mutants` |
| power | no limit | 98.0 mW on the sustained workload, 46.1 mW of it in the SRAMs | sign-off `power` |

## Status

Done:

- The specification (doc/plan.rst, doc/interface.rst), the protocol models (`make model`), the review table
  (doc/design_review.rst), the RTL, the testbench and its reference model.
- The flow from synthesis through scan, floorplan, power grid, placement, spare cells, clock trees, routing, final views,
  GDS merge and density fill, with the block's abstract and timing models (`make views`).
- A whole sign-off run in both modes and at every corner, with its report lines in the run records and its one miss in
  signoff/pending. `make signoff` from a clean checkout of commit f43a99f reproduced it with the same figures, and its
  own checks passed.
- CI with the function checks, coverage, mutants, a random sweep, the four-state reset check, the flow through global
  placement, equivalence, the early checks and the floorplan and scan check.

RTL freeze: the RTL is frozen at commit 355d5da, the last RTL change, with the outline that 52% starting utilization
gave for it: 8,579 sites by 273 rows, a core of 4,117.92 x 1,031.94 um and a die of 4,125.60 x 1,039.50 um. The
floorplan keeps that outline for every later netlist. A later RTL change needs a reason from a report, a review finding
or a failing test.

Open:

- `drc` rule TM2.c (global TopMetal2 density at least 25%): the kit's density deck holds the block to a chip-level
  rule on a layer that the specification leaves to the chip. The block draws no TopMetal2 (0%), which
  `make gds-layers-check` checks; the chip's straps and fill over the block are to meet the rule.
- Seven mutants survive (doc/testbench.rst, Mutants). For each, the document gives the reason why no sequence at the
  ports can tell it from the design; they are listed rather than caught.
- The metal-only respin `vltava_l2c_revb` is not built. Its rules are in the specification, and the protocol model
  covers its lock limit. The model shows that under rev B's lock limit the requested "stash fell back" bit, set on a
  write-through stash, can never be set, since a stash then always has a free way; the requirement is kept as
  written and this is open with the customer.
- Size: synthesis gives 36,667 standard cells against the planned 30,000 with the planned six line buffers. Four
  buffers would give 32,250 and allow three misses in flight instead of five (`flow-13-line-buffer-sizes`). The
  sign-off size check (at most 1.5 times the plan) passes; the choice is open with the customer.
- Hold at the fast corner has 20 ps of slack between branches of the gated clock tree.
- The timing models leave out path exceptions with `-through` or `-to` points and have not been used at chip level.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants and coverage), a sweep of the random test
over 300 seed and lock-rate pairs, the four-state reset simulation, the flow through global placement with its checks,
the equivalence of that flow's netlist with the RTL, the sign-off command's early checks on the placed layout, and the
floorplan and scan target check. It prints `N passed, N failed` and exits non-zero on any failure.

Other targets:

| target | what it builds or checks |
|---|---|
| `make synth` | the synthesized netlist in build/flow/ |
| `make floorplan` | outline, macros, pins, scan flops and power grid |
| `make place` | global placement, spare cells, scan chains, repair and detailed placement |
| `make cts`, `make route` | clock trees and repair; global and detailed routing |
| `make finish` | final database, netlist, parasitics and the filled GDS (build/flow/6_final.gds) |
| `make views` | the block's LEF abstract and slow and fast timing models |
| `make signoff` | the level from a clean checkout to GDS and views, the project's own checks, and the whole sign-off run |
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make dft-checks` | scan shift through every chain, the reset check and the spare-cell check, each also on a broken input |
| `make bench-sweep` | the random test over many seeds |
| `make flow-picture`, `make flow-routed-picture` | doc/images/placed.png and doc/images/routed.png |

## Needed tools

The flow runs on the installed EDA tools for synthesis, placement and routing, simulation and equivalence, named with
their versions and the steps they run in [tools/README.rst](tools/README.rst); OpenROAD and KLayout (its Python module)
for pictures, the GDS merge and fill; Verilator; Python 3; and the installed sign-off command `signoff`, which is the
project's sign-off. Only `SIGNOFF PASS` from it counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module a file, and `files.f` |
| tb/ | the testbench and its reference model |
| model/ | the Murphi protocol models |
| constraints/ | the SDC of each mode |
| flow/ | the layout scripts, one a stage, and `flow.mk` |
| tools/ | everything that names the EDA tools: make includes, synthesis script, versions |
| scripts/ | the project's own checks, the CI steps and `make signoff` |
| tests/ | scan and reset benches; `tests/cases/` holds the generators of the broken inputs |
| signoff/ | the sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| doc/ | the specification (start at doc/plan.rst) and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
