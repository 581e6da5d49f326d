.. ===========================================================================
.. closure-1.rst: setup, shift-mode hold and IR ahead of detailed routing
.. ===========================================================================

===================================================
Runs path-1 to grt-8: Closure Ahead of Routing
===================================================

At global route, run ``grt-5`` missed setup by 26.9 ps (TNS -2,479 ps) in
functional mode, and the project's shift-mode check missed hold by 10.2 ps at
FF. Run ``signoff-0`` had measured 4.80% of static IR drop at the SRAMs. The
runs below found the causes and carried the fixes into the flow of commit
``34c5c73`` (runs ``place-8``, ``cts-6`` and ``grt-8``).

1. Setup in Functional Mode
===========================

The worst path of ``grt-5`` (run ``path-1``) starts at the bank 0 bypass
select and spends 246 ps of its 1,483.6 ps in the select's buffer tree.

.. code-block:: text

   326.0 v u_bank0.stage2_bypass_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
   353.1 v load_slew2208/Y (BUFx16f_ASAP7_75t_SL)     29 loads
   397.3 v load_slew2207/Y (BUFx16f_ASAP7_75t_SL)     29 loads
   446.8 v load_slew2206/Y (BUFx24_ASAP7_75t_SL)      34 loads
   487.2 v load_slew2205/Y (BUFx16f_ASAP7_75t_SL)     24 loads
   564.0 ^ _50607_/Y (CKINVDCx20_ASAP7_75t_SL)        11 loads
   599.6 ^ wire1920/Y (BUFx24_ASAP7_75t_SL)           73 loads
   ...
   -26.9   slack (VIOLATED)

The select drives about 400 loads spread over x = 12 to 117 um of the south
row, and electrical repair builds its tree as a chain of slew buffers along
that row. The port buffers are not the cause: the 384 that remain after
repair all stand within 1.9 um of their pins. Whether ``grt-4`` had the same
tree was not checked. The loss came with the global route's parasitics:
setup fell from +5.2 ps after the tree to -83.1 ps before global-route
repair, because the router put long nets on M2 and M3, and repair could not
win the difference back on this tree.

=========  ====================================================  ========  ==========
Run        Change from grt-5                                     WNS (ps)  TNS (ps)
=========  ====================================================  ========  ==========
grt-5      none                                                  -26.9     -2,479.0
grt-6      global route assigns layers by resistance             -11.6     -81.5
grt-7      grt-6, 10% critical nets, repair margin 10 ps         -7.1      -49.4
trial-p1   grt-6, placement repair margin 40 ps                  -0.3      -0.3
grt-8      all of the above, tree repair margin 20 ps            +3.8      0.0
=========  ====================================================  ========  ==========

Before repair at global route, the layer assignment by resistance gave
-30.4 ps against -83.1 ps, and in ``grt-8`` -13.1 ps. The larger placement
margin cost 31 cells (51,573 against 51,542). A trial of
``repair_design -buffer_gain`` (``rp-1``) stopped with EST-0104, and the
option is deprecated in this release.

2. Hold in Shift Mode
=====================

The repair commands read one SDC per session, so no stage repaired hold with
the shift-mode constraints. A trial on the ``grt-5`` database (``shold-1``)
read the shift-mode SDC alone, found hold at -35.3 ps on 27 endpoints (ports
included), and closed it with 41 hold buffers to +5.0 ps, with incremental
global routing in the same session. The flow now has this as stage
``shift_hold`` after global routing, and ``eco_shift`` after the routed ECO,
and the detailed route stage times setup and hold in functional mode again
before it starts. In ``grt-8`` shift-mode hold went from -32.8 ps to +4.9 ps
with functional timing unchanged (+3.8 ps setup, +5.0 ps hold), and
``scripts/shift_hold_crossings.tcl`` gives:

==================  ========  ========
Paths               SS (ps)   FF (ps)
==================  ========  ========
reg_clk into clk    +35.9     +4.9
clk into reg_clk    +26.6     +17.7
==================  ========  ========

3. Static IR Drop
=================

OpenROAD's own analysis (``ir-1``) was run on the ``signoff-0`` database
(two cuts a level in the SRAM stacks) and on ``grt-5`` (stacks filled at
0.114 um), with 1.2 mW on each SRAM, the tool's default activity on the
standard cells and every M9 strap as a source. It is an estimate, not the
sign-off figure. Its default activity puts about 50 mW in the standard
cells, several times the workload's, so only the SRAM nodes are compared.

=========  ================  ================
Database   SRAM, VDD (mV)    SRAM, VSS (mV)
=========  ================  ================
signoff-0  27.3              26.5
grt-5      16.4              15.5
=========  ================  ================

``signoff-0`` measured 30.3 mV and 29.5 mV at the same SRAM. Scaled by the
same ratio, the filled stacks would give about 18 mV (2.6%) against the
specification's 3%, with little margin. The sign-off figure on the routed
database decides.

4. Not Run
==========

Detailed routing of ``grt-8`` (run ``drt-7``) was started after these runs.
None of the figures above comes from an extracted, routed database.
