Retry of a wait on a reused line buffer, and the frozen outline
================================================================

A sweep of the bench's random test over seeds 1 to 200 at lock rates of 5, 10 and 35% hung in 23 of 600 runs (for
example ``+test=random +seed=57 +lock_percent=5``: ``no transfer on any port since cycle 13724``). A stash decided
to wait on the line buffer that held its line's eviction, and the buffer was freed and taken by a younger stash at
the edge that registered the decision, so the older stash waited on the younger one. The request unit now retries
such a wait at once. With the change, all 3,000 runs of seeds 1 to 1,000 at the three lock rates ended; two of
them (``+seed=286`` and ``+seed=348`` at 35%) ended in a scoreboard miss on a stash that meets an unlock of another
line in its set, an order that the specification had left open.

The change added 3,010 um2 of synthesized cells, and the floorplan, which then still sized the core from each
netlist, widened the die from 4,122.72 to 4,125.60 um and moved the pins. The outline was frozen at that netlist's
size: 8,579 sites by 273 rows (core 4,117.92 x 1,031.94 um, die 4,125.60 x 1,039.50 um), 51.9% starting
utilization with the macros.

The layout of this RTL read +0.444 ns of setup and +0.032 ns of hold in the flow, but the sign-off command's
timing and electrical checks (``--only`` with every layout, logic and timing group) failed:

::

    FAIL  electrical   17 of 19 items passed, 127 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_buffers/g_entry[5].g_beat[0].u_gate/u_cell/GATE 3.106 ns (at most 2.507), ...
    FAIL  slack        38 of 39 items passed, 128 s
            fail setup/func/slow_1p08V_125C: -0.090469 ns (at least 0), u_data_way1/array_q_data[28]$_DFF_P_/Q to u_read_select/transport_syndrome[1][6]$_DFF_P_/D; 2 of 15390 endpoints miss, by 0.1647 ns in all

The failing path crosses the strip from a way's array register through four ``sg13g2_inv_1`` repair buffers, each
driving 143 to 245 fF with slews up to 1.6 ns. The tree builder had moved the clock gate of line buffer 5, beat 0,
from beside its enable logic (2,012, 393 um) to (1,033, 249 um), and nothing repaired the 1 mm enable net after the
tree. The run was stopped before its DRC.
