.. ===========================================================================
.. cts-1.rst: first clock tree trial
.. ===========================================================================

================================
Run cts-1: First Clock Tree
================================

The flow's ``clock_tree.tcl`` was run on a copy of the ``place-3`` database.
``clk`` enters at the middle of the west edge with a BUFx12f root and LVT
BUFx4 to BUFx12f buffers, routed on M5 to M7 and estimated as M5. The twenty
SRAM clock pins were taken off the net before the tree was built and hung on
the nearest ungated leaf afterwards. The SDC was read again after the tree,
and setup and hold were repaired at SS and FF.

1. Result
=========

The figures of the run are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup WNS / TNS at SS              +5.8 ps / 0.0 ps (-128.1 ps before repair)
Hold WNS at FF                     +3.8 ps after 3,547 hold buffers
``clk`` insertion at SS            269.0 to 420.3 ps (limit 350 ps)
``clk`` skew at SS                 151.3 ps (limit 80 ps), missed
``reg_clk`` insertion and skew     97.0 to 98.9 ps, 1.9 ps
SRAM clock pins at SS              269 to 368 ps
=================================  ==========================================

2. Cause
========

The 28 clock gates carry about 5,000 of the 5,900 ``clk`` flops. The tree
builder puts the gates on a branch of their own, and each gate drives its own
three-level subtree. Most sinks arrive between 295 and 336 ps, but the bank
gate branches were fed through the builder's latency-balancing buffers (one
of them drives six gates at 139 ps slew) and arrive at 392 to 420 ps, while
SRAM and register-file leaves arrive early. The skew also caused most of the
3,547 hold buffers.

3. Fix
======

The SRAM clock pins (25 fF each) had been hung on the builder's delay-buffer
nets that feed the bank clock gates, which slowed those nets to 139 ps of
slew and made the bank branches 60 to 90 ps late. The tries that followed are
listed below, all measured over every sink at SS with placement parasitics.

=====  ==================================================  ============  ========
Try    Change                                              Insertion     Skew
=====  ==================================================  ============  ========
0      run ``cts-1``                                       269-420 ps    151 ps
1      SRAM pins on the nearest flop leaf                  302-371 ps    69 ps
2      each SRAM on its own BUFx8                          295-367 ps    72 ps
3      SRAM buffer fed one level up where late; late       301-339 ps    38 ps
       balancing buffers bypassed (run ``cts-2``)
=====  ==================================================  ============  ========

Tries 1 and 2 could hang an SRAM on a gated leaf, so the flow searches only
ungated leaves and stops when an SRAM is not on ``clk``. Run ``cts-2`` also
needed 2,695 hold buffers instead of 3,547. With global-route parasitics the
insertion is 305.4 to 346.2 ps, which leaves 3.8 ps of margin. A root buffer
beside the ``clk`` pin cut 29 ps in a trial and is not yet in the flow. Global routing of this database (``grt-1``)
had no overflow, but its setup WNS of -70.6 ps comes mostly from this skew.
