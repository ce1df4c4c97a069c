Spare cells without supplies
============================

Once the spare-cell step stood between global placement and chain stitching, ``make flow-ci`` failed with the flow
constraints:

::

    checks: 11 faults with constraints/flow.sdc
    checks: supply pin spare_0_flop1/VSS is unconnected
    checks: supply pin spare_0_flop1/VDD is unconnected
    checks: 1686 more supply pins are unconnected

Cause
-----

The step creates its 106 clusters in the database but does not apply the global connections, so the 1,696
supply pins of their cells are on no net in the database it writes. The place stage runs ``global_connect``
before it checks the placed grid, so the placed database is whole: ``check_power_grid`` finds every shape of
``VDD`` and ``VSS`` connected there.

Fix
---

The spare-cell step has to run ``global_connect`` after it adds cells. Until it does, ``flow-ci`` fails, and the
miss is listed here.
