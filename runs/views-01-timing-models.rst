Hand-off views and timing models of rev A
==========================================

``make handoff-vltava_l2c`` and ``make handoff-compare`` on the four-line-buffer layout of flow-15 (hold repaired,
vias at the technology LEF's resistance; ``6_final.odb`` with sha256 ``be65aa0d...``), copied to a folder of its own.
The hand-off wrote its 13 files in about 20 s with four threads. The timing models were then compared with the
block's own timing, and the written constraints with the committed ones.

Models against the block
------------------------

At 29 ports of every interface, the routed block (cells and SRAMs by their Liberty, the corner's extracted
parasitics) and its timing model (one Liberty cell in a wrapper with the same ports) were timed with the same
functional SDC, each corner in a session of its own. The port delays count from the clock edge at the ``clk`` or
``ring_clk`` pin here, not from the mean arrival at the registers, which a model cannot know. The absolute slacks are
therefore below the sign-off's by about the insertion delay, and only the difference counts.

================== ===== ================== ================== ================== ==================
port               dir   setup, slow        hold, slow         setup, fast        hold, fast
                         block / model      block / model      block / model      block / model
================== ===== ================== ================== ================== ==================
s_axi_arvalid      in    4.525 / 4.525      -2.212 / -2.212    4.817 / 4.817      -0.982 / -0.982
s_axi_wdata[100]   in    5.740 / 5.740      -1.815 / -1.815    5.283 / 5.283      -0.859 / -0.859
s_axi_rdata[0]     out   0.961 / 0.961      3.359 / 3.357      3.216 / 3.216      1.352 / 1.351
m_axi_rdata[64]    in    5.947 / 5.947      -2.142 / -2.142    5.057 / 5.057      -0.960 / -0.960
m_axi_wdata[127]   out   -1.157 / -1.162    4.661 / 4.661      2.222 / 2.222      1.772 / 1.772
stash_valid        in    4.020 / 4.020      -1.661 / -1.661    3.830 / 3.830      -0.753 / -0.753
stash_ready        out   -1.343 / -1.343    4.377 / 4.377      1.637 / 1.637      1.710 / 1.710
ring_in_valid      in    26.186 / 26.186    0.428 / 0.428      28.413 / 28.413    0.104 / 0.104
ring_out_data[47]  out   28.779 / 28.778    0.818 / 0.818      29.336 / 29.336    0.321 / 0.321
scan_in[0]         in    4.895 / 4.895      -0.741 / -0.741    4.985 / 4.985      -0.481 / -0.481
scan_out[0]        out   -0.815 / -0.821    4.809 / 4.806      2.470 / 2.469      1.977 / 1.977
scan_out[7]        out   45.083 / 45.082    1.129 / 1.130      45.913 / 45.912    0.416 / 0.416
rst_n              in    6.502 / 9.044      none / none        7.587 / 8.660      none / none
ring_rst_n         in    8.142 / 8.482      none / none        8.258 / 8.412      none / none
================== ===== ================== ================== ================== ==================

Over all 29 ports but the two resets, the model reads at most 6 ps less slack than the block (``scan_out[0]``, slow
setup) and at most 1 ps more (``scan_out[7]``, slow hold). The derates, the clock tree and the SDC's loads are
therefore carried into the models, and the warning that the router gives while writing them, that exceptions with
``-through`` or ``-to`` are left out, changes nothing at the ports: the only such exceptions are the bounds between
``clk`` and ``ring_clk``, and no port path crosses between the clocks (no port of either model has an arc to the other
clock).

The resets differ by the clock's latency at their synchronizers: 2.54 ns slow and 1.07 ns fast on ``rst_n``, 0.34 and
0.15 ns on ``ring_rst_n``. The block bounds each reset pin to its synchronizer by ``set_max_delay -ignore_clock_latency``,
while a timing model can only state a recovery arc against the clock pin, which counts the latency. The models give no
removal arc for either reset, as the SDC's ``set_false_path -hold`` asks.

=========================================== ============= ===================================================
exception                                   in the models reason
=========================================== ============= ===================================================
``clk`` to ``ring_clk`` bounds, both ways,  not needed    inside the block only; no port path crosses the
and their hold false paths                                clocks
reset bounds on ``rst_n``, ``ring_rst_n``   partly        hold false path carried; the bound is stated as a
                                                          recovery arc that counts the clock latency
``test_mode`` bound and false hold path     no            ``test_mode`` and ``scan_en`` are held by case
                                                          analysis in both modes, so they have no arc
=========================================== ============= ===================================================

On the layout of flow-15 the reset pins reach their synchronizers, under the sign-off SDC, in 1.674 ns slow and
0.680 ns fast (``rst_n``, recovery 0.199 and 0.077 ns) and 0.002 ns (``ring_rst_n``, which lies beside its
synchronizer at the east edge).

Constraints and parasitics
--------------------------

Each mode's written SDC was timed against the committed one, each corner alone, on the handed-off parasitics:

============ ============================ ============================
mode, corner committed: setup / hold (ns) handed off: setup / hold (ns)
============ ============================ ============================
func, slow   +0.176 / +0.184              +0.176 / +0.186
shift, slow  +1.239 / +0.184              +1.239 / +0.186
func, fast   +2.641 / +0.072              +2.643 / +0.070
shift, fast  +5.535 / +0.072              +5.538 / +0.070
============ ============================ ============================

The written SDC holds one reference register for both corners (``u_lock_manager/log_entry[3][7]``), chosen in a
session with both loaded, while the committed SDC picks one at each corner alone. That moves the port budgets by a
few picoseconds at the fast corner. Its 614 ``set_driving_cell`` lines read at the fast corner alone once the slow
library's name that ``write_sdc`` put in is taken off.

The handed-off parasitics are the router's extraction with the kit's rules, as the final stage writes them, at 1.12
and 0.88 times the nominal capacitance. On flow-14's layout, with the vias at the LEF's resistance, the block timed
with them read +0.442 ns of setup at the slow corner and +0.023 ns of hold at the fast one. The same timer on the
parasitics that a sign-off run extracted from the same DEF read +0.462 and +0.022 ns. Before the via change the
router's extraction read +0.495 and +0.039 ns there, on the optimistic side. That sign-off run read +0.459 and +0.022 ns
with its own timer, and a static IR drop of 0.109% (1.305 mV) on the worse rail, which the integration notes quote.

Rev B
-----

``make handoff-vltava_l2c_revb`` ran on rev B's database in its own folder (``6_final.odb`` with sha256
``d22451ad...``), built by the change scripts on flow-15's layout, and wrote the same 13 files in 12 s. Its LEF and its
four pin files are byte for byte those of rev A, and the pin files those committed in ``doc/pins``. Timed with its own
hand-off parasitics and constraints, each corner alone, rev B reads +0.173 ns of setup (func, slow; +0.838 ns in shift)
and +0.073 ns of hold (fast, both modes). An earlier try on a rev B database from flow-14's layout gave the same pins and
LEF.

Not checked
-----------

The models were read only by the router's own timer; no chip-level netlist has used them. No model is made for the
shift mode. The functional models hold arcs for every scan port but ``scan_en``, and ``scan_en`` and ``test_mode`` are
static in both modes, but the models were compared in the functional mode only. Rev B's models were not compared with
its block timing. Once the flow's folder held flow-15's layout (the same database, by its sha256), rev A was handed off
from it again into ``build/handoff``. Every file but the GDS came out with the same checksum as above. The GDS, which
the flow had written again after the first copy was taken, has the same size and another checksum, and the two were
not compared shape by shape.
