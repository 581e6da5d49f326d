.. ===========================================================================
.. eco-1.rst: functional ECO 1, ERROR_INFO on release 1.0's database
.. ===========================================================================

=====================================================================
Runs cones-1 to ECO_LAST_RUN: Functional ECO 1 and Release 1.1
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
``eco_edit.tcl``       removes the fillers, adds the cone cells and the new registers,
                       rewires the changed register inputs, removes the dead cells of the
                       old cones, isolates near-critical nets behind a buffer, places the
                       new cells with every start cell locked, joins the new registers
                       to the clock tree, and writes the edited DEF
``eco_wires.tcl``      routes the nets whose pins changed in a scratch session in which
                       every other net is held as special wiring, in up to three rounds
``splice_routes.py``   puts the routed nets into the edited DEF
``eco_assemble.tcl``   reads the spliced DEF into the routed ECO database
extract to final       release 1.0's own scripts: extraction, hold repair by threshold
                       swap in both modes, fill, final database, SPEF and GDS
=====================  ==================================================================

2. Runs and Findings
====================

RUNS_TEXT

3. Figures of the ECO Database
==============================

FIGURES_TEXT

4. For the Next Implementation
==============================

The worst setup path at SS of release 1.0 (+8.3 ps, ``signoff-7``) runs from
``u_probe_port0.head_q[74]`` to ``u_bank0.stage1_color_q[51]``. About
350 ps of it is a serial string of eleven ``load_slew`` and ``wire`` BUFx4f
buffers after ``_63808_``, each driving five to seven loads, where a
balanced fanout tree would serve. Release 1.0 and this ECO keep the routed
database as it is. This string is the first thing to change when the block
is next implemented, by letting repair build a tree on that net or by
constraining its buffering (review finding R4-3).
