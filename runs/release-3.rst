.. ===========================================================================
.. release-3.rst: register reset race, release 1.2 from the RTL
.. ===========================================================================

===================================================================
Runs race-1 to signoff-10: Register Reset Race and Release 1.2
===================================================================

A read that races a register reset was acknowledged with read data 0 in
release 1.1. The mend is in the RTL, so release 1.2 was built from the RTL
with the ERROR_INFO register of release 1.1 folded in, and signed off again
with the same limits. This record gives the cause, the fix and the runs.

1. Cause
========

``handshake_reset`` is ``reg_rst_n`` synchronized into ``clk``. It cleared
``read_hold`` together with ``acknowledge_flag``, about two ``clk`` edges
after the pin fell. The ``reg_clk`` side enters reset only two ``reg_clk``
edges after the pin falls, 10 to 20 ns later, and until then an acknowledge
that is already in ``u_acknowledge_sync`` still reaches ``acknowledge_q``.
In that cycle ``read_data_q`` took the cleared ``read_hold``, so the chain
showed an ordinary acknowledge with data 0. The same race was mended for
``rst_n`` (DR-4) but not for ``reg_rst_n``.

2. Fix
======

``handshake_reset`` clears only ``acknowledge_flag`` (commit ``a62cb32``).
``read_hold`` takes no reset, and the chain selects it only together with
the synchronized acknowledge, so any acknowledge that the chain shows
carries the value read. The ECO patches of release 1.1 (``eco/patches/``)
were applied to the RTL, model and testbench (commit ``9641474``), so that
``make final`` builds the function of release 1.1 with the mend from the
RTL. The ECO stages stay in the tree and run at commit ``33af841``.

The register port bench has a new run, ``register reset across a read``. A
single instance reads SLOT_LIMIT while ``reg_rst_n`` falls at 250 ps steps
from the request to six ``reg_clk`` cycles after the acknowledge (380
points, four-phase master), and from the acknowledge to 7.35 ns after it
with ``req`` held (30 points). Every acknowledge cycle before the domain is
in reset must carry the value written. Its lines on the old and the mended
``register_chain.sv`` (run ``race-1``) are given below.

.. code-block:: text

   old:     four-phase request: 1280 acknowledge cycles checked, 160 after reg_rst_n fell, 116 wrong
            held request: 180 acknowledge cycles checked, 30 after reg_rst_n fell, 29 wrong
            FAIL register reset across a read (145 errors)
            14 passed, 1 failed
   mended:  four-phase request: ... 1280 acknowledge cycles checked, 160 after reg_rst_n fell, 0 wrong
            held request: ... 180 acknowledge cycles checked, 30 after reg_rst_n fell, 0 wrong
            15 passed, 0 failed

3. Implementation
=================

``make final`` ran from an empty ``build/`` on the RTL of ``a62cb32``
(runs ``place-9`` to ``eco-5``). The outline and floorplan are unchanged.
The stage lines are given below.

.. code-block:: text

   floorplan: 52811 cells, 6381.1 um2; 10 macros, 1021.4 um2
   scan_stitch: 5871 clk flops, 76 reg_clk flops, 2 lockup latches
   placed: setup WNS 43.9 ps, TNS 0.0 ps, hold WNS -0.8 ps
   cts: clk 5898 sinks, insertion 269.5 to 311.8 ps, skew 42.4 ps, 0 without clock
   global_route_before_repair: setup WNS -17.5 ps, TNS -277.0 ps, hold WNS -1.5 ps
   global_route: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 5.0 ps
   detail_route: 0 DRC markers
   eco: setup WNS 19.9 ps, TNS 0.0 ps, hold WNS 3.0 ps
   eco_shift: setup WNS 1115.7 ps, TNS 0.0 ps, hold WNS 3.3 ps
   final: 56169 cells

Global routing had no overflow. The detailed router counted 12,348, 1,344,
777, 7, 2, 2 and 0 markers after its iterations, in 2,385 s on ten threads.
The routed repair swapped 77 cells for functional hold and 40 for shift
hold to slower twins.

The figures against release 1.1 are listed below.

=================================  ========================  ========================
Figure                             Release 1.1               Release 1.2
=================================  ========================  ========================
setup, func, SS / TT / FF          +13.2 / +242.1 / +311.0   +19.9 / +230.2 / +295.4
hold, func, SS / TT / FF           +16.3 / +7.5 / +1.2       +14.6 / +8.3 / +1.4
IR drop, VDD / VSS                 1.25% / 1.16%             1.25% / 1.17%
power on the workload, SS          64.65 mW                  64.68 mW
placed cells / cell area           55,862 / 7,437.1 um2      56,169 / 7,460.4 um2
synthesized cells                  52,558                    52,811
clk insertion / skew, SS           253.3 to 290.4 / 37.1     262.6 to 299.5 / 36.9
SLVT share                         11.33%                    9.71%
column of four, setup / hold       +868.1 / +8.4             +901.9 / +5.3
=================================  ========================  ========================

Release 1.1's figures are those of ``eco-signoff-4``, ``eco-own-2`` and
``eco-column-2``. Release 1.2's are those of ``record-3``, ``own-6`` and
``column-7``.

4. Sign-off
===========

``make signoff`` on the working tree (run ``signoff-9``) passed 28 checks
and failed two, both expected at that point: ``rebuilt``, because the views
of release 1.0 were still committed (the LEF was equal), and ``record``,
because the excepted endpoints rose from 564 to 584 with the ERROR_INFO
registers. Every own check, the model check, the LEF check, the column
check, the IR analysis and the pictures passed in the same run. The views
of that run were committed, and ``signoff run --record`` (run ``record-3``)
gave SIGNOFF PASS with 29 passed and renewed the record.

The release run ``release-3`` (``signoff run --release``, in the project's
checkout with the lock beside it) gave SIGNOFF PASS with 30 passed, the
lock compared. A clone of commit ``6234539`` with no ``build/`` then ran
``make signoff`` as one command (run ``signoff-10``). It rebuilt the final
database byte for byte equal to that of ``signoff-9`` (same router counts
per iteration), gave SIGNOFF PASS with 29 passed (the lock is not applicable
in a clone, and the record was within 2%), passed the own checks 7 of 7, the
model check 6 of 6, the LEF check 6 of 6 and the column check 7 of 7, and
drew pictures equal to the committed ones. It exited 0 after 6,051 s.

.. code-block:: text

   SIGNOFF PASS aniso_accumulator: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   own-checks: 0 of 7 failed
   check-models: 0 of 6 corners and modes failed
   check-column: 0 of 7 sessions failed
   exit 0 after 6051 s

``.ci/run`` on a clean clone of ``6234539`` with an empty ``HOME`` (run
``ci-16``) passed in 604 s. It runs the bench with mutants and coverage on
the RTL of release 1.2.

5. Not Checked
==============

The register port run covers one clock ratio (10 ns against 1.25 ns) and
one phase, so the reset fall takes five positions within a ``clk`` period.
The testbench of the top level does not sweep the reset across a read.
The router's and the deck's figures are those of the sign-off, and the
SRAM timing and power remain the estimates of ``doc/integration.rst``,
section 9.
