.. ===========================================================================
.. logic-2.rst: netlist checks ahead of detailed routing
.. ===========================================================================

==========================================
Run logic-2: Netlist Checks Before Routing
==========================================

The logic and function checks of ``signoff`` were run on the global-route
database of commit ``25655ad`` (``signoff run --only`` with a copy of the
configuration whose ``odb`` is ``5_1_global_route.odb``), so that a netlist
fault would be found before the two hours of detailed routing. Structure,
crossings, grid, macros, placement and equiv passed. Two checks failed, and
both causes were fixed before the routed run.

1. RTL Match
============

``rtl`` failed on the register names of the synthesized netlist:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 228 s
         fail registers: 792 of 5886 registers' next states differ from the RTL:
           u_register_chain.read_hold[0], ... and 787 more
         fail macros: 52 of 1060 macro inputs differ from the RTL:
           u_bank1.u_meta_sram.u_macro/waddr_in[0], ... and 47 more
         note: 107 registers of the RTL have no partner: u_register_file.event_q[5][2], ...
         note: 134 registers of the final netlist have no partner: _97333_, ...

Yosys infers memories for the unpacked register arrays and for the
reciprocal table. Its ``opt_mem_widen`` pass then joins words that are reset
or written together (the six 32-bit counters became three 64-bit words), and
``memory_map`` names the flops after the new words. The netlist's
``counter_q[1][5]`` therefore held the RTL's ``counter_q[2][5]``, and the
match paired the wrong registers. The table's output register was merged
into the ROM's read port and took the table's name. The same run on the
synthesis database of the frozen RTL (``1_synth.odb``) failed in the same
way, so the layout stages were not the cause.

The synthesis now sources ``flow/synth_canonicalize.tcl`` (ORFS
``SYNTH_CANONICALIZE_TCL``), which maps every array and table to flops word by
word before ``synth`` runs. The RTL is unchanged. The new netlist was checked
on its synthesis database:

.. code-block:: text

   PASS  size         2 of 2 items passed, 41 s
   PASS  rtl          7 of 7 items passed, 255 s
         note: not a full proof: 8 of 19082 compare points rest on 20000 random cycles
           (u_normalizer.lanes[0].remainder_above_q, ... and 5 more)

===============================  ===============  ===============
Figure                           Before           After
===============================  ===============  ===============
Standard cells (synthesis)       52,589           52,334
Standard cell area, um2          6,362.8          6,346.0
``rtl`` items passed             4 of 6           7 of 7
===============================  ===============  ===============

The outline stays as fixed at RTL freeze. At 6,346.0 um2 the starting
utilization is 52.7% (the project check's band is 52% to 54%).

2. Gate Simulation
==================

``gatesim`` passed every run on the synthesized netlist and failed the
``registers`` run on the layout's netlist, from every start:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 252 s
         fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 44894
           reg_cycle 5611: texel_valid with no request complete at the pins (tag c2d5)

The run ends by raising ``scan_enable_in`` for four cycles to see it pass to
``scan_enable_out``. In the layout's netlist that shifts every scan chain, so
the outputs carried chain data. The interface holds ``scan_enable_in`` at 0 in
functional mode, so the bench broke its own contract. The bench now pauses
its protocol checks while the enable is high and applies both resets after
it. The pass-through itself is still checked on every cycle. With that
bench, ``bench`` passed 16 of 16 items on the RTL and ``gatesim`` 24 of 24 on
the global-route netlist.

3. Not Checked Here
===================

The timing, layout and deck checks need the routed database and were not run
on this database. Equiv and crossings were not repeated on the new netlist
before routing, and run in the whole sign-off run.
