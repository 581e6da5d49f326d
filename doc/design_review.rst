.. ===========================================================================
.. design_review.rst: review findings, fixes and their coverage
.. ===========================================================================

=========================================
aniso_accumulator: Design Review
=========================================

The architecture was reviewed before any design work, from the requirements
and the plan alone. Concrete cases were worked through it, and only faults
that could be shown were reported. The plan was then fixed, and ``doc/specification.rst`` is the result. A
second review of the revised architecture found three more cases.

Each finding gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A bench run is named by the
testbench's plusarg, and its status is the result of that run on the present
RTL. Implementation runs are named as in the run records.

1. First Review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - DR-1
     - Bank 0 writes an ACCUM in every cycle, so its INIT queue fills and the
       descriptor of slot 8 waits in the skid register. The first probe of
       slot 8 is not held, reads the meta word left by the slot's previous
       request, completes that request again with its old tag and frees the
       slot, so the new tag never returns.
     - serious
     - A slot is initializing from the move of its descriptor into the INIT
       queue until its INIT is written, and the steering also treats a slot
       whose descriptor is still in the skid register as initializing. A
       probe of an initializing slot is held and stops new issue to its bank
       until the cycle in which its INIT is certain to be written, at most six
       cycles (specification, section 4.1).
     - bench run ``hazards``
     - ``hazards`` passes
   * - DR-2
     - With ``texel_ready`` registered before use, the pattern 0, 1, 1, 1, 0
       over texels A, B and C delivers A twice and loses C.
     - minor
     - ``texel_ready`` is the one input used before a register. It drives only
       the load of the texel output register and the pop of the store behind
       it.
     - bench run ``backpressure``
     - ``backpressure`` passes
   * - DR-3
     - Instance k ends its scan chain on a ``reg_clk`` flop and instance k+1
       starts on a ``clk`` flop. The ``clk`` tree is later than the
       ``reg_clk`` tree (about 150 ps against 60 ps at FF), so hold fails at
       every joint of a column while each instance passes alone.
     - serious
     - The chain ends on a lockup latch on ``reg_clk``, transparent while the
       clock is low, which gives the joint half a period of hold margin.
     - shift-mode timing; scan shift simulation through a column of four
     - the column shift passes on the ``place-3`` netlist without delays
       (run ``scan-1``); in shift mode on the extracted layout (run
       ``signoff-0``) hold misses on 235 endpoints at SS (-143.4 ps), and
       the paths reported run from ``reg_clk`` flops into ``clk`` flops
       (234 such endpoints in ``scripts/shift_hold_crossings.tcl`` on that
       database); the flow now delays ``reg_clk`` to ``clk``, which leaves
       -10.2 ps at FF on 18 endpoints at global route (``grt-5``)
   * - DR-4
     - A counter read of 1234 has been served and its acknowledge is in the
       ``reg_clk`` synchronizer when ``rst_n`` falls. The ``clk`` side clears,
       so ``chain_out_ack`` pulses once with data 0 and falls while ``req`` is
       still high, and after the reset the request is served again with a
       second acknowledge.
     - serious
     - The ``clk`` side of the handshake is reset by the register reset
       synchronized into ``clk``, not by ``rst_n``. A request not yet served
       waits for the compute reset to end and is served once.
     - bench run ``resets``
     - ``resets`` passes
   * - DR-5
     - Slot 6 expects two probes. Probe 2 and an extra probe 3 arrive
       together, and probe 3, held one cycle by the bank conflict, passes the
       busy check before the completion of probe 2 is visible. It reads the
       unwritten meta word (arrival 1 of 2) and completes the slot again,
       which gives a second texel, perhaps a second credit, and no error.
     - serious
     - In P2, a probe whose slot completed in either of the two previous
       cycles in its bank is dropped and counted as a protocol error.
     - bench run ``hazards``
     - ``hazards`` passes
   * - DR-6
     - The synchronized reset asserts at one edge, but a registered ready
       clears only at the next. A descriptor offered in between is accepted
       and then lost.
     - minor
     - Every ready and valid output is its register ANDed with the inverted
       synchronized reset, so no transfer is accepted in any cycle of reset.
     - bench run ``resets``
     - ``resets`` passes
   * - DR-7
     - The M2 rails and the M8 straps both run horizontally, so via stacks
       from M2 to M8 reach only the rails that lie under a strap of their
       net, about 27 of 187 VDD rails. The others float, the grid check fails
       and IR drop cannot be computed.
     - serious
     - Via stacks run from every M9 strap to the M2 rail of its net at each
       crossing and to the SRAMs' M4 supply strips. M8 runs only over the
       keep-out, because a stack from M9 to a rail cannot pass an M8 strap
       (specification, section 12).
     - CI floorplan check (flow's unconnected-supply check), signoff grid
       and ir checks
     - CI floorplan check passes on run ``place-3`` (``check_power_grid`` on
       both nets)
   * - DR-8
     - With 3.5 ns input and output delays each instance may use 6.47 ns, so
       the chain path from one instance's register to the next instance's
       can take 12.94 ns in a 10 ns period.
     - minor
     - The ``chain_*`` ports and ``scan_in`` are constrained at 6.5 ns in and
       out, tighter than the specification's minimum, which leaves 3.5 ns per
       instance and 7 ns per pair. The other scan ports are set by R2-3.
     - signoff sdc check
     - the early run on the placed database passes sdc (``early-1``); the
       column check times the chain and scan paths through four instances
       from the views at SS, TT and FF and passes (``column-4``)
   * - DR-9
     - The size check allows 1.5 x 104,000 synthesized cells, twice the
       estimate, so a design of twice the intended size would pass.
     - not rated
     - Not adopted. The 52,000 cells are an estimate of placed cells, and
       synthesis settings alone move the count by half. The placed count is
       tracked against 52,000 by the project's own figure.
       ``NORM_CHANNELS`` = 4 is kept, because the single-probe rate needs
       four lanes (specification, section 3.4).
     - first synthesis and placement cell counts
     - first synthesis 52,564 cells (``synth-3``), placed 51,188
       (``place-3``)
   * - DR-10
     - A clock tree with 450 ps of insertion or 120 ps of skew would still
       pass sign-off.
     - not rated
     - Not adopted in the limits, because sign-off's figures count only the
       registers and not the SRAM clock pins. The project's script measures
       insertion (at most 350 ps) and skew (at most 80 ps) over every sink,
       and an unmet figure stands in ``signoff/pending``.
     - project clock tree script
     - met on the extracted database of ``drt-5`` (run ``clock-0``): ``clk``
       251.3 to 286.8 ps and 35.6 ps of skew at SS over all 5,879 sinks,
       SRAM clock pins included; the first tree missed (151 ps of skew,
       ``cts-1``)
   * - DR-11
     - Eight queue entries of 218 bits are 1,744 flops, about 850 um2 with
       their multiplexers, 93% of the 915 um2 region first planned. The
       register column also overlapped the normalizer.
     - minor
     - The queue region is x 0.15 to 0.40 and y 0.2 to 0.8 of the outline.
       The register column is x 0.90 to 1, outside the texel rows. The ten
       entries of R2-1 fill about 48% of the new region at the outline of
       run ``place-3`` (estimate).
     - placement density map of the first placed run
     - placement of run ``place-3`` (picture ``runs/placed.png``)

2. Second Review
================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R2-1
     - The completion queue had eight entries and a four-free issue rule.
       With four entries queued and the normalizer stopped by texel
       back-pressure, a pair is issued while four entries are free and pairs
       are in P1 and P2. Six completions then arrive for four free entries,
       and two texels are lost.
     - serious
     - The queue has ten entries (a head register and nine behind it), and
       the steering issues only when six are free (specification, section
       4.5).
     - bench run ``backpressure``
     - ``backpressure`` passes
   * - R2-2
     - After a compute reset, credits restart from slot 0. A probe of a
       request from before the reset, or a descriptor sent on an old credit,
       is taken for the new request of the same slot, since the block cannot
       tell them apart.
     - serious
     - The enable may be set after a compute reset only when the address
       unit has discarded its earlier credits and every earlier probe has
       been drained or cancelled (specification, section 8).
     - bench run ``resets``, which checks that credits restart from slot 0
       and that the block's state is cleared. The software rule itself
       cannot be tested at the block.
     - ``resets`` passes
   * - R2-3
     - With 6.5 ns constraints on every scan port, ``scan_out`` cannot meet
       its output delay, because it comes from a latch transparent while the
       clock is low and changes after mid-period. The combinational
       ``scan_enable_in`` to ``scan_enable_out`` feedthrough would need 13 ns
       of external delay in a 10 ns period.
     - minor
     - The ``chain_*`` ports and ``scan_in`` stay at 6.5 ns. ``scan_out``,
       ``scan_enable_in`` and ``scan_enable_out`` are constrained at the
       specification's 3.5 ns, and ``scripts/scan_enable_column.tcl``
       times the scan enable through a column of four instances.
     - shift-mode timing; ``scripts/scan_enable_column.tcl``
     - the column check fails on ``place-3`` (unrepaired scan enable net,
       9,127 ps at the top output) and passes on the placed database of a
       clean checkout (4,151 ps against 6,500 ps); in shift mode on the
       extracted layout (``signoff-0``) ``scan_out`` has 1,303.7 ps of setup
       slack at SS and meets hold

3. Review of the First Full Pass
================================

The findings of a review of the first full pass (run ``signoff-0`` and the
flow through ``grt-5``) are listed below. Runs are those of the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R3-1
     - Every sign-off figure rests on a scratch database whose detailed
       route was capped at two iterations, so none describes a database
       that ``make`` rebuilds.
     - serious
     - The whole run is made on the final database of ``make final``, with
       no iteration cap and no scratch copy.
     - runs ``signoff-3``, ``clean-1``, ``signoff-5``, ``release-1``, ``signoff-7``, ``release-2``
     - ``make signoff`` from a clone of commit ``a37a25a`` with an empty ``build/`` (``signoff-7``) built the final database and gave SIGNOFF PASS, and every own check passed on it; the release run on that database (``release-2``) gave SIGNOFF PASS. Before that, ``signoff-5`` had failed for want of the synthesized netlist file (fixed in ``384ec64``)
   * - R3-2
     - Setup at global route fell by 32 ps when the port buffers were added,
       to -26.9 ps on a path from ``u_bank0.stage2_bypass_q`` into the
       completion queue.
     - serious
     - The port buffers are not the cause: all 384 left after repair stand
       within 1.9 um of their pins (``grt-5``). The path spends 246 ps in a
       chain of slew buffers on the bypass select, which fans out to about
       400 loads across the south row, and global routing put its long nets
       on M2 and M3. Global routing now assigns layers by resistance, and
       placement, tree and global route repair setup with 40, 20 and 10 ps
       of margin for the optimism of the placement estimate.
     - runs ``grt-7``, ``grt-8``, ``grt-9``, ``signoff-3``
     - ``grt-9`` +2.9 ps; ``signoff-3`` +8.3 ps at SS (TT +245.3, FF +313.3)
   * - R3-3
     - Shift-mode hold is repaired only by delaying ``reg_clk`` at its root,
       and no stage repairs hold with the shift-mode SDC, so misses at FF
       can remain.
     - serious
     - Stages ``shift_hold`` (after global route) and ``eco_shift`` (after
       the routed ECO) read the shift-mode SDC alone and repair hold. The
       functional timing is reported again after each.
     - trial ``shold-1``; runs ``grt-9``, ``signoff-3``;
       ``scripts/shift_hold_crossings.tcl``
     - ``signoff-3`` shift-mode hold +16.0 / +8.2 / +2.7 ps at SS / TT / FF; own check +3.2 ps at FF (``own-3``)
   * - R3-4
     - M8 carries current only over the keep-out, and the mesh is the M9
       straps with one-cut stacks to the rails.
     - minor
     - Kept, with the reason in ``flow/scripts/power_grid.tcl``: a stack
       from M9 to a rail cannot pass an M8 strap. The M9 straps now run to
       the die edge, so they join through the abutted column (integration
       notes, section on power).
     - sign-off ``ir`` and ``grid``; ``make check-column``
     - ``signoff-3`` IR 1.25% (VDD) and 1.16% (VSS); column abutment 47 of 47 straps joined (``column-3``)
   * - R3-5
     - The routed picture is too dense to show the macros, the keep-out and
       the pin edges.
     - minor
     - The final stage also writes a picture with the wiring hidden
       (``runs/placement.png``).
     - run ``signoff-3``
     - ``runs/placement.png`` from the final database

4. Review of Release 1.0
========================

The findings of a review of release 1.0 (commit ``a37a25a``) and of a
``make signoff`` of a clean checkout of it are listed below. Release 1.0
stays as it was, and the fixes are in release 1.1 and in the project's own
analyses.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R4-1
     - The power check puts 56.41 mW of the 64.60 mW in the ten SRAMs, about
       5.6 mW each, while the integration notes say that the IR analysis
       counts each SRAM at the specification's 1.2 mW. Integration cannot
       tell which figure the grid was sized for, or what the drop would be
       at the Liberty power.
     - minor
     - An own analysis (``scripts/ir_sram_power.tcl``, ``make ir-sram``)
       solves both rails with each SRAM at 1.2 mW, at its Liberty power on
       the workload and at both added. It shows that the sign-off IR check
       already gives each SRAM its Liberty power plus the 1.2 mW, so the
       signed-off drop is the highest of the three. The grid was sized for
       1.7 mA per SRAM, which is the 1.2 mW. The integration notes give all
       three figures.
     - ``make ir-sram``, runs ``ir-1`` and ``ir-2``
     - ``ir-1`` VDD 0.84 / 0.98 / 1.25% at 1.2 / 4.44 / 5.64 mW per SRAM, VSS 1.16% at each; the signed-off 1.25% is the highest
   * - R4-2
     - The README's routed picture is of ``signoff-3``'s database, not of
       the released one.
     - minor
     - ``scripts/layout_pictures.tcl`` draws the routed and placement
       pictures of a named database, and ``scripts/mark_cells.py`` marks
       cells on one. ``make pictures`` draws release 1.0's final database
       and the ECO database with its new cells marked.
     - ``make pictures``
     - ``runs/routed.png`` and ``runs/placement.png`` from release 1.0's database (``clean-2``), ``runs/eco1.png`` from release 1.1's (``pictures-2``)
   * - R4-3
     - The worst setup path at SS (+8.3 ps, ``u_probe_port0.head_q[74]`` to
       ``u_bank0.stage1_color_q[51]``) spends about 350 ps in a serial string
       of eleven ``load_slew`` and ``wire`` BUFx4f buffers after
       ``_63808_``, each driving five to seven loads, rather than in a
       balanced fanout tree.
     - observation
     - None in release 1.0 or release 1.1, which keep the routed database.
       It is the first thing to change when the block is next implemented,
       as the run record ``runs/eco-1.rst`` notes.
     - run ``signoff-7``
     - open, for the next implementation

5. Review of Release 1.1
========================

The findings of a review of release 1.1 as recorded at commit ``fd18b81``
are listed below. The fixes change only the ECO stages, its configuration
and the project's own checks, and release 1.0 stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R5-1
     - The ECO database fails ``routing`` (131 router markers) and ``drc``
       (23 deck markers) in the register-file corner, and only two of the
       three routing methods tried ran to an outcome. The router does not
       apply every spacing rule against held special wiring, and held
       regular wiring without guides left it no room in a full corner.
     - major
     - ``eco/scripts/eco_window.tcl`` routes the nets whose pins changed
       together with every signal net that has a pin or a wire within 3 um
       of the new cells (8,568 nets), as regular nets with guides, while
       every other net keeps its wiring as a regular routed net. Nets that
       kept their wiring and stand in a marker of the first pass are routed
       again in a second pass. The goal ``nets_rerouted`` was raised to
       9,300 from the counted window before the run.
     - sign-off ``routing``, ``drc``, ``frozen``; runs ``eco-s8-9`` to ``eco-s8-11``, ``eco-signoff-3``
     - closed: 0 router and 0 deck markers in ``eco-signoff-3`` and again in ``eco-signoff-4`` (clean ``make signoff``)
   * - R5-2
     - The 19 ERROR_INFO registers are plain flip-flops outside the scan
       chain, so they and their cones cannot be tested by scan.
     - major
     - ``eco_edit.tcl`` maps them to ``SDFHx1`` and stitches them as one run
       into the ``clk`` segment after the chain flop nearest to their
       centre, with that segment's scan enable net. The chain grows from
       5,928 to 5,947 flops, and ``make eco-own-checks`` shifts the longer
       chain from the ECO's own chain record.
     - ``make eco-own-checks`` (scan shift); sign-off ``slack`` in shift mode
     - closed: ``eco-own-2`` shifts the 5,947-flop chain (18,865 bits) and a column of four (23,788 flops), 0 mismatches; shift hold +1.2 ps at FF in ``eco-signoff-4``
   * - R5-3
     - The four-state check reads release 1.0's RTL only.
     - minor
     - ``scripts/x_check.sh --eco`` runs the same testbench on the patched
       RTL and also reads the ten registers over the register chain after
       each of two resets, every bit known and each at its reset value
       (``make eco-check-xstate``, part of ``make signoff``). It fails on a
       copy of the patched RTL without ERROR_INFO's reset (54 passed, 5
       failed).
     - ``make eco-check-xstate``
     - closed (``xcheck-eco-1``, 59 of 59)
   * - R5-4
     - The frozen check counts 612 rerouted nets against 547 that the ECO
       routed, and the other 65 were not traced.
     - minor
     - ``eco/rerouted_nets.py`` compares the nets of two routed DEFs and
       sorts the changed ones by cause. On the DEFs of ``eco-signoff-2`` it
       counts 612, as the check does: 538 of the 547 routed nets changed (9
       came back exactly as they were), and the other 74 are nets of the
       removed cells, 65 with every pin on a removed cell and 9 from a
       removed gate to a ``read_hold`` input that moved to a new net. No net
       changed through fill or supply.
     - run ``nets-1``; ``eco-signoff-3`` counts 7,450
     - closed
   * - R5-5
     - Release 1.1's records come from make targets run one by one in a
       fast-forwarded clone.
     - minor
     - One ``make signoff`` of a clean checkout builds release 1.0 and the
       ECO and signs off both, with every own check.
     - ``make signoff`` of a clean checkout
     - closed: ``signoff-8`` and ``eco-signoff-4``, one ``make signoff`` of a clone of ``33af841`` with no ``build/``, exit 0 in 3 h 02 min

6. Review of Release 1.1's Register Port and CI
===============================================

The findings of a review of release 1.1 (commit ``c0a2abf``) are listed
below. Their fixes are in the RTL, so release 1.2 is built from the RTL
again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R6-1
     - A read of SLOT_LIMIT (0x63) races a register reset. ``reg_rst_n``
       falls about 4 ns before the ``reg_clk`` edge at which
       ``chain_out_ack`` rises. ``handshake_reset`` clears ``read_hold``
       some 2.5 ns after the pin falls, while the ``reg_clk`` side runs on
       for two more edges, so the acknowledge that is already in
       ``u_acknowledge_sync`` reaches ``chain_out_ack`` with read data 0.
       The master takes 0 as the register's value, and no error is
       signalled.
     - major
     - ``handshake_reset`` clears only ``acknowledge_flag``. ``read_hold``
       takes no reset, and it is selected only together with the
       acknowledge (specification, section 7).
     - register port bench run ``register reset across a read``
     - closed: 145 wrong acknowledge cycles on the old RTL, none on the present RTL
   * - R6-2
     - CI ran mutants and coverage only on release 1.0's RTL. Release
       1.1's patched RTL, which was the RTL delivered, had them only in
       ``make signoff``.
     - minor
     - The ECO patches are applied to the RTL, model and testbench, and
       ``make test`` runs ``bench`` (lock, design, bench, mutants and
       coverage) on the RTL of the release.
     - ``make test``, run ``bench-3``
     - closed: mutants 30 of 30 and 20 of 20, coverage 99.59% and 99.59%
