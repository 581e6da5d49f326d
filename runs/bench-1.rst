.. ===========================================================================
.. bench-1.rst: first sign-off run of the testbench
.. ===========================================================================

=============================
Run bench-1: First Bench Run
=============================

``signoff run --only lock,design,bench`` on the RTL of commit ``c3a3385``
passed lock and design and failed five of the twelve bench runs. The tool's
lines are quoted below.

.. code-block:: text

   FAIL  bench        11 of 16 items passed, 735 s
     fail run/test=arithmetic: BENCH FAIL cycle 1361 reg_cycle 169: texel tag 0515 slot 15
          color 00aa000065a535ee, model 808100995b492e39 (sums 000000870000 0004f0137ba8
          000000000340 3ffffffffd46 weight 15b1 nan 0000)
     fail run/test=resets: BENCH FAIL cycle 8139 reg_cycle 1017: chain_out request fields
          0 0 00 00000000, expected last cycle's chain_in 0 1 8f cf360a57
     fail run/test=random,seed=1: BENCH FAIL cycle 13214 reg_cycle 1651: texel tag 0de3 slot 47
   figures: bench_probes_per_kcycle=1437 bench_single_texels_per_kcycle=1000
            bench_last_probe_latency_cycles=10

1. Diagnosis
============

Each failure was traced at the pins. None was an RTL fault.

- ``arithmetic``: a weight of 4636 appeared on the 10-bit ``probe1_weight``
  port. Verilator 5.046 does not truncate ``10'($urandom)`` inside an array
  pattern argument, so the bench drove an impossible weight, and the model's
  weight sum of 0x15b1 exceeds what two probes can give.
- ``random`` seed 1: the bench sent an extra copy of a probe before its
  request completed, on the other port and in the same cycle as a real probe.
  By the interface datasheet (sections 3.4 and 3.5) such a probe is a probe of
  the request and the order between ports is free, so the bench's model
  assumed the wrong one.
- ``resets``, ``registers`` and ``random`` seed 2: the bench expected
  ``chain_out_*`` to pass ``chain_in_*`` in the first ``reg_clk`` cycle after a
  register reset, while the chain registers are still cleared then. The
  interface datasheet (section 1.2) now states this cycle.

The runs took 735 s, of which about 12 minutes went to compiling one
107,000-line C++ function into which Verilator had inlined every bench task.

2. Fix
======

The bench's random weights, its extra-probe injection and its chain check
were corrected, and its tasks were kept from inlining. The results after the
fix are in the run table.
