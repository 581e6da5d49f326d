.. ===========================================================================
.. route-1.rst: detailed routing on the routing grid of the SRAM pins
.. ===========================================================================

==================================================
Runs drt-4 to drt-6: Detailed Routing and the Grid
==================================================

Run ``drt-4`` routed the global-route database ``grt-3`` (commit ``13a8d14``)
with the flow's ``detail_route.tcl``, eight threads and up to 64
iterations. The markers fell from 24,600 after iteration 0 to 12,035 and
11,476 after iterations 1 and 2, and then hardly moved. The run was stopped
in iteration 3 (10,383 markers at 80%), since it would not have converged.

1. Cause
========

The markers that stayed were on M4, V4 and M5, as listed below after
iteration 2.

================  =======  =====  =======
Type              M4       V4     M5
================  =======  =====  =======
Rect Only         1,880    --     --
eolKeepOut        711      --     4,444
Metal Spacing     782      --     495
Short             69       525    582
EOL               10       --     774
================  =======  =====  =======

Pin access had warned on every SRAM pin and on 78 ports:

.. code-block:: text

   760 [WARNING DRT-0418] Term u_bank0.channel\[0\].u_sram.u_macro/rdata_out[0] has no pins on routing grid
   760 [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank1.channel\[0\].u_sram.u_macro/rdata_out[0]
    78 [WARNING DRT-0422] No routing tracks pass through the center of Term chain_in_ack.

The SRAM pins are 24 nm squares on M4 at a pitch of 96 nm. The platform's
M4 tracks (offset 12 nm, pitch 48 nm) missed the pin centres of the south
row by half a pitch and those of the north row by a quarter, so every pin
could be reached only through a via from M5. The 78 ports on M5 had been
placed on the platform's M5 grid, and ``detail_route.tcl`` moved the M5
tracks by 12 nm afterwards (the fix of ``drt-1.rst``), which took them off
their grid too.

2. Fix
======

``floorplan.tcl`` now lays the M4 tracks at an offset of 36 nm, which passes
through the pin centres of the south row on the core edge, and
``macros.tcl`` places the north row 12 nm lower, where its pins meet the same
tracks. The M5 offset of 24 nm moved from the routing stage to the
floorplan, so ``pins.tcl`` reads it (with the M4 grid) before it places the
ports. The M5 guard of ``detail_route.tcl`` stays.

Run ``drt-6`` on the rebuilt database (commit ``a49ec24``) gave no pin
access warning at all. After iteration 0 it had 12,833 markers against
24,600, with few left on M4 and M5, and iteration 1 had brought them to
3,811 at 80% when the run was stopped, so that the fixes of
``signoff-0.rst`` could go into the flow first. No database of this run was
written.

================  ============  ============
After iter. 0     ``drt-4``     ``drt-6``
================  ============  ============
All markers       24,600        12,833
M4 markers        4,816         592
V4 markers        844           33
M5 markers        6,723         100
Pin warnings      1,598         0
================  ============  ============

3. Iteration-capped database
============================

So that the whole sign-off run could start early, a scratch copy of
``detail_route.tcl`` ran on ``grt-3`` with six threads and
``-droute_end_iter 1`` (run ``drt-5``). It stopped after iteration 1 with
12,035 markers and went through fill and the final stage without an ECO.
Its sign-off run is ``signoff-0``. This database is not what ``make``
builds.
