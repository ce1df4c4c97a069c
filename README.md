# Vltava-L2C

Vltava-L2C is a 32 KiB, four-way, write-back L2 cache with lock-on-stash for four real-time cores, built in IHP
SG13G2 at 120 MHz as one flat block, `vltava_l2c`, with 16 SRAM macros. Cores reach it over an AXI4 slave port, a
network DMA stashes and locks whole lines over a stash port, misses and evictions go to memory over an AXI4 master
port, and its registers sit on a register ring clocked at 20 MHz.

Rev A, `vltava_l2c`, ships to the first customers. Rev B, `vltava_l2c_revb`, is its metal-only respin: a set always
keeps one unlocked way, a sticky "stash fell back" bit is added, and the revision field reads 1, all made of spare cells
and wired on Metal1 and above on rev A's routed database. Rev C, `vltava_l2c_revc`, is the same kind of respin on rev
B's routed database, for the errata below; the revision field reads 2. Four more levels carry rev B's function in
layouts of their own through the same flow. The 133 MHz grade, `vltava_l2c_133`, runs at 7.5 ns and the low-power grade, `vltava_l2c_lp`,
runs at 120 MHz with clock gates inferred by synthesis, both in rev A's outline with rev A's pins, so that either takes
rev A's place on the chip. The compact derivative, `vltava_l2c_compact`, serves a second chip in 211 rows at rev A's
width (21.4% less die). The 64 KiB derivative, `vltava_l2c_64k`, holds 64 KiB in four ways of 512 sets at 120 MHz with
rev A's width and pins, in 346 rows for its larger macros.

![routed layout of rev A](doc/images/routed.png)

## Targets and results

Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for
hold, with 5% OCV, in both modes. Each level's own targets and the source of every figure are in
[doc/levels.rst](doc/levels.rst).

| Target | rev A | rev B | rev C | 133 MHz grade | low-power grade | compact | 64 KiB |
|---|---|---|---|---|---|---|---|
| core clock 120 MHz (grade 133 MHz), setup slack | +0.358 ns | +0.358 ns | +0.358 ns | +0.300 ns | +0.187 ns | +0.314 ns | +0.224 ns |
| hold slack, fast corner, 50 ps uncertainty | +0.079 ns | +0.079 ns | +0.079 ns | +0.075 ns | +0.065 ns | +0.080 ns | +0.074 ns |
| die area | 4,165,211 um2, 269 rows (3.97:1) | rev A's outline, kept | rev A's outline, kept | 4,165,211 um2 | 4,165,211 um2 | 3,273,764 um2, 211 rows | 5,348,684 um2, 346 rows |
| starting utilization, 52% (derivatives their own) | 51.92% | rev A's placement | rev A's placement | 51.96% | 51.08% | 66.21% (66 +- 1) | 62.80% (62.8 +- 1) |
| static IR drop, within 0.5% a rail | 0.157% (1.88 mV) | 0.157% (1.88 mV) | 0.157% (1.88 mV) | 0.120% (1.44 mV) | 0.140% (1.68 mV) | 0.203% (2.44 mV) | 0.130% (1.55 mV) |
| spare cells, about 2%, within 100 um | 2.26%, 98.0 um | 34 used by the changes | 8 more used by the changes | 2.25%, 96.3 um | 2.16%, 97.6 um | 2.08%, 98.6 um | 2.08%, 97.1 um |
| lock check, at least 2 ns (design review R5) | +3.465 ns | +2.278 ns (positive) | +2.278 ns | +1.094 ns (no limit) | +2.901 ns | +2.848 ns | +2.944 ns |
| power on the sustained workload | 90.85 mW | 90.86 mW | 90.86 mW | 99.58 mW | 79.01 mW (at most 85.0) | 89.06 mW | 93.42 mW |
| hit stream, one line every two cycles | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line |
| hit latency, first beat within 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| standard cells after synthesis, 16 SRAMs | 32,327 | 32,523 (layout keeps rev A's cells) | 31,802 (layout keeps rev A's cells) | 32,075 | 27,478 | 32,523 | 33,708 |
| DRC and LVS, no waiver | clean | clean | clean | clean | clean | clean | clean |
| coverage, 90% of lines and branches | 99.7%, 99.2% | 97.4%, 96.4% | 97.4%, 96.4% | 97.5%, 96.6% | 97.4%, 96.4% | 97.4%, 96.4% | 97.1%, 96.0% |
| mutants, 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) |
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

**Release 1.5 is commit 089c7da.** `make signoff` from a clean clone of it, placed beside the working tree so that the
sign-off command's `lock` check compared the locked limits, built all seven levels with every one of the project's own
checks passing, and ran the sign-off command on each once all were built, two at a time, in one run of 179 minutes. It
ended `SIGNOFF PASS` on all seven levels and recorded their figures in [runs/signoff.csv](runs/signoff.csv) (run
[signoff-07-release-1.5](runs/signoff-07-release-1.5.rst)); the six levels released before came out equal to their
record, and rev C's rows are new. The table's figures come from that run, but for the spare cells and lock check,
which are the project's own checks on the same layouts, rev B's lock check from run
[eco-03-final-layout](runs/eco-03-final-layout.rst) and rev C's from run [eco-04-rev-c](runs/eco-04-rev-c.rst). The
64 KiB derivative's layout is that of run [64k-01-first-layout](runs/64k-01-first-layout.rst), rev A's that of run
[flow-16-tag-word-flops](runs/flow-16-tag-word-flops.rst), which the flow rebuilt in the run. Release 1.4 is commit
2983862. All runs are listed in [runs/table.rst](runs/table.rst). signoff/pending lists one open item of the
project's own, erratum E2 in rev C, under which no check of the sign-off command fails.

### Errata

| erratum | what the ports show | levels that carry it | fixed in |
|---|---|---|---|
| E1 (high) | an `UNLOCK` write held by a full queue across a ring reset gives its answer to the next access, which is not performed | rev A, rev B, both grades, both derivatives | rev C (`INFO` revision 2) |
| E2 (high) | a partial write over a 64-bit half with an uncorrectable error stores fresh check bits, so reads return the bad bytes with OKAY, uncounted | every level, rev C included | none yet: three forms of the fix missed rev A's setup limit on spare cells (run eco-04) |
| E3 (medium) | a tag error is logged in `ECC_ADDRESS` with the line of the read one slot earlier | rev A, rev B, both grades, both derivatives | rev C |

doc/interface.rst (Errata) gives each with its workaround for software.

## Status

Closed are the specification (doc/plan.rst, doc/interface.rst), the protocol models, the review table
(doc/design_review.rst), the RTL, the testbench and its reference model, and CI. All seven levels are closed through
layout, their own checks, hand-off views (doc/integration.rst) and sign-off: rev A, rev B, both grades and the compact
derivative in releases 1.0 to 1.4, the 64 KiB derivative in release 1.4, and rev C, with all the others again, in
release 1.5.
[doc/levels.rst](doc/levels.rst) gives the closure of each level. CI passed 31 of 31 steps in 401 seconds from a clean
clone of commit 2c8a947 with an empty HOME, alone on the machine.

Open:

- Erratum E2 in every level, rev C included (above and signoff/pending); the rules of its fix stand in
  doc/interface.rst for a later stepping, and no run checks them.
- The handshake model finds that with a frame allowed into a ring reset the register block can perform that frame's
  request, which the node dropped (doc/models.rst); the fix belongs in the ring node, in no level yet.
- Rev C logs a tag error a cycle after the data errors of its slot, so ECC_ADDRESS ends with the tag error where the
  plan gave an uncorrectable data error of the same slot.
- Seven mutants survive rev A's draw. Eight survive the draw on rev B's RTL, which both grades and both derivatives
  carry too (0, 12, 17, 30, 92, 96, 97 and 101; the 64 KiB derivative's draw on its own RTL at the same places). They are the seven and one that rev B's lock limit makes
  equal to the design. doc/testbench.rst (Mutants) gives for each why no sequence at the ports can tell it apart.
- Under rev B's lock limit no stash writes through in fault-free operation, so the set path of the "stash fell back"
  bit cannot be reached from the ports. A unit bench sets, reads and clears it (`make revb-unit`). This stays open
  with the customer.
- The timing models leave out path exceptions with `-through` or `-to` points and have not been used at chip level.
- The open items of the 133 MHz grade (lock check room, path classes read by the flow), of the low-power grade (clock
  insertion and skew, clock-pin power counted twice by the sign-off command, recovery's setup margin, the lock check's
  registers on the tree, inferred gates outside wrappers), of the compact derivative (routing reserve by the
  western tags, lock check, the side-by-side tags trial, the channel's track model, the pin comparison) and of the
  64 KiB derivative (routing reserve by the western tags, the frozen comparison's start view, the channel's track
  model, the limits of its bench's broken copy and random pools) are listed with their figures in
  [doc/levels.rst](doc/levels.rst).

## Use

    make ci

runs, from a clean checkout, the sign-off command's function checks on rev A, rev B and rev C, the benches' failing
cases and rev C's errata runs on rev A's and rev B's RTL, the proofs of rev B's and rev C's changes, the protocol models, a random sweep, the four-state reset check, the bench at 512 sets
on the 64 KiB derivative's RTL, and for rev A, both grades and both derivatives the flow through global placement with
its checks, its equivalence with the RTL and the sign-off command's early checks, in six lanes side by side. It prints
`N passed, N failed` and exits non-zero on any failure.

    make signoff

builds the seven levels from a clean checkout, runs the project's own checks on each, and then the sign-off command in
full on each, two at a time, and prints each step and verdict (`SIGNOFF_RELEASE=1` applies the release bars,
`SIGNOFF_RECORD=0` leaves runs/signoff.csv alone). `make handoff` writes the hand-off views of the seven levels to
build/handoff/ (doc/integration.rst). Each level also builds alone, and doc/levels.rst lists every level's checks and
other targets:

| level | stages | sign-off run |
|---|---|---|
| rev A | `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `views` | `make signoff` |
| rev B | `make revb` (from rev A's routed database) | `make revb-signoff` |
| rev C | `make revc` (from rev B's routed database) | `make revc-signoff` |
| 133 MHz grade | `make g133-synth`, `g133-place`, `g133-route`, `g133-finish` | `make g133-signoff` |
| low-power grade | `make lp-synth`, `lp-place`, `lp-cts`, `lp-route`, `lp-finish` | `make lp-signoff` |
| compact derivative | `make compact-synth`, `compact-floorplan`, `compact-place`, `compact-cts`, `compact-route`, `compact-finish` | `make compact-signoff` |
| 64 KiB derivative | `make 64k-synth`, `64k-floorplan`, `64k-place`, `64k-cts`, `64k-route`, `64k-finish` | `make 64k-signoff` |

## Needed tools

The flow runs on the installed EDA tools for synthesis, placement and routing, simulation and equivalence, named with
their versions and the steps they run in [tools/README.rst](tools/README.rst); OpenROAD and KLayout (its Python module)
for pictures, the GDS merge and fill; Python 3; rumur and gcc for the protocol models; and the installed sign-off
command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off. The IHP SG13G2
kit is read from `$PDK_ROOT` and the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/, tb/, model/ | the RTL, one module a file; the testbench and its reference model; the Murphi protocol models |
| constraints/, flow/ | the SDC of each mode; the layout scripts, one a stage, and the hand-off rules |
| eco/ | rev B's patches of the RTL and the change scripts that make them on rev A's routed database |
| revc/ | rev C's patches of rev B's RTL and the change scripts that make them on rev B's routed database; revc/e2/ holds E2's fix, which is not in rev C |
| grade/ | the make includes of the grades and derivatives, and the 64 KiB derivative's patch of the RTL |
| tools/ | everything that names the EDA tools: make includes, synthesis script, versions |
| scripts/ | the project's own checks, the CI steps and `make signoff` |
| tests/ | scan, reset and unit benches and the power workload's dump; `tests/cases/` holds the broken inputs' generators |
| signoff/ | the sign-off configuration of each level, the locked limits, the feed points and the pending list |
| doc/ | the specification (start at doc/plan.rst), the integration notes, the levels' results, the pin files |
| runs/ | the table of runs and a record of each run that decided something |
