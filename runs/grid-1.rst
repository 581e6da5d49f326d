.. ===========================================================================
.. grid-1.rst: M7 width at the SRAM supply stacks
.. ===========================================================================

=================================================
Runs deck-2 to deck-4: M7 Pads of the SRAM Stacks
=================================================

Run ``signoff-2`` failed drc on one rule alone, with 15 markers over the
north SRAM row.

.. code-block:: text

   rule/M7.W.2  15 markers (Max. horizontal width of M7 : 640nm)

signoff runs the deck on 36 of the die's 150 windows of 10 um, so the count
says little about the whole die. Each supply stack from an M9 strap down to
an SRAM supply strip (M4, 96 nm high) was built by pdngen as one row of cut
arrays: 14 cuts on V4, V6, V7 and V8 at the 0.114 um pitch of the grid, and a
single cut on V5. The V6 and V7 arrays share one M7 pad of 1.514 um, and M7
is a vertical layer whose width the deck limits to 640 nm.

1. Method
=========

Each trial rebuilt the power grid stage (``flow/scripts/power_grid.tcl``) on
the pin database of the flow, streamed the grid with the flow's own DEF to
GDS step, kept the layers M4 to M9 and V4 to V8, and ran the flow's KLayout
deck (``platforms/asap7/drc/asap7.lydrc``) over the whole die. The rules
listed as stock below are those that signoff does not judge, because the
platform's own grids break them too.

2. Runs
=======

The marker counts of the three grids are listed below.

==============  ================  ==================  ==================
Rule            deck-2, before    deck-3, split V6/7  deck-4, committed
==============  ================  ==================  ==================
M7.W.2          220               0                   0
M5.AUX.3        0                 880                 0
M6.AUX.3        0                 880                 0
stock rules     8 rules           7 rules             7 rules
==============  ================  ==================  ==================

``deck-2`` is the grid of ``signoff-2``. Every one of the 220 stacks breaks
M7.W.2, so a sample of other windows would have found more than 15.

``deck-3`` added ``-split_cuts {M7 0.114}`` to the SRAM connection, which
turns each V6 and V7 cut into a via of its own with a 32 nm M7 pad, 82 nm
from the next. The width markers went, but replacing the single V5 cut by an
array left pdngen's M5 and M6 patches of the old cut standing out of the new
pads, and the deck forbids bends in M5 and M6. A trial that split the
M5 cuts as well (``-split_cuts {M5 0.114 M7 0.114}``) left the M4 strips of
several SRAMs unconnected (PSM-0069) and was not streamed.

``deck-4`` is the committed script (commit ``589a361``). The V5 array has 14
cuts, with its M5 pad equal to pdngen's M5 patch and its M6 pad joining the
split V6 cuts, and the M6 patches of the old single cut are removed (440).
The stock rules left are M5.W.2, M8.S.8, M8.W.2, M8.W.4, V4.M5.AUX.2,
V5.M6.AUX.2 and V7.M8.AUX.2 (``deck-2`` also had V6.M7.AUX.2). ``check_power_grid`` finds every supply shape
connected.

3. Effect on the Supply
=======================

The stacks keep 14 cuts on V6 and V7, and V5 goes from one cut to 14, so the
resistance from the straps to each SRAM strip falls. The static drop is
measured by signoff on the routed database (run table).

4. Not Covered
==============

These runs hold the upper layers of the grid alone. The routed layout is
judged by signoff's drc check, on its sample of windows.
