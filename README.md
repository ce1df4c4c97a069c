# Vltava-L2C

Vltava-L2C is a 32 KiB, four-way, write-back L2 cache with lock-on-stash for four real-time cores, built in IHP
SG13G2 at 120 MHz as one flat block, `vltava_l2c`, with 16 SRAM macros. Cores reach it over an AXI4 slave port, a
network DMA stashes and locks whole lines over a stash port, misses and evictions go to memory over an AXI4 master
port, and its registers sit on a register ring clocked at 20 MHz.

Rev A, `vltava_l2c`, ships to the first customers. Rev B, `vltava_l2c_revb`, is its metal-only respin: a set always
keeps one unlocked way, a sticky "stash fell back" bit is added, and the revision field reads 1, all made of spare cells
and wired on Metal1 and above on rev A's routed database. Rev C, `vltava_l2c_revc`, is the same kind of respin on rev
B's routed database, for errata E1 and E3; the revision field reads 2. Four more levels carry revision 3, rev C's
function with errata E2 and E4 also fixed, in RTL, in layouts of their own through the same flow; the revision field
reads 3. The 133 MHz grade, `vltava_l2c_133`, runs at 7.5 ns and the low-power grade, `vltava_l2c_lp`, runs at 120 MHz
with clock gates inferred by synthesis, both in rev A's outline with rev A's pins, so that either takes rev A's place
on the chip. The compact derivative, `vltava_l2c_compact`, serves a second chip in 211 rows at rev A's width (21.4%
less die). The 64 KiB derivative, `vltava_l2c_64k`, holds 64 KiB in four ways of 512 sets at 120 MHz with rev A's width
and pins, in 346 rows for its larger macros.

![routed layout of rev A](doc/images/routed.png)

## Targets and results

Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for
hold, with 5% OCV, in both modes. Each level's own targets and the source of every figure are in
[doc/levels.rst](doc/levels.rst).

| Target | rev A | rev B | rev C | 133 MHz grade | low-power grade | compact | 64 KiB |
|---|---|---|---|---|---|---|---|
| function, `INFO` revision | rev A, 0 | rev B, 1 | rev C, 2 | revision 3 | revision 3 | revision 3 | revision 3 |
| core clock 120 MHz (grade 133 MHz), setup slack | +0.358 ns | +0.358 ns | +0.358 ns | +0.285 ns | +0.667 ns | +0.164 ns | +0.081 ns |
| hold slack, fast corner, 50 ps uncertainty | +0.079 ns | +0.079 ns | +0.079 ns | +0.086 ns | +0.076 ns | +0.077 ns | +0.079 ns |
| die area | 4,165,211 um2, 269 rows (3.97:1) | rev A's outline, kept | rev A's outline, kept | 4,165,211 um2 | 4,165,211 um2 | 3,273,764 um2, 211 rows | 5,348,684 um2, 346 rows |
| starting utilization, 52% (derivatives their own) | 51.92% | rev A's placement | rev A's placement | 51.99% | 51.10% | 66.31% (66 +- 1) | 62.79% (62.8 +- 1) |
| static IR drop, within 0.5% a rail | 0.157% (1.88 mV) | 0.157% (1.88 mV) | 0.157% (1.88 mV) | 0.219% (2.63 mV) | 0.097% (1.16 mV) | 0.211% (2.53 mV) | 0.108% (1.29 mV) |
| spare cells, about 2%, within 100 um | 2.26%, 98.0 um | 34 used by the changes | 8 more used by the changes | 2.23%, 97.6 um | 2.18%, 98.0 um | 2.08%, 98.5 um | 2.08%, 96.9 um |
| lock check, at least 2 ns (design review R5) | +3.465 ns | +2.278 ns (positive) | +2.278 ns | +2.660 ns (no limit) | +2.567 ns | +2.891 ns | +2.589 ns |
| clock insertion, within 0.15 ns of rev A's for the grades | 2.735 ns | rev A's tree | rev A's tree | 2.831 ns | 2.769 ns | 2.466 ns (no limit) | 2.053 ns (no limit) |
| power on the sustained workload | 90.85 mW | 90.86 mW | 90.86 mW | 99.21 mW | 78.65 mW (at most 85.0) | 89.21 mW | 93.21 mW |
| hit stream, one line every two cycles | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line |
| hit latency, first beat within 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| standard cells after synthesis, 16 SRAMs | 32,327 | 32,523 (layout keeps rev A's cells) | 31,802 (layout keeps rev A's cells) | 32,755 | 27,407 | 32,073 | 33,040 |
| DRC and LVS, no waiver | clean | clean | clean | clean | clean | clean | clean |
| coverage, 90% of lines and branches | 99.7%, 99.2% | 97.4%, 96.4% | 97.4%, 96.4% | 97.6%, 96.6% | 97.4%, 96.4% | 97.4%, 96.4% | 97.1%, 96.1% |
| mutants, 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) |
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

**Release 1.6 is commit 43e58af.** `make signoff` from a clean clone of it, placed beside the working tree so that the
sign-off command's `lock` check compared the locked limits, built all seven levels with every one of the project's own
checks passing, and ran the sign-off command on each, three at a time, in one run of 139 minutes. It ended
`SIGNOFF PASS` on all seven levels and recorded their figures in [runs/signoff.csv](runs/signoff.csv) (commit 6bb243c,
run [signoff-08-release-1.6](runs/signoff-08-release-1.6.rst)). Rev A's, rev B's and rev C's figures came out equal to
release 1.5's; the four revision 3 levels' figures are new and equal those of their runs on the working tree (run
[rev3-02](runs/rev3-02-layouts.rst)). The table's figures come from that run, but for the utilization, spare cells,
lock check and clock insertion, which are the project's own checks and the flow's reports on the same layouts (run
rev3-02), rev B's lock check from run [eco-03-final-layout](runs/eco-03-final-layout.rst) and rev C's from run
[eco-04-rev-c](runs/eco-04-rev-c.rst). All runs are listed in [runs/table.rst](runs/table.rst). signoff/pending lists
one open item of the project's own, erratum E2 in rev C, under which no check of the sign-off command fails. Release
1.5 is commit 089c7da.

### Errata

| erratum | what the ports show | levels that carry it | fixed in |
|---|---|---|---|
| E1 (high) | an `UNLOCK` write held by a full queue across a ring reset gives its answer to the next access, which is not performed | rev A, rev B (and the grades and derivatives up to release 1.5) | rev C (`INFO` revision 2), revision 3 |
| E2 (high) | a partial write over a 64-bit half with an uncorrectable error stores fresh check bits, so reads return the bad bytes with OKAY, uncounted | rev A, rev B, rev C (and the grades and derivatives up to release 1.5) | revision 3: three forms of the fix missed rev A's setup limit on spare cells (run eco-04), so rev C keeps it |
| E3 (medium) | a tag error is logged in `ECC_ADDRESS` with the line of the read one slot earlier | rev A, rev B (and the grades and derivatives up to release 1.5) | rev C, revision 3 |
| E4 (medium) | a request frame dropped in a second ring reset, just after a held `UNLOCK` is taken, is performed (rev A and rev B show E1 in that sequence) | rev C | revision 3 |

doc/interface.rst (Errata) gives each with its workaround for software. Each erratum of a released level is shown by a
run that must fail: rev C's rules on rev A's and rev B's RTL for E1 and E3 (`make bench-revc-bad`), revision 3's rules
on rev C's RTL for E2 and E4 (`make bench-rev3-bad`, run rev3-01).

## Status

Closed are the specification (doc/plan.rst, doc/interface.rst), the protocol models, the review table
(doc/design_review.rst), the RTL, the testbench and its reference model, and CI. All seven levels are closed through
layout, their own checks, hand-off views (doc/integration.rst) and sign-off: rev A, rev B, both grades and the compact
derivative in releases 1.0 to 1.4, the 64 KiB derivative in release 1.4, and rev C, with all the others again, in
release 1.5. Revision 3, with errata E2 and E4 fixed in RTL, is closed in the four levels laid out anew and signed off
with all seven levels in release 1.6. [doc/levels.rst](doc/levels.rst) gives the closure of each level. CI passed 33 of 33 steps
in 438 seconds from a clean clone of commit 7039d39 with an empty HOME, alone on the machine.

Open:

- Erratum E2 in rev A, rev B and rev C, and E4 in rev C, with their workarounds; signoff/pending keeps E2's row for
  rev C with its best figure (key `rev-c-erratum-E2`). Revision 3 fixes both in the four levels laid out anew.
- Rev C and revision 3 log a tag error a cycle after the data errors of its slot, so ECC_ADDRESS ends with the tag
  error where the plan gave an uncorrectable data error of the same slot.
- The E2 case of a poisoning write beside a read with an uncorrectable first beat checks both counts exactly, but
  accepts either line last, since the ports do not show which of the two lookups came first (run rev3-01). E4's case
  cannot see the take, so at revision 3 it accepts a deferred write that is never performed unless it was answered.
- Seven mutants survive rev A's draw. Eight survive the draws on rev B's and revision 3's RTL (0, 12, 17, 30, 92, 96,
  97 and 101; the 64 KiB derivative's draw on its own RTL at the same places). They are the seven and one that rev B's
  lock limit makes equal to the design. doc/testbench.rst (Mutants) gives for each why no sequence at the ports can
  tell it apart.
- Under rev B's lock limit no stash writes through in fault-free operation, so the set path of the "stash fell back"
  bit cannot be reached from the ports. A unit bench sets, reads and clears it (`make revb-unit`). This stays open
  with the customer.
- The timing models leave out path exceptions with `-through` or `-to` points and have not been used at chip level.
- The open items of each level are listed with their figures in [doc/levels.rst](doc/levels.rst): the grades'
  insertion delay held by buffers at the root and aimed on placement parasitics, the low-power grade's recovery that
  finds nothing to recover at its 0.3 ns margin and its clock-pin power counted twice by the sign-off command, the
  compact derivative's routing reserve by the western tags and its second setup repair, the 64 KiB derivative's thin
  setup slack into a data macro's enable and its insertion delay, which moved from its release, and the earlier items
  of each.

## Use

    make ci

runs, from a clean checkout, the sign-off command's function checks on rev A, rev B and rev C, the benches' failing
cases, rev C's errata runs on rev A's and rev B's RTL and revision 3's on rev C's, the bench at revision 3 at 256 and
512 sets, the proofs of rev B's and rev C's changes, the protocol models, a random sweep, the four-state reset check,
and for rev A, both grades and both derivatives the flow through global placement with its checks, its equivalence
with the RTL and the sign-off command's early checks, in six lanes side by side. It prints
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
| rev3/ | revision 3's patches (E2, E4, the revision field) after rev C's first two, and the 64 KiB derivative's set patch rebased on them |
| grade/ | the make includes of the grades and derivatives, and the 64 KiB derivative's patch of rev B's RTL |
| tools/ | everything that names the EDA tools: make includes, synthesis script, versions |
| scripts/ | the project's own checks, the CI steps and `make signoff` |
| tests/ | scan, reset and unit benches and the power workload's dump; `tests/cases/` holds the broken inputs' generators |
| signoff/ | the sign-off configuration of each level, the locked limits, the feed points and the pending list |
| doc/ | the specification (start at doc/plan.rst), the integration notes, the levels' results, the pin files |
| runs/ | the table of runs and a record of each run that decided something |
