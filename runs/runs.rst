.. ===========================================================================
.. runs.rst: table of implementation and sign-off runs
.. ===========================================================================

=======================
aniso_accumulator: Runs
=======================

Every run that decided something is listed below, failed ones too. Times are
in ps at SS (setup) and FF (hold) with 5% derates and the SDC's uncertainty,
unless a row says otherwise. Area is the standard cell area from the
database. A record under ``runs/`` gives the report lines, the cause and the
fix of each run marked with one.

1. Run Table
============

The runs are listed in the order in which they were made.

=============  ===========  ===================  ========  ==========  ========  ========  =====  ==========  ================================================
Run            Inputs       Stage reached        WNS       TNS         Hold      Overflow  DRC    Area um2    Result and record
=============  ===========  ===================  ========  ==========  ========  ========  =====  ==========  ================================================
synth-1        RTL 16:14    synthesis            --        --          --        --        --     6,236.4     51,534 standard cells
synth-3        c3a3385      synthesis            --        --          --        --        --     6,363.9     52,564 standard cells, NORM_CHANNELS = 4
synth-nc2      c3a3385      synthesis            --        --          --        --        --     5,603.0     45,898 cells at NORM_CHANNELS = 2 (sizing.rst)
place-3        c3a3385      placement repair     +11.6     0.0         +3.0      --        --     see rec.    ideal clocks; 51,188 cells (place-3.rst)
early-1        17f740d      placed, early run    --        --          --        --        --     --          PARTIAL: sdc, constrained, exceptions pass
bench-1        c3a3385      signoff bench        --        --          --        --        --     --          11 of 16 items, bench faults (bench-1.rst)
bench-2        57f9d74      signoff bench        --        --          --        --        --     --          bench, mutants 29/30 and 20/20 pass
coverage-1     57f9d74      signoff coverage     --        --          --        --        --     --          99.56% lines, 99.56% branches, pass
cts-1          place-3      clock tree, repair   +5.8      0.0         +3.8      --        --     8,548       skew 151 ps, missed (cts-1.rst)
grt-1          cts-1        global route         -70.6     -16,604.6   -7.9      0         --     8,548       no repair after global route yet
drt-1          grt-1        detailed route       --        --          --        --        --     --          stopped with DRT-0255 at SRAM pins (drt-1.rst)
place-4        3b0a9bf      placement repair     +11.0     0.0         +1.8      --        --     see rec.    ideal clocks; 51,157 cells, committed SDC
cts-2          place-4      clock tree, repair   +3.9      0.0         +4.6      --        --     8,494       skew 38.0 ps, insertion 339.0 ps, met (cts-1.rst)
grt-2          cts-2        global route         +3.1      0.0         +5.0      0         --     8,518       after repair, -81.2 ps before
drt-2          grt-2        detailed route       --        --          --        --        --     --          DRT-0255 again at channel-2 SRAM pins (drt-1.rst)
scan-1         place-3      scan shift sim       --        --          --        --        --     --          one instance and a column of four, 0 mismatches
logic-grt      grt-2        signoff checks       --        --          --        --        --     --          netlist name clash, 13,920 loose supply pins (drt-1.rst)
drt-3          grt-2        detailed route       --        --          --        --        --     --          no DRT-0255; 24,510 markers after iteration 0, unfinished
ci-3           a6a0a4f      clean-checkout CI    +11.0     0.0         +1.8      --        --     --          .ci/run passes in 28 minutes; placed 51,157 cells
ci-2           3b0a9bf      clean-checkout CI    --        --          --        --        --     --          .ci/run passes in 28 minutes
logic-2        25655ad      signoff logic        --        --          --        --        --     --          rtl failed on names, gatesim on the bench (logic-2.rst)
synth-4        9349b07      synthesis            --        --          --        --        --     6,346.0     52,334 cells, arrays mapped before Yosys (logic-2.rst)
place-5        9349b07      placement repair     +7.4      0.0         +2.1      --        --     7,990       ideal clocks; 50,977 cells, SLVT 11.4%
cts-3          place-5      clock tree, repair   +6.1      0.0         +5.0      --        --     8,438       clk 268.4 to 305.3 ps, skew 36.9 ps, root buffer
grt-3          cts-3        global route         +5.2      0.0         +5.0      0         --     8,454       after repair, -62.4 ps before
logic-3        grt-3        signoff logic        --        --          --        --        --     --          eight logic and function checks pass (logic-2.rst)
deck-1         grt-3        signoff drc          --        --          --        --        --     --          unrouted GDS: drc passes on 36 of 150 windows
ci-4           13a8d14      clean-checkout CI    +7.4      0.0         +2.1      --        --     --          .ci/run passes in 23 minutes
drt-4          grt-3        detailed route       --        --          --        --        --     --          stopped in iteration 3 at 10,383 markers (route-1.rst)
drt-5          grt-3        detailed route       --        --          --        --        --     --          12,035 markers after two iterations, scratch copy (route-1.rst)
signoff-0      drt-5        whole signoff        +8.8      --          -143.4    --        316    7,367.2     FAIL: routing, ir, drc, lvs, slack, electrical (signoff-0.rst)
clock-0        drt-5        own checks           --        --          --        --        --     --          clk 251.3 to 286.8 ps, skew 35.6 ps, SLVT 10.96% (signoff-0.rst)
place-6        a49ec24      placement repair     +14.7     0.0         +1.9      --        --     7,991       ideal clocks; 50,965 cells, SLVT 11.5%
cts-4          place-6      clock tree, repair   +6.1      0.0         +4.9      --        --     8,431       clk 266.3 to 300.0 ps, skew 33.7 ps
grt-4          cts-4        global route         +4.9      0.0         +4.8      0         --     8,455       after repair, -80.0 ps before
drt-6          grt-4        detailed route       --        --          --        --        --     --          no pin warning; 12,833 after iter. 0, stopped (route-1.rst)
ci-5           8747c95      clean-checkout CI    --        --          --        --        --     --          FAIL: floorplan check on the lowered north row and scan_out buffer
place-7        8747c95      placement repair     +14.3     0.0         +6.6      --        --     8,045       272 input and 168 output buffers; 51,542 cells, SLVT 11.4%
cts-5          b6d2a44      clock tree, repair   +5.2      0.0         +4.9      --        --     8,478       reg_clk 269.6 to 272.4 ps behind 7 delay buffers
grt-5          cts-5        global route         -26.9     -2,479.0    +5.0      0         --     8,500       after repair; shift hold reg_clk to clk +14.2 (SS), -10.2 (FF)
ci-6           b6d2a44      clean-checkout CI    +14.3     0.0         +6.6      --        --     --          .ci/run passes in 20 minutes; start 52.71%, scan enable 4,318 ps
ci-7           8269e02      clean-checkout CI    +14.3     0.0         +6.6      --        --     --          .ci/run passes in 16 minutes, eight sign-off cores
path-1         grt-5        path analysis        -26.9     -2,479.0    +5.0      0         --     8,500       bypass select: 246 ps in a slew-buffer chain, ~400 loads (closure-1.rst)
rp-1           place-7      placement repair     --        --          --        --        --     --          repair_design -buffer_gain: EST-0104, option deprecated
shold-1        grt-5        shift hold trial     --        --          -35.3     0         --     8,500       shift SDC alone: 41 hold buffers, hold +5.0 (closure-1.rst)
ir-1           drt-5 grt-5  own IR estimate      --        --          --        --        --     --          PSM: SRAM drop 27.3 to 16.4 mV VDD, 26.5 to 15.5 mV VSS (closure-1.rst)
grt-6          cts-5        global route         -11.6     -81.5       +5.0      0         --     8,497       trial: layers by resistance; -30.4 before repair
grt-7          cts-5        global route         -7.1      -49.4       +4.6      0         --     8,499       trial: grt-6 with 10% critical nets, margin 10
trial-p1       place-7      place to grt         -0.3      -0.3        +5.0      0         --     8,502       trial: placement margin 40 (+41.7 placed), grt-6's routing
column-0       grt-5        column check         --        --          --        --        --     --          stand-in views: 77 of 77 pins a joint; M9 straps 0 of 47 joined
place-8        34c5c73      placement repair     +41.7     0.0         +6.6      --        --     8,050       51,573 cells, SLVT 11.6%
cts-6          place-8      clock tree, repair   +19.4     0.0         +4.9      --        --     8,483       clk 266.3 to 300.0 ps, skew 33.7; reg_clk 269.6 to 272.4 ps
grt-8          cts-6        global route         +3.8      0.0         +5.0      0         --     8,505       -13.1 before repair; shift stage: hold -32.8 to +4.9 ps
column-1       grt-8        column abutment      --        --          --        --        --     --          LEF of grt-8: 77 of 77 pins a joint, M9 straps 47 of 47 joined
drt-7          grt-8        detailed route       --        --          --        --        0      --          12,458, 1,397, 771, 8 markers after iterations 0 to 3; 0 after 6, 2 h 2 min
eco-1          drt-7        routed ECO, func     +15.8     0.0         -3.7      --        --     --          103 hold buffers routed again: 599,519 markers at 30% of iteration 0, stopped (closure-2.rst)
ir-2           drt-7        signoff ir           --        --          --        --        --     --          scratch configuration on the routed database: VDD 2.88% (18.2 mV), VSS 2.74%, pass
eco-2          drt-7        routed ECO, func     +15.9     0.0         +3.0      --        --     --          hold by threshold swap, no new wiring: 308 cells to slower twins (closure-2.rst)
signoff-1      bc988c7      whole signoff        +15.9     0.0         +2.6      --        14258  7,417.6     FAIL: routing (21,079), drc (14,258), lvs; patches lost in the ECO (signoff-1.rst)
column-2       signoff-1    column check         --        --          --        --        --     --          final views: abutment 12 of 12; shift mode untimed (no shift arcs)
own-1          signoff-1    own checks           --        --          --        --        --     --          clk 252.8 to 291.4 ps, skew 38.7; SLVT 11.09%; models 0.34 ps; lef 6 of 6
ci-8           bc988c7      clean-checkout CI    +41.7     0.0         +6.6      --        --     --          .ci/run passes in about 20 minutes beside signoff-1
eco-3          drt-7        routed ECO           +15.9     0.0         +3.0      --        --     --          extraction in a stage of its own, patches kept; same 331 swaps
signoff-2      22e6108      whole signoff        +15.9     0.0         +2.6      --        15     7,417.6     FAIL: drc only, 15 markers of M7.W.2 at the SRAM stacks; routing and LVS pass
own-2          signoff-2    own checks           --        --          --        --        --     --          same figures as own-1 on the re-made database; netlist unchanged
scan-2         signoff-1    scan shift sim       --        --          --        --        --     --          final netlist (unchanged in signoff-2): 0 mismatches, one instance and four
ci-9           cd0d43b      clean-checkout CI    +41.7     0.0         +6.6      --        --     --          .ci/run passes in 949 s, empty HOME
deck-2         signoff-2    grid deck, M4-M9     --        --          --        --        220    --          whole die: M7.W.2 at every one of the 220 SRAM stacks (grid-1.rst)
deck-3         trial        grid deck, M4-M9     --        --          --        --        1760   --          V6/V7 split, V5 array: M5.AUX.3 and M6.AUX.3 at pdngen's patches
deck-4         589a361      grid deck, M4-M9     --        --          --        --        0      --          committed grid: stock rules only (grid-1.rst)
grt-9          589a361      global route         +2.9      0.0         +4.8      0         --     --          -12.2 before repair; shift stage: hold -32.2 to +4.8 ps
drt-8          grt-9        detailed route       --        --          --        --        0      --          12,265, 1,359, 724, 10 markers after iterations 0 to 3; 0 after 6, 2 h 1 min, ten threads
eco-4          drt-8        routed ECO           +8.3      0.0         +3.0      --        --     --          func hold -2.7 to +3.0 ps with 286 swaps; shift -0.3 to +3.2 ps with 21 (closure-3.rst)
deck-5         eco-4        final deck, M4-M9    --        --          --        --        0      --          whole die, pins merged as signoff does: stock rules only (closure-3.rst)
signoff-3      5dacad4      whole signoff        +8.3      0.0         +2.7      --        0      7,417.6     PASS: 29 passed, record written; IR 1.25% (closure-3.rst)
own-3          signoff-3    own checks           --        --          --        --        --     --          7 of 7 pass: clk 251.4 to 290.5 ps, skew 39.2; SLVT 11.12%; scan 0 mismatches
views-3        signoff-3    views and checks     --        --          --        --        --     --          shift views added; models 0.34 ps worst in both modes; lef 6 of 6
column-3       views-3      column check         --        --          --        --        --     --          FAIL: scan enable hold at FF in shift -4.3 ps after 55.5 ps allowance; rest pass
probe-1        signoff-3    port hold, shift     --        --          --        --        --     --          layout, budgets from the mean arrival: scan enable +8.8, scan_in +13.6 ps at FF
signoff-4      ca1f043      whole signoff        +8.3      0.0         +2.7      --        0      7,417.6     PASS: 30 passed, record within 2% (same database, repeat)
clean-1        9b6cc92      make final, clone    +8.3      0.0         +3.0      --        0      --          clean clone, empty build: final database, DEF and netlist identical to eco-4's
ci-10          ca1f043      clean-checkout CI    +41.7     0.0         +6.6      --        --     --          .ci/run passes in about 27 minutes beside the runs below, empty HOME
release-1      ca1f043      signoff --release    +8.3      0.0         +2.7      --        0      7,417.6     PASS: 30 passed, release run (release-1.rst)
signoff-5      ca1f043      clean make signoff   +8.3      0.0         +2.7      --        0      7,417.6     FAIL: size, equiv, gatesim, record: no synthesized netlist file (closure-3.rst)
probe-2        signoff-3    port timing, shift   --        --          --        --        --     --          layout at FF, reference register, clock pins undriven: scan enable hold +11.3 ps (+8.8 on BUFx2)
views-4        signoff-3    views and checks     --        --          --        --        --     --          reference arrivals in the headers; models 0.34 ps worst, references 0.00 ps (release-2.rst)
column-4       views-4      column check         --        --          --        --        --     --          7 of 7 sessions pass at SS, TT, FF; worst hold +11.3 ps, scan enable at FF (release-2.rst)
signoff-6      c89d814      clean make signoff   --        --          --        --        --     --          stopped in detailed route (iteration 2) by a stop of the machine; no verdict
ci-11          a37a25a      clean-checkout CI    +41.7     0.0         +6.6      --        --     --          .ci/run passes in about 13 minutes, empty HOME, beside signoff-7
signoff-7      a37a25a      clean make signoff   +8.3      0.0         +2.7      --        0      7,417.6     PASS: 29 passed (lock not applicable in the clone); own checks pass (release-2.rst)
own-4          signoff-7    own checks           --        --          --        --        --     --          7 of 7 pass, figures equal to own-3's: clk 251.4 to 290.5 ps, skew 39.2; SLVT 11.12%
views-5        signoff-7    views and checks     --        --          --        --        --     --          rebuilt views equal the committed (13 of 13); models 0.34 ps worst; lef 6 of 6
column-5       views-5      column check         --        --          --        --        --     --          7 of 7 sessions pass, figures equal to column-4's; worst hold +11.3 ps
release-2      a37a25a      signoff --release    +8.3      0.0         +2.7      --        0      7,417.6     PASS: 30 passed, lock compared, on signoff-7's database (release-2.rst)
ci-12          09fa1a5      clean-checkout CI    +41.7     0.0         +6.6      --        --     --          .ci/run passes in about 9 minutes, empty HOME (records only changed since ci-11)
eco-bench-1    feb2668      ECO bench            --        --          --        --        --     --          release 1.1: lock, design, bench 16/16, mutants 30/30 and 20/20, coverage 99.60/99.59% (eco-1.rst)
cones-1        feb2668      cone comparison      --        --          --        --        --     --          by structure: 4,870 endpoints differ, ABC maps unchanged logic differently (eco-1.rst)
cones-2        feb2668      cone comparison      --        --          --        --        --     --          by simulation: 9 read_hold bits and 19 new registers, 198 cone cells with 49 nets reused
eco-route-1    feb2668      ECO whole-die route  --        --          --        --        1,295  --          all 548,488 guides, iteration 0 in 11.7 min; stopped, reroutes untouched nets
eco-wires-1    5455bc1      ECO held-net route   --        --          --        --        7      --          379 nets routed, every other net special; 7 shorts left
eco-wires-2    5455bc1      ECO held-net route   --        --          --        --        0      --          7 held nets released, no marker
eco-r1         eco-wires-2  ECO database         +0.6      0.0         +3.0      --        --     --          flow timing; equiv/rtl fail on read_hold[13], frozen on 74 removed cells (eco-1.rst)
dr-1           a37a25a      DEF round trip       --        --          --        --        --     --          frozen: 0 changes, 0 nets rerouted
ir-1           a37a25a      own IR analysis      --        --          --        --        --     --          VDD 0.84 / 0.98 / 1.25% at 1.2 / 4.44 / 5.64 mW per SRAM; VSS 1.16%
ci-13          f00f062      clean-checkout CI    --        --          --        --        --     --          .ci/run passes in about 11 minutes, empty HOME, ECO bench included
eco-s8-1       f00f062      ECO database         +5.8      0.0         -1.5      --        --     --          clk root net isolated and rerouted; hold repair left -1.5 ps
eco-s8-3       28cedb9      ECO database         +5.7      0.0         +2.5      --        149    7,435.7     eco-signoff-1: FAIL on grid, lvs, routing, drc, rebuilt; 24 passed
eco-s8-5       430a65b      ECO rounds           --        --          --        --        180    --          217 and 180 markers on routed nets after rounds 1 and 2; stopped
eco-reg-1      430a65b      ECO regular route    --        --          --        --        154    --          untouched nets regular, 8,661 guides; 1,585 to 154 markers in 11 iterations, stopped
clean-2        297aa6f      clean make final     +8.3      0.0         +3.0      --        0      7,417.6     clone with no build/: final database byte for byte equal to signoff-7's
eco-s8-8       c81ea7c      ECO database         +1.5      0.0         +3.1      --        180    --          clone of clean-2; two rounds of held-wire routing, 547 nets routed (eco-1.rst)
eco-signoff-2  c81ea7c      ECO sign-off         +1.5      0.0         +2.6      --        131    7,435.7     FAIL: 26 passed; routing 131 and drc 23 markers pending, rebuilt before the views
rebuilt-1      3ddbc87      ECO views            --        --          --        --        --     --          rebuilt 13 of 13 with the views of eco-views-1 committed
eco-views-1    eco-s8-8     ECO views, checks    --        --          --        --        --     --          LEF equal to release 1.0's, lef 6 of 6; models 0.34 / 0.34 / 0.33 ps worst, 0 of 6 failed
eco-column-1   eco-views-1  column check         --        --          --        --        --     --          7 of 7 sessions pass; setup +874.2 ps, hold +11.4 ps; 77 of 77 pins, 47 of 47 straps
eco-own-1      eco-s8-8     own checks           --        --          --        --        --     --          0 of 7 failed: clk 251.2 to 290.4 ps, skew 39.2; reg_clk 259.7 to 262.9; SLVT 11.13%; scan 0 mismatches
ir-2           eco-s8-8     own IR analysis      --        --          --        --        --     --          VDD 0.84 / 0.98 / 1.25% at 1.2 / 4.44 / 5.64 mW per SRAM; VSS 1.16%, as ir-1
pictures-1     clean-2      layout pictures      --        --          --        --        --     --          routed and placement of release 1.0, ECO cells marked on release 1.1
release-eco1   7a125c4      signoff --release    +1.5      0.0         +2.6      --        131    7,435.7     FAIL: 29 passed (lock, rebuilt 13/13, record 20/20 among them); routing and drc, as eco-signoff-2
ci-14          232a284      clean-checkout CI    --        --          --        --        --     --          .ci/run passes in about 11 minutes, empty HOME; later commits change records only
xcheck-eco-1   b91983b      four-state, ECO RTL  --        --          --        --        --     --          59 of 59 on the patched RTL (reads after two resets); 54 and 5 failed on a copy without ERROR_INFO's reset
nets-1         eco-s8-8     rerouted-net trace   --        --          --        --        --     --          612 nets, as the frozen check: 538 routed by the ECO, 74 of removed cells; 9 routed nets unchanged
win-1          eco-s8-8     ECO window trial     --        --          --        --        --     --          release 1.0's guides left in the database: 546,519 guides for every net; stopped
eco-s8-9       b91983b      ECO window route     --        --          --        --        98     --          8,991 nets routed, 8 threads: 6,288, 463, 272, 114, 101, 98, 98, 98 markers; stopped in iteration 8
eco-s8-10      06f9dbc      ECO window route     --        --          --        --        98     --          same first pass at 10 threads; stubborn-tile iteration 7 at 31.7 GB, 98 markers; stopped
eco-s8-11      6bd9b28      ECO window route     -17.3     -242.4      -7.9      --        98     --          two passes, 9,060 nets; the 98 markers of DRT on kept clock wires at the rails stay after pass 2
eco-setup-1    6874009      ECO setup swaps      +13.2     0.0         +1.3      --        --     7,437.1     124 cells to faster twins: -17.3 to +16.6 ps at SS, then release 1.0's repair stages
eco-signoff-3  6874009      ECO sign-off         +13.2     0.0         +1.2      --        0      7,437.1     28 passed; routing 0 and drc 0 markers, failed only on the two pending rows left in
signoff-8      33af841      clean make signoff   +8.3      0.0         +2.7      --        0      7,417.6     PASS: 29 passed; clone with no build/ on a new machine, make signoff exit 0 in 3 h 02 min (eco-1.rst)
own-5          signoff-8    own checks           --        --          --        --        --     --          7 of 7 pass, figures equal to own-4's; scan 5,928 flops, 18,808 bits, 0 mismatches
views-6        signoff-8    views and checks     --        --          --        --        --     --          rebuilt views equal the committed (13 of 13, both releases); models 0.34 ps worst; lef 6 of 6 both
column-6       signoff-8    column of four       --        --          --        --        --     --          release 1.0: every corner and mode passes, setup +876.7 ps, hold +11.3 ps
eco-signoff-4  33af841      ECO sign-off         +13.2     0.0         +1.2      --        0      7,437.1     PASS: 30 passed in the same make signoff; figures equal to eco-signoff-3's (eco-1.rst)
eco-own-2      33af841      own checks           --        --          --        --        --     --          7 of 7 pass: clk 253.3 to 290.4 ps, skew 37.1; SLVT 11.33%; scan 5,947 flops, 18,865 bits, 0 mismatches
xcheck-eco-2   33af841      four-state, ECO RTL  --        --          --        --        --     --          59 of 59, in the same make signoff
eco-column-2   33af841      column of four       --        --          --        --        --     --          release 1.1: every corner and mode passes, setup +868.1 ps, hold +8.4 ps (FF, shift)
ir-3           33af841      own IR analysis      --        --          --        --        --     --          VDD 0.84 / 0.98 / 1.25% at 1.2 / 4.44 / 5.64 mW per SRAM; VSS 1.16%, as ir-1
pictures-2     33af841      layout pictures      --        --          --        --        --     --          release 1.0 pictures equal the committed; runs/eco1.png redrawn, 221 cells marked
release-eco2   33af841      signoff --release    +13.2     0.0         +1.2      --        0      7,437.1     PASS: 31 passed, lock compared, on eco-signoff-4's database (eco-1.rst)
record-eco2    33af841      signoff --record     +13.2     0.0         +1.2      --        0      7,437.1     ECO rows of runs/signoff.csv renewed from eco-signoff-4's database
race-1         a62cb32      register port bench  --        --          --        --        --     --          old chain 145 wrong acknowledges, 14 of 15; mended 15 of 15 (release-3.rst)
bench-3        a62cb32      signoff bench        --        --          --        --        --     --          bench 16/16, mutants 30/30 and 20/20, coverage 99.59% and 99.59%
place-9        a62cb32      placement repair     +43.9     0.0         -0.8      --        --     --          release 1.2 from RTL, empty build/; 52,008 cells, SLVT 10.2%
cts-7          place-9      clock tree, repair   +20.1     0.0         +5.0      --        --     --          clk 269.5 to 311.8 ps, skew 42.4; reg_clk 270.9 to 274.1 ps
grt-10         cts-7        global route         +10.9     0.0         +5.0      0         --     --          -17.5 before repair; shift stage: hold -26.3 to +5.1 ps
drt-9          grt-10       detailed route       --        --          --        --        0      --          12,348, 1,344, 777, 7, 2, 2, 0 markers; 2,385 s, ten threads
eco-5          drt-9        routed ECO           +19.9     0.0         +3.0      --        --     --          77 func and 40 shift hold swaps; 56,169 cells (release-3.rst)
signoff-9      a62cb32      make signoff         +19.9     0.0         +1.4      --        0      7,460.4     FAIL: 28 passed; rebuilt (old views) and record (584 against 564)
own-6          signoff-9    own checks           --        --          --        --        --     --          7 of 7: clk 262.6 to 299.5 ps, skew 36.9; SLVT 9.71%; scan 0 mismatches
views-7        signoff-9    views and checks     --        --          --        --        --     --          LEF equal to release 1.0's; models 0.35 ps worst; lef 6 of 6
column-7       views-7      column of four       --        --          --        --        --     --          7 of 7 sessions: setup +901.9 ps, hold +5.3 ps (scan_in, FF, shift)
ir-4           signoff-9    own IR analysis      --        --          --        --        --     --          VDD 0.94 / 0.98 / 1.25% at 1.2 / 4.44 / 5.64 mW per SRAM; VSS 1.17%
pictures-3     signoff-9    layout pictures      --        --          --        --        --     --          runs/routed.png and runs/placement.png of release 1.2
record-3       6234539      signoff --record     +19.9     0.0         +1.4      --        0      7,460.4     PASS: 29 passed, views committed, record renewed (release-3.rst)
release-3      6234539      signoff --release    +19.9     0.0         +1.4      --        0      7,460.4     PASS: 30 passed, lock compared, on signoff-9's database (release-3.rst)
ci-16          6234539      clean-checkout CI    +43.9     0.0         -0.8      --        --     --          .ci/run passes in 604 s, empty HOME; bench with mutants and coverage
signoff-10     6234539      clean make signoff   +19.9     0.0         +1.4      --        0      7,460.4     PASS: 29 passed; database equal to signoff-9's; own, model, column pass; 6,051 s
=============  ===========  ===================  ========  ==========  ========  ========  =====  ==========  ================================================

The Inputs column names the commit of the RTL and scripts, or the run whose
database a trial started from. ``synth-1`` ran on an RTL that was never
committed. Runs ``cts-1``, ``grt-1`` and ``drt-1`` were trials of the flow's
own scripts on a copy of the ``place-3`` database, before the scripts were
committed.
