.. ===========================================================================
.. signoff-1.rst: whole sign-off run on the database that make builds
.. ===========================================================================

==============================================
Run signoff-1: Whole Sign-off of make's Build
==============================================

``signoff run signoff/aniso_accumulator.toml -j 8 --record`` ran on the final
database that ``make final`` built at commit ``bc988c7`` (runs ``drt-7`` and
``eco-2``), with the views of ``make views`` committed under ``views/`` and
an empty pending list. The verdict was ``SIGNOFF FAIL``: 26 checks passed,
routing, drc and lvs failed, and five did not apply (frozen, antenna,
levels, faults, and record, whose figures were written for the first time).
An earlier start of this run was stopped after three checks, because rows of
the old pending list under which nothing failed made them fail.

1. Results
==========

The figures of the run are listed below.

=========================  ================================================
Item                       Figure
=========================  ================================================
setup, func, SS/TT/FF      +15.9 / +241.4 / +309.5 ps
hold, func, SS/TT/FF       +14.8 / +7.4 / +2.6 ps
setup, shift, SS/TT/FF     +1,102.7 / +1,147.1 / +1,171.8 ps
hold, shift, SS/TT/FF      +14.8 / +7.4 / +2.6 ps
static IR drop             VDD 2.88% (18.2 mV), VSS 2.74%, at the meta SRAM
power on the workload, SS  64.60 mW (56.41 mW in the SRAMs, an estimate)
placed cells, cell area    55,714 cells, 7,417.6 um2
die                        148.284 x 98.820 um, 14,653 um2
router rule markers        21,079
deck markers judged        14,258 in 5 rules, on 36 of 150 windows
=========================  ================================================

The failing items, as the tool printed them (shortened):

.. code-block:: text

   FAIL  routing      5 of 21 items passed, 1133 s
         fail rules/Min_Area/M2: 13575 ... _00000_ at 14.841 51.075 um ...
         fail rules/Corner_Spacing/M3: 3400 ... VDD and _00600_ at 48.087 70.494 um ...
         note: no wire has a patch: extract_parasitics drops them, so write the
               database and the DEF before it
   FAIL  drc          2 of 8 items passed, 1196 s
         fail rule/V1.M2.EN.2: 13304 of 'enclosure of V1 by M2 on one side : 5nm'
         fail rule/M3.S.6: 824 of 'Min. corner-to-corner spacing between two M3 : 20nm'
         fail rule/M2.S.6: 114 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/M7.W.2: 15 of 'Max. horizontal width of M7 : 640nm' at (90.63, 81.50) ...
         fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS:
              on M2 at 118.554 15.543 um ...
   FAIL  lvs          6 of 7 items passed, 375 s
         fail gds/wires: (the same six shapes)

2. Causes
=========

- **Patches.** The router's patches (the small M2 to M6 shapes that meet
  minimum area and via enclosure) were lost. ``eco.tcl`` and
  ``eco_shift.tcl`` extracted the routed database in the same session
  that wrote it, and extraction drops the patches from the database in
  memory. Most of the min-area, enclosure and corner-spacing markers are
  where patches stood. The router itself ended with 0 markers (``drt-7``).
- **M7 width.** Fifteen M7 shapes over the north SRAM row are wider than
  0.64 um. They lie where the M9 straps cross the SRAMs' supply strips. At
  (90.63, 81.50) um the final database holds a VDD stack whose VIA67 and
  VIA78 arrays are one row of 14 cuts at 0.114 um (commit ``8747c95``), on
  M7 pads 1.536 um wide. The unrouted check of ``deck-1`` predates that
  change.
- **GDS wires.** Six M2 shapes on 3 nm jogs between two VIA23 cuts
  (``VIA23 ( * 15543 ) VIA23 ( 118560 * ) ( 118557 * 0 )`` in the DEF) were
  not found in the GDS. They went with the patches, as ``signoff-2`` showed.

3. Fix and Run signoff-2
========================

The routed parasitics are now extracted by a stage of their own
(``flow/scripts/extract.tcl``), which writes no database, and the ECO stages
read its SPEF. The threshold swaps leave every wire as it was, so that SPEF
stays valid. ``make final`` at commit ``22e6108`` rebuilt the stages from the
ECO on (run ``eco-3``, the same 331 swaps), and the DEF now carries 98,634
patch rectangles against 452. The views came out identical to the committed
ones.

The whole run ``signoff-2`` on that database gave ``SIGNOFF FAIL`` with 28
checks passed and drc alone failed. Routing passed with 0 markers, and the
six GDS shapes of LVS were patches too, since LVS passed. The timing, IR
drop and power figures equal those of ``signoff-1``.

=====================  ==============  ==============
Item                   signoff-1       signoff-2
=====================  ==============  ==============
router rule markers    21,079          0
deck markers judged    14,258          15 (M7.W.2)
GDS shapes missing     6               0
verdict                FAIL (3)        FAIL (drc)
=====================  ==============  ==============

The 15 M7 markers remain (``signoff/pending``).

4. Not Run
==========

``make signoff`` was not run as one command from a clean checkout. Its steps
were run by hand on the same database, the project's checks beside the
sign-off run (``signoff/pending`` and ``doc/verification.rst``).
