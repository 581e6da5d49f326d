.. ===========================================================================
.. signoff-0.rst: first whole sign-off run, on a partly routed database
.. ===========================================================================

==============================================
Run signoff-0: First Whole Sign-off Run
==============================================

Every check of ``signoff run`` ran, in both modes and at SS, TT and FF, on
the database of run ``drt-5``: the flow of commit ``13a8d14`` through global
route (``grt-3``), detailed routing stopped after iteration 1 (12,035 router
markers, ``route-1.rst``), fill and the final stage, with no ECO. The
configuration was a copy of ``signoff/aniso_accumulator.toml`` with ``odb``
and ``gds`` pointing at that database, so the run is named ``dirty`` in its
own output, and its ``record`` check had no row to compare with. The verdict
was ``SIGNOFF FAIL``: 22 checks passed, 7 failed, 5 were not applicable.

1. Results
==========

The checks and their results are listed below (times in seconds of the
run, with four cores).

=============  ========  ============================================================
Check          Result    Figure or first failing item
=============  ========  ============================================================
lock           pass      1 of 1
design         pass      14 of 14
bench          pass      16 of 16; 1,425 probes and 1,000 texels a kcycle, latency 10
coverage       pass      99.56% lines, 99.56% branches
mutants        pass      96.7% of all, 100% of control
gatesim        pass      24 of 24, synthesized and final netlists
size           pass      52,334 cells (48,456 logic cells of 104,000 allowed)
equiv          pass      6 of 6, with ``scan_enable_in`` = 0
rtl            pass      7 of 7; 8 of 19,083 points rest on 20,000 random cycles
structure      pass      7 of 7; the two lockup latches are listed
crossings      pass      9 of 9
placement      pass      4 of 4
macros         pass      7 of 7
grid           pass      7 of 7
routing        fail      11,823 router markers; 661 shorts
antenna        n/a       the kit has no antenna rules
power          pass      64.54 mW on the workload at SS (56.41 mW of it the SRAMs)
ir             fail      VDD 4.80% (30.3 mV), VSS 4.68% (29.5 mV), at the meta SRAM
drc            fail      316 markers in 8 rules beyond a stock block's, 36 of 150 windows
lvs            fail      452 shorts; no opens, ports, wells or devices fail
corners        pass      11 of 11
parasitics     pass      3 of 3
slack          fail      hold in shift mode -143.4 ps (SS); hold in func mode -1.3 ps (FF)
clocks         pass      16 of 16
electrical     fail      198 ports meet logic with no buffer
sdc            pass      23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
goals          pass      3 of 3
record         error     no row for this configuration's name
=============  ========  ============================================================

Slack in each mode and corner is listed below, in ps.

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +8.8         +7.4
func   TT      +222.9       +3.5
func   FF      +291.7       -1.3
shift  SS      +1,147.5     -143.4
shift  TT      +1,177.8     -116.2
shift  FF      +1,194.2     -101.8
=====  ======  ===========  ==========

The mean clock arrival at SS was 244.9 ps for ``clk`` and 78.7 ps for
``reg_clk``, with 26.9 ps of skew and 33.2 ps of clock slew. The die is
148.284 x 98.820 um (14,653 um2), with 55,191 placed cells and 7,367.2 um2
of standard cells.

2. Failures and Their Causes
============================

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1560 s
         fail drop/VDD: 4.8025 % (at most 3), 30.3 mV at u_bank0.u_meta_sram.u_macro (61.768, 9.624)
         fail drop/VSS: 4.6754 % (at most 3), 29.5 mV at u_bank0.u_meta_sram.u_macro (61.768, 8.856)
   FAIL  slack        32 of 36 items passed, 559 s
         fail hold/func/FF: -0.001331 ns (at least 0), probe0_color[51] to u_probe_port0.second_q[51]$_DFFE_PP_/D;
           3 of 12464 endpoints miss, by 0.002765 ns in all
         fail hold/shift/SS: -0.14339 ns (at least 0), u_register_chain.request_mine_q$_SDFF_PN0_/QN to
           u_register_chain.u_request_sync.stage_q[0]$_DFF_P_/D; 235 of 12468 endpoints miss, by 18.42 ns in all
   FAIL  electrical   12 of 13 items passed, 554 s
         fail port_buffers: 198 ports meet logic with no buffer or pad between: chain_in_addr[2], ... and 193 more
   FAIL  lvs          6 of 7 items passed, 324 s
         fail shorts: 452 shorts: VDD to _08413_ to _22742_ to _34162_, ..., u_bank0.meta_read_data[16] to
           u_bank0.meta_read_data[17], ... and 447 more
   FAIL  drc          3 of 11 items passed, 1859 s
         fail rule/M5.S.2: 130 of 'Min. vertical spacing between M5 : 40nm' ...
   FAIL  routing      4 of 32 items passed, 1672 s
         fail rules/Lef58EolKeepOut/M5: 4447 in .../routing/violations.txt: _10678_ and _10681_ at 101.304 88.931 um ...

- **ir**: every standard cell stays within 6.0 mV (1%) of the supply. The
  drop is at the SRAMs, whose 1.7 mA each the analysis draws through one M4
  supply strip, and that strip's stack from M9 had two cuts a level.
- **slack, shift**: the reported misses are paths from ``reg_clk`` flops
  into ``clk`` flops. The project's ``scripts/shift_hold_crossings.tcl`` on
  the same database, with the flow's SPEF, gives -143.4 ps at SS (234
  endpoints) and -101.8 ps at FF (236), the same worst figures as the tool. The tester drives both clocks in phase in shift mode, and the
  ``clk`` tree is about 170 ps longer. In functional mode these paths are
  asynchronous crossings with no hold check.
- **slack, func FF**: three probe inputs miss hold by up to 1.3 ps, since no
  ECO ran on this database.
- **electrical**: the flow placed no port buffers. Only ports whose nets
  ``repair_design`` had split carry one.
- **routing, lvs, drc**: the router had stopped after two iterations. Most
  markers lie at the pin columns of the SRAMs, whose pins were off the M4
  routing grid (``route-1.rst``).

3. Fixes Made Since
===================

The fixes listed below are in the flow after this run. None of them has yet
been through detailed routing and a whole run. Through global route (runs
``place-7`` to ``grt-5``), 272 input and 168 output buffers were placed, and
``scripts/shift_hold_crossings.tcl`` with global-route parasitics gives
+14.2 ps of hold at SS and -10.2 ps at FF (18 endpoints) from ``reg_clk``
into ``clk``, and +28.0 and +19.0 ps the other way, against -143.4 ps
before. That check fails on both databases. Setup at global route fell to -26.9 ps (TNS -2,479 ps) on
an internal path from ``u_bank0.stage2_bypass_q`` to the completion queue,
ahead of detailed routing and the ECO stage.

=================  ====================================================================  ============
Miss               Change                                                                Commit
=================  ====================================================================  ============
routing, drc, lvs  M4 tracks through the SRAM pin centres, north row 12 nm lower, M5      ``a49ec24``
                   offset set before the ports
ir                 stacks to the SRAM strips filled with cuts at 0.114 um                ``8747c95``
slack, shift       ``reg_clk`` delayed by buffers at its root to ``clk``'s mean arrival  ``8747c95``
electrical         ``buffer_ports`` on every input and output before electrical repair   ``8747c95``
slack, func FF     the ECO stage repairs hold on the extracted database                  earlier
=================  ====================================================================  ============

4. Project Checks
=================

The project's clock and Vt scripts ran on the same database, with its
extracted SPEF read into both corners (run ``clock-0``).

.. code-block:: text

   clk_insertion_max_ps: 286.8
   clk_insertion_min_ps: 251.3
   clk_skew_ps: 35.6
   sram_clock_min_ps: 271.5
   sram_clock_max_ps: 286.8
   reg_clk_insertion_max_ps: 87.6
   reg_clk_skew_ps: 3.3
   10 passed, 0 failed
   slvt_share_pct: 10.96
   2 passed, 0 failed

5. Not Run or Not Judged
========================

The scan shift simulation and the scan enable column check did not run on
this database. The deck ran on 36 of the die's 150 windows, as it does by
default. The SRAM has only a typical timing view, so paths through it are
estimates, and its power and drop come from the 1.2 mW of the limits.
