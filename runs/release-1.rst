.. ===========================================================================
.. release-1.rst: release run of the signed-off database
.. ===========================================================================

==============================
Run release-1: Release Run 1.0
==============================

``signoff run signoff/aniso_accumulator.toml -j 4 --release`` ran on the
final database of run ``signoff-3`` (flow of commit ``589a361``), with the
views, the record and the pending list of commit ``ca1f043``. The release
bars leave nothing open. The verdict was ``SIGNOFF PASS`` with 30 checks
passed, the record check among them, and frozen, antenna, levels and faults
not applicable. The report marks the run as a release run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      13 of 13 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  crossings    9 of 9 items passed, 476 s
   PASS  electrical   13 of 13 items passed, 552 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  slack        36 of 36 items passed, 558 s
   PASS  corners      11 of 11 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 748 s
   PASS  macros       7 of 7 items passed, 910 s
   PASS  routing      6 of 6 items passed, 1054 s
   PASS  rtl          7 of 7 items passed, 1090 s
   PASS  power        4 of 4 items passed, 1325 s
   PASS  bench        16 of 16 items passed, 1432 s
   PASS  coverage     3 of 3 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1514 s
   PASS  clocks       16 of 16 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 1515 s
   PASS  sdc          23 of 23 items passed, 1517 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  gatesim      24 of 24 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 2131 s
   PASS  mutants      2 of 2 items passed, 2228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aniso_accumulator: 30 passed; not applicable: frozen, antenna, levels, faults

The run judges the database that ``make final`` builds. It does not judge
the project's own checks, of which the column check fails one pessimistic
item (``signoff/pending``, ``runs/closure-3.rst``).
