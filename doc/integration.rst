.. ===========================================================================
.. integration.rst: notes for placing the block in a cluster
.. ===========================================================================

=========================================
aniso_accumulator: Integration Notes
=========================================

Each shader cluster holds four instances of ``aniso_accumulator`` in one
column, abutted south edge to north edge. The column connects its register
chain, scan chain, scan enable and power straps by abutment alone. The ports
are specified in ``doc/interface.rst`` and the block's own clocking and
floorplan in ``doc/specification.rst``.

1. Column
=========

The four instances are placed in the same orientation, each directly on top
of the one below. Every south pin of the register chain and scan chain sits at
the same x offset as its north partner, so the north pins of one instance meet
the south pins of the next without routing. A mirrored or rotated instance
does not connect. The die of the placed run ``place-3`` is 148.284 x
98.820 um, so a column is 148.284 x 395.280 um. The outline is fixed at RTL
freeze, and these figures may still change until then.

Each instance has its own ``strap_id`` pins on the west edge, tied at the
cluster to a value of its own within the column. Using 0 for the bottom
instance and 3 for the top one keeps the register address in step with the
position. ``strap_id`` must not change while either domain is out of reset.

2. Register Chain
=================

The register master connects to the bottom instance only. It drives
``chain_in_req``, ``chain_in_write``, ``chain_in_addr`` and ``chain_in_wdata``
of that instance, whose ``chain_in_ack`` and ``chain_in_rdata`` are tied low.
The master reads ``chain_out_ack`` and ``chain_out_rdata`` at the top instance, whose
other ``chain_out_*`` outputs are left unconnected. Address bits [7:6] select
the instance by its strap.

Every instance registers the chain once per ``reg_clk`` cycle, so a request
takes one cycle per instance to climb the column and an acknowledge passes the
instances above its own at the same rate. The handshake is four-phase
(``doc/interface.rst``, section 5.2), which absorbs these cycles. The master
must hold ``write``, ``addr`` and ``wdata`` until it drops ``req``.

Each chain port is constrained at 6.5 ns of external delay. The master's
path into the bottom instance therefore has 6.5 ns from its ``reg_clk`` edge,
and its path from the top instance has 6.5 ns to its capturing edge.

3. Scan
=======

Each instance has one scan chain. In a column the four chains join by
abutment into one chain from ``scan_in`` of the bottom instance to
``scan_out`` of the top one. ``scan_out`` comes from a lockup latch on
``reg_clk`` and changes after the falling edge, so the chip captures it on the
next rising edge. In shift mode both clocks of every instance run at 10 ns in
phase from the tester. The chain inverts at each scan flop, so patterns are
generated from the netlist.

``scan_enable_in`` enters the bottom instance and passes combinationally
through each instance to ``scan_enable_out``, taking at most 2.97 ns inside
each by its port constraints. Through four instances this is up to about
12 ns, so the enable must be raised at least two shift periods before the
first shift edge. In functional mode it is held at 0.

4. Clocks and Resets
====================

``clk`` and ``reg_clk`` enter each instance on its west edge. Inside each
instance the ``clk`` tree has an insertion delay of at most 350 ps and a skew
of at most 80 ps at the slow corner, over every sink including the twenty SRAM
clock pins. The cluster tree balances all instances on that one insertion
figure. The ``reg_clk`` tree is held to the same figures. No clock tree has
been built yet, so neither figure has been measured.

``rst_n`` and ``reg_rst_n`` are synchronized inside each instance and may be
driven asynchronously. Port budgets count from the mean clock arrival at the
port registers.

5. Power
========

The supply pins are the block's vertical M9 straps. They repeat at the same x
offsets in every instance, so the straps of a column line up across the
abutted edges. M8 runs only over the keep-out, inside each instance, because
an M8 strap across the rows would block the M9 to M2 via stacks. The static
IR-drop target of 3% per rail is the block's own drop from its M9 pins to its
cells at the slow corner. The chip's drop to those pins adds to it and must
fit in the chip's own share of the supply budget.

6. Keep-out
===========

Each instance reserves a keep-out of 12 x 12.15 um (45 rows) centred at 60%
of its width and 45% of its height for the cluster's process and thermal monitor. It holds no
cells and no M1 to M4 routing, and the LEF abstract leaves it open on M1 to
M4. The M8 and M9 power straps continue over it. The block may route M5 to M7
signals across it, and its abstract obstructs M1 to M4 all around it. How the
monitor's own signals leave the keep-out is therefore not defined by the block
and must be agreed with the chip team.

7. Address Unit
===============

The address unit sends a descriptor only on a credit that it holds, and the
descriptor must transfer at the pins no later than the first probe of its
slot. A probe that transfers first finds its slot credited and is dropped as a
protocol error.

A compute reset voids every credit sent before it. After a compute reset the
enable may be set again only when the address unit has discarded all of those
credits and every probe of a request in progress has been drained from the
texture cache or cancelled. The block cannot tell an old probe or credit from
a new one, and credits restart from slot 0 (``doc/specification.rst``,
section 8).
