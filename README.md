# Vltava-L2C

Vltava-L2C is a 32 KiB, four-way, write-back L2 cache with lock-on-stash for four real-time cores, built in IHP
SG13G2 at 120 MHz as one flat block, `vltava_l2c`, with 16 SRAM macros. Cores reach it over an AXI4 slave port, a
network DMA stashes and locks whole lines over a stash port, misses and evictions go to memory over an AXI4 master
port, and its registers sit on a register ring clocked at 20 MHz.

Rev A, `vltava_l2c`, ships to the first customers. Rev B, `vltava_l2c_revb`, is its metal-only respin: a set always
keeps one unlocked way, a sticky "stash fell back" bit is added, and the revision field reads 1, all made of spare cells
and wired on Metal1 and above on rev A's routed database. Rev C, `vltava_l2c_revc`, is the same kind of respin on rev
B's routed database, with rev B's function and the revision field reading 2. Four more levels carry revision 3, rev B's
function in layouts of their own through the same flow, with the revision field reading 3. The 133 MHz grade, `vltava_l2c_133`, runs at 7.5 ns and the low-power grade, `vltava_l2c_lp`, runs at 120 MHz
with clock gates inferred by synthesis, both in rev A's outline with rev A's pins, so that either takes rev A's place
on the chip. The compact derivative, `vltava_l2c_compact`, serves a second chip in 211 rows at rev A's width (21.4%
less die). The 64 KiB derivative, `vltava_l2c_64k`, holds 64 KiB in four ways of 512 sets at 120 MHz with rev A's width
and pins, in 346 rows for its larger macros. Every level holds core misses back from a stash that has been retried or
made to wait, so that the stash is performed within the bound of the ordering rules (runs
[stash-01](runs/stash-01-held-stash.rst) and [stash-02](runs/stash-02-layouts.rst)). Errata E1 to E4, which the
hand-offs up to release 1.8 carried, are mended in rev A's RTL, so every level carries the mends: rev A was laid out
again, and rev B and rev C were made again on it by their change scripts (run
[errata-01](runs/errata-01-mends-in-rtl.rst)). The four levels at revision 3 already had the mends; their RTL is byte
for byte the same, and their layouts give the figures of release 1.8.

![routed layout of rev A](doc/images/routed.png)

## Targets and results

Timing is at the slow corner (1.08 V, 125 C, maximum RC) for setup and the fast corner (1.32 V, -40 C, minimum RC) for
hold, with 5% OCV, in both modes. Each level's own targets and the source of every figure are in
[doc/levels.rst](doc/levels.rst).

| Target | rev A | rev B | rev C | 133 MHz grade | low-power grade | compact | 64 KiB |
|---|---|---|---|---|---|---|---|
| function, `INFO` revision | rev A, 0 | rev B, 1 | rev C, 2 | revision 3 | revision 3 | revision 3 | revision 3 |
| core clock 120 MHz (grade 133 MHz), setup slack | +0.491 ns | +0.491 ns | +0.491 ns | +0.118 ns | +0.374 ns | +0.312 ns | +0.385 ns |
| hold slack, fast corner, 50 ps uncertainty | +0.081 ns | +0.081 ns | +0.081 ns | +0.083 ns | +0.083 ns | +0.087 ns | +0.085 ns |
| die area | 4,165,211 um2, 269 rows (3.97:1) | rev A's outline, kept | rev A's outline, kept | 4,165,211 um2 | 4,165,211 um2 | 3,273,764 um2, 211 rows | 5,348,684 um2, 346 rows |
| starting utilization, 52% (derivatives their own) | 51.96% | rev A's placement | rev A's placement | 52.01% | 51.26% | 66.24% (66 +- 1) | 62.82% (62.8 +- 1) |
| static IR drop, within 0.5% a rail | 0.176% (2.11 mV) | 0.176% (2.11 mV) | 0.176% (2.11 mV) | 0.157% (1.88 mV) | 0.124% (1.48 mV) | 0.150% (1.79 mV) | 0.103% (1.24 mV) |
| spare cells, about 2%, within 100 um | 2.22%, 97.0 um | 36 used by the changes | 1 more used by the change | 2.24%, 96.2 um | 2.29%, 96.5 um | 2.06%, 99.0 um | 2.11%, 97.1 um |
| lock check, at least 2 ns (design review R5) | +2.555 ns | +2.525 ns (positive) | +2.525 ns | +2.494 ns (no limit) | +3.430 ns | +2.962 ns | +2.987 ns |
| clock insertion, within 0.15 ns of rev A's for the grades | 2.592 ns | rev A's tree | rev A's tree | 2.444 ns | 2.501 ns | 2.357 ns (no limit) | 2.537 ns (no limit) |
| power on the sustained workload | 91.87 mW | 91.88 mW | 91.88 mW | 98.19 mW | 80.51 mW (at most 85.0) | 89.22 mW | 93.45 mW |
| hit stream, one line every two cycles | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line | 2 cycles per line |
| hit latency, first beat within 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| standard cells after synthesis, 16 SRAMs | 31,889 | 32,383 (layout keeps rev A's cells) | 32,344 (layout keeps rev A's cells) | 32,794 | 28,222 | 32,501 | 33,724 |
| DRC and LVS, no waiver | clean | clean | clean | clean | clean | clean | clean |
| coverage, 90% of lines and branches | 99.7%, 99.3% | 97.4%, 96.5% | 97.4%, 96.5% | 97.4%, 96.5% | 97.4%, 96.5% | 97.4%, 96.5% | 97.4%, 96.5% |
| mutants, 85% of all, 70% of control | 90% (27 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) | 86.7% (26 of 30), 80% (16 of 20) |
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

**Release 1.9 is commit dc73669** (run [signoff-11-release-1.9](runs/signoff-11-release-1.9.rst)). `make signoff`
from a clean clone of that commit, beside the working tree so that `lock` compared the locked limits, rebuilt all seven
levels and ran the sign-off command on each, three at a time, and every one of the project's own steps passed. All
seven levels ended `SIGNOFF PASS`, and runs/signoff.csv holds their figures. The figures above are from that run, the
project's own checks and the flow's reports of the same layouts included. Rev A, rev B and rev C carry the mends of
errata E1 to E4 in new layouts; the four levels at revision 3 have the sign-off figures of release 1.8 (commit fe0275e,
run [signoff-10-release-1.8](runs/signoff-10-release-1.8.rst)). signoff/pending lists no item.

### Errata

No level of release 1.9 carries an erratum. The hand-offs up to release 1.8 carried four, now mended in `rtl/`:

| erratum | what the ports showed | hand-offs that carried it |
|---|---|---|
| E1 (high) | an `UNLOCK` write held by a full queue across a ring reset gave its answer to the next access, which was not performed | rev A and rev B up to release 1.8, the grades and derivatives up to release 1.5 |
| E2 (high) | a partial write over a 64-bit half with an uncorrectable error stored fresh check bits, so reads returned the bad bytes with OKAY, uncounted | rev A, rev B and rev C up to release 1.8, the grades and derivatives up to release 1.5 |
| E3 (medium) | a tag error was logged in `ECC_ADDRESS` with the line of the read one slot earlier | rev A and rev B up to release 1.8, the grades and derivatives up to release 1.5 |
| E4 (medium) | a request frame dropped in a second ring reset, just after a held `UNLOCK` was taken, was performed | rev C up to release 1.8 |

`INFO` reads the same revisions as before, so software that may meet an earlier hand-off keeps the workarounds in
doc/interface.rst (Errata). The bench checks each rule at every revision, and `make bench-errata-bad` runs each
erratum's cases on every level's RTL with that erratum's mend taken out (tests/cases/errata/), which must fail on it.
The spare-cell forms of rev C's fixes of E1 and E3 (`revc/01_ring_answer.patch`, `revc/ring_answer.tcl`,
`revc/02_tag_address.patch`, `revc/tag_address.tcl`) and the three forms of E2 in `revc/e2/` stay in the tree outside
the build; they run at commit d3363ab (`make revc`, `make revc-e2-timing`).

## Status

Closed are the specification (doc/plan.rst, doc/interface.rst), the protocol models, the review table
(doc/design_review.rst), the RTL, the testbench and its reference model, and CI. All seven levels are closed through
layout, their own checks, hand-off views (doc/integration.rst) and sign-off: rev A, rev B, both grades and the compact
derivative in releases 1.0 to 1.4, the 64 KiB derivative in release 1.4, and rev C, with all the others again, in
release 1.5. Revision 3, with errata E2 and E4 fixed in RTL, is closed in the four levels laid out anew and signed off
with all seven levels in release 1.6. A stash that has been retried or made to wait now holds core misses back until it
is performed, on every level, with the ordering rule's bound derived from the memory's latencies (run stash-01); all
seven levels were laid out or made again with it (run stash-02), and rev A, both grades and both derivatives are
signed off with rev B and rev C in release 1.7 (commit c4cf04f) and again in release 1.8 (commit fe0275e), with the
low-power grade's tree back within its bound. Errata E1 to E4 are mended in rev A's RTL, so every level carries the
mends; rev A was laid out again and rev B and rev C made again on it (run errata-01), and all seven levels are signed
off in release 1.9 (commit dc73669). [doc/levels.rst](doc/levels.rst) gives the closure of each level. CI passed 32 of 32 steps in 485 seconds from a
clean clone of commit dc73669 with an empty HOME.

Open:

- The stash bound, 2 max(F + 240, W + 40) + 100 cycles, is derived from the slot rules and is far above what was seen
  (about 60 cycles); the bench's case catches the earlier RTL in only 1 or 2 of its 32 rounds at that bound.
- The compact derivative's global routes left 8 and then 16 gcell edges with more wires than free tracks, which
  detailed routing cleared. The router warns of such edges in its log without stopping; the route stage's summary
  wrote an overflow of 0 without counting them up to commit dfe5cb9, and now gives no overflow figure.
- Every level logs a tag error a cycle after the data errors of its slot, so ECC_ADDRESS ends with the tag error
  where the plan gave an uncorrectable data error of the same slot.
- The E2 case of a poisoning write beside a read with an uncorrectable first beat checks both counts exactly, but
  accepts either line last, since the ports do not show which of the two lookups came first (run rev3-01). E4's case
  cannot see the take, so it accepts a deferred write that is never performed unless it was answered. Its sweep
  caught E4 on the RTL without that mend in only 5 to 7 of 160 trials a seed, though in every run made. E1's case
  with the ring reset swept across the take never catches E1, and two cases (a whole-half write, an uncorrectable beat
  with a tag error) behave the same with and without their mend; doc/testbench.rst lists them.
- Seven mutants survive rev A's draw. Eight survive the draws on rev B's and revision 3's RTL (0, 12, 17, 30, 92, 96,
  97 and 101; the 64 KiB derivative's draw on its own RTL at the same places). They are the seven and one that rev B's
  lock limit makes equal to the design. doc/testbench.rst (Mutants) gives for each why no sequence at the ports can
  tell it apart.
- Under rev B's lock limit no stash writes through in fault-free operation, so the set path of the "stash fell back"
  bit cannot be reached from the ports. A unit bench sets, reads and clears it (`make revb-unit`). This stays open
  with the customer.
- The timing models leave out path exceptions with `-through` or `-to` points and have not been used at chip level.
- The 133 MHz grade's mean clock insertion is 0.148 ns earlier than that of rev A's new layout at the slow corner,
  2 ps inside the 0.15 ns bound. Its root buffers aim at rev A's earlier tree (run stash-02), and the grade was not
  laid out again, since its RTL did not change (run errata-01).
- The open items of each level are listed with their figures in [doc/levels.rst](doc/levels.rst): the grades'
  insertion delay held by buffers at the root and aimed on placement parasitics, the low-power grade's clock-pin power
  counted twice by the sign-off command, the compact derivative's routing reserve by the western tags, and the earlier
  items of each.

## Use

    make ci

runs, from a clean checkout, the sign-off command's function checks on rev A, rev B and rev C, the benches' failing
cases, the errata runs on every level's RTL with one mend taken out, the bench at revision 3 at 256 and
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
