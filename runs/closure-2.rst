.. ===========================================================================
.. closure-2.rst: detailed route and the routed ECO
.. ===========================================================================

===============================================
Runs drt-7 to eco-2: Detailed Route and ECO
===============================================

The database of ``grt-8`` (commit ``34c5c73``) was routed by
``flow/scripts/detail_route.tcl`` with eight threads and no iteration cap.
The functional timing before routing, after the shift-mode hold stage, was
+3.8 ps of setup and +5.0 ps of hold.

1. Detailed Route
=================

The router converged in 2 hours 2 minutes, pin access included, to a clean
database.

=========  ========  =========
Iteration  Markers   Minutes
=========  ========  =========
0          12,458    30.4
1          1,397     40.3
2          771       25.5
3          8         12.4
4 to 6     1, 1, 0   5.7
=========  ========  =========

.. code-block:: text

   detail_route_before: setup WNS 3.8 ps, TNS 0.0 ps, hold WNS 5.0 ps
   detail_route: 0 DRC markers
   detail_route: 7337 s

2. ECO with Hold Buffers (eco-1)
================================

On the extracted routed database, functional setup was +15.8 ps, 12 ps
better than at global route, and hold was -3.7 ps at FF on 100 endpoints:
probe inputs into ``u_probe_port0.second_q``, and scan inputs of the
completion queue from normalizer flops. ``repair_timing`` inserted 103 hold
buffers, and the wires of the 333 nets on new or moved cells were removed
before an incremental global and detailed route. The router then routed
every net again over the wiring that was kept.

.. code-block:: text

   [INFO DRT-0184] Done with 253131 vertical wires in 6 frboxes and 179538 horizontal wires in 4 frboxes.
       Completing 30% with 599519 violations.
       Completing 60% with 958429 violations.

The run was stopped. The incremental global route printed nothing in that
session, whose database held the guides of the first global route, so the
router most likely took the guides of every net as work. The cause was not
pursued further, because a repair that needs no new wiring was at hand.

3. ECO by Threshold Swap (eco-2)
================================

ASAP7's LVT, SLVT and RVT cells share their outline and pins, so a cell can
be swapped for its slower twin on the routed database without touching a
wire. ``flow/scripts/rvt.tcl`` swaps the logic cells of each path that
misses hold at FF by less than 3 ps (SLVT to LVT, LVT to RVT), where the
cell keeps at least 20 ps of setup slack at SS. The shift-mode stage does
the same with the shift-mode SDC, and leaves alone the 177 cells with less
than 20 ps of functional setup slack, since it cannot time functional mode.

===========  =================  =================  ==============
Stage        Hold before (ps)   Hold after (ps)    Cells swapped
===========  =================  =================  ==============
eco          -3.7               +3.0               308
eco_shift    -0.1               +3.1               23
===========  =================  =================  ==============

Functional setup stayed at +15.9 ps and shift-mode setup at +1,102.7 ps.
The fill stage then stopped with ``DPL-0050`` (no fillers for the RVT
implant), and it now places RVT fillers too.

4. Not Run
==========

The swaps were judged with the flow's own extraction. The sign-off figures
of the final database are in the run table under ``signoff-1``.
