.. ===========================================================================
.. specification.rst: architecture, floorplan and clocking
.. ===========================================================================

==================================
aniso_accumulator: Specification
==================================

The anisotropic filter accumulator sums the weighted probes of one
anisotropic texture request and returns one filtered RGBA FP16 texel. A
request is announced by a descriptor (slot, probe count, tag), and its 1 to 16
probes then arrive out of order on two probe ports. Each probe is multiplied
exactly by its weight and added into its slot in one of two SRAM accumulator
banks. When the last probe of a request has been added, the four channel sums
are divided by the weight sum and rounded to FP16.

The block is hardened once as a flat macro, ``aniso_accumulator``, in ASAP7 at
800 MHz. It contains ten 32 x 46 two-port SRAMs and about 52,000 standard
cells by the first estimate. Synthesis run ``synth-3`` gives 52,564 standard
cells, and placement run ``place-3`` places 51,188 (53,438 with taps). The chip places it 384 times, four
per shader cluster in an abutted column. There is one level and no hardened
partition, so the port budgets and the IR-drop limit are not split between
levels.

What is seen at the ports and through the registers is specified in
``doc/interface.rst``. This document gives the architecture behind it and
derives its sizes and margins. Findings of the design review are cited by
their numbers in ``doc/design_review.rst``.

1. Units
========

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
used only through their wrappers. The units are listed below in the order of
the data flow.

=========================  ==================================================================
Module                     Function
=========================  ==================================================================
``aniso_accumulator``      top level, wiring and the reset synchronizers
``descriptor_intake``      descriptor skid register, one INIT queue of four entries per bank
``probe_port`` (x2)        two-entry skid register per probe port
``probe_steering``         bank choice by ``slot[0]``, conflict, INIT and queue holds
``accumulator_bank`` (x2)  five SRAMs of one bank, INIT and ACCUM pipeline, fresh flags, bypass
``probe_product`` (x4)     per bank and channel, FP16 color times weight, exact
``completion_queue``       head register and nine-entry store of completed requests
``slot_credit``            slot states, credit issue, protocol error detection
``normalizer``             reciprocal, division, rounding to FP16, ``NORM_CHANNELS`` lanes
``texel_output``           texel output register and seven-entry store, eight entries in all
``register_chain``         chain registers, strap decode, four-phase handshake
``register_file``          control, slot limit, status, event counters, first error
``sram_2port_32x46``       wrapper of the ``fakeregfile_32x46`` macro
``clock_gate``             wrapper of the ICG cell
``synchronizer``           two-stage synchronizer
=========================  ==================================================================

Descriptors and probes enter on the west edge, and texels and credits leave on
the east edge. The register chain and the scan chain run from the south edge
to the north edge, so that four instances connect by abutment.

2. Number Formats
=================

The formats below fix every width in the accumulation path. The widths inside
the normalizer are derived in section 5.

2.1 Color
---------

A color channel is FP16 with a sign bit, a 5-bit exponent field ``e`` (bias
15) and a 10-bit fraction. A finite value equals ``M x 2^(e-25)``, where ``M``
is the 11-bit significand (the hidden bit included for normal numbers) and
``e`` is taken as 1 for subnormals. ``M`` is at most 2047 and ``e`` runs from
1 to 30, so finite magnitudes run from 2^-24 to 2047 x 2^5 = 65504. An
exponent field of 31 (infinity or NaN) is not finite.

2.2 Weight
----------

A weight ``w`` is a 10-bit unsigned integer read as ``w x 2^-10``, so a weight
runs from 0 to 1023/1024. A weight of 0 is legal and adds zero.

2.3 Product
-----------

Each probe color channel is multiplied by the probe weight exactly, and the
product is aligned to the channel sum LSB of 2^-24. Its magnitude is truncated
toward zero before the sign is applied, so the channel sums never depend on the
order in which probes arrive, and negating every color of a request negates its
texel. The ``probe_product`` unit is combinational and sits in stage P1 of each
bank, once per channel.

**Format**


The weight w is a 10-bit unsigned fraction (LSB 2^-10). The FP16 color has a
sign, a 5-bit exponent field e and a 10-bit fraction f. Its significand and
exponent are

.. math::

   m = \begin{cases} 1024 + f & e \ge 1 \\ f & e = 0 \end{cases}, \qquad
   E = \max(e, 1),

so the color is ±m · 2^(E − 25), and subnormals share the scale of exponent
field 1. In units of 2^-24 the product magnitude is

.. math::

   P = \left\lfloor w\, m\, 2^{E - 11} \right\rfloor
     = \left\lfloor \frac{(w\, m) \cdot 2^{E - 1}}{2^{10}} \right\rfloor .

The unit forms the 21-bit product w · m (at most 1023 × 2047 = 2,094,081),
shifts it left by E − 1, which ranges from 0 to 29, and drops the ten low bits.
No bit is lost ahead of that truncation.

**Outputs**


The outputs are listed below.

==============  =====  ========================================================
Output          Bits   Value
==============  =====  ========================================================
``magnitude``   45     P, below 2^40, so bits 44 to 40 are zero
``negative``    1      the color sign bit, also for a zero magnitude
``not_finite``  1      exponent field 31 (NaN or infinity), with P forced to 0
==============  =====  ========================================================

The largest magnitude is 1023 × 2047 × 2^19 = 1,097,901,539,328, just below
2^40. A color with exponent field 31 contributes zero to its channel and sets
the channel's NaN flag in the bank.

**Sum width**


Every product is bounded by the weight times the largest FP16 value, because
m · 2^(E − 11) ≤ 2047 × 2^19 = 65504 × 2^14 and truncation only lowers it:

.. math::

   P \le w \cdot 65504 \cdot 2^{14}.

A request has at most 16 probes, so its weight sum W is at most
16 × 1023 = 16368 (LSB 2^-10) and

.. math::

   |S| \le W \cdot 65504 \cdot 2^{14} \le 16368 \cdot 65504 \cdot 2^{14}
   = 17{,}566{,}424{,}629{,}248 < 2^{44} = 17{,}592{,}186{,}044{,}416 .

The magnitude of any partial or final sum therefore needs 44 bits and the sign
one more, so the 46-bit two's complement channel word (21 integer bits and 24
fraction bits) holds 16 products with one bit to spare. The same bound,
\|S\| ≤ W × 65504, keeps every texel channel finite.

2.4 Channel sum
---------------

Products enter the channel sums at a fixed LSB of 2^-24. A product equals
``w x M x 2^(e-35)``. Its integer part ``w x M`` is at most
1023 x 2047 = 2,094,081, below 2^21, and its scale runs from 2^-34 to 2^-5.
Bits below 2^-24 occur only for ``e`` below 11, and they are truncated from
the magnitude before the sign is applied. The largest magnitude is
2,094,081 x 2^-5 = 65,440.03, which is 2,094,081 x 2^19 at LSB 2^-24 and fits
in 40 bits.

Truncation only reduces a magnitude, so every product obeys
``|p| <= (w / 1024) x 65504``. A request has at most 16 probes, which bounds a
channel sum as follows.

.. code-block:: text

   |S| <= 16 x 1023/1024 x 65504 = 1,047,040.5 < 2^20
   |S| at LSB 2^-24             < 2^44

A 45-bit two's complement word holds this range. The channel sum is 46 bits
wide (a sign, 21 integer bits and 24 fraction bits), which holds 16 products
with one bit to spare. Each product is formed and truncated on its own before
it is added, and the additions are exact, so a sum never depends on the order
in which the probes arrive. Negating every color of a request negates its sum.

The same bound, summed probe by probe, gives ``|S| <= (W / 1024) x 65504`` for
the integer weight sum ``W`` of section 2.5. The quotient of a channel sum by
the weight sum therefore never exceeds 65504 and never overflows FP16.

2.5 Weight sum and counts
-------------------------

``W`` is the exact sum of the integer weights of a request. It is at most
16 x 1023 = 16,368, below 2^14, so ``W`` is 14 bits wide with LSB 2^-10 and a
largest value of 16368/1024 = 15.984375. The arrival count runs from 0 to 16
and the expected count from 1 to 16, so each takes 5 bits.

2.6 NaN flags
-------------

A color channel whose exponent field is 31 adds zero to its channel's sum and
sets that channel's NaN flag. The flags are ORed over the request, one per
channel, and travel with the sums to the normalizer. The probe still counts as
an arrival.

2.7 Widths
----------

The widths of the words in the accumulation path are summarized below.

=============================  ======  ========================================
Word                           Bits    Content or range
=============================  ======  ========================================
probe port word                80      slot 6, weight 10, color 64
descriptor                     27      slot 6, count 5, tag 16
INIT queue entry               26      ``slot[5:1]``, expected count, tag
significand ``M``              11      0 to 2047
``w x M``                      21      0 to 2,094,081
product magnitude at 2^-24     40      below 2^40, carried as 45 bits
channel sum                    46      two's complement, below 2^44
weight sum ``W``               14      0 to 16,368
arrival count                  5       0 to 16
expected count                 5       1 to 16
meta word                      46      section 4.4
completion entry               218     tag 16, sums 4 x 46, ``W`` 14, NaN 4
texel                          64      four FP16 channels
=============================  ======  ========================================

The product magnitude is carried at the full sum width less the sign, so that
the adder takes it without extension.

3. Pipeline
===========

3.1 Stages
----------

A probe passes the stages below. The steering and the two bank stages form
the issue pipeline, which issues at most one probe per bank per cycle.

===========  ====================  ==========================================================
Stage        Unit                  Work
===========  ====================  ==========================================================
skid         ``probe_port``        the probe is written into the port's skid register
steering     ``probe_steering``    bank by ``slot[0]``, slot state check, conflict, INIT and
                                   completion queue holds, issue to the bank's P1 register
P1           ``accumulator_bank``  four products (magnitude, sign, not-finite), fresh flag,
                                   SRAM read of all five macros at the end of the cycle
P2           ``accumulator_bank``  read data or bypass, zero select, four 46-bit adds,
                                   meta update, completion test, write-back or queue entry
queue        ``completion_queue``  up to two entries written and one read per cycle, head
                                   register loaded straight from a bank when the store is empty
normalizer   ``normalizer``        entry, normalize, estimate, remainder and result
                                   registers (section 5.8)
output       ``texel_output``      output register, which drives the texel port
===========  ====================  ==========================================================

3.2 Latency
-----------

The latency of the last probe of a request is counted without contention, as
in ``doc/interface.rst``, section 3.6, from the edge at which the probe
transfers at the pins to the edge at which its texel transfers with
``texel_ready`` high. The register loaded at each edge is listed below for
``NORM_CHANNELS`` = 4.

=====  ===============================================================================
Edge   Register loaded
=====  ===============================================================================
0      probe transfers into the head register of its port
1      steering issues the probe into the P1 register
2      P2 register, after the products and the SRAM read of P1
3      completion queue head register, loaded straight from the bank's P2 sum and
       completion test when the store is empty
4      normalizer entry register, the entry taken in the cycle after edge 3
5      normalize register
6      estimate register
7      remainder register
8      result register, ``result_valid`` high in the next cycle
9      texel output register, loaded straight from the result when the store is empty
10     texel transfers at the pins
=====  ===============================================================================

The count is 10 cycles against the limit of 16, and the testbench measures
10 in its run ``latency`` (``FIGURE last_probe_latency_cycles``). With two
normalizer lanes the second pass adds one edge, which gives 11 (from the
RTL, not measured). The six spare cycles are kept for timing, and a
normalizer stage added later costs one of them.

3.3 Throughput
--------------

On the sustained workload both probe ports are offered in every cycle and
slots are random. The bank of each head probe is therefore even or odd with
equal chance, independent of the other head. In half of all cycles both heads
address one bank and one of them is held, so the banks issue at most

.. code-block:: text

   2 x 1/2 + 1 x 1/2 = 1.5 probes per cycle.

A held probe stays at its head and meets a new random probe on the other
port, so the chance of a conflict stays one half in every cycle. The required
1.4 probes per cycle is 93% of this bound, which leaves
1 - 1.4 / 1.5 = 6.7% of cycles, about 7%, for INIT holds. An INIT is written in
a cycle in which no ACCUM writes its bank's meta macro, and it costs nothing
unless a probe waits for it. The completion queue does not limit this
workload, because one request completes per 1 to 16 probes and the normalizer
takes one entry per cycle.

For single-probe requests, descriptor intake accepts one descriptor per cycle.
Every probe completes in P2 and writes nothing back, so no ACCUM takes the meta
write port and every INIT is written in the cycle in which it reaches the head
of its queue. The normalizer takes one entry per cycle with ``NORM_CHANNELS``
= 4, which gives one texel per cycle. With ``NORM_CHANNELS`` = 2 it takes one
entry every second cycle, the completion queue fills to the issue rule of
section 4.5, and the rule paces the probes to one texel every second cycle.

The measured rates are listed below. Both come from the testbench on the
present RTL with ``NORM_CHANNELS`` = 4.

==============================  ====================  ===========  ===========
Rate                            Run                   Required     Measured
==============================  ====================  ===========  ===========
probes per 1,000 cycles         ``workload``          1,400        1,425
single-probe texels per 1,000   ``single``            1,000        1,000
==============================  ====================  ===========  ===========

The sustained rate of 1.425 probes per cycle lies 5.0% below the bound of
1.5, inside the 6.7% left for INIT holds.

3.4 Lane count
--------------

``NORM_CHANNELS`` = 4 is required, because the single-probe rate of one texel
per cycle needs four lanes, and two lanes give one texel every second cycle.
Two lanes synthesize to 45,898 cells (run ``synth-nc2``) against 52,564 with
four (run ``synth-3``). The estimate of 52,000 counts placed cells, and four
lanes place at 51,188 standard cells without taps (run ``place-3``), so four
lanes also meet the size estimate. Two lanes have not been placed.

4. Units
========

4.1 Descriptor intake and INIT
------------------------------

A descriptor is taken into the descriptor skid register. In the next cycle
``slot_credit`` checks it there (section 4.6), and a legal descriptor moves to
the INIT queue of bank ``slot[0]``, which holds four entries, as soon as that
queue has a free entry at the start of the cycle. An illegal one is dropped
from the skid register in that cycle. ``desc_ready`` is a register, set for
the next cycle unless the skid register will then hold a descriptor whose
INIT queue is full. It is therefore low only while the skid register holds a
descriptor whose INIT queue is full, which includes an illegal descriptor
that is dropped in that cycle.

The slot turns initializing at the edge at which its descriptor leaves the
skid register for the INIT queue, and busy at the edge at which its INIT is
written. The
steering also treats a slot whose descriptor is still in the skid register as
initializing, so a probe that transfers with or after its descriptor is held
from the start (DR-1).

An INIT writes the slot's meta word with a zero weight sum, a zero arrival
count, clear NaN flags, the expected count and the tag. It uses the bank's
meta write port only, in a cycle in which no ACCUM writes. The channel words
are not written. Instead, the INIT sets the slot's fresh flag, one flop per
slot in each bank. The flag is read in P1 and registered into P2, where it
selects zero in place of the stale channel words, and it is cleared when the
slot's first probe leaves P1. The zero select therefore does not wait for the
arrival count read from the SRAM.

A probe whose slot is initializing is held at the head of its port, wherever
its descriptor waits (skid register or INIT queue), and its bank issues no
other probe meanwhile. The steering releases the probe in the cycle in which
its INIT is certain to be written, that is when the INIT is at the head of its
queue and the bank's P2 is empty. The probe then reads the SRAM one edge after
that write. Cycle 1 below is the first cycle in which the probe is at its
head. The bank's P1 and P2 may each hold an ACCUM that writes the meta macro,
so P2 is empty from cycle 3 on, and from then on one INIT is written per cycle.

.. code-block:: text

   descriptor last in a full INIT queue:    INITs in cycles 3 to 6, release in 6  = 5 cycles held
   descriptor in the skid register behind
   a full INIT queue:                       moves to the queue in cycle 4,
                                            INIT and release in cycle 7            = 6 cycles held

The descriptor in the skid register moves in cycle 4, because the first INIT
frees a queue entry only at the end of cycle 3. A probe therefore waits for
its INIT for at most the INIT queue depth plus two cycles, six cycles. The
bound covers the wait for its own INIT only. A probe also waits while another
probe of its bank is held, for a bank conflict and for the completion queue
rule of section 4.5.

4.2 Probe steering
------------------

Each probe port has a two-entry skid register, and the steering sends the head
probe of each port to bank ``slot[0]``. When both heads address one bank, one
port is held for a cycle, and priority alternates after each conflict. The
steering holds a port for an initializing slot (section 4.1) and both ports
under the completion queue rule (section 4.5). A probe whose slot is free or
credited, and whose descriptor is not in the skid register, is dropped and
counted as a protocol error.

The steering reads the slot state one cycle before P1, so a probe can pass
that check up to two cycles after its slot has completed (section 4.3).

4.3 Accumulator bank
--------------------

Each bank handles the 32 slots of one parity, addressed by ``slot[5:1]``, and
issues at most one ACCUM per cycle. The SRAM read at the end of P1 and the
write at the end of P2 form a one-cycle read-modify-write. A probe of the same
slot in the next cycle reads the SRAM at the edge at which the previous result
is written, so its P2 takes that result from the write-back register instead.
The bypass select is registered into P2 when the probe in P1 has the slot of
the probe in P2. A probe two or more cycles later reads the SRAM normally. The
first probe after an INIT adds to zero by its fresh flag (section 4.1).

Two paths must close in one cycle. These are the loop from the write-back
register through the bypass multiplexer and the 46-bit adder back to that
register, and the path from the SRAM read data through the same adder to the
SRAM write data. The budget of the second path on the kit's typical SRAM view,
derated by 10%, is shown below. It is an estimate, because that view is the
only one.

.. code-block:: text

   1250 ps   period
   - 30 ps   setup uncertainty
   - 240 ps  SRAM clock to output (218 ps + 10%)
   - 55 ps   SRAM write setup (50 ps + 10%)
   = 925 ps  bypass multiplexer, zero select, 46-bit add, wiring to and from the macros

The completion test is ``arrival + 1 == expected``. A completing probe does
not write back to the SRAMs. Its four sums, weight sum, NaN flags and tag go
to the completion queue. The write-back register is loaded by every probe in
P2, the completing one included, and is not marked invalid. A probe of the
same slot that would take it by bypass is dropped by the check below.
The stale SRAM word of a completed slot must never complete again. A probe
that passed the steering check in the cycle of a completion or in the cycle
before reaches P2 one or two cycles after it. In P2, a probe whose slot
completed in either of the two previous cycles in its bank is therefore
dropped and counted as a protocol error. Each bank keeps the slot addresses of
its last two completions for this check.

4.4 Memories and meta word
--------------------------

Each bank has five ``fakeregfile_32x46`` macros (one read port and one write
port, both on ``clk``, 6.08 x 16.8 um, pins on M4 along one long edge) behind
``sram_2port_32x46``. Four hold the channel sums and the fifth holds the meta
word. The write mask is tied to all ones. The kit's own simulation model has
wrong ports, so the project uses its own model of the macro. That model
returns corrupted data on a read of the address written at the same edge, so
the testbench fails if the bypass is missing.

The kit gives one typical timing view (218 ps clock to output, 50 ps setup and
hold), which sign-off derates by 10%. Every figure that rests on it is an
estimate.

The meta word is laid out as follows.

=======  ==========================================
Bits     Field
=======  ==========================================
13:0     weight sum ``W``, LSB 2^-10
18:14    arrival count, 0 to 16
23:19    expected count, 1 to 16
39:24    tag
43:40    NaN flags, bit 40 + c for channel c
45:44    unused, written as zero
=======  ==========================================

4.5 Completion queue and issue rule
-----------------------------------

The completion queue holds ten entries of 218 bits, 2,180 flops. These are a
head register, which feeds the normalizer, and a store of nine entries behind
it. The queue accepts up to two entries per cycle, the even bank's first, and
gives one per cycle to the normalizer. Every completion is written into the
store. The head register takes the oldest stored entry, or the bank's entry
straight from P2 when the store is empty, whose copy in the store is then
skipped. An entry therefore reaches the normalizer
one edge after its completion. The occupancy count (``queue_count``, also
STATUS bits 11:8) counts the head register and the store, up to ten.

The steering issues no probe in a cycle that starts with fewer than six free
entries. The normalizer may stop taking entries for any number of cycles under
texel back-pressure, so the queue must hold every completion that can still
happen after an issue decision. At the start of a steering cycle, up to two
probes are in P2 and complete at the end of the cycle, up to two are in P1 and
complete one cycle later, and the pair being issued completes two cycles
later. The decision sees none of these six in its count, so an issue needs six
free entries.

The rule is also enough. A cycle that issues starts with at least six free
entries, and at most two completions arrive before the next cycle starts. The
next cycle therefore starts with at least four free entries and at most four
probes in P1 and P2, so whether it issues or not, nothing is lost. Ten entries
leave four of working depth above the reserve of six, so two completions in
one cycle or a short normalizer stall do not stop issue.

A queue of eight with a four-entry rule loses texels. Take four entries queued
and the normalizer stopped. The steering sees four free entries in three
consecutive cycles, because nothing has completed yet, and issues a pair in
each. If all six probes are the last probes of their requests, six entries
arrive in the next three cycles for four free places, and two requests are
lost with their tags. With ten entries and the six-entry rule, the same three
pairs fill the queue to exactly ten.

4.6 Slot credits
----------------

``slot_credit`` keeps the state of each of the 64 slots (free, credited,
initializing, busy) in two bits. It sends at most one credit per cycle, for
the lowest free slot below the slot limit, while the enable is set. A slot
turns credited at the edge that raises its ``credit_valid`` pulse,
initializing when its descriptor moves to the INIT queue, busy when its INIT
is written, and free again when its last probe completes, since its sums then
live in the completion queue. The count of initializing and busy slots (STATUS
bits 6:0) follows the same events. The unit also detects the descriptor errors
of ``doc/interface.rst``, section 3.4, while the descriptor is in the skid
register, one cycle after it was accepted at the pins.

From release 1.1 the unit also picks the first error of each cycle for
ERROR_INFO (``doc/interface.rst``, section 5.5). It takes the lowest case
number of that section, and of those the lowest slot. The slot of a late probe
is its bank's completion address with ``slot[0]`` set to the bank. The
register file registers that choice like a counter event, one cycle before it
is captured, so the register drops the errors of a write's cycle exactly as
the counters drop events.

4.7 Texel output and the normalizer's room rule
-----------------------------------------------

The texel output holds eight entries. These are the texel output register,
which drives the texel port, and a store of seven entries behind it. Every result is
written into the store. The output register takes the oldest stored texel, or
the normalizer's result straight away when the store is empty. ``texel_ready``
is used in the cycle in which it arrives. It drives only the load of the output
register and the pop of the store, a few gates inside its budget, so it fans
out to no pipeline enable and the store write never depends on it. A
registered ``texel_ready`` would duplicate or drop texels, or halve the rate
(DR-2).

The normalizer has no stall. It takes an entry only when the output FIFO has
room for that entry and for everything in its stages, that is when

.. code-block:: text

   fifo_count + in_flight + 1 <= 8

where ``fifo_count`` is the registered occupancy of the output register and
the store, and ``in_flight`` counts the entries taken and not yet delivered
(section 5.8). With ``texel_ready`` high and one entry taken per cycle, the
FIFO holds only the texel in the output register, which leaves in the same
cycle as the next result arrives, and ``in_flight`` is 5. The sum is
1 + 5 + 1 = 7, so eight entries keep one texel per cycle with one entry to
spare, and one normalizer stage can be added later without a larger FIFO.

5. Normalizer
=============

The normalizer divides each channel sum of a completed request by its weight
sum and rounds the quotient to nearest even in FP16, subnormals included. The
weight sum is normalized and its reciprocal is read from a 64-entry table with
linear interpolation. Each channel quotient is estimated by one multiply of the
normalized sum and the reciprocal, and an exact remainder check against the sum
decides the last quotient bit and the sticky bit, so the rounding is exact for
every input. One reciprocal serves all four channels of a texel.

5.1 Operands
------------

The channel sum S is a 46-bit two's complement word with LSB 2^-24, and the
weight sum W is a 14-bit unsigned word with LSB 2^-10. The quotient is
therefore

.. math::

   q = \frac{S}{W} = \pm \frac{A}{B}\, 2^{-14},

where A = \|S\| and B = W are read as integers. Both are normalized:

.. math::

   A = a \cdot 2^{e_a}, \quad B = b \cdot 2^{e_b}, \quad a, b \in [1, 2),
   \quad e_a \in [0, 45], \quad e_b \in [0, 13],

so that q = ±(a/b) · 2^(d − 14) with d = e_a − e_b in [−13, 45]. The magnitude
A takes 46 bits, because the sum word −2^45 has magnitude 2^45.

5.2 Quotient bits
-----------------

The unit computes the truncated quotient

.. math::

   Y = \left\lfloor \frac{a}{b}\, 2^{12} \right\rfloor \in [2^{11}, 2^{13}),

which has 13 bits: 11 significant bits, a round bit, and one more bit because
a/b lies in (1/2, 2). The top bit c = Y[12] is set when a ≥ b. The FP16
exponent field of a normal result is d + c, and the result is normal when
d ≥ 1 (or d = 0 and c = 1). The kept bits T hold the significand and the round
bit at the result's own position,

.. math::

   T = \left\lfloor Y / 2^{s} \right\rfloor, \qquad
   s = \begin{cases} c & d \ge 1 \\ \min(1 - d,\ 13) & d \le 0 \end{cases},

so T has 11 significant bits for a normal result and fewer below 2^-14. A
shift of 13 or more leaves no bit, and the result is a signed zero.

The sticky bit is set when any of the following is nonzero: the 20 bits of the
normalized sum below the 26 bits used for Y, the remainder of Y, and the bits
of Y shifted out by s. The result is packed as

.. math::

   \mathrm{bits} = (d + c)\,2^{10} + T[10{:}1] + (T[0] \wedge (T[1] \vee \mathrm{sticky})),

with d + c replaced by 0 for d < 0. A carry out of the fraction moves into the
exponent field, which also turns the largest subnormal into the smallest normal
number. A result of 0x7C00 or more is infinity.

5.3 Reciprocal table
--------------------

The normalized weight b = 1.f has 13 fraction bits. Its top 6 bits select a
table entry i and its low 7 bits are the offset j within the entry:

.. math::

   b = 1 + i\,2^{-6} + j\,2^{-13}, \qquad
   R = \left( C_0[i] - \left\lfloor C_1[i]\, j / 2^{6} \right\rfloor \right) 2^{-16}.

The table is written by ``scripts/gen_reciprocal_table.py`` into
``rtl/reciprocal_table.sv``. For each entry the script tries the slopes C_1
near the entry's mean slope, takes for each the largest base C_0 for which
R ≤ 1/b at all 128 offsets, and keeps the slope with the smallest largest
error. The reciprocal is therefore never above 1/b, and over all 8192 values of
b the script finds

.. math::

   0 \le \frac{1}{b} - R \le \varepsilon_R = 5.30 \cdot 2^{-16}.

The table has 64 entries of 25 bits (16-bit base, 9-bit slope), 1600 bits in
all. A table alone, indexed by the top k fraction bits of b, is off by up to
about 2^-k near b = 1, and section 5.4 needs 2^13 times the reciprocal error
below 0.875, which takes k ≥ 14. Such a table would therefore be indexed by all
13 fraction bits of b and hold 8192 entries of 16 bits (131,072 bits), 80
times the interpolated table.

5.4 Error analysis
------------------

The error analysis follows the error analysis section of *Faithful
Single-Precision Floating-Point Tangent for FPGAs* (M. Langhammer, B. Pasca,
section 3), where the total error is the approximation error of the datapath
plus the rounding error, and the error of a product of two approximated
operands is, to first order, the sum of their errors. Here the approximation error is bounded
below one unit of Y, and the rounding error is removed altogether by the
remainder check (section 5.5).

The estimate uses the normalized sum truncated to a_t, which has 15 fraction
bits, and the reciprocal R. Let a' be the normalized sum truncated to the 25
fraction bits that define Y, so that Y = ⌊y⌋ with y = (a'/b) · 2^12. The
product a_t · R · 2^12 is formed exactly (16 × 16 bits) and its integer part is
the estimate Ỹ. Then

.. math::

   y - \tilde{y} = 2^{12} \left( \frac{a' - a_t}{b} + a_t \left( \frac{1}{b} - R \right) \right).

Both terms are never negative, because truncation only lowers a_t and the table
never overestimates 1/b, so Ỹ ≤ Y. With a' − a_t < 2^-15, b ≥ 1 and
a_t ≤ 2 − 2^-15,

.. math::

   E_{\mathrm{approx}} = y - \tilde{y}
   < 2^{12} \left( 2^{-15} + 2\,\varepsilon_R \right)
   = 0.125 + 0.6625 = 0.7875.

Because the bound is linear in a_t, its largest value for each b is at the top
value of a_t, and the generator evaluates it exactly at every one of the 8192
values of b. The largest value it finds is 0.7802, and the generator stops
with an error if the bound ever reaches 1. Since y − ỹ < 1,

.. math::

   \tilde{Y} \in \{\, Y - 1,\ Y \,\}.

The unused 0.22 of a unit is the guard of the estimate. With the same bound
check, a_t with 14 fraction bits gives 0.90, while a_t with 13 fraction bits, a
32-entry table or a 15-bit reciprocal each take the bound past 1.

5.5 Remainder check
-------------------

With B' = b · 2^13 (14 bits) and A' = a' · 2^25 (26 bits), the remainder of
the estimate is

.. math::

   r = A' - \tilde{Y} B' \in [\,0,\ 2B'\,) \subset [\,0,\ 2^{15}\,),

so r is found exactly from the low 15 bits of A' and of Ỹ · B'. The
difference r − B' lies in [−B', B') and is exact as a 15-bit two's complement
word, whose sign gives the last bit:

.. math::

   Y = \tilde{Y} + [\,r \ge B'\,], \qquad
   \text{remainder of } Y = \begin{cases} r - B' & r \ge B' \\ r & r < B' \end{cases}.

The 20 low bits of the normalized sum do not take part in r, because
⌊⌊A_n / 2^20⌋ / B'⌋ = ⌊A_n / (B' 2^20)⌋. They enter only the sticky bit, which
is found from the trailing zeros of S (negation keeps the lowest set bit): the
bits are nonzero when the trailing zero count of S plus the normalization shift
of A is below 20.

5.6 Widths
----------

The widths of every intermediate value are listed below.

==========================  =====  ==========================================
Value                       Bits   Format
==========================  =====  ==========================================
magnitude A                 46     integer, up to 2^45
normalization shift of A    6      0 to 45 (46 for a zero sum)
trailing zeros of S         6      0 to 46
normalized sum A'           25     fraction of a', leading one implied
estimate operand a_t        16     1 integer bit, 15 fraction bits
normalized weight b         13     fraction of b, leading one implied
normalization shift of B    4      0 to 13
table index i, offset j     6, 7   top and low fraction bits of b
base C_0                    16     LSB 2^-16
slope C_1                   9      LSB 2^-22 per offset step
reciprocal R                16     LSB 2^-16, at most 1/b
product a_t · R             32     Ỹ is bits 31 to 19
estimate Ỹ, quotient Y      13     integer
Ỹ · B' and remainders       15     modulo 2^15
exponent d + 13             6      0 to 58
kept bits T                 12     11 significand bits and the round bit
exponent field              6      0 to 46 before the infinity test
==========================  =====  ==========================================

5.7 Special cases and range
---------------------------

A set NaN flag gives 0x7E00, a zero weight sum gives 0x0000, and a zero sum
gives 0x0000, in that order. Any other sum gives the rounded quotient with the
sign of the sum, so a nonzero quotient that rounds to zero gives 0x0000 or
0x8000.

The bank bounds every sum by \|S\| ≤ W × 65504 in the same units, so the
exponent field never exceeds 30 and the rounding never reaches infinity. The
datapath does not rely on the bound. Every 46-bit sum, −2^45 included, is
rounded correctly with every nonzero 14-bit weight sum, and a quotient of 65520 or
more gives infinity with the sign of the sum (0x7C00 or 0xFC00).

5.8 Pipeline
------------

An entry is taken at a rising edge where ``entry_valid`` and ``entry_ready``
are both high. The weight sum is normalized ahead of the entry register in the
take cycle, so ``entry_weight`` must come from a register (the completion queue
head register). The stages are listed below, with the edge at which each
register stage loads for the first channel pass.

=======  ==========  ========================================================
Edge     Stage       Work
=======  ==========  ========================================================
0        entry       leading one, fraction and shift of the weight sum, ahead
                     of the entry register
1        normalize   table and interpolation, and the negation, leading and
                     trailing zeros and normalizing shift of each sum
2        estimate    a_t · R, exponent d, field candidates, subnormal shift
                     and low sticky bit
3        remainder   Ỹ · B' modulo 2^15, r and r − B', last bit, sticky bit
                     and Ỹ + 1
4        round       quotient select, shift, rounding, packing and special
                     cases, into the result register
=======  ==========  ========================================================

Each register stage is clocked through one ``clock_gate``, enabled by the
valid bit of the data it loads, with ``scan_enable`` as the test enable. With
two lanes the result register is split into the halves of channels 0 and 1
and of channels 2 and 3, each with its own gate, so the normalizer has five
gates with four lanes and six with two. The valid
bits and the in-flight count run on the free clock and are reset by
``compute_reset``.

The lane count and the resulting rates are given below. ``NORM_CHANNELS`` = 3
is built as two lanes.

=============  =====  =============================  =========================
NORM_CHANNELS  Lanes  Entries taken                  Edges from take to result
=============  =====  =============================  =========================
4              4      one per cycle                  4 (five register stages)
2 or 3         2      one every second cycle         5 (six register stages)
=============  =====  =============================  =========================

With two lanes, channels 0 and 1 pass through the lanes in the cycle after the
take and channels 2 and 3 in the cycle after that, both from the entry
register. ``entry_ready`` is therefore low in the cycle after a take, and the
result of channels 0 and 1 waits one cycle in the result register.

``result_valid`` is a one-cycle pulse. The pipeline never stalls, so an entry
is taken only when the output FIFO can hold it and everything ahead of it:

.. math::

   \mathtt{fifo\_count} + \mathrm{in\ flight} + 1 \le \mathtt{FIFO\_DEPTH},

where the in-flight count holds the entries taken and not yet signalled by
``result_valid``. It reaches at most 5 with four lanes and 3 with two.
``entry_ready`` is also low while ``compute_reset`` is asserted, and it depends
only on registers (the in-flight count, the pass register and the
``fifo_count`` register of the texel output), never on ``entry_valid``.

6. Clocks, Resets and Modes
===========================

6.1 Clocks and resets
---------------------

The clocks and resets at the pins, and what a reset of one domain alone does,
are specified in ``doc/interface.rst``, section 1. ``clk`` (1.25 ns) clocks the
whole datapath and all twenty SRAM clock pins. ``reg_clk`` (10 ns, asynchronous
to ``clk``) clocks the chain registers only.

Each reset pin passes a two-stage synchronizer in its own domain, and every
other register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. The internal resets are active high and are listed below.

============================  ===========  =============  ==============================================
Instance                      Clock        Source         Output and use
============================  ===========  =============  ==============================================
``u_compute_reset_sync``      ``clk``      ``rst_n``      ``compute_reset``, every ``clk`` register
``u_register_reset_sync``     ``reg_clk``  ``reg_rst_n``  ``register_reset``, the chain registers
``u_handshake_reset_sync``    ``clk``      ``reg_rst_n``  ``handshake_reset``, the ``clk`` side of the
                                                          register handshake
============================  ===========  =============  ==============================================

Every valid and ready output of the compute ports is its register ANDed with
the inverted ``compute_reset``, and the chain outputs are held at zero while
``register_reset`` is asserted. No port therefore transfers in any cycle of
reset, including the first (DR-6).

6.2 Modes
---------

The block has two modes, listed below.

=========  ===========  ==============================  ==================  ======================================
Mode       ``clk``      ``reg_clk``                     ``scan_enable_in``  Timed
=========  ===========  ==============================  ==================  ======================================
func       1.25 ns      10 ns, asynchronous             0                   all functional paths and crossings
shift      10 ns        10 ns, in phase with ``clk``    1                   scan chain, chain and scan ports
=========  ===========  ==============================  ==================  ======================================

In shift mode both clocks come from the tester in phase and are timed against
each other. The joints between them are covered by the lockup latches of
section 9.

6.3 Port timing
---------------

Port budgets are external delays, counted from the mean clock arrival at the
port registers, and apply to both directions of an interface. They are listed
below with the time left inside the block after the 30 ps setup uncertainty.

==========================================  ===========  ========  ========  ===========
Ports                                       Clock        Input     Output    Left inside
==========================================  ===========  ========  ========  ===========
``probe*``                                  ``clk``      500 ps    500 ps    720 ps
``desc_*``                                  ``clk``      625 ps    625 ps    595 ps
``texel_*``                                 ``clk``      625 ps    625 ps    595 ps
``credit_*``                                ``clk``                680 ps    540 ps
``chain_*``                                 ``reg_clk``  6.5 ns    6.5 ns    3.47 ns
``scan_in``                                 ``clk``      6.5 ns              3.47 ns
``scan_out``                                ``reg_clk``            3.5 ns    6.47 ns
``scan_enable_in`` to ``scan_enable_out``   shift mode   3.5 ns    3.5 ns    2.97 ns
==========================================  ===========  ========  ========  ===========

The specification's chain budget of 3.5 ns is a minimum external delay. Two
abutted instances share one ``reg_clk`` period, so the ``chain_*`` ports and
``scan_in`` are constrained at 6.5 ns. That leaves each instance 3.5 ns and the
pair 7 ns of the 10 ns period. ``scan_out`` and the scan enable feedthrough
keep the specification's 3.5 ns, for the reasons given in section 9. In
functional mode ``scan_enable_in`` is held at 0.

7. Register Port Crossing
=========================

The handshake at the pins is specified in ``doc/interface.rst``, section 5.
Inside, one request crosses from ``reg_clk`` to ``clk`` and its acknowledge
crosses back, as follows.

1. On ``reg_clk``, the chain registers take all six ``chain_in_*`` fields, and
   a request flag is set when ``chain_in_req`` is high and
   ``chain_in_addr[7:6]`` equals ``strap_id``.
2. The flag crosses to ``clk`` through a two-stage synchronizer.
3. On ``clk``, when the synchronized flag is high, the request has not yet been
   served and neither ``compute_reset`` nor ``handshake_reset`` is asserted,
   the register file is accessed once. Its
   read data (zero for a write) is captured into a hold register and an
   acknowledge flag is set.
4. The acknowledge flag crosses to ``reg_clk`` through a two-stage
   synchronizer and is ORed into ``chain_out_ack``. While it is high the hold
   register drives ``chain_out_rdata``.
5. When the synchronized request falls, the acknowledge flag is cleared.

Only the two flags pass synchronizers. Address, write data and read data cross
as held buses. The master holds address and write data from before ``req``
rises until after it falls, and the ``clk`` side uses them two ``clk`` edges
after the flag, so they are stable for at least two ``clk`` periods. The hold
register is written at the edge that sets the acknowledge flag and is read on
``reg_clk`` only after that flag has passed two synchronizer stages. These
buses are constrained to a maximum delay of one ``clk`` period (1.25 ns),
which keeps each of them well inside the time for which it is stable.

The acknowledge flag, which also marks the request as served, is reset by
``handshake_reset`` and not by ``compute_reset``. A compute reset in
mid-access therefore cannot clear an acknowledge or its data, and an access
not yet served waits for the reset to end and is then made once (DR-4).

The hold register is not reset. ``handshake_reset`` asserts two ``clk`` edges
after ``reg_rst_n`` falls, but ``register_reset`` only two ``reg_clk`` edges
after it, 10 to 20 ns later. An acknowledge already in its synchronizer
still reaches ``chain_out_ack`` in that time, and the hold register keeps the
value that it must carry (R6-1).

8. Compute Reset and the Address Unit
=====================================

A compute reset empties every queue and pipeline, frees every slot and clears
the enable (``doc/interface.rst``, section 1.1). Credits sent before the reset
are void. After the enable is set again, credits restart from slot 0.

The block keys all of its state on the 6-bit slot number and cannot tell an
old probe or an old credit from a new one. An old probe of slot 5 that
arrives after slot 5 has been credited and described again is summed into the
new request, which then returns a wrong texel or completes early. An old
probe that arrives while slot 5 is credited is dropped as a protocol error. A
descriptor sent on an old credit can take the place of the new request's own
descriptor.

The enable may therefore be set after a compute reset only when the address
unit has discarded every credit that it received before the reset, and every
probe of a request that was in progress has been drained from the texture
cache or cancelled. This rule belongs to software and the address unit and
cannot be checked at the block. The testbench checks the block's side in its
run ``resets``: after a compute reset, credits restart from slot 0 and no
earlier state remains.

In normal operation the address unit must also let a descriptor transfer at
the pins no later than the first probe of its slot. A probe that transfers
first finds its slot credited and is dropped as a protocol error.

9. Scan
=======

There is one scan chain per instance, from ``scan_in`` on the south edge to
``scan_out`` on the north edge. The RTL has no chain. It leaves ``scan_in``
unread and ties ``scan_out`` low. Flops are swapped to SDFH cells by a project
script after the floorplan and stitched by location after global placement.
Synchronizer stages are not on the chain. In run ``place-3`` the swap took
5,956 flops and kept the 10 synchronizer stages, and the stitched chain holds
5,880 ``clk`` flops, the first latch, 76 ``reg_clk`` flops and the final
latch. ``scan_enable_in`` drives every scan
enable and every clock gate test enable, and is buffered through to
``scan_enable_out``.

The chain order is as follows.

1. The ``clk`` flops, starting at ``scan_in``.
2. A lockup latch (``DLLx1``) on ``clk``, transparent while ``clk`` is low.
3. The ``reg_clk`` flops.
4. A final lockup latch on ``reg_clk``, transparent while ``reg_clk`` is low,
   which drives ``scan_out``.

The ``clk`` and ``reg_clk`` trees differ in insertion delay, by about 90 ps at
the fast corner (about 150 ps against 60 ps, estimates from DR-3). The first
latch holds the data of the last ``clk`` flop until ``clk`` falls, which gives
the joint to the ``reg_clk`` flops half a period of hold margin whichever tree
is later. The next instance of a column starts on a ``clk`` flop, whose tree
is later than this instance's ``reg_clk`` tree. Without the final latch, data
launched early by ``reg_clk`` would reach that flop inside its hold window at
every joint of a column, although each instance passes alone (DR-3). The final
latch changes ``scan_out`` only after ``reg_clk`` falls, half a period after
the edge.

That latch also sets the output constraint of ``scan_out``. Its data leaves
after mid-period, more than 5 ns after the edge, so it cannot meet an output
delay of 6.5 ns, which requires arrival by 3.5 ns. It is constrained at
3.5 ns, which leaves 6.47 ns for the half period and the latch. The next
instance's ``scan_in`` at 6.5 ns then gets 3.47 ns to its first flop. The scan enable feedthrough is
combinational, and at 6.5 ns in and out it would need 13 ns of external delay
in a 10 ns period. At 3.5 ns in and out it has 2.97 ns inside (R2-3).

10. Clock Tree
==============

``clk`` enters at the middle of the west edge and is built as one tree to the
flops, the clock gates and the twenty SRAM clock pins (``rclk`` and ``wclk`` of
ten macros). The tree has an insertion delay of at most 350 ps and a skew of at
most 80 ps at the slow corner, over every sink including the SRAM clock pins.
The cluster tree balances all instances on this one figure. ``reg_clk`` has its own small tree, from its west pin to the
register column at the east edge, and is held to the same two figures.

Sign-off's clock figures count only the registers and not the SRAM clock pins.
The project's clock tree script therefore measures insertion and skew over
every sink, and an unmet figure stands in ``signoff/pending`` under a key
without a colon (DR-10).

Every clock gate is a ``clock_gate`` on ``clk``, enabled by the valid bit of
the data its registers load. The gates instantiated in the RTL are listed
below.

======================  ========  ============================================================
Unit                    Gates     Registers clocked
======================  ========  ============================================================
``accumulator_bank``    3 x 2     P1, P2 and the write-back register of each bank
``completion_queue``    10        each of the nine store entries and the head register
``texel_output``        7         each of the seven store entries
``normalizer``          5         entry, normalize, estimate, remainder and result registers
                                  (6 with two lanes, the result register in two halves)
total                   28        29 with two lanes
======================  ========  ============================================================

Every other ``clk`` register runs on the free clock, among them the valid
bits and counts, the port and descriptor registers, the slot states, the fresh
flags and the texel output register. Synthesis run ``synth-3`` reports 28
``ICGx2`` cells.

The tree is built as follows. The root is a BUFx12f, the buffers are LVT
BUFx4 to BUFx12f, and the clock nets are routed on M5 to M7. The SRAM clock
pins are taken off the net before the tree is built, because the tree
builder would otherwise give them a branch of their own. Afterwards each
SRAM gets its own BUFx8 placed 3 um in front of its pin edge, fed from the
input net of the nearest ungated flop leaf, or from one level up where that
leaf is late. Each SRAM clock pin loads 25 fF, and hung directly on a
gate-feeding net it slowed the bank gates by 60 to 90 ps (run ``cts-1``:
151 ps of skew). Delay buffers whose branch would end after the latest
ungated flop are bypassed. Run ``cts-2`` gives 301.0 to 339.0 ps of insertion
and 38.0 ps of skew at SS over 5,907 ``clk`` sinks, and 93.4 to 95.0 ps on
``reg_clk``. With global-route parasitics the figures are 305.4 to 346.2 ps
and 40.8 ps.

A BUFx16f beside the ``clk`` pin drives the 70 um of wire to the tree's
root, which took about 30 ps off every arrival (run ``cts-3``: 268.4 to
305.3 ps). In shift mode the tester drives both clocks in phase, so the
functional paths from ``reg_clk`` flops into ``clk`` flops are timed for
hold, and with ``reg_clk`` about 170 ps earlier they missed by up to
143.4 ps (run ``signoff-0``). Buffers in front of the ``reg_clk`` root
therefore bring its mean arrival to the nearest it can be to that of
``clk`` (seven BUFx4, 269.6 to 272.4 ps in run ``cts-5``). In functional
mode these paths are asynchronous crossings, so the added latency costs
nothing there.

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle 1.5 times wider than tall, at a starting
utilization of 53%. Its core area is given by the formula below.

.. code-block:: text

   core area = (synthesized cell area + macro area) / 0.53 + keep-out area
   W = sqrt(1.5 x core area),  H = W / 1.5

The floorplan of run ``place-3`` applies the formula to the standard cell
area of synthesis run ``synth-3`` (``NORM_CHANNELS`` = 4), as listed below.

.. code-block:: text

   cells     52,564 standard cells, synth-3          =  6,363.9 um2
   macros    10 x 6.08 um x 16.8 um                  =  1,021.4 um2
   keep-out  12 um x 12 um                           =    144.0 um2
   core area (6,363.9 + 1,021.4) / 0.53 + 144        = 14,078.7 um2

The die keeps a margin of four rows (1.08 um) around the core, and the core
height is rounded up to an even number of rows, so that both core edges carry
one supply net. This gives a core of 146.124 x 96.660 um (14,124.3 um2) and a
die of 148.284 x 98.820 um (run ``place-3``). In that run 51,188 standard
cells are placed (53,438 with taps), at 56.7% utilization of the core by
cells, taps and macros, and setup closes at the slow corner with ideal clocks
with a WNS of +11.6 ps.

The RTL is frozen at commit ``17f740d``, and the outline is fixed from the
synthesized area of that RTL (52,589 standard cells, 6,362.8 um2), as listed
below. The floorplan script now takes this outline as constants and prints
the formula's result beside it.

.. code-block:: text

   core area (6,362.8 + 1,021.4) / 0.53 + 144        = 14,076.5 um2
   core, rounded to sites and to an even row count   = 146.124 x 96.660 um
   die, with a margin of 1.08 um                     = 148.284 x 98.820 um

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test. A later change to the synthesis script, which maps the
register arrays to flops before Yosys can widen their words (run ``logic-2``),
gives 52,334 standard cells and 6,346.0 um2 from the same RTL. The outline
stays as fixed, at a starting utilization of 52.7%. Every coordinate below is given as a fraction of the die
width ``W`` and height ``H``, and the figures in micrometres are those of the
fixed outline.

11.2 Regions
------------

The regions follow the data flow from west to east. They are listed below.
The macros and the keep-out are fixed, and the regions show where each unit is
expected to be placed.

==========================================================  ============  ============
Region                                                      x (of W)      y (of H)
==========================================================  ============  ============
port registers, descriptor intake, steering, slot credits   0 to 0.15     0.2 to 0.8
bank 0 (even slots), five macros flush with the south edge  0.15 to 0.70  0 to 0.2
bank 1 (odd slots), five macros flush with the north edge   0.15 to 0.70  0.8 to 1
completion queue (2,180 flops)                              0.15 to 0.40  0.2 to 0.8
normalizer, two lanes above and two below the keep-out      0.40 to 0.90  0.2 to 0.8
texel output, credit                                        0.90 to 1     0.3 to 0.7
register chain, register file, chain and scan pin column    0.90 to 1     0 to 0.3,
                                                                          0.7 to 1
==========================================================  ============  ============

The completion queue region is 37.1 x 59.3 um, 2,198 um2, at the outline of
run ``place-3``. Eight entries were estimated at about 850 um2 with their
multiplexers (DR-11). Ten entries scale to about 1,060 um2, 48% of the region
(estimate). The placement of run ``place-3`` is shown in ``runs/placed.png``.

11.3 Keep-out
-------------

The keep-out is 12 um wide and 45 rows (12.15 um) tall, centred at
(0.60 W, 0.45 H). In run ``place-3`` it spans x 82.970 to 94.970 um and
y 38.475 to 50.625 um. Its lower and upper edges lie on row centre lines,
because a rail within spacing of the M1 and M2 obstruction would be trimmed
over its width and the cells beside it would lose their supply. The outline
formula counts it as 12 x 12 um. It lies inside the normalizer region. It is a
hard placement blockage with routing obstructions on M1 to M4. The follow-pin
rails stop at its edge, and the M8 and M9 straps lie over it. The LEF abstract leaves the keep-out open on M1 to M4 for the
cluster's process and thermal monitor.

11.4 Macro rows
---------------

Each bank's five macros sit in one row, which starts at 0.15 W and may reach
0.70 W. The row is 0.2 H = 19.8 um high, which takes the 16.8 um macro height
with 3.0 um to spare. The macros are never rotated by 90 degrees, because
their pins and supply strips are on M4. All 152 signal pins of a macro lie on
one long edge, and each pin edge must face a datapath channel at least 14 um
wide. The macros are therefore placed in pairs whose pin edges face one
shared channel. Two channels lie inside the row, and the pin edge of the last
macro faces the normalizer region east of the row. Every spacing is a
multiple of the macro width, so that the M9 straps (pitch 6.08 um) cross each
macro at the same offsets. The channel is the largest such multiple that
fits, as follows at the outline of run ``place-3``.

.. code-block:: text

   room      0.70 W - 0.15 W = 103.80 - 22.25        = 81.55 um
   channel   floor((81.55 - 5 x 6.08) / 2 / 6.08)    = 4 macro widths = 24.32 um
   row       5 x 6.08 + 2 x 24.32                    = 79.04 um, x 22.248 to 101.288 um

The order of the south row from west to east is given below, with the
channel macros named by their color channel. The north row has the same order
with MX in place of R0 and R180 in place of MY.

.. code-block:: text

   R (MY) | channel | G (R0)  meta (MY) | channel | B (R0)  A (MY) | normalizer

A macro in R0 has its pins on its west edge and one in MY on its east edge.
The mirrored orientations of the north row put the clock and write-enable
pins, which lie near the top edge in R0, toward the middle of the block in
both rows. The meta macro sits in the middle of its row, since its zero select
and completion reach all four channel datapaths in one cycle. Each SRAM
input needs room for about five hold buffers near its pin edge. The 58 data,
address and enable inputs of a macro need about 290 buffers, about 21 um2 of
its channel at the 0.073 um2 footprint of ``BUFx2`` (estimate). The rows end
2.6 um in front of every SRAM pin edge, so that no cell, rail or via stack
stands between the pins and the routing channel, which costs 1.9% of the
sites.

11.5 Pins and layers
--------------------

Pins are placed by edge as listed below. The per-pin assignment is in
``doc/interface.rst``, section 2.

=======  =====  ===========  ===============  ===========================================
Edge     Pins   Layers       Span             Interfaces
=======  =====  ===========  ===============  ===========================================
west     199    M4 and M6    y 0.2 to 0.8     descriptor, two probe ports, clocks,
                                              resets, strap
east     89     M4 and M6    y 0.3 to 0.7     texel, credit
south    77     M5 and M7    x 0.90 to 1      ``chain_in_*``, ``scan_in``,
                                              ``scan_enable_in``
north    77     M5 and M7    x 0.90 to 1      ``chain_out_*``, ``scan_out``,
                                              ``scan_enable_out``
=======  =====  ===========  ===============  ===========================================

Each south pin and its north partner sit at the same x offset, so that
abutted instances connect pin to pin. From the spans at the outline of run
``place-3``, the west pins have an average spacing of 0.30 um and the east
pins 0.44 um. The south and north columns are 14.8 um wide, about 0.39 um per
pin on each of two layers. Signals route on M1 to M7, and M8 and M9 carry
only power.

The SRAM pins are 24 x 24 nm M4 shapes that the router reaches only by a via,
because the macro blocks M3 entirely and M4 from 0.1 um inside its edge. Where
both an M3 and an M5 track crossed one pin column, the router found no path
into the pins. The M5 tracks are therefore laid at an x offset of 0.024 um
(pitch 0.048 um), which keeps every M5 track off every SRAM pin column at the
fixed macro positions.

12. Power Grid
==============

The grid has follow-pin rails on M1 and M2 along every cell row and vertical
straps on M9, which repeat every macro width (6.08 um) from the first macro
of each row, so that straps of both nets cross every macro. M2 and M8 run in
the same direction, so via stacks from M2 to M8 would join a rail only where
an M8 strap of its net happens to lie on it, and the other rails would float
(DR-7). Via stacks therefore run from every M9 strap down to the M2 rail of
its net at each crossing, since every vertical strap crosses every rail. M9
straps also drop via stacks to the SRAMs' M4 supply strips, which run across
each macro for 5.89 um.

Each stack to a rail has one cut a level, which keeps its pads narrow on M3
to M7. The stacks to the SRAM strips have 14 cuts a level at a pitch of
0.114 um. The grid generator spaces cut arrays by the technology LEF, which
allows 34 nm between V6 cuts where the KLayout deck wants 45 nm, and takes
one cut pitch for a whole stack, so the pitch is set by V8 (57 nm of
spacing). The deck limits M7 to 640 nm of width, so the V6 and V7 cuts of
these stacks are single vias with their own 32 nm M7 pads rather than one
array under a 1.5 um pad. The V5 level, where the generator places a single
cut, is replaced by an array of 14 whose M6 pad joins the V6 cuts.

M8 runs only over the keep-out, where there are no rails, and joins the M9
straps there through V8 arrays. Wherever an M8 strap crosses the rows, a stack
from an M9 strap to a rail cannot pass it, and the grid generator leaves the
rails near every M8 strap unconnected (PDN-0178 and PDN-0179 in the floorplan
of run ``place-3``). With M8 over the keep-out alone, the grid check passes on
both nets in that run.

The M9 straps and the supply pins repeat at the same x offsets in every
instance, so that the straps of a column line up. The rails stop at the
keep-out, and the M9 straps continue over it. Static IR drop is held to 3% per
rail at the slow corner. The final database drops 1.25% on VDD and 1.17% on
VSS with each SRAM counted at its Liberty power plus 1.2 mW (run
``record-3``).

13. Reference Model
===================

The reference model computes the texel that the block must return for a
request, from the probes that the testbench sends. It is the SystemVerilog
package ``aniso_model_pkg`` (``model/aniso_model_pkg.sv``). It uses no DPI,
no file access and no ``real`` arithmetic, so the top-level testbench compiles
it directly and every result is exact. The product and rounding rules are
those of the interface datasheet, section 3.

13.1 Functions
--------------

The package functions are listed below. Sums are two's complement with LSB
2^-24. Weights and weight sums are unsigned with LSB 2^-10.

=================================================  ==============================================================
Function                                           Result
=================================================  ==============================================================
``product(weight[9:0], color[15:0])``              46-bit sum term: the exact product, its magnitude truncated
                                                   toward zero at 2^-24, then the color's sign applied.
                                                   Subnormal colors are included. Zero when the exponent field
                                                   is 31.
``not_finite(color[15:0])``                        1 when the exponent field is 31 (NaN or infinity)
``normalize(sum[45:0], weight_sum[13:0], nan)``    FP16 of sum / weight_sum, rounded to nearest even, subnormals
                                                   included, after the special cases of the interface
                                                   datasheet (section 3.3) in their order
=================================================  ==============================================================

The quotient is formed as an integer division of the sum's magnitude, shifted
left by 11 bits, by the weight sum. That gives the quotient in units of
2^-25 and a remainder. The leading one sets the exponent. Eleven significant
bits are kept above 2^-14, and below it every bit down to 2^-24. The next
bit is the round bit, and the lower bits with the remainder form the sticky
bit.

A legal request never exceeds weight_sum x 65504 in any channel, so its
quotient never overflows. Outside that range the function still rounds to
nearest even, and a quotient of 65520 or more gives infinity (0x7C00 or
0xFC00).

13.2 Request accumulation
-------------------------

The class ``aniso_request`` follows one request. ``new(tag, count)`` opens it,
``add(weight, color)`` adds one probe, ``complete()`` is 1 once ``arrivals``
equals ``count``, and ``texel()`` returns the four normalized channels, with
channel c in bits [16c+15:16c]. Its public fields are listed below.

==============  ==================  ================================================
Field           Type                Content
==============  ==================  ================================================
``tag``         ``logic [15:0]``    return tag
``count``       ``int unsigned``    expected probes
``arrivals``    ``int unsigned``    probes added
``sums[4]``     ``logic [45:0]``    channel sums, wrapping at 46 bits
``weight_sum``  ``logic [13:0]``    weight sum, wrapping at 14 bits
``nan_flags``   ``logic [3:0]``     set by a NaN or infinite color in the channel
==============  ==================  ================================================

13.3 Cross-check
----------------

The model is checked against results computed by a second, independent
method. ``scripts/exact_cases.py`` evaluates each case with Python rational
numbers (``fractions.Fraction``). It rounds by searching the sorted list of
every finite FP16 value for the nearest one to the exact quotient and takes
the even pattern on a tie, so it shares no step with the model's bit
arithmetic. Its random cases come from a fixed seed, so the output is
reproducible. It writes the case files below to ``tests/cases/``.

=========================  =======  =============================================================
File                       Lines    Fields (hexadecimal after the label)
=========================  =======  =============================================================
``product_cases.txt``      812      label, weight, color, product, not_finite
``normalize_cases.txt``    1826     label, sum, weight_sum, nan, result
``request_cases.txt``      110      label, tag, count, weight and color of each probe, texel
=========================  =======  =============================================================

The product cases cover weights 0, 1 and 1023, every exponent field of both
signs, subnormal colors, 0 and -0, 65504 and -65504, infinities and NaNs. The
normalization cases cover every result exponent, subnormal results, the
boundary at 2^-14, the smallest subnormal and sums that round to it or to
zero, ties of both parities with the sums one LSB below and above, the
largest result at a sum of W x 65504 of either sign, weight sums of 1 and
16368, a sum of 1, the special cases and negative sums. Each file also has a
few hundred random cases. The request cases hold up to 16 probes each,
including 16 probes of weight 1023 at 65504.

``tests/run_model_check.sh`` regenerates the case files under
``build/model/`` and requires them to equal the committed files byte for
byte. It then builds ``tests/model_check_tb.sv`` with Verilator and runs it.
The testbench applies every case to the package, prints one line for each
mismatch and ends with the counts of passed and failed cases. Each request is
added in its given order and again in reverse order, and both must give the
expected texel. A mismatch, a line that does not parse or a missing file
fails the run with a nonzero exit status.

The model and the case generator were written from the same reading of the
rules, so a misreading common to both would pass this check. The request
cases are legal requests, so the wrap of the sums and of the weight sum is
not exercised.

14. References
==============

The document below is cited by title and section.

- M. Langhammer, B. Pasca, "Faithful Single-Precision Floating-Point Tangent
  for FPGAs", section 3, "Error analysis". Section 5 uses it to derive the
  error bound that sizes the reciprocal table, each intermediate width and
  the guard bits.
