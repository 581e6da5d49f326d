.. ===========================================================================
.. closure-3.rst: routed build with the new SRAM stacks and its sign-off
.. ===========================================================================

==============================================
Runs drt-8 to signoff-4: Sign-off of the Build
==============================================

``make final`` rebuilt the design from synthesis at commit ``589a361`` on an
empty ``build/``, with the SRAM supply stacks of run ``deck-4`` (grid-1.rst)
and detailed routing on ten threads. Placement and the clock tree gave the
same figures as ``place-8`` and ``cts-6``. Global routing (``grt-9``) ended at
+2.9 ps of setup after repair, against +3.8 ps in ``grt-8``.

1. Detailed Route and ECO
=========================

The router converged in 2 hours 1 minute to a clean database.

=========  ========
Iteration  Markers
=========  ========
0          12,265
1          1,359
2          724
3          10
4 to 6     1, 1, 0
=========  ========

The flow's extraction gave +8.3 ps of setup at SS after routing, against
+15.8 ps in ``drt-7``. The routed ECO then swapped cells to slower twins of
the same outline for hold, with no new wiring.

.. code-block:: text

   eco_before: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS -2.7 ps
   eco: setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 3.0 ps        (286 cells)
   eco_shift_before: setup WNS 1113.9 ps, TNS 0.0 ps, hold WNS -0.3 ps
   eco_shift: setup WNS 1102.1 ps, TNS 0.0 ps, hold WNS 3.2 ps (21 cells)

2. Whole Sign-off
=================

``signoff run signoff/aniso_accumulator.toml -j 8 --record`` on the final
database (run ``signoff-3``) gave ``SIGNOFF PASS`` with 29 checks passed and
frozen, antenna, levels, faults and record not applicable (the record was
written). The figures are listed below against ``signoff-2``.

=========================  ===========================  ===========================
Item                       signoff-2                    signoff-3
=========================  ===========================  ===========================
verdict                    FAIL (drc)                   PASS
drc markers judged         15 (M7.W.2)                  0
setup, func, SS/TT/FF      +15.9 / +241.4 / +309.5 ps   +8.3 / +245.3 / +313.3 ps
hold, func, SS/TT/FF       +14.8 / +7.4 / +2.6 ps       +16.0 / +8.2 / +2.7 ps
setup, shift, SS/TT/FF     +1,102.7 / +1,147.1 /        +1,102.1 / +1,146.6 /
                           +1,171.8 ps                  +1,171.2 ps
hold, shift, SS/TT/FF      +14.8 / +7.4 / +2.6 ps       +16.0 / +8.2 / +2.7 ps
static IR drop             2.88% (18.2 mV)              1.25% (7.9 mV)
router markers, LVS        0, passes                    0, passes
power, SS workload         64.60 mW                     64.60 mW
placed cells, cell area    55,714, 7,417.6 um2          55,715, 7,417.6 um2
=========================  ===========================  ===========================

The drop fell by more than half because each SRAM stack now has 14 V5 cuts
where pdngen had placed one. Setup at SS lost 7.6 ps on the same placement
and tree, from a different route. The worst hold is at FF in both modes.

A dry run of the new ``make signoff`` recipe (``make -n``) started the
sign-off command for real, because the recipe line that holds it also calls
``make``. That run (``signoff-4``, on the same database and the committed
views and record) gave ``SIGNOFF PASS`` with 30 checks passed, the record
check among them.

3. Own Checks and Views
=======================

Every own check passed on the final database (run ``own-3``): clk insertion
251.4 to 290.5 ps with 39.2 ps of skew over 5,879 sinks, reg_clk 258.3 to
261.5 ps, SLVT 11.12% of cells, starting utilization 52.71%, scan enable
through a column of four 492.8 ps of distribution and 209.6 ps of
feedthrough, the scan shift simulation with no mismatch in one instance and
in four, and the Icarus four-state check.

The views now include shift-mode Liberty at SS, TT and FF (``views-3``).
The models agree with the layout within 0.34 ps in both modes. The column
check (``column-3``) passes the abutment, both functional sessions and the
SS shift session. At FF in shift mode it fails one item.

.. code-block:: text

   FAIL: scan enable, hold: 4 of 4 endpoints timed, worst slack -4.3 ps
         after 55.5 ps of tree spread, scan_enable_in to u0/scan_enable_in

The check gives up the whole spread of the clk tree at each instance,
because a Liberty view does not say where the register that the budget
counts from lies in the tree. Timed on the extracted layout with the
shift-mode budgets counted from the mean clock arrival and the enable left
free (run ``probe-1``), the same hold is +8.8 ps at FF and +18.6 ps at SS,
and ``scan_in`` hold is +13.6 ps at FF. Without the allowance the views read
+51.2 ps, 42.4 ps better than the layout. The item stays in
``signoff/pending``.

4. Layout Rules over the Whole Die
==================================

signoff runs the deck on 36 of the 150 windows. The flow's deck was also run
over the whole die on M4 to M9 and V4 to V8 of the final GDS, with the pin
shapes merged into the metal as signoff does (run ``deck-5``). It found only
rules that signoff lists as stock: M4.S.3, M4.S.4, M4.S.5, M5.S.5, M5.W.2,
M8.S.8, M8.W.2, M8.W.4 and the V4, V5 and V7 AUX.2 rules. The layers below
M4 were checked only in signoff's windows.

5. Clean Checkout
=================

A clone of commit ``9b6cc92`` with an empty ``build/`` ran ``make final``
(run ``clean-1``) beside these runs. Its routed and final databases, DEF and
netlist are identical byte for byte to those above. The SPEF and GDS differ
only in their date stamps.

6. Clean make signoff
=====================

The same clone, brought to commit ``ca1f043`` with its ``build/`` from
``clean-1``, then ran ``make signoff`` (run ``signoff-5``). ``make`` found
every flow stage up to date by content and rebuilt the views, which the
``rebuilt`` check found equal to the committed ones. The sign-off command
failed four checks on one cause.

.. code-block:: text

   ERROR size     error run: files.synth: there is no file build/flow/synth/aniso_accumulator.synth.v
   ERROR equiv    error run: files.synth: there is no file build/flow/synth/aniso_accumulator.synth.v
   ERROR gatesim  error synth/build: files.synth: there is no file build/flow/synth/aniso_accumulator.synth.v
   FAIL  record   fail measured: 1 recorded figures were not measured: synth_cells

Only ``make synth`` copied the synthesized netlist to the path that the
configuration names, and ``make final`` did not, so a build that starts from
``make signoff`` never wrote it. ``make final`` now copies it too (commit
``384ec64``). The netlist of the clone is identical to the one that passed
size, equiv and gatesim in ``signoff-3``, ``signoff-4`` and ``release-1``.
Every other check of ``signoff-5`` passed, drc, ir, slack, lvs and rebuilt
among them. Beside it, the own checks passed 7 of 7, the model check
agreed within 0.34 ps in both modes, and the column check failed the same
scan enable item as ``column-3``. ``make signoff`` has not yet been run
again from a clean checkout with the fix.
