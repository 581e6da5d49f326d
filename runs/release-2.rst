.. ===========================================================================
.. release-2.rst: reference arrivals in the views, exact column check, release run
.. ===========================================================================

=========================================================================
Runs probe-2 to release-2: Column Check, Clean Sign-off and Release Run
=========================================================================

Run ``column-3`` failed one item of the four-instance column check: the hold
of the scan enable into the bottom instance at FF in shift mode, -4.3 ps.
This record gives the cause, the fix and the runs after it.

1. Cause
========

The block's SDC counts every port budget from one register of the clock,
the one nearest the mean arrival (``at_mean_arrival``), at its early arrival
for hold and its late arrival for setup. The Liberty views count their arcs
from the clock pin and carry each register's own insertion, but they did not
say where that reference register lies in the tree. The column check
therefore clocked the far side of the column's ends at the edge and gave up
the whole spread of the view's tree (55.5 ps of ``clk`` at FF) on each end
item. The scan enable hold read -4.3 ps with that allowance and +51.2 ps
without it, while the extracted layout gave +8.8 ps (run ``probe-1``).

Run ``probe-2`` timed the same ports on the extracted layout at FF in one
session with the shift SDC, the enable left free. It showed that OpenSTA
takes the reference register's arrival on the side of the path, early for a
hold path and late for a setup path, at inputs and at outputs alike, and
applies no reconvergence credit between it and the capturing register.

.. code-block:: text

   ref clk u_texel_output.output_q[60]$_DFFE_PP_/CLK min_rise 138.060318 max_rise 158.424911
   ref reg_clk u_register_chain.request_q$_SDFF_PN0_/CLK min_rise 129.508575 max_rise 146.813889
   ff scan_enable_in min slack 11.3 ps endpoint u_texel_output.store[4].entry_q[54]$_DFF_P_/SE
   ff scan_in min slack 16.0 ps endpoint u_texel_output.output_q[54]$_DFFE_PP_/SI
   ff scan_in max slack 3383.1 ps endpoint u_texel_output.output_q[54]$_DFFE_PP_/SI
   ff scan_out max slack 1351.7 ps startpoint scan_lockup_reg_clk/Q

These are the figures with the clock ports undriven, as the views are
written. With ``BUFx2_ASAP7_75t_L`` on the clock ports, as in the block's
own SDC, the reference register is another one (142.36 / 165.91 ps) and the
two holds read +8.8 and +13.5 ps.

2. Fix
======

Commit ``a37a25a``:

- ``flow/scripts/views/write_liberty.tcl`` writes one ``reference_arrival``
  line for each clock into the header of every view, with the register that
  ``at_mean_arrival`` picks and its early and late arrival.
- ``scripts/check_models.tcl`` measures the same register and arrivals on
  the extracted layout and compares them like any arc, within 10 ps, and
  fails when the view names another register.
- ``scripts/column_check.tcl`` propagates both clocks throughout and clocks
  the far side of the column's ends by virtual copies, ``clk_ref`` and
  ``reg_clk_ref``, whose latency it sets to the view's late arrival for
  setup and its early arrival for hold. The tree-spread allowance is gone.
  The functional ``scan_in`` bound keeps its allowance of the largest
  ``clk`` insertion, since that bound ignores clock latency.
- The column check also runs at TT.

The views' timing tables did not change: only the four header lines differ
from those of run ``views-3``.

3. Views and Checks (views-4, column-4)
=======================================

``make views`` rebuilt the views from the final database of ``signoff-3``,
and ``make check-models`` passed in all six sessions, with 1,422 arcs in
functional mode and 1,434 in shift mode. The worst differences were 0.34 ps
(SS), 0.34 ps (TT) and 0.33 ps (FF) in both modes, and 0.00 ps on the
reference arrivals. The arrivals are listed below.

======  ============================  ============================
Corner  ``clk`` early / late (ps)     ``reg_clk`` early / late (ps)
======  ============================  ============================
SS      219.40 / 256.63               220.08 / 251.45
TT      167.22 / 194.45               163.05 / 185.51
FF      138.06 / 158.42               129.51 / 146.81
======  ============================  ============================

``make check-column`` passed in all seven sessions (``check-column: 0 of 7
sessions failed``). The FF shift session printed these lines:

.. code-block:: text

   far side at hold: clk 138.06 ps, reg_clk 129.51 ps
   pass: scan input side, hold: 1 of 1 endpoints timed, worst slack +16.0 ps, scan_in to u0/scan_in
   pass: scan enable, hold: 4 of 4 endpoints timed, worst slack +11.3 ps, scan_enable_in to u0/scan_enable_in
   pass: every constrained path of the column meets setup (+1351.6 ps) and hold (+11.3 ps)
   24 passed, 0 failed

The column's figures equal the layout's of ``probe-2`` within 0.1 ps. Every
group is listed in ``doc/integration.rst`` section 7.2.

Both checks were seen to fail on bad views, made from the FF shift view:

===============================================  ==========================================================
Bad view                                         Result
===============================================  ==========================================================
no ``reference_arrival`` lines                   check-models fails (arcs in the layout, not in the model);
                                                 column check fails (5 passed, 2 failed)
``clk`` early arrival 20 ps too early            check-models fails (model 118.1 ps, layout 138.1 ps);
                                                 column check fails the scan enable hold at -8.7 ps
``reg_clk`` named at another register, +15 ps    check-models fails on the register and on the arrival
===============================================  ==========================================================

4. Release Run (release-2)
==========================

The run was started at commit ``a37a25a`` on the main checkout once the
views of ``signoff-7`` (section 5) were built, with its ``build/`` holding a
copy of that clone's final database and views:

.. code-block:: text

   signoff run signoff/aniso_accumulator.toml -j 4 --release --out <own folder>

It took 16 minutes beside the rest of ``signoff-7``. Its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        36 of 36 items passed, 534 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 951 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aniso_accumulator: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of ``signoff-3``: setup +8.3 ps in functional mode
at SS (TT +245.3, FF +313.3), hold +16.0 / +8.2 / +2.7 ps at SS / TT / FF,
shift setup +1,102.1 / +1,146.6 / +1,171.2 ps, static IR drop 1.25% (7.9 mV),
0 router and 0 judged DRC markers, 64.60 mW, 55,715 placed cells and a die
of 14,653 um2.

A first start of this run at the same commit, on the database of
``signoff-3``, was ended by a stop of the machine before its verdict, as
was the clean clone's ``make signoff`` at commit ``c89d814`` (``signoff-6``,
in detailed route). Neither gave a figure.

5. Clean make signoff (signoff-7)
=================================

A fresh clone of the repository at commit ``a37a25a``, with no ``build/``,
ran ``make signoff`` on a new machine, beside the CI run ``ci-11``. It
built every stage from synthesis to the GDS, the views, the whole
``signoff`` run, the own checks, the model check, the LEF check and the
column check, in 1 h 36 min, and ended with exit status 0. Detailed
routing took 42 minutes at ten threads, and the flow's own reports equal
those of ``eco-4``: setup +8.3 ps, hold +3.0 ps, 55,715 cells.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  drc          3 of 3 items passed, 580 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aniso_accumulator: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own-checks: 0 of 7 failed
   check-models: 0 of 6 corners and modes failed
   6 passed, 0 failed                 (check-lef)
   check-column: 0 of 7 sessions failed

The lock check is not applicable in the clone because the locked limits it
compares against are not at hand in the clone's folder; the release run
above compared them and passed. The own checks (run ``own-4``) gave the
figures of ``own-3``:

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
``clk`` at SS, extracted, 5,879 sinks       251.4 to 290.5 ps, skew 39.2 ps
``reg_clk`` at SS, 81 sinks                 258.3 to 261.5 ps, skew 3.2 ps
SLVT share                                  11.12% (6,197 of 55,715 cells)
starting utilization                        52.71%
scan enable through a column of four        4,338.5 ps at the top output (limit 6,500)
shift-mode hold between the clocks          +3.2 ps at FF, reg_clk into clk
scan shift, one instance and four           0 mismatches (18,808 bits; 1,024 at the fourth)
four-state check after reset                16 of 16
==========================================  ==================================================

The views that ``make views`` rebuilt (``views-5``) equal the committed
ones, as ``rebuilt`` shows. The model check's worst differences were
0.34 ps (SS), 0.34 ps (TT) and 0.33 ps (FF), with 0.00 ps on the reference
arrivals, the LEF check passed 6 of 6, and the column check (``column-5``)
gave every figure of ``column-4``: abutment 12 of 12 (77 of 77 pins and
47 of 47 straps at each joint), worst column setup +876.7 ps (SS,
functional bound of the scan joints) and worst hold +11.3 ps (FF, shift,
scan enable).

The CI run ``ci-11`` on another clone of the same commit, with an empty
``HOME``, passed ``.ci/run`` in about 13 minutes.
