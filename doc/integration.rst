.. ===========================================================================
.. integration.rst: datasheet for placing the block in a cluster
.. ===========================================================================

=========================================
aniso_accumulator: Integration Notes
=========================================

``aniso_accumulator`` is a flat ASAP7 hard macro with ten 32 x 46 two-port
SRAMs and about 52,000 standard cells. The chip places it 384 times, four per
shader cluster in one column, abutted south edge to north edge. The register
chain, the scan chain and the scan enable pass through the column by
abutment, and each instance answers to its own 2-bit strap ID. The ports and
registers are specified in ``doc/interface.rst``, and the block's own
clocking and floorplan in ``doc/specification.rst``.

Every figure below names the run that made it (``runs/runs.rst``). The final
database is that of run ``signoff-9``, built by ``make final`` from the RTL
and flow of commit ``a62cb32``, and its views were written by ``make views``
in that run and are committed under ``views/`` (run ``views-7``). Run
``column-7`` is ``make check-column`` on those views. A clone of commit ``6234539`` with an
empty ``build/`` rebuilt the database byte for byte and the views in
``make signoff`` (run ``signoff-10``). The rebuilt views equal the committed
ones, and the own, model and column checks gave the figures below again. Bold marks a
figure that misses its limit.

1. Abstract and Pins
====================

1.1 Outline
-----------

The outline was fixed at RTL freeze. Its figures are listed below.

==============================  ===========================
Item                            Value
==============================  ===========================
LEF class                       ``BLOCK``, origin (0, 0)
Size                            148.284 x 98.820 um
Core, inside the die            1.080 um on every side
Signal layers                   M1 to M7
Supply layers                   M8 (keep-out only) and M9
==============================  ===========================

1.2 Pin groups
--------------

The pin groups of the abstract are listed below. Spans give the lowest and
highest pin of a group from the die origin, taken from the abstract of the
final views (run ``signoff-1``). The pin positions are the same as in the
abstract of run ``column-0``. Every signal pin is 0.24 um deep from the die
edge.

==================================================  =====  ====  ======  ====================  ============
Group                                               Edge   Pins  Layers  Span (um)             Of the edge
==================================================  =====  ====  ======  ====================  ============
probe ports, descriptor, clocks, resets, strap      west   199   M4, M6  y 4.920 to 93.888     0.05 to 0.95
texel, credit                                       east   89    M4, M6  y 29.640 to 69.144    0.30 to 0.70
``chain_in_*``, ``scan_in``, ``scan_enable_in``     south  77    M5, M7  x 106.764 to 145.308  0.72 to 0.98
``chain_out_*``, ``scan_out``, ``scan_enable_out``  north  77    M5, M7  x 106.764 to 145.308  0.72 to 0.98
``VDD``, ``VSS``                                    M9     47    M9      section 6.1
==================================================  =====  ====  ======  ====================  ============

On the west edge, probe port 0 lies lowest and probe port 1 highest. The
quiet pins lie near the middle, listed below.

=================  =====  ==========
Pin                Layer  y (um)
=================  =====  ==========
``rst_n``          M6     47.808
``strap_id[0]``    M4     48.264
``strap_id[1]``    M6     48.704
``reg_rst_n``      M4     49.176
``clk``            M6     49.408
``reg_clk``        M6     49.600
=================  =====  ==========

Each south pin and its north partner lie on the same layer at the same x, so
the north pins of one instance meet the south pins of the next. The south
and north pins alternate between M5 (24 nm wide) and M7 (32 nm wide).

2. Column and Strap IDs
=======================

2.1 Placement
-------------

The four instances of a cluster are placed in orientation R0 (``N``), each
directly on top of the one below, which makes a column of 148.284 x
395.280 um. A mirrored or rotated instance does not connect. The strap IDs
are tied at the cluster as listed below.

=========  ============  ============  ==========================
Instance   Position      ``strap_id``  ``chain_in_addr[7:6]``
=========  ============  ============  ==========================
first      bottom        0             0
second                   1             1
third                    2             2
fourth     top           3             3
=========  ============  ============  ==========================

``strap_id`` must not change while either domain is out of reset.

2.2 Abutment
------------

``make check-column`` places the four instances from the LEF abstract alone
and joins them by ``scripts/column/aniso_column.v``. At each joint it
requires every net of that netlist between the two instances to meet pin to
pin (the same layer and x span, touching at the edge), no other shape of
either instance to touch across the edge, and every M9 strap to line up with
and reach the strap of its net in the next instance. On the final views
every one of the 12 abutment checks passes. The results are listed below,
with the strap joints of run ``column-0`` for comparison.

==============================  ====================  ====================  ====================  ==========
Item                            Joint 0 to 1          Joint 1 to 2          Joint 2 to 3          Run
==============================  ====================  ====================  ====================  ==========
chain and scan pins matched     77 of 77              77 of 77              77 of 77              column-2
other shapes touching           0                     0                     0                     column-2
M9 straps aligned               47 of 47              47 of 47              47 of 47              column-2
M9 straps joined                47 of 47              47 of 47              47 of 47              column-2
M9 straps joined, before        **0 of 47**           **0 of 47**           **0 of 47**           column-0
==============================  ====================  ====================  ====================  ==========

In the views of run ``column-0`` the M9 straps stopped at the core edge,
1.071 um inside the die, and did not join by abutment. The straps now run to
the die edge, so the straps of one net meet with no gap at every joint. Run
``column-1`` found the same on the abstract of run ``grt-8``.

2.3 Register chain
------------------

The register master connects to the bottom instance only. It drives
``chain_in_req``, ``chain_in_write``, ``chain_in_addr`` and ``chain_in_wdata``
of that instance, whose ``chain_in_ack`` and ``chain_in_rdata`` are tied low.
The master reads ``chain_out_ack`` and ``chain_out_rdata`` at the top
instance, whose other ``chain_out_*`` outputs are left unconnected. Address
bits [7:6] select the instance by its strap.

Every instance registers the chain once per ``reg_clk`` cycle, so a request
takes one cycle per instance to climb the column and an acknowledge passes the
instances above its own at the same rate. The four-phase handshake
(``doc/interface.rst``, section 5.2) absorbs these cycles. The master must
hold ``write``, ``addr`` and ``wdata`` until it drops ``req``.

2.4 Scan
--------

The four scan chains join by abutment into one chain from ``scan_in`` of the
bottom instance to ``scan_out`` of the top one. ``scan_out`` comes from a
lockup latch on ``reg_clk`` and changes after the falling edge, so the next
instance, and the chip at the top, captures it on the next rising edge. The
chain inverts at each scan flop, so patterns are generated from the netlist.

``scan_enable_in`` enters the bottom instance and passes through buffers in
each instance to ``scan_enable_out``. Driven within its 3.5 ns budget after a
``clk`` edge, it reaches the scan flops of all four instances before the
next edge, as timed on the layout (section 7.2). In functional mode it is
held at 0.

3. Clocks
=========

3.1 Insertion
-------------

``clk`` and ``reg_clk`` enter on the west edge, near its middle. Inside each
instance the ``clk`` tree reaches every flop, clock gate and SRAM clock pin
with an insertion delay of at most 350 ps and a skew of at most 80 ps at SS,
and the ``reg_clk`` tree is held to the same figures. Every port budget
counts from the mean clock arrival at the port registers, so the cluster tree
must deliver each clock to each instance's pin that insertion ahead of its
own registers. All instances are equal, so one figure per clock and corner
balances the whole cluster.

The Liberty views carry the insertion as the minimum and maximum clock tree
paths of each clock pin. Their figures, with the 5% derates, are listed
below. The cluster tree must be balanced on these figures.

======  =========================  =========================  ==========
Corner  ``clk`` (ps)               ``reg_clk`` (ps)           Run
======  =========================  =========================  ==========
SS      211.2 to 285.0             219.9 to 255.3             views-7
TT      159.9 to 217.4             162.8 to 189.1             views-7
FF      130.9 to 179.3             129.2 to 150.4             views-7
======  =========================  =========================  ==========

The block's own trees were also measured at SS on the extracted layout by
``scripts/clock_tree_report.tcl``. The figures are listed below.

===========  ===================================  ================  ==========  ==========
Clock        Sinks                                Insertion (ps)    Skew (ps)   Run
===========  ===================================  ================  ==========  ==========
``clk``      every sink, the SRAM clock pins too  262.6 to 299.5    36.9        own-6
``clk``      the 20 SRAM clock pins               282.2 to 295.6                own-6
``reg_clk``  every sink                           260.4 to 264.6    4.2         own-6
limit                                             at most 350       at most 80
===========  ===================================  ================  ==========  ==========

The insertion of the final database at TT and FF was not measured on the
layout, only in the views above.

Every port budget of the block's SDC counts from one register of its clock:
the one whose arrival lies nearest the mean arrival of all registers
(``at_mean_arrival``), at its early arrival for hold and its late arrival
for setup. Each Liberty view names that register and both arrivals in its
header, in one ``reference_arrival`` line for each clock, and
``make check-models`` measures them again on the extracted layout. The
register lying beside an instance in the cluster must see the clock at the
reference arrival for the budgets of section 7 to hold. The figures are the
same in both modes and are listed below.

======  ==============================  ==============================  ==========
Corner  ``clk`` early / late (ps)       ``reg_clk`` early / late (ps)   Run
======  ==============================  ==============================  ==========
SS      226.12 / 264.01                 221.48 / 253.12                 views-7
TT      170.69 / 198.32                 164.16 / 186.76                 views-7
FF      139.44 / 161.24                 130.45 / 148.04                 views-7
======  ==============================  ==============================  ==========

3.2 Phase in shift mode
-----------------------

In functional mode the two clocks are asynchronous and have no phase
requirement. In shift mode both run at 10 ns from the tester, and their
rising edges must reach the ``clk`` and ``reg_clk`` pins of every instance
at the same time. Inside, ``reg_clk`` is delayed at its root by seven
buffers to the mean arrival of ``clk`` (section 3.1), and the paths between
the two domains are timed for hold with both edges exactly in phase at the
pins (``scripts/shift_hold_crossings.tcl``). A phase error between the pins
comes off that hold slack. The slacks, which are the limits on the phase
error, are listed below.

========================================  ====================  ====================  ==========
Limit on the phase error at the pins      SS                    FF                    Run
========================================  ====================  ====================  ==========
``reg_clk`` ahead of ``clk``              36.3 ps               3.3 ps                own-6
``clk`` ahead of ``reg_clk``              33.6 ps               20.0 ps               own-6
========================================  ====================  ====================  ==========

A path from ``reg_clk`` into ``clk`` loses hold margin when ``reg_clk``
arrives first, and a path from ``clk`` into ``reg_clk`` when ``clk`` arrives
first, so the tester's ``reg_clk`` edge may lead the ``clk`` edge at the pins
by at most 3.3 ps and trail it by at most 20.0 ps (both set at FF). TT was
not measured.

4. Resets and Start-up
======================

4.1 Reset sequence
------------------

``rst_n`` resets the compute domain and ``reg_rst_n`` the register domain.
Both are asynchronous at the pins and pass two-stage synchronizers inside, so
each may be driven from any clock. Their timing is listed below.

==================================  ====================================================
Rule                                Value
==================================  ====================================================
clocks during reset                 both running, since every other register resets
                                    synchronously
``rst_n`` low                       at least 4 ``clk`` cycles
``reg_rst_n`` low                   at least 4 ``reg_clk`` cycles, with ``clk`` running,
                                    because it is also synchronized into ``clk``
domain in reset                     from 2 edges after its pin falls until 2 edges
                                    after it rises
first transfer                      in the first cycle after the domain leaves reset
==================================  ====================================================

No port transfers in any cycle of reset. At start-up, ``strap_id`` is tied,
both clocks run and ``scan_enable_in`` is 0 before either reset is released.
The resets may be released in either order. Credits start once software
sets the enable in ``CONTROL`` through the register chain, from slot 0.

4.2 One domain alone
--------------------

A compute reset empties every queue and pipeline, frees every slot, clears
``CONTROL`` and the event counters and sets ``SLOT_LIMIT`` to 64. It leaves
the register chain and the handshake alone, so an access already served stays
acknowledged with the data read before the reset, and one not yet served is
served once after the reset ends.

A register reset holds every ``chain_out_*`` output at zero during the reset
and in the first ``reg_clk`` cycle after it, and returns ``req`` and ``ack``
to idle. An access in progress is abandoned, an acknowledge that the chain
still shows after ``reg_rst_n`` falls carries the value read, and a write
already made stays written. An instance in register reset breaks the chain for the instances
above it, so the four ``reg_rst_n`` pins of a column should be driven
together.

4.3 Software after a compute reset
----------------------------------

Credits sent before a compute reset are void, and credits restart from
slot 0. The block cannot tell an old probe or credit from a new one, so
software sets the enable again only when the address unit has discarded all
of the earlier credits and every probe of a request in progress has been
drained from the texture cache or cancelled (``doc/specification.rst``,
section 8). A late probe for a slot that has been credited and described
again would be summed into the new request.

In normal operation the address unit sends a descriptor only on a credit
that it holds, and the descriptor must transfer at the pins no later than the
first probe of its slot. A probe that transfers first finds its slot
credited and is dropped as a protocol error.

5. Keep-out
===========

Each instance reserves a keep-out of 12 x 12.15 um (45 rows) for the
cluster's process and thermal monitor, centred at 60% of the width and 45% of
the height. It spans x 82.970 to 94.970 um and y 38.475 to 50.625 um (run
``place-3``). Its layers are listed below.

============  =========================================================
Layers        Use over the keep-out
============  =========================================================
M1 to M4      open to the monitor, with no cells or wiring of the block
M5 to M7      signal wiring of the block
M8            four straps of the block, ``VDD`` and ``VSS`` alternating
M9            the block's supply straps, which cross it
============  =========================================================

The follow-pin rails stop at its edge. The abstract must leave M1 to M4 open
there and obstructs them all around it, so the monitor's own signals cannot
leave on M1 to M4. How they leave is not defined by the block and must be
agreed with the chip team.

6. Power
========

6.1 Straps
----------

The supply pins are vertical M9 straps, 1.600 um wide. They repeat every
6.080 um, the SRAM width, so that straps of both nets cross every SRAM. The
strap positions are listed below (left edges from the die origin, abstract
of the final views, run ``signoff-1``).

=========  =======  ===============================  ====================
Net        Straps   Left edges (um)                  y (um)
=========  =======  ===============================  ====================
``VDD``    24       4.708 + 6.080 k, k = 0 to 23     0.000 to 98.820
``VSS``    23       7.708 + 6.080 k, k = 0 to 22     0.000 to 98.820
=========  =======  ===============================  ====================

The straps repeat at the same x in every instance and run the full height
of the die, so they line up and join through the column (section 2.2). The
IR figure of section 6.3 assumes that every strap is fed along its length
from above, so the chip must still feed the straps of every instance and
not rely on the column alone to carry current from one instance to the next.

6.2 Grid inside the block
-------------------------

M1 and M2 carry follow-pin rails along every cell row. Each M9 strap drops a
stack with one cut a level to the M2 rail of its net at every crossing, and
stacks of 14 cuts a level at a 0.114 um pitch to the SRAMs' M4 supply strips,
in which V6 and V7 are single vias so that no M7 pad is wider than 32 nm. M8
carries current only over the keep-out, where four straps of 1.6 um join the
M9 straps through V8 arrays, because an M8 strap across the rows would block
the stacks from M9 to the rails. The mesh outside the keep-out is the M9
straps alone.

6.3 Static IR drop
------------------

The limit is 3% per rail at SS. The sign-off IR check is static and names no
supply sources, so it treats every M9 strap pin as an ideal source and the
figure is the block's own drop from its M9 pins to its cells. Each SRAM draws
its Liberty power on the workload, about 4.44 mW, and the sign-off adds the
specification's 1.2 mW per macro (``macro_mw``) to it, so it counts 5.64 mW
per SRAM. The cluster's own grid drop to the M9 pins comes on top and must
fit in the cluster's share of the supply budget. The figures of the final
database are listed below, with those of earlier grids for comparison.

==========================  ===========================  ===========================  ==========
Figure                      ``VDD``                      ``VSS``                      Run
==========================  ===========================  ===========================  ==========
two cuts a level            **4.80%** (30.3 mV)          **4.68%** (29.5 mV)          signoff-0
14 cuts, single V5 cut      2.88% (18.2 mV)              2.74% (17.2 mV)              signoff-2
14 cuts at every level      1.25% (7.9 mV)               1.17% (7.4 mV)               record-3
==========================  ===========================  ===========================  ==========

The worst ``VDD`` drop of ``record-3`` lies at the meta SRAM of bank 1
(``u_bank1.u_meta_sram``) and the worst ``VSS`` drop at an input buffer on
the west edge. Power on the workload at SS is 64.68 mW, of which 56.40 mW is
in the SRAMs: 44.40 mW of Liberty power and 12 mW added by the sign-off (run
``record-3``).

The grid was sized for the specification's figure, 1.7 mA per SRAM
(``flow/scripts/power_grid.tcl``). ``make ir-sram`` solves both rails of the
final database again with each SRAM at 1.2 mW, at its Liberty power alone
and at both added, with the standard cells on the workload activity of the
sign-off run. The last case reproduces the sign-off figures, so the
signed-off drop is the highest of the three. The figures of the final
database are listed below (run ``ir-4``).

==========================  ===========================  ===========================
Power of each SRAM          ``VDD``                      ``VSS``
==========================  ===========================  ===========================
1.2 mW, specification       0.94% (5.94 mV)              1.17% (7.35 mV)
4.44 mW, Liberty            0.98% (6.18 mV)              1.17% (7.35 mV)
5.64 mW, both (sign-off)    1.25% (7.85 mV)              1.17% (7.35 mV)
==========================  ===========================  ===========================

With the SRAMs at 1.2 mW the worst ``VDD`` drop moves from the meta SRAMs to
an SRAM clock buffer of the south row. The ``VSS`` figure is set by an input
buffer on the west edge at every SRAM power. Every figure rests on the SRAM power
estimate and is an estimate itself.

7. Port Timing
==============

7.1 Budgets
-----------

Port budgets are external delays counted from the mean clock arrival at the
port registers, with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with
10 fF. The budgets are listed below.

==========================================  ===========  ==========  ==========  ===========
Ports                                       Clock        Input       Output      Inside
==========================================  ===========  ==========  ==========  ===========
``probe*``                                  ``clk``      500 ps      500 ps      720 ps
``desc_*``                                  ``clk``      625 ps      625 ps      595 ps
``texel_*``                                 ``clk``      625 ps      625 ps      595 ps
``credit_*``                                ``clk``                  680 ps      540 ps
``chain_*``                                 ``reg_clk``  6.5 ns      6.5 ns      3.47 ns
``scan_in``, shift mode                     ``clk``      6.5 ns                  3.47 ns
``scan_out``                                ``reg_clk``              3.5 ns      6.47 ns
``scan_enable_in`` to ``scan_enable_out``   shift mode   3.5 ns      3.5 ns      2.97 ns
==========================================  ===========  ==========  ==========  ===========

The specification's register chain budget of 3.5 ns per side is a minimum
external delay. Two abutted instances share one 10 ns ``reg_clk`` period, so
each side gets 6.5 ns outside, which leaves 3.5 ns inside and 7 ns for the
pair. In functional mode ``scan_in`` is an asynchronous input bounded to
1.25 ns, and ``scan_enable_in`` is held at 0. ``texel_ready`` is used before
any register, a few gates inside its 625 ps.

7.2 Column timing
-----------------

``make check-column`` times the column from the Liberty views in OpenSTA,
one session for each corner and mode, with the shift-mode views in shift
mode. Both clocks are propagated, so every arc keeps the insertion of its
own instance and the four equal trees cancel at the joints between
instances. The far side of the column's ends is clocked by a virtual copy of
each clock whose latency is the view's reference arrival (section 3.1):
late for setup and early for hold, at launch and at capture alike. The ends
carry the budgets above, so each measures one side of an instance against
its budget. In functional mode ``scan_in`` is bounded by a
``set_max_delay -ignore_clock_latency``, which the setup arc cannot follow,
so the largest ``clk`` insertion of the view is taken off that slack. The
worst slack of each group is listed below, over both modes unless a mode is
named.

=========================================  =====  ==========  ==========  ==========  ==========
Paths                                      Check  SS (ps)     TT (ps)     FF (ps)     Run
=========================================  =====  ==========  ==========  ==========  ==========
chain joints, 225 endpoints                setup  +9,300.5    +9,471.1    +9,564.0    column-7
chain joints                               hold   +268.7      +194.9      +148.7      column-7
chain input side, bottom instance          setup  +3,195.3    +3,266.5    +3,306.7    column-7
chain input side                           hold   +62.7       +44.3       +35.0       column-7
chain output side, top instance            setup  +2,999.6    +3,129.7    +3,200.1    column-7
chain output side                          hold   +188.8      +131.7      +96.5       column-7
scan joints, shift                         setup  +4,621.9    +4,736.1    +4,797.6    column-7
scan joints, shift                         hold   +5,205.5    +5,130.9    +5,091.5    column-7
scan joints, functional bound              setup  +901.9      +1,016.1    +1,077.6    column-7
scan input side, shift                     setup  +3,322.6    +3,364.9    +3,390.6    column-7
scan input side, shift                     hold   +27.7       +13.1       +5.3        column-7
scan input side, functional bound          setup  +1,081.7    +1,125.8    +1,152.5    column-7
scan output side                           setup  +1,235.7    +1,311.3    +1,351.0    column-7
scan output side                           hold   +5,187.7    +5,121.6    +5,088.2    column-7
scan enable to all four instances, shift   setup  +5,162.9    +5,403.3    +5,534.6    column-7
scan enable to all four instances, shift   hold   +31.4       +16.9       +13.6       column-7
``scan_enable_out`` of the top instance    setup  +2,073.2    +2,239.9    +2,331.0    column-7
``scan_enable_out`` of the top instance    hold   +694.3      +565.9      +494.2      column-7
=========================================  =====  ==========  ==========  ==========  ==========

Every session passes: the abutment and both modes at SS, TT and FF.

The method was compared with static timing of release 1.0's extracted
layout at FF in shift mode, with the enable left free and the budgets
counted from the reference register (run ``probe-2``, against ``column-4``
on release 1.0's views). The table below gives both.

=========================================  ==============  ================  ==================
Bottom or top instance, FF, shift          Column, views   Layout, clock     Layout, clock
                                                           pins undriven     port on BUFx2
=========================================  ==============  ================  ==================
``scan_enable_in`` hold                    +11.3 ps        +11.3 ps          +8.8 ps
``scan_in`` hold                           +16.0 ps        +16.0 ps          +13.5 ps
``scan_in`` setup                          +3,383.1 ps     +3,383.1 ps       +3,380.6 ps
``scan_out`` setup                         +1,351.6 ps     +1,351.7 ps       +1,351.9 ps
=========================================  ==============  ================  ==================

With the clock pins undriven, as the views are written, the column and the
layout agree within 0.1 ps. The block's own SDC drives the clock ports from
``BUFx2_ASAP7_75t_L`` like every input, which makes the two holds 2.5 ps
smaller. The cluster's own clock driver sets that difference. The scan
enable through a column of four is also timed on the layout itself by
``scripts/scan_enable_column.tcl``, at 4,462.2 ps against 6,500 ps (run
``own-6``).

8. Views and Commands
=====================

The hand-off views and the commands that build them are listed below. Every
command runs from a clean checkout with the installed tools, and
``make final`` rebuilds the database from synthesis when its inputs change.

==============================  ================================================  =======================
View                            File                                              Command
==============================  ================================================  =======================
GDS                             ``build/flow/final/aniso_accumulator.gds``        ``make final``
netlist                         ``build/flow/final/aniso_accumulator.final.v``    ``make final``
DEF                             ``build/flow/final/aniso_accumulator.def``        ``make final``
SPEF, extracted                 ``build/flow/final/aniso_accumulator.spef``       ``make final``
LEF abstract                    ``build/views/aniso_accumulator.lef``             ``make views``
Liberty at SS, TT and FF        ``build/views/aniso_accumulator_ss.lib``,         ``make views``
                                ``_tt.lib``, ``_ff.lib``
early Liberty companions        ``build/views/aniso_accumulator_ss_early.lib``,   ``make views``
                                ``_tt_early.lib``, ``_ff_early.lib``
Liberty, shift mode             ``build/views/aniso_accumulator_shift_ss.lib``,   ``make views``
                                ``_shift_tt.lib``, ``_shift_ff.lib`` and their
                                ``_early`` companions
SDC by mode                     ``constraints/aniso_accumulator.func.sdc``,       committed
                                ``constraints/aniso_accumulator.shift.sdc``
column check                    ``build/column/*.log``, ``aniso_column.def``      ``make check-column``
==============================  ================================================  =======================

The shift-mode views are written with ``scan_enable_in`` free, so that they
carry the enable's setup, hold and feedthrough to ``scan_enable_out``.

``make check-column`` reads the views named by ``COLUMN_LEF``,
``COLUMN_LIB_SS``, ``COLUMN_LIB_TT``, ``COLUMN_LIB_FF`` and
``COLUMN_SHIFT_LIB_SS`` to ``COLUMN_SHIFT_LIB_FF``, with the early companion
beside each, by default from
the folder ``COLUMN_VIEWS`` (``build/views``), and times the corners in
``COLUMN_CORNERS`` (SS and FF) in the modes of ``COLUMN_MODES`` (``func``
and ``shift``). A missing view fails the check. It takes a few seconds.

The LEF abstract and the Liberty views of the final database are committed
under ``views/`` with the same names. The routed database contains some RVT
cells, because hold was repaired after routing by swapping 117 cells to
slower threshold twins of the same outline. This does not affect
integration, but the GDS contains RVT cells.

``make check-models`` holds the Liberty views to static timing of the
extracted layout, on 1,422 arcs at each corner in functional mode and 1,434
in shift mode, the four reference arrivals of section 3.1 among them. The
reference arrivals agree within 0.01 ps. The largest differences are listed
below, against the limit of 10 ps.

======  ==============  ==============  ==============  ==============  ==========
Corner  Views, func     Early, func     Views, shift    Early, shift    Run
======  ==============  ==============  ==============  ==============  ==========
SS      0.35 ps         0.31 ps         0.35 ps         0.31 ps         views-7
TT      0.35 ps         0.31 ps         0.35 ps         0.31 ps         views-7
FF      0.33 ps         0.30 ps         0.33 ps         0.30 ps         views-7
======  ==============  ==============  ==============  ==============  ==========

9. Estimates and Open Figures
=============================

The kit gives the SRAM one typical timing view (218 ps clock to output,
50 ps setup and hold). Every corner uses it with a 10% derate either way, so
every path through an SRAM, in the block and in its Liberty views, is an
estimate. The SRAM power for IR analysis is its Liberty power plus the
specification's 1.2 mW per macro and not a measured figure, so the IR drop
of section 6.3 is an estimate too.

The insertion at TT and FF on the layout and the shift-mode phase limits at
TT were not measured.

10. Release
===========

Release 1.2 is built from the RTL by ``make final``. It holds the register
ERROR_INFO at address 0x0A (``doc/interface.rst``, section 5.5), which
release 1.1 added by an ECO on release 1.0's routed database, and the mend
of a read that races a register reset (section 4.2). Its outline, pins, pin
order, keep-out and supply straps are those of releases 1.0 and 1.1, and its
LEF equals theirs line for line. The cells, the clock tree and the wiring
are new. The chain holds 5,947 flops (5,871 on ``clk`` and 76 on
``reg_clk``) and the two lockup latches, so a column of four shifts 23,788
flops. Patterns must be generated from release 1.2's netlist.

Release 1.2 is signed off. The release run ``release-3`` gave SIGNOFF PASS
with 30 passed and the lock compared, and one ``make signoff`` of a clean
clone (run ``signoff-10``) gave SIGNOFF PASS again on the database that it
rebuilt.
