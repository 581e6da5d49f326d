.. ===========================================================================
.. place-3.rst: first full-size placement at 1.25 ns
.. ===========================================================================

===================================
Run place-3: Placement at 1.25 ns
===================================

The first full-size netlist (``synth-3``, RTL of commit ``c3a3385``,
``NORM_CHANNELS`` = 4) was taken through floorplan, macro and pin placement,
power grid, scan swap, global placement, scan stitch and placement repair at
SS and FF together, with the clock at 1.25 ns, 5% derates and 30 ps setup
uncertainty. Clocks are ideal at this stage. The run used a copy of the func
SDC with zero input delays on the asynchronous inputs, which were added to
the committed SDC afterwards (commit ``17f740d``).

1. Result
=========

The figures before and after placement repair are listed below.

==========================  ================  ================
Figure                      Before repair     After repair
==========================  ================  ================
Setup WNS at SS             -386.4 ps         +11.6 ps
Setup TNS at SS             --                0.0 ps
Hold WNS at FF              --                +3.0 ps
Placed standard cells       --                51,188 (53,438 with taps)
Utilization                 --                56.7%
SLVT share of cells         --                10.9%
==========================  ================  ================

The target of the trial netlist (WNS no worse than -62 ps) is met with margin.

2. Worst Path
=============

The worst path after repair starts at the bank's first-probe flag, which
selects zero or the SRAM word for all four 46-bit channel adders, and ends in
a completion queue entry.

.. code-block:: text

   Startpoint: u_bank1.stage2_first_q$_DFF_P_ (clocked by clk)
   Endpoint:   u_completion_queue.store[7].entry_q[90]$_DFF_P_ (clocked by clk)
        7    8.6   38.7   62.6   62.6 v u_bank1.stage2_first_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
       32   27.5   26.6   31.7   94.3 v load_slew1731/Y (BUFx16f_ASAP7_75t_SL)
       ...
       10   12.3   18.3   49.6  345.7 v load_slew1725/Y (BUFx16f_ASAP7_75t_SL)
        5   14.2   65.2   56.1 1088.4 v _56365_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.7   14.6   20.1 1185.2 v _75879_/Y (AO21x1_ASAP7_75t_SL)
                                  1196.8   data required time
                                    11.6   slack (MET)

Seven buffer stages carry the select to its 184 loads and take 345 ps of the
1,185 ps arrival. The add and the completion entry select take the rest.
Repair added 1,756 buffers, resized 220 cells and fixed the path by buffering and Vt swap alone. One copy of the flag per
channel would save about 250 ps, but synthesis merges equal registers, so the
RTL was left unchanged while the path meets timing.

3. Not Checked
==============

Clock skew, routing and extracted parasitics were not part of this run. The
placement density map was read only from the layout picture
(``runs/placed.png``).
