.. ===========================================================================
.. verification.rst: verification plan, checks and present results
.. ===========================================================================

=========================================
aniso_accumulator: Verification
=========================================

The block is verified at its pins by one self-checking testbench,
``tb/aniso_accumulator_tb.sv``, which compares every texel with the exact
reference model ``aniso_model_pkg``. The model is cross-checked against an
independent rational evaluation, and the arithmetic units and the register
port have unit benches of their own. The testbench results below are those of
the present RTL with ``NORM_CHANNELS`` = 4. Review
findings are cited by their numbers in ``doc/design_review.rst``.

1. Reference Model
==================

``aniso_model_pkg`` (``model/aniso_model_pkg.sv``) computes the product, the
normalization and the texel of a request with exact integer arithmetic
(``doc/specification.rst``, section 13). ``tests/run_model_check.sh``
regenerates the case files with ``scripts/exact_cases.py``, which evaluates
every case with Python rational numbers, requires them to equal the committed
files in ``tests/cases/`` byte for byte, and applies every case to the
package. The case files are listed below.

=========================  =======  =============================================
File                       Cases    Content
=========================  =======  =============================================
``product_cases.txt``      812      weight times color, edge and random cases
``normalize_cases.txt``    1,826    sum over weight sum, rounding boundaries,
                                    special cases and random cases
``request_cases.txt``      110      whole requests, in given and reverse order
=========================  =======  =============================================

The last run passes all 2,748 cases with none failed. A misreading shared by
the model and the generator would pass this check, and the request cases are
all legal, so the wrap of the sums is not exercised.

2. Testbench
============

2.1 Checks
----------

The testbench drives the block at its pins only. Inputs change on the falling
edge of their clock and outputs are sampled 10 ps before the rising edge.
``reg_clk`` runs at 10 ns, offset 0.3 ns from ``clk``. The checks below are
active in every run.

- Every texel is looked up by its tag. It must belong to a request whose last
  probe has transferred, equal the model's texel, and not leave before a
  request that completed earlier on every port it used.
- Every credit must be for the lowest free slot below the slot limit, while
  the enable is set, and a free slot below the limit must be credited in
  every cycle while the enable is set.
- ``texel_tag`` and ``texel_color`` hold until the transfer, ``texel_valid``
  is low when no request is complete at the pins, and idle ports are ready.
- No ready or valid output is high while the compute domain is in reset, and
  ``chain_out_*`` is zero while the register domain is in reset.
- ``chain_out_*`` equals the previous ``reg_clk`` cycle's ``chain_in_*``,
  except that the own acknowledge is ORed in and selects the own read data.
  The acknowledge rises once per access, only for the own ID, and falls only
  after the request.
- The counters, STATUS, CONTROL and SLOT_LIMIT are read back against the
  testbench's own counts at the end of every run, on quiet ports.

2.2 Runs
--------

A run is selected by the plusarg ``test`` (and ``seed``). The runs, what each
adds to the checks above, the finding or rule it covers and its present
result are listed below.

==================  ========================================================  =================  ================================
Run                 Stimulus and figure                                       Covers             Result
==================  ========================================================  =================  ================================
``workload``        random slots, 1 to 16 probes shuffled over both ports,    probe rate         passes, 1,425 probes per
                    ``FIGURE probes_per_kcycle`` over 12,000 cycles                              1,000 cycles
``single``          single-probe requests at full rate,                       texel rate         passes, 1,000 texels per
                    ``FIGURE single_texels_per_kcycle``                                          1,000 cycles
``latency``         one request at a time,                                    latency limit      passes, 10 cycles
                    ``FIGURE last_probe_latency_cycles``, fails above 16
``arithmetic``      weights 0 and 1023, FP16 extremes, subnormals, NaN and    rounding and       passes
                    infinity per channel, zero weight sum, cancelling sums,   special cases
                    signed zero, ties, every weight, every exponent
``hazards``         conflict priority, joint completion order, one slot on    DR-1, DR-5         passes
                    consecutive cycles, probe with its descriptor, INIT
                    queue filled behind ACCUMs, extra probes after
                    completion
``backpressure``    random and patterned ``texel_ready``, long stalls, full   DR-2, R2-1         passes
                    output FIFO with ten single-probe slots in pairs
``protocol``        descriptors for free, initializing and busy slots,        protocol errors    passes
                    counts 0 and 17 to 31, probes for free and credited
                    slots, extra probes, several errors in one cycle
``resets``          compute and register reset alone in traffic, first-cycle  DR-4, DR-6, R2-2   passes
                    access after each, compute reset at each handshake phase
``registers``       four strap IDs, pass-through for other IDs, reset         register port      passes
                    values, read and write, unlisted addresses, counter
                    loads and wraps, conflict and stall counts
``enable``          slot limit and enable changed under traffic               credit rules       passes
``random`` seed 1   long random traffic, random ``texel_ready``, injected     regression         passes
                    errors, limit and enable changes, compute reset
``random`` seed 2   as seed 1, with a register reset in traffic               regression         passes
==================  ========================================================  =================  ================================

All twelve runs pass in the sign-off run ``bench-3``, which also gives the
figures above. Two earlier failures of ``arithmetic``
and ``random`` seed 1 were testbench faults (an untruncated random weight and
an extra probe sent on the other port before its request completed), and are
described in ``runs/bench-1.rst``.

2.3 First Error Register
------------------------

The model has a class for the first error register ERROR_INFO
(``doc/interface.rst``, section 5.5), which takes the errors of each ``clk``
cycle and picks the lowest case and then the lowest slot. The testbench places each error that it
provokes at the pins in the cycle in which ERRORS counts it, one cycle after
the transfer for a descriptor or a stray probe and three cycles after it for
a late probe.

Every counter check of every run then also reads ERROR_INFO. Its unused bits
must be zero, and its value must be one of the errors since the last clear,
or zero without one. The ``protocol`` run goes on into the directed part
below, where every read must equal the model exactly. The part was added to
``protocol`` rather than run alone, because the sign-off allows at most
twelve runs.

- Each case alone with its slot: descriptors for a free, an initializing and
  a busy slot, counts 0 and above 16, probes for a free and a credited slot,
  and a late probe.
- Later errors of every case on lower slots leave a capture unchanged, while
  ERRORS counts them.
- Two and three errors in one cycle: stray probes on both ports, a descriptor
  error beside stray probes with lower slots, late probes on both banks with
  either bank holding the lower slot, and a third error beside them.
- The clearing write: the cycle in which a write takes effect is measured
  twice on ERRORS, with one dropped probe a cycle around a write of that
  counter. An error in that cycle is not captured and one in the next cycle
  is, including a stream of errors from six cycles before the write to six
  after it.
- Writes of random data, zero and all ones clear the register.
- A compute reset in traffic with errors in flight clears the register. A
  write and a read in the first cycle after the reset, with errors from that
  cycle on, give the model's values.

The registers run reads ERROR_INFO as zero after a write of all ones, and
tests unlisted addresses from ``11 + strap``. Each fault below was put into a copy of the model or testbench and
made the directed part fail, in trials in which it still ran alone: priority of the cases reversed, slot order
reversed, errors of the write's cycle captured, later errors overwriting the
capture, the higher slot expected for two late probes, the write timing one
cycle late, the slot field one bit higher, and the descriptor rule reversed.

Some cases are not covered. A probe exactly three cycles after the last probe
of its request is not provoked, and neither are two stray probes of one bank
in one cycle. Outside the directed part, a read only has to match one of the
errors since the clear. The write timing is measured on ERRORS, so a fault
that moved both ERRORS and ERROR_INFO by one cycle would not be seen.

3. Unit Benches
===============

The unit benches apply exact references to single units and report a count of
passed and failed checks. A missing result line, a build failure or a nonzero
exit counts as a failure. They are listed below with the result of their last
run, made by ``.ci/run`` on a clean checkout of commit ``6234539`` (run ``ci-16``). The register port bench is run by
``tests/unit/run_register_port.sh``.

================================  ===================================================  ============  ==========
Script                            Bench and checks                                     Checks        Result
================================  ===================================================  ============  ==========
``tests/unit/run_unit.sh``        ``reciprocal_table.sv`` regenerated and compared     1 file        passes
                                  with its generator
                                  ``probe_product``: every color at weights 0, 1,      2,656,172     passes
                                  512, 1023 and six random weights, random cases and
                                  ``product_cases.txt``
                                  ``normalizer`` at ``NORM_CHANNELS`` = 2: directed    2,484,392     passes
                                  cases, every weight sum, every value and midpoint,
                                  random cases with and without stalls, compute
                                  reset in traffic, ``normalize_cases.txt``, and the
                                  take rate
                                  ``normalizer`` at ``NORM_CHANNELS`` = 3 (two         2,484,392     passes
                                  lanes)
                                  ``normalizer`` at ``NORM_CHANNELS`` = 4              2,484,416     passes
register port bench               a column of four instances of the register port      15            passes
                                  (``register_chain`` and ``register_file``): reset
                                  values, read and write per instance, slot limit,
                                  event counters and loads, and compute and register
                                  resets at each phase of an access; a single
                                  instance with ``reg_rst_n`` falling at 250 ps
                                  steps across a read (R6-1)
``scripts/x_check.sh``            four-state simulation of the top level in Icarus     59            passes
                                  with the kit's cell models: every ready and valid
                                  output, ``chain_out_req``, ``chain_out_ack`` and
                                  ``scan_enable_out`` known and low in reset, and
                                  known after it; every register read over the
                                  chain after each of two resets, every bit known
                                  and at its reset value
================================  ===================================================  ============  ==========

``run_unit.sh`` passes 10,109,372 checks with none failed. On altered RTL it
was seen to fail 64,525 of them. The register port bench was seen to fail on
each of nine altered versions of the register port, and its run ``register
reset across a read`` on the register chain of release 1.1, which clears the
read data with the acknowledge flag (145 wrong acknowledge cycles, run
``race-1``). The four-state check covers reset values only.

4. Sign-off Checks on the Testbench
===================================

The sign-off runs the testbench in four checks, listed below with their
present state.

============  ================================================================  ======================
Check         What it runs                                                      State
============  ================================================================  ======================
bench         all twelve runs on the RTL with Verilator, each must end in       passes (bench-3)
              ``BENCH PASS``
gatesim       all twelve runs on the synthesized and the final netlist, from    passes, 24 of 24
              random and all-ones starting states                               (signoff-9)
coverage      line and branch coverage of the RTL over all runs                 passes, 99.59% and
                                                                                99.59% (bench-3)
mutants       single-bit mutants of the RTL, which the runs must catch          passes, 30 of 30 and
                                                                                20 of 20 (bench-3)
============  ================================================================  ======================

Of the default draw of 31 mutants, 30 are caught and one more is proved
equivalent by the sign-off. The one line not covered is the normalizer's
overflow branch, which no sum within the bound of the specification
(section 2.4) reaches.

5. Project Checks
=================

The project's own scripts cover the targets that the sign-off does not
measure. Each prints its figures and a count of passed and failed checks, and
each was seen to fail on a bad input. ``make signoff`` runs them on the final
database and its SPEF beside the sign-off command. They are listed below with
their results on the final database of run ``signoff-9`` (runs ``own-6``,
``views-7`` and ``column-7``). The clean clone's ``make signoff`` at commit
``6234539`` (run ``signoff-10``) gave the same results on the database that
it rebuilt.

======================================  ===============================================  =============================================
Script                                  Target                                           Result
======================================  ===============================================  =============================================
``scripts/check_floorplan.tcl``         outline, keep-out, pin edges and pairs, macro    passes on the placed database (``ci-16``)
                                        orientations, layers, scan chain make-up
``scripts/start_utilization.tcl``       starting utilization 53%, keep-out place         52.96%
``scripts/slvt_share.tcl``              SLVT at most 32% of cells                        9.71%
``scripts/clock_tree_report.tcl``       insertion at most 350 ps, skew at most 80 ps     ``clk`` 262.6 to 299.5 ps, skew 36.9 ps;
                                        at SS over every sink, SRAM clock pins           ``reg_clk`` 260.4 to 264.6 ps, 4.2 ps (failed
                                        included                                         on ``cts-1``, skew 151.3 ps)
``scripts/scan_enable_column.tcl``      scan enable through a column of four within      4,462.2 ps against 6,500 ps (failed on
                                        the 10 ns shift period and 3.5 ns budgets        ``place-3``, 9,127 ps)
``scripts/shift_hold_crossings.tcl``    shift-mode hold of register paths between        reg_clk into clk +36.3 ps (SS), +3.3 ps (FF);
                                        ``clk`` and ``reg_clk`` at SS and FF             clk into reg_clk +33.6, +20.0 ps (failed on
                                                                                         ``signoff-0``, -143.4 ps; ``grt-5``, -10.2 ps)
``scripts/x_check.sh``                  no control output unknown after reset and every  59 of 59
                                        register read at its reset value (Icarus)
``scripts/scan_shift_sim.sh``           shift through the whole chain, one instance      0 mismatches over 18,865 bits of one instance
                                        and a column of four                             and 1,024 at the top of four; failed on a
                                                                                         netlist with a cut scan input
``scripts/check_models.tcl``            Liberty views within 10 ps of static timing of   worst 0.35 ps (SS), 0.35 ps (TT), 0.33 ps (FF)
                                        the extracted layout at SS, TT and FF, in        in both modes, reference arrivals within
                                        functional and shift mode, and the reference     0.01 ps; failed on a shift view with one arc
                                        arrival that each view names                     raised by 20 ps, on one without reference
                                                                                         lines, on one 20 ps early and on one naming
                                                                                         another register
``scripts/check_lef.tcl``               abstract true of the layout: outline, pins,      6 of 6
                                        keep-out open on M1 to M4, obstructions
``scripts/column_check.tcl``            four instances from the abstract abut, M9        abutment 12 of 12 (77 of 77 pins a joint, 47
                                        straps join, column timed from the views at      of 47 straps); timing passes at SS, TT and FF
                                        SS, TT and FF in both modes, far side at the     in both modes, worst hold +5.3 ps (``scan_in``,
                                        views' reference arrival                         FF, shift); failed on views without
                                                                                         reference lines and on a ``clk`` reference
                                                                                         20 ps early (-8.7 ps)
======================================  ===============================================  =============================================

The column check clocks the far side of the column's ends at the reference
arrival that each view names. On release 1.0's views it agreed within
0.1 ps with static timing of that release's extracted layout under the same
undriven clock pins (run
``probe-2``, ``doc/integration.rst`` section 7.2). An earlier version gave
up the whole spread of the clock tree at the ends instead and failed the
scan enable hold at FF by 4.3 ps (run ``column-3``).

6. Not Yet Run
==============

The following have not been run on the present design:

- the testbench with ``NORM_CHANNELS`` = 2, whose rate and latency are
  derived only (``doc/specification.rst``, sections 3.2 and 3.3);
- the KLayout deck on the layers below M4 over the whole die (signoff runs
  it on 36 of 150 windows).
