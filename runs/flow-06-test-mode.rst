test_mode as a static pin
=========================

``test_mode`` selects the reset synchronizers' bypass. Both sign-off modes hold it by case analysis, so only the
flow constraints, which leave it free, time its paths. They bound it like the resets, with ``set_max_delay
8.333 -ignore_clock_latency`` from the pin and no hold, because the tester sets it while the clocks are
stopped. This run timed it instead as a clocked input with the test pins' budget of 3.3 ns, on the flow of
flow-05 before the tap placement was refined.

=============================================== ============= =============
Figure                                          bound         clocked
=============================================== ============= =============
setup WNS after ``repair_design``               +0.017 ns     -1.077 ns
setup TNS after ``repair_design``               0             -181.8 ns
setup WNS at the end of the stage               +0.643 ns     +0.283 ns
worst reset path                                +1.381 ns     +0.420 ns
=============================================== ============= =============

As a clocked input, ``test_mode`` starts at the east edge 3.3 ns late, crosses to the synchronizer's bypass
multiplexer near the centre and fans out to every reset pin in the rest of the period. The worst reset path was
``test_mode`` to ``u_line_buffers/array_write_set[6]``. Both forms close at placement, and the bound is kept
because it states what the pin is.
