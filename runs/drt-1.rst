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
