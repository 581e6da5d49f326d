.. ===========================================================================
.. eco-1.rst: functional ECO 1, ERROR_INFO on release 1.0's database
.. ===========================================================================

=====================================================================
Runs cones-1 to eco-signoff-2: Functional ECO 1 and Release 1.1
=====================================================================

Release 1.1 adds the first error register ERROR_INFO (``doc/interface.rst``,
section 5.5) to release 1.0 as an ECO on its routed database. The RTL, model
and testbench changes are patches in ``eco/patches/``, applied to copies
under ``build/eco/src``, so that ``make final`` still rebuilds release 1.0
and ``signoff/aniso_accumulator.toml`` still signs it off. This record gives
the method, the runs that shaped it and the figures of the ECO database.

1. Method
=========

The patched RTL is synthesized with release 1.0's settings (``make
eco-synth``). ``eco/cone_diff.py`` then compares every register input, macro
input and output port of the two synthesized netlists and writes the cells of
the changed cones as a Tcl patch. The ECO stages run on release 1.0's final
database:

=====================  ==================================================================
Stage                  Work
=====================  ==================================================================
``eco_edit.tcl``       removes the fillers, adds the cone cells and the new registers as
                       scan flops, rewires the changed register inputs, removes the dead
                       cells of the old cones, isolates near-critical nets behind a
                       buffer, places the new cells with every start cell locked, joins
                       the new registers to the clock tree and stitches them into the
                       ``clk`` segment of the scan chain
``eco_window.tcl``     routes the nets whose pins changed together with every signal net
                       that has a pin or a wire within 3 um of the new cells, with all
                       other wiring kept as regular routed nets; a second pass releases
                       the kept nets that stand in a marker of the first
extract to final       release 1.0's own scripts: extraction, hold repair by threshold
                       swap in both modes, fill, final database, SPEF and GDS
=====================  ==================================================================

Until commit ``b91983b`` the routing was done by ``eco_wires.tcl``,
``splice_routes.py`` and ``eco_assemble.tcl``, which held every other net as
special wiring in a scratch session from the DEF. Section 2 gives the runs
of that method and why it was replaced.

2. Runs and Findings
====================

The runs that shaped the method are listed below in their order.

=============  ==================================================================================
Run            Finding and fix
=============  ==================================================================================
cones-1        Register cones compared by structure: 4,870 of the endpoints differ, because ABC
               maps unchanged logic differently in the two syntheses. Cones are compared by
               function instead, on random words at every register output and input port.
cones-2        4,096 patterns find eight of the nine read_hold bits, missing bit 8, whose
               difference needs a read of 0x0A with a set slot bit. 65,536 patterns find all
               nine. The cones of the 19 new registers and the 9 bits are 1,097 cells, and 260
               with existing nets reused where their function matches.
eco-route-1    Incremental global routing and ``detailed_route`` on the whole edited database:
               548,488 guides for every net, 1,295 markers after iteration 0 in 11 min 42 s.
               Stopped in iteration 1, since the router routes nets that the change did not
               touch.
eco-wires-1    Every untouched net held as special wiring in a scratch session from the DEF:
               7 shorts left after 10 iterations. eco-wires-2, with the 7 held nets in them
               routed too, ends with none.
eco-r1         First ECO database, from eco-wires-2, through release 1.0's repair, fill and
               final stages. Setup at SS +0.6 ps in the flow's timing: the head slot register
               ``u_probe_port0.head_q[74]`` gained a load on its output and a reused net
               5.8 fF. Sign-off subset: equiv and rtl fail on ``read_hold[13]``, frozen fails on
               the 74 removed cells. The reused net ``_47118_``, a carry term of counter 3,
               matched bit 13 of that counter on every uniform pattern. Reused nets must now
               depend on the same registers and ports, two pattern blocks are biased to 0
               and to 1, near-critical nets feed the cones through a buffer beside their
               driver, and the removed cells are listed under ``frozen.except``.
dr-1           Release 1.0's final DEF read back into a database: frozen finds 0 changes in
               ports, pins, pin order, outline, placement and clock tree, and 0 nets rerouted.
eco-s8-1       An isolation buffer with no load had been put on the ``clk`` root net, whose
               wiring then went: hold at FF -4.3 ps before repair and -1.5 ps after. Clock
               pins and clock nets are no longer isolated.
eco-s8-2       A supply net from a router marker was released and stopped the splice. Only
               signal and clock nets are released.
eco-s8-3       ECO database through every stage, and a whole sign-off (eco-signoff-1):
               SIGNOFF FAIL, 24 passed. grid failed on every supply pin, because a DEF carries
               no global connection rules; the assembled database ties them again. lvs found 8
               shorts into the new flip-flops' M2, under wires of release 1.0; nets with wire
               shapes over a new cell on M1, V1 or M2 are now routed again (37 nets). routing
               found 149 markers (corner spacing, end of line, spacing and the 13 shorts) and
               drc 24 corner and spacing markers, all on routed nets: the router does not
               apply every spacing rule against special wiring.
eco-s8-5       Each round checked with the router's checker over the ECO region, and held nets
               in a marker released: 217 markers on routed nets after round 1 and 180 after
               round 2, with 127 and 110 held nets in them. Stopped, as it did not converge.
eco-reg-1      Untouched nets left as regular routed nets, without guides: global routing
               gives guides to the 420 touched nets alone (8,661 guides), and the router keeps
               every rule against the others. Markers 1,585, 269, 232 and 177 after
               iterations 0, 1, 2 and 5, and 154 after iteration 11, at about ten minutes an
               iteration. Stopped after two hours, still converging slowly.
=============  ==================================================================================

3. Figures of the ECO Database
==============================

The database of the committed flow is that of run ``eco-s8-8``: a clone of
commit ``297aa6f`` whose ``build/`` was empty, built to release 1.0's final
database by ``make final`` (run ``clean-2``, byte for byte equal to
``signoff-7``'s), then fast-forwarded to the ECO commits, with ``make eco``
run there. Its routed database is the second round of the held-wire route:
the first gave 55 router markers and 217 checker markers on routed nets, the
second none of the router and 180 of the checker. The flow's timing after the
routed repair stages reads setup +1.5 ps at SS and hold +3.1 ps at FF, and no
threshold swap was needed in either mode.

.. code-block:: text

   eco_edit: 218 cells to add, 9 register pins to rewire
   eco_edit: 135 existing nets feed the cones, 3 within 40.0 ps of setup are isolated
   eco_edit: 74 dead cells removed
   eco_edit: 37 nets with wires over new cells on M1, V1, M2
   eco_edit: 420 nets with changed pins
   eco_assemble: 217 markers on routed nets or new cells, 127 held nets in them, ...
   eco_assemble: 180 markers on routed nets or new cells, 110 held nets in them, ...
   eco_before: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 3.1 ps
   eco_shift_before: setup WNS 1101.3 ps, TNS 0.0 ps, hold WNS 3.5 ps

The sign-off of that database (run ``eco-signoff-2``, commit ``c81ea7c``
with ``--record``) gave SIGNOFF FAIL with 26 checks passed. Its lines:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed, 126 s
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 6 items passed
           fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   FAIL  routing      5 of 13 items passed
           fail rules/Corner_Spacing/M3: 76 ...
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL aniso_accumulator_eco1 (not signed off): 26 passed; failed: routing, drc, rebuilt

``rebuilt`` failed only because the views were not yet committed. With them
committed it passes 13 of 13 (run ``rebuilt-1``). The release run on the
same database at commit ``7a125c4`` (``release-eco1``, ``--release``, lock
compared) gave SIGNOFF FAIL with 29 checks passed, the lock, ``rebuilt`` (13
of 13) and ``record`` (20 of 20) among them, and failed on ``routing`` and
``drc`` as above. The figures before and
after the ECO are listed below.

==================================  ==============================  ==============================
Figure                              Release 1.0 (signoff-7)         Release 1.1 (eco-signoff-2)
==================================  ==============================  ==============================
cells added / removed / resized     --                              221 / 74 / 0
cells moved / nets rerouted         --                              0 / 612
placed cells, cell area             55,715, 7,417.6 um2             55,862, 7,435.7 um2
setup func SS / TT / FF             +8.3 / +245.3 / +313.3 ps       +1.5 / +240.0 / +309.8 ps
hold func SS / TT / FF              +16.0 / +8.2 / +2.7 ps          +16.1 / +8.2 / +2.6 ps
setup shift SS / TT / FF            +1,102.1 / +1,146.6 / +1,171.2  +1,101.3 / +1,145.9 / +1,170.6
hold shift SS / TT / FF             +16.0 / +8.2 / +2.7 ps          +16.1 / +8.2 / +2.6 ps
IR drop VDD / VSS                   1.25% / 1.16%                   1.25% / 1.16%
router markers / DRC beyond stock   0 / 0                           131 / 23
LVS                                 passes                          passes
power on the workload, SS           64.60 mW                        64.64 mW
==================================  ==============================  ==============================

The ECO's own targets were set from the synthesized difference before its
first sign-off: at most 240 cells added, 160 removed, 0 moved and 760 nets
rerouted. All four are met. The ECO routed 547 nets, the 420 whose pins
changed and 127 held nets that the first round released. The frozen
comparison counts 612 rerouted nets, and the other 65 were not traced.

Setup at SS fell by 6.8 ps on release 1.0's worst path (``head_q[74]`` to
``stage1_color_q[51]``). The register and the inverter ``_63048_`` after it
each feed a new cone through an isolation buffer, which costs 2.6 ps (run
``eco-s8-3``), and the released nets of the second round were routed again
around the held wiring. The path still meets timing. The 131 router markers
and the 23 deck markers all lie between a net that the ECO routed and a
held wire of release 1.0, in the register-file corner (x 6 to 50 um, y 54
to 74 um). Each of the 131 has exactly one routed net. They stand in
``signoff/pending``.

The project's own checks on the ECO database pass 7 of 7 (run
``eco-own-1``): ``clk`` insertion 251.2 to 290.4 ps with 39.2 ps of skew over
5,898 sinks, ``reg_clk`` 259.7 to 262.9 ps with 3.2 ps, SLVT share 11.13%,
starting utilization 52.71%, scan enable through a column of four 4,338.5 ps,
shift-mode hold from ``reg_clk`` into ``clk`` at FF +3.5 ps, the four-state
check 16 of 16 (on release 1.0's RTL, which it reads), and scan shift with no
mismatch in 18,808 bits of one instance and 1,024 at the fourth of a column.
The new registers are not on the chain, which keeps 5,928 flops. The views
(run ``eco-views-1``) give a LEF equal to release 1.0's line for line, which
passes 6 of 6 against the layout, and Liberty views within 0.34, 0.34 and
0.33 ps of the layout at SS, TT and FF in both modes. The column of four
passes 7 of 7 sessions (run ``eco-column-1``): 77 of 77 pins and 47 of 47
straps at each joint, worst setup +874.2 ps and hold +11.4 ps. ``make
ir-sram`` on the ECO database (run ``ir-2``) gives the figures of release
1.0.

The three routing methods of section 2 that were tried against these markers
are the whole-die incremental route (``eco-route-1``), the held special
wiring with release rounds (``eco-s8-5``, ``eco-s8-8``) and the held regular
wiring (``eco-reg-1``). The first routes nets that the change did not touch,
the second leaves 180 markers after two rounds, and the third reached 154
after two hours. The next attempt is to route a window of nets around the
change, which gives up some of the held wiring for a clean layout.

4. Window Routing and Setup Repair
==================================

The held-wire method was replaced by a windowed reroute (``eco_window.tcl``).
Every signal net with a pin or a wire within 3 um of the new cells loses its
wiring and is routed with the nets whose pins changed, 8,991 nets in all,
while every other net stays a regular routed net without guides. Release
1.0's guides had to be cleared first: left in the database (run ``win-1``),
they gave 546,519 guides and the router would have rerouted every net. The
new registers also became scan flops in the ``clk`` segment of the chain
(5,947 flops). The router's markers per iteration in the first pass were:

.. code-block:: text

   eco_window: 423 nets with changed pins, 8568 signal nets of the window, 222 clock nets kept
   iterations 0 to 5:  6,288   463   272   114   101   98
   Viol/Layer  M1 M2   Metal Spacing  10 88

The 98 markers stayed through iteration 7 of ``eco-s8-9`` and, in
``eco-s8-10``, the stubborn-tile iteration 7 reached 31.7 GB without a change.
Each lies between a clock net that kept its wiring (69 nets, trunks and clock
gate outputs across the die, 22 markers inside the window) and a supply rail.
Run ``eco-s8-11`` routed those 69 nets again in a second pass, and the router
reported the same 98 markers. The sign-off's own router check holds nets with
a non-default rule to the LEF's spacing and found none of them (run
``eco-signoff-3``), nor any other marker, and the deck found none.

The reroute cost setup at SS. The flow's timing read -17.3 ps (TNS -242.4 ps)
on release 1.0's worst path (``head_q[74]`` to ``stage1_color_q[51]``, +8.3 ps
in release 1.0 and +1.5 ps in ``eco-signoff-2``). ``eco_setup.tcl`` swaps the
cells of paths within 10 ps at SS to their faster twin of the same outline,
where their own hold slack at FF stays above 10 ps, so no wire changes: 124
cells in one round gave +16.6 ps (``eco-setup-1``). Release 1.0's repair
stages then restored hold with 259 swaps in functional and 70 in shift mode.

.. code-block:: text

   eco_setup: round 1, 50 endpoints within 10.0 ps, 124 cells swapped, setup 16.6 ps, hold -7.9 ps
   eco: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 1.3 ps
   eco_shift: setup WNS 1105.0 ps, TNS 0.0 ps, hold WNS 2.7 ps

The sign-off of that database (``eco-signoff-3``, commit ``6874009``) passed
28 checks and failed ``routing`` and ``drc`` only because the two pending
rows of the old markers were still listed, with nothing failing under them.
They have been removed. Its figures against release 1.0 are listed below.

==================================  ==============================  ==============================
Figure                              Release 1.0 (signoff-7)         Release 1.1 (eco-signoff-3)
==================================  ==============================  ==============================
cells added / removed / resized     --                              221 / 74 / 453
cells moved / nets rerouted         --                              0 / 7,450
placed cells, cell area             55,715, 7,417.6 um2             55,862, 7,437.1 um2
setup func SS / TT / FF             +8.3 / +245.3 / +313.3 ps       +13.2 / +242.1 / +311.0 ps
hold func SS / TT / FF              +16.0 / +8.2 / +2.7 ps          +16.3 / +7.5 / +1.2 ps
setup shift SS / TT / FF            +1,102.1 / +1,146.6 / +1,171.2  +1,105.0 / +1,149.2 / +1,173.9
hold shift SS / TT / FF             +16.0 / +8.2 / +2.7 ps          +16.3 / +7.5 / +1.2 ps
IR drop VDD                         1.25%                           1.25%
router markers / DRC beyond stock   0 / 0                           0 / 0
LVS                                 passes                          passes
power on the workload, SS           64.60 mW                        64.65 mW
==================================  ==============================  ==============================

The 453 resized cells are the threshold swaps, whose outline and pins are
unchanged. The frozen check counts 7,450 rerouted nets against the 9,060
that the ECO routed, since many came back as they were; all goals are met.
The TT and FF setup figures of ``eco-signoff-2`` were given as +246.9 and
+317.9 ps in an earlier version of this record, and its report gives +240.0
and +309.8 ps, as the table of section 3 now shows.

At that point release 1.1 was not yet signed off: the database of
``eco-s8-11`` had been built in a clone by make targets and by the two new
stages run by hand on its window database, and its views, own checks and a
``make signoff`` of a clean checkout were still to come. Section 5 gives
them.

5. Clean Sign-off and Release Run
=================================

A clone of commit ``33af841`` with no ``build/`` ran ``make signoff`` as one
command on a new machine (runs ``signoff-8`` and ``eco-signoff-4``). It
rebuilt release 1.0 from RTL, then the ECO from the patched RTL through
``eco_edit``, ``eco_window``, ``eco_extract`` and ``eco_setup`` and release
1.0's repair, fill and final stages, the views of both, both sign-off runs,
the own checks, the model, LEF and column checks, the IR analysis at three
SRAM powers and the pictures. It exited 0 after 3 h 02 min (peak 25.5 GB).

Every ECO stage gave the figures of the runs of section 4 line for line,
with 14 router threads:

.. code-block:: text

   eco_edit: 19 scan flops stitched after u_register_chain.read_hold\[0\]$_SDFFE_PN0P_, before u_register_file.enable$_SDFFE_PN0P_, enable scan_enable_tile_1_8; chain of 5947 flops
   eco_window: 423 nets with changed pins, 8568 signal nets of the window, 222 clock nets kept
   eco_window: pass 1, 98 markers
   eco_window: pass 2, 98 markers
   eco_window: 9060 nets routed, 98 DRC markers
   eco_window: 3069 s
   eco_setup: round 1, 50 endpoints within 10.0 ps, 124 cells swapped, setup 16.6 ps, hold -7.9 ps
   eco: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 1.3 ps
   eco_shift: setup WNS 1105.0 ps, TNS 0.0 ps, hold WNS 2.7 ps
   final: 55862 cells

The 98 are the router's own markers of section 4, between clock nets with a
non-default rule and supply rails; the sign-off found none. The rebuilt views
of both releases equal the committed ones, 13 of 13 files each, and the
release 1.0 database gave the figures of ``signoff-7``.

.. code-block:: text

   SIGNOFF PASS aniso_accumulator: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS aniso_accumulator_eco1: 30 passed; not applicable: lock, antenna, levels, faults
   make signoff exit 0

The own checks of the ECO database (``eco-own-2``) passed 7 of 7:

.. code-block:: text

   clk_sinks: 5898   clk_insertion 253.3 to 290.4 ps, skew 37.1 ps
   reg_clk_sinks: 81  reg_clk_insertion 260.1 to 263.4 ps, skew 3.4 ps
   slvt_share_pct: 11.33
   start_utilization_pct: 52.71
   column_output_arrival_ps: 4338.6 (limit 6500.0)
   shift_hold_reg_clk_to_clk_ff_ps: 3.1 (0 endpoints below 0)
   single_chain_length: 5947, single_compared_bits: 18865, single_mismatches: 0
   column_chain_length: 23788, column_compared_bits: 1024, column_mismatches: 0
   own-checks: 0 of 7 failed

The scan shift simulation (Verilator, 586 s to compile and 708 s to run)
shifted the 5,947-flop chain of one instance and the 23,788-flop chain of a
column of four without a mismatch or an unknown bit. The four-state check on
the patched RTL passed 59 of 59 (``xcheck-eco-2``). The model check found
its worst difference at 0.34 ps in both modes and releases, the LEF check
passed 6 of 6 for both (the ECO's LEF equal to release 1.0's), and the
column check passed every corner and mode, worst +868.1 ps setup and
+8.4 ps hold for release 1.1 (at SS in functional mode and at FF in shift
mode) against +876.7 and +11.3 ps for release 1.0 (``eco-column-2``,
``column-6``). The IR analysis of the ECO gave 1.25% on VDD and 1.16% on
VSS at 5.64 mW per SRAM, as release 1.0's. ``runs/eco1.png`` is redrawn from
this database, with the 221 new cells marked.

The release run ``release-eco2`` ran ``signoff run
signoff/aniso_accumulator_eco1.toml --release`` on the databases of that
clone, from a checkout of the same commit with the lock beside it:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  frozen       7 of 7 items passed, 126 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aniso_accumulator_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.1 is signed off. ``runs/signoff.csv`` holds the ECO's figures of
this database (run ``record-eco2``, ``--record``).

6. For the Next Implementation
==============================

The worst setup path at SS of release 1.0 (+8.3 ps, ``signoff-7``) runs from
``u_probe_port0.head_q[74]`` to ``u_bank0.stage1_color_q[51]``. About
350 ps of it is a serial string of eleven ``load_slew`` and ``wire`` BUFx4f
buffers after ``_63808_``, each driving five to seven loads, where a
balanced fanout tree would serve. Release 1.0 and this ECO keep the routed
database as it is. This string is the first thing to change when the block
is next implemented, by letting repair build a tree on that net or by
constraining its buffering (review finding R4-3).
