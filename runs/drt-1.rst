.. ===========================================================================
.. drt-1.rst: first detailed routing trial
.. ===========================================================================

================================
Run drt-1: First Detailed Route
================================

Detailed routing of the ``grt-1`` database (no overflow on any layer, M2 53%,
M3 45%, M4 31% used, 389,791 um of wire) stopped after 21 minutes of pin
access with DRT-0255 on seven nets. All seven end on pins of the two channel-2
SRAMs, whose pin edge lies at x = 89.128 um, 0.78 um east of a VSS M9 strap
and its via stacks down to M2. The channel-1 SRAMs have the same geometry and
their pins were reached, so the cause was not found in this run. No DRC count,
fill, final database or GDS of the real design came out of it. The scripts of
the later stages were run only on a copy of the global-routed database, to
prove that they execute.

Run ``drt-2`` repeated the detailed route on ``grt-2``, after the rows were
ended 2.6 um in front of every SRAM pin edge, and stopped with the same error
on the same seven nets. That rules out the cells, rails and via stacks in
front of the pins. The only difference found from channel 1 is the track
phase at the pin edge: channel 2 is the only edge crossed by both an M3 track,
inside the macro's M3 obstruction, and an M5 track.

1. Cause and Fix
================

The seven failing route boxes run the whole length of the channel-2 pin
column, so the lowest pins are not the only ones affected. Each pin is a
24 x 24 nm M4 shape that the router can reach only by a via, because the
macro blocks all of M3 and blocks M4 from 0.1 um inside its edge. Channels 1
and 2 stand 36.48 um apart, exactly 760 M5 pitches, so both have an M5 track
20 nm into the pin. They differ in M3 alone: the M3 track lies inside the pin
at channel 2 and outside it at channel 1. Channels 0 and 3 have an M3 track
in the pin but no M5 track, and they routed. The failure therefore needs
both tracks in the pin. This was confirmed only by removing the combination,
not from the router's internals.

``detail_route.tcl`` now rebuilds the M5 track grid at an x offset of 0.024 um
(pitch 0.048 um), so that no M5 track crosses any SRAM pin column, and stops
with an error if one does (seen to fail with the old offset). Macro positions,
channels, pin pairs and the via stacks are unchanged.

Run ``drt-3`` then passed pin access (10.3 minutes) and iteration 0
(40.7 minutes) with no DRT-0255, and left 24,510 markers (about 5,300 M5
end-of-line and 2,849 M4 markers among them) for the later iterations. It had
not finished when this record was written, so there is still no DRC count,
final database or GDS. Whether the new M5 offset adds markers was not traced.

2. Checks on the Global-Route Database
======================================

Run ``logic-grt`` ran signoff's structure, crossings, macros and grid checks
on the global-route database, to find faults before routing ends. The tool's
lines are quoted below.

.. code-block:: text

   OPEN  structure    0 of 1 items passed, 16 s
     error run: yosys exited with 1: .../layout/final.v:217414: ERROR: Cannot add
     cell `\scan_enable_tile_0_1' because a signal with the same name was already created
   OPEN  grid         6 of 7 items passed, 41 s
     fail pins: 13920 supply pins are on no net of their kind (global_connect ties cells
     that were added late): clkbuf_leaf_7_u_completion_queue.store[0].entry_clock/VDD, ...
   PASS  macros       7 of 8 items passed (the one failure was a stale pending row)

The scan stitch gave each scan enable buffer the name of its output net, and
the clock tree and repair stages added cells without connecting their supply
pins. Both are fixed in the scripts (distinct buffer names, ``global_connect``
before each stage's database is written), and the flow has not been rerun
since.
