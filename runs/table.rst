Runs
====

Each row is a run that decided something; its record has the same name. WNS and TNS are setup slack at the slow
corner (1.08 V, 125 C) and Hold is hold slack at the fast corner (1.32 V, -40 C), with 5% derates and 0.25 ns of setup
uncertainty. Through placement the clocks are ideal and wires estimated. From flow-14 on, routed figures are taken on
the kit's extraction read as sign-off reads it, the slow corner with maximum RC (1.12 times the nominal capacitance)
and the fast corner with minimum RC (0.88 times); from flow-10 to flow-13 they were taken on nominal extraction. The
sign-off rows give the sign-off command's own slacks, the worst over both modes and every corner. Areas are those of
the standard cells without fill. The DRC count is the number of the kit's rules that the sign-off run found broken in
the filled GDS.

=========================== ================== ========= =========== ========= ========== ===== ============
Run                         Stage reached      WNS (ns)  TNS (ns)    Hold (ns) Overflow   DRC   Area (um2)
=========================== ================== ========= =========== ========= ========== ===== ============
flow-01-synthesis           synthesis          +0.002    n/a         n/a       n/a        n/a   634,465
flow-02-first-placement     placement          -0.714    -3.909      +0.119    0.0999     n/a   818,819
flow-03-array-registers     placement          -1.171    -143.141    +0.065    0.0988     n/a   819,740
flow-04-unbuffered-nets     placement          -5.108    -1,225.133  +0.042    0.0991     n/a   831,135
flow-05-taps-and-repair     placement          +0.816    0           +0.073    0.0988     n/a   812,361
flow-06-test-mode           placement          +0.283    0           +0.119    0.0998     n/a   812,617
flow-07-ci-checks           global placement   n/a       n/a         n/a       n/a        n/a   n/a
flow-08-spare-supplies      global placement   n/a       n/a         n/a       0.0996     n/a   n/a
flow-09-current-rtl         placement          +0.823    0           +0.086    0.0996     n/a   818,358
flow-10-first-full-pass     GDS, sign-off      +0.740    0           +0.086    0          1     881,905
flow-11-wait-retry          GDS, sign-off      +0.444    0           +0.032    0          n/a   877,594
flow-12-signoff-corner-rc   GDS                +0.749    0           +0.035    0          n/a   884,161
flow-13-line-buffer-sizes   synthesis          n/a       n/a         n/a       n/a        n/a   623,725
signoff-01-frozen-rtl       sign-off           +0.291    0           +0.020    0          1     884,161
flow-14-four-line-buffers   GDS                +0.495    0           +0.057    0          n/a   798,559
flow-15-via-resistance      GDS                +0.176    0           +0.081    0          n/a   800,439
flow-16-tag-word-flops      GDS, sign-off      +0.327    0           +0.080    0          0     810,756
signoff-02-release-1.0      sign-off, release  +0.358    0           +0.079    0          0     810,756
grade-01-path-classes       GDS                +0.150    0           +0.077    0          n/a   809,006
grade-02-macro-advance      GDS, sign-off      +0.130    0           +0.080    0          n/a   n/a
grade-03-repair-margin      GDS, sign-off      +0.203    0           +0.080    0          0     821,297
signoff-03-release-1.1      sign-off, release  +0.358    0           +0.079    0          0     810,756
lp-01-power-breakdown       power, sign-off    n/a       n/a         n/a       n/a        n/a   n/a
lp-02-clock-gating          final, power       +0.438    0           +0.082    0          n/a   802,553
lp-03-power-recovery        final, power       +0.101    0           +0.076    0          n/a   791,777
signoff-04-release-1.2      sign-off, release  +0.358    0           +0.079    0          0     810,756
compact-01-channel          GDS, sign-off      +0.236    0           +0.080    0          0     802,382
signoff-05-release-1.3      sign-off           +0.358    0           +0.079    0          0     810,756
64k-01-first-layout         GDS, sign-off      +0.225    0           +0.082    0          0     827,864
signoff-06-release-1.4      sign-off, record   +0.224    0           +0.074    0          0     827,864
revc-01-errata-tests        bench              n/a       n/a         n/a       n/a        n/a   n/a
eco-04-rev-c                GDS, sign-off      +0.358    0           +0.079    n/a        0     810,756
signoff-07-release-1.5      sign-off, record   +0.358    0           +0.079    0          0     810,756
rev3-01-errata-tests        bench              n/a       n/a         n/a       n/a        n/a   n/a
rev3-02-layouts             GDS, sign-off      +0.081    0           +0.076    0          0     792,387
signoff-08-release-1.6      sign-off, record   +0.081    0           +0.076    0          0     792,387
stash-01-held-stash         bench              n/a       n/a         n/a       n/a        n/a   n/a
stash-02-layouts            GDS                +0.111    0           +0.080    16 edges   n/a   791,719
signoff-09-release-1.7      sign-off, record   +0.118    0           +0.064    16 edges   0     791,719
lp-04-stash-port-gates      tree               +0.366    0           +0.100    n/a        n/a   792,798
signoff-10-release-1.8      sign-off, record   +0.118    0           +0.080    n/a        0     793,443
errata-01-mends-in-rtl      GDS                +0.455    0           +0.082    n/a        n/a   818,441
signoff-11-release-1.9      sign-off, record   +0.118    0           +0.081    n/a        0     793,443
=========================== ================== ========= =========== ========= ========== ===== ============

The synthesis row gives the synthesis estimate of setup slack. flow-07 and flow-08 are runs of the checks
through global placement; flow-08 failed them. flow-10's one DRC rule is the global TopMetal2 density, a layer the
block leaves to the chip; flow-11's sign-off run stopped before its DRC. The signoff-01 row gives the sign-off
command's own slacks, which are the worst over both modes and every corner. The signoff-02 row
gives rev A's figures from the record and release runs of ``make signoff``; rev B's are in that run's record.

The grade rows are the 133 MHz grade at 7.5 ns. grade-02's row gives the layout with the 0.5 ns advance and no
margin, the one of its three on which the sign-off command's timing groups ran (setup +0.206 ns, hold +0.080 ns); its
area was not kept. grade-03's sign-off figures are those of the grade in ``runs/signoff.csv``: setup +0.300 ns, hold
+0.075 ns, DRC clean, on the flow's +0.203 and +0.080 ns. The signoff-03 row gives rev A's figures from the record
and release runs of release 1.1; the grade's and rev B's are in that run's record.

The lp-02 and lp-03 rows are the low-power grade at 8.333 ns. lp-02 gives its first full layout, with the ring node
gated and no power recovery, and lp-03 the layout of ``build/lp-c`` after recovery, which then ran after hold repair.
Their sign-off runs were of the power group alone: 78.314 mW and 79.001 mW. The signoff-04 row gives rev A's figures
from the record and release runs of release 1.2; the low-power grade's final layout, with recovery ahead of hold
repair, gave setup +0.187 ns, hold +0.065 ns, DRC clean and 79.01 mW there, on the flow's +0.124 and +0.080 ns, and
the other levels' figures are in that run's record.

The compact-01 row is the compact derivative at 8.333 ns in its outline of 211 rows: its final layout, with the stash
path as a patch at the west edge, on the flow's figures; the sign-off command's record run gave setup +0.314 ns, hold
+0.080 ns and DRC clean on it. The signoff-05 row gives rev A's figures from the record runs of release 1.3, in which
the 133 MHz grade's sign-off run was stopped for lack of memory; the other levels' figures are in that run's record.

The 64k-01 row is the 64 KiB derivative at 8.333 ns in its outline of 346 rows with its larger macros: its final
layout, on the flow's figures. The sign-off command's checks on it, run in two parts from the working tree, gave setup
+0.224 ns, hold +0.074 ns and DRC clean. The signoff-06 row gives the
64 KiB derivative's figures from the run of release 1.4, which signed off all six levels and recorded their figures;
the other levels' figures are in that run's record and equal the earlier ones.

The revc-01 row is the bench's errata runs on rev A's, rev B's and rev C's RTL. The eco-04 row is rev C's changes on
rev B's final layout: its figures are the sign-off command's, from its run on the working tree with the code of commit
9cb9c9f, which passed every check but the record; the change flow's own report gave setup +0.327 ns and hold +0.080 ns.
The change flow routes only the touched nets, with no global-route overflow figure.

The signoff-07 row gives rev C's figures from the run of release 1.5, which signed off all seven levels and recorded
their figures; the other levels' figures are in that run's record and equal the earlier ones.

The rev3-01 row is the bench's runs of errata E2 and E4 on rev A's, rev B's, rev C's and revision 3's RTL. The
rev3-02 row is the four levels at revision 3: the worst setup (the 64 KiB derivative) and hold (the low-power grade)
of the sign-off command's runs on the working tree, which passed every check but the record on each, and the smallest
cell area (the low-power grade). Each level's figures are in that run's record.

The signoff-08 row gives the revision 3 levels' worst figures from the run of release 1.6, which signed off all seven
levels and recorded their figures, equal to those of run rev3-02; rev A's, rev B's and rev C's are in that run's
record and equal the earlier ones.

The stash-01 row is the bench's new case of a stash among read misses to its set, on the RTL before and after the held
stash. The stash-02 row is the seven levels laid out or made again with it, in the flow's own figures: the worst setup
(the 133 MHz grade at 7.5 ns) and hold (rev A, rev B and rev C, and the low-power grade), the compact derivative's 16
gcell edges over their free tracks after the incremental global route, which detailed routing cleared, and the
smallest cell area (the low-power grade). The sign-off figures of those layouts are in the release run's record.

The signoff-09 row gives the worst figures of release 1.7's run, which signed off all seven levels and recorded their
figures: setup of the 133 MHz grade at 7.5 ns, hold of the low-power grade, the compact derivative's edges of run
stash-02 and the low-power grade's cell area. The lp-04 row is the low-power grade's tree stage with the stash port
left ungated, on placement parasitics. The signoff-10 row gives the worst figures of release 1.8's run, which
signed off all seven levels and recorded them: setup of the 133 MHz grade, hold of rev A, rev B and rev C, and the
low-power grade's cell area.

The errata-01 row is rev A laid out again with the mends of errata E1 to E4 in its RTL, in the flow's own figures;
rev B and rev C made on it read the same setup and hold. The signoff-11 row gives the worst figures of release 1.9's
run, which signed off all seven levels and recorded them: setup of the 133 MHz grade, hold of rev A, rev B and rev C,
and the low-power grade's cell area.
