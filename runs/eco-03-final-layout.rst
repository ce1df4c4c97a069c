Rev B on rev A's final layout
=============================

``make revb`` ran the three change scripts on rev A's routed database through the layouts of run flow-16, and on the
final one gave rev B's layout. Each attempt below was judged on the flow's report of the changed layout, extracted as
sign-off reads it, and the first also by the sign-off command.

Nets not found
--------------

On the layout after the stash-patience change the finder stopped:

::

    find_nets: no net is request address 0x00; no net is register write to 0x05 or its complement

This synthesis holds only the complement of the 0x00 decode, and merges the write to 0x05 into its loads. The finder
now takes the complement where the decode itself is missing, and the complements of the 0x05 decode and of the
register write, which a spare NOR2 joins into the write to 0x05.

Limits missed
-------------

The changed layout then routed clean, proved equal to the patched RTL and kept every layer below Metal1, but the
sign-off command's run of ``vltava_l2c_revb`` on it failed:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_82_flop0/Q 316.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_tag_pipe/word[0][2]$_DFFE_PP_/Q 9 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.8198 ns (at least 0), u_ring_node/request_address[0]$_DFFE_PP_/Q to u_regs/answer_data[1]$_DFFE_PP_/D; 4 of 14184 endpoints miss, by 1.634 ns in all

The setup miss came from the new read multiplexer of OVERFLOW[8], placed beside the answer register 625 um east of
the 0x05 decode, whose ``sg13g2_nor3_1`` then drove 101 fF at a slew of 1.97 ns. The capacitance miss was the
fall-back bit, whose flop stands beside the decision logic 2 mm west of the register block. The fanout miss was the
valid bit of way 0, whose register already had eight loads. The flow had written the same misses in its own reports
and ended without an error, so ``scripts/check_eco_timing`` now holds the changed layout to setup and hold slack of
at least 0 and to every slew, capacitance and fanout limit, and ``make revb`` fails otherwise. On this layout's
reports it printed:

::

    check_eco_timing: setup -0.909 ns, hold +0.080 ns, 2 pins over a limit
    check_eco_timing: over the limit, max fanout: u_tag_pipe/word[0][2]$_DFFE_PP_/Q
    check_eco_timing: over the limit, max capacitance: spare_82_flop0/Q
    check_eco_timing: FAIL, the change misses rev A's limits

Each rev A net that the changes read on a path with little slack now takes one spare inverter beside its driver
(``eco_complement``), and the new logic reads the complement from there; a spare NOR2 with its second input on the
tie low serves as an inverter too. A net at the fanout limit also hands its scan load to a second inverter behind
the first. The fall-back bit reaches the register block through two spare inverters, beside its flop and halfway.

================================================================ ============ ==================================
attempt                                                          rev B setup  binding load
================================================================ ============ ==================================
decodes from spares, gates at the centre of their nets           -0.909 ns    the 0x05 decode's NOR3
register decodes through inverters, tag bits as before           -0.196 ns    valid bit of way 2, 0.098 pF
all eight tag bits through inverters                             -0.026 ns    valid bit of way 1, 0.071 pF
valid bits through inverters, lock bits into a mux2 each         -0.045 ns    lock bit of way 2, 0.078 pF
the same on rev A with ``sg13g2_sdfrbpq_2`` tag word flops       +0.275 ns    none (rev A's own limit misses)
the same on rev A's final layout                                 +0.328 ns    none
================================================================ ============ ==================================

Result
------

On rev A's final layout, with ``make revb``:

::

    eco: 34 spare cells used, 76 nets touched
    eco: 0 router violations, 0 antenna violations
    check_eco_timing: setup +0.328 ns, hold +0.080 ns, 0 pins over a limit
    check_eco_timing: PASS
    compare_base_layers: 107579 shapes and 89074 instances compared
    compare_base_layers: PASS, every layer below Metal1 is identical
    compare_base_layers: FAIL, 1 differences below Metal1
    revb-compare-bad: the moved fill shape was found, as it must be
    revb-equivalence: step_1 PASS, step_1.v equals reference_1.v
    revb-equivalence: step_2 PASS, step_2.v equals reference_2.v
    revb-equivalence: step_3 PASS, step_3.v equals reference_3.v
    revb-equivalence: revb PASS, revb.v equals reference_3.v
    revb-equivalence-bad: rev A's layout was found unequal to the rev B RTL, as it must be

=================================================== ============ ============
figure                                              rev A        rev B
=================================================== ============ ============
setup WNS, slow corner, maximum RC                  +0.327 ns    +0.328 ns
hold WNS, fast corner, minimum RC                   +0.080 ns    +0.080 ns
lock check, slow corner, maximum RC                 +3.465 ns    +2.278 ns
Metal4 density after fill                           44.1%        44.0%
=================================================== ============ ============

The spares used were: lock limit, ``spare_{82,92}_inv0``, ``spare_82_inv1``, ``spare_{82,92,101}_nand2``,
``spare_{31,82,91,92,96}_nor2`` and ``spare_{1,31,82,83,91,92,96,101}_mux2``; fall-back, ``spare_54_flop0`` (clear)
and ``spare_82_flop0`` (bit), ``spare_{62,90,91}_inv0``, ``spare_90_inv1``, ``spare_90_nand2``,
``spare_{18,54,90}_nor2`` and ``spare_{54,63,90}_mux2``; revision, ``spare_18_inv0`` and ``spare_7_mux2``.

Sign-off and hand-off
---------------------

The sign-off command's run ``revb-c`` of ``vltava_l2c_revb`` on this layout (every check, both modes, every corner,
not recorded) passed every check but ``record``, which held no figures of rev B yet: ``frozen`` 7 of 7, the four cell
goals at 0 with 83 nets rerouted, equiv 6 of 6 and rtl 7 of 7 against the patched RTL, setup +0.358 ns, hold
+0.079 ns, DRC and LVS clean, no pin over a limit, IR drop 0.157%, 90.86 mW. Its mutant check caught 26 of 30
(86.7%) and 15 of 20 in control logic (75%), over the bars of 85% and 70%; two of its nine survivors, 0 and 99, are
not in rev A's draw. Coverage of the patched RTL was 97.4% of lines and 96.4% of branches, the fall-back bit's set
path being out of reach from the ports in rev B.

``make handoff handoff-compare`` then built both revisions' views. Rev B's four pin files equal rev A's byte for
byte; its LEF differs, with the macro's name set aside, only in the antenna figures of ``m_axi_rdata[98]``, whose
wire the router moved beside a changed net.
