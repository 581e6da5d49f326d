.. ===========================================================================
.. interface.rst: ports, registers and transfer rules
.. ===========================================================================

=========================================
aniso_accumulator: Interface Datasheet
=========================================

The anisotropic filter accumulator takes request descriptors and out-of-order
probe returns from the texture cache, sums the weighted probes of each request
and returns one filtered RGBA FP16 texel per request. This document gives
everything that can be seen at the ports and through the registers. Numbers
and formats are derived in ``doc/specification.rst``.

1. Clocks and Resets
====================

The block has two clocks, which are asynchronous to each other in functional
mode. The clocks and resets are listed below.

============  ========  ===================================  ==================================================
Port          Kind      Value                                Use
============  ========  ===================================  ==================================================
clk           clock     1.25 ns                              compute domain: every port except the chain
reg_clk       clock     10 ns or longer, any phase to clk    register chain
rst_n         reset     active low                           compute domain, asynchronous at the pin
reg_rst_n     reset     active low                           register domain, asynchronous at the pin
============  ========  ===================================  ==================================================

Each reset pin passes a two-stage synchronizer in its own domain, so a domain
enters reset two of its clock edges after the pin falls and leaves it two
edges after the pin rises. Each reset pin must be held low for at least four
cycles of its own clock, because ``reg_rst_n`` is also synchronized into the
``clk`` domain and a shorter pulse could be seen by one synchronizer alone. A domain is in reset in every cycle in which its
synchronized reset is asserted. Every other register resets synchronously.

Every ``ready`` and ``valid`` output is its register ANDed with the inverted
synchronized reset of its domain. No port therefore transfers in any cycle of
reset, including the first, and every port may transfer in the first cycle
after reset ends.

1.1 Compute reset alone
-----------------------

A compute reset (``rst_n``) clears the following state:

- every slot becomes free, and every credit that was sent earlier is void;
- the descriptor skid register, the INIT queues, the probe skid registers,
  the bank pipelines, the completion queue, the normalizer and the output FIFO
  are emptied, so requests in progress are lost and return no texel;
- the control register returns to disabled and the slot limit to 64;
- every event counter returns to zero.

The SRAM contents are not cleared and are never read before they are written
again. The register chain and the register handshake are not changed by a
compute reset (section 5.3).

Before setting the enable after a compute reset, software must make sure that
the address unit has discarded every credit that it received before the reset,
and that every probe of a request that was in progress has been drained from
the texture cache or cancelled. The block cannot tell an old probe or an old
credit from a new one. A late probe for a slot that has since been credited
and described again is summed into the new request.

1.2 Register reset alone
------------------------

A register reset (``reg_rst_n``) clears the chain registers, so every
``chain_out_*`` output is zero while it lasts, and it clears the ``clk`` side
of the register handshake. The chain registers are cleared at the last edge
of the reset, so the ``chain_out_*`` outputs are still zero in the first
``reg_clk`` cycle after it ends and pass the ``chain_in_*`` fields from the
second. ``req`` and ``ack`` therefore both return to idle,
and an access in progress is abandoned. An acknowledge that the chain still
shows after ``reg_rst_n`` falls carries the value read. A write whose access
was already made in the ``clk`` domain stays written. The registers of the compute domain
(control, slot limit, counters) and all traffic on the compute ports are not
changed.

2. Ports
========

Ports are grouped by interface below. Every input except ``texel_ready`` reaches a
register through a few gates at most, and every output comes from a register
(a valid or ready through its reset gate). Budgets are external delays against the mean
clock arrival at the port registers.

======================  =====  =====  ========  ======  ============================================
Port                    Dir    Bits   Clock     Edge    Description
======================  =====  =====  ========  ======  ============================================
desc_valid              in     1      clk       west    descriptor offered
desc_ready              out    1      clk       west    descriptor accepted when both are high
desc_slot               in     6      clk       west    slot of the request
desc_count              in     5      clk       west    number of probes, 1 to 16
desc_tag                in     16     clk       west    return tag
probe0_valid            in     1      clk       west    probe offered on port 0
probe0_ready            out    1      clk       west    probe accepted when both are high
probe0_slot             in     6      clk       west    slot of the probe
probe0_weight           in     10     clk       west    unsigned weight, LSB 2^-10
probe0_color            in     64     clk       west    RGBA FP16, channel c in bits [16c+15:16c]
probe1_*                                        west    port 1, the same five fields
texel_valid             out    1      clk       east    texel offered
texel_ready             in     1      clk       east    texel taken when both are high
texel_tag               out    16     clk       east    tag of the request
texel_color             out    64     clk       east    RGBA FP16, channel c in bits [16c+15:16c]
credit_valid            out    1      clk       east    one-cycle pulse, a slot is credited
credit_slot             out    6      clk       east    the credited slot
chain_in_req            in     1      reg_clk   south   register request from the instance below
chain_in_write          in     1      reg_clk   south   1 for a write
chain_in_addr           in     8      reg_clk   south   [7:6] instance, [5:0] register
chain_in_wdata          in     32     reg_clk   south   write data
chain_in_ack            in     1      reg_clk   south   acknowledge from the instances below
chain_in_rdata          in     32     reg_clk   south   read data from the instances below
chain_out_*             out           reg_clk   north   the same six fields, toward the instance above
scan_in                 in     1      clk       south   scan chain input
scan_enable_in          in     1      --        south   scan shift enable, and clock gate test enable
scan_out                out    1      reg_clk   north   scan chain output, from a lockup latch
scan_enable_out         out    1      --        north   ``scan_enable_in`` buffered through
strap_id                in     2      static    west    instance number in the column
clk, reg_clk            in     1      --        west    clocks
rst_n, reg_rst_n        in     1      --        west    resets
======================  =====  =====  ========  ======  ============================================

Every south pin and its north partner sit at the same x offset, so abutted
instances connect pin to pin. ``strap_id`` is tied at the cluster and must not
change while either domain is out of reset. ``scan_enable_in`` is 0 in
functional mode.

All ``valid`` and ``ready`` pairs follow the usual rule: a transfer happens at
a rising edge of ``clk`` where both are high. Once ``texel_valid`` is high,
``texel_tag`` and ``texel_color`` hold until the transfer. The block does not
require its peers to hold ``valid`` until ``ready``, and never withdraws
``texel_valid``.

3. Requests
===========

3.1 Credits and descriptors
---------------------------

Each of the 64 slots is in one of four states, shown below.

============  ================================================================
State         Meaning
============  ================================================================
free          after reset, and after the last probe of its request completes
credited      its credit has been sent and no descriptor has been accepted
initializing  its descriptor has been accepted and its INIT is not yet written
busy          its INIT is written and its last probe has not yet completed
============  ================================================================

While the enable is set, one credit per cycle is sent for the lowest free slot
whose number is below the slot limit. A slot becomes credited in the cycle of
its ``credit_valid`` pulse. After a compute reset and a write of the enable,
credits therefore arrive for slots 0, 1, 2 and so on, one per cycle. Clearing
the enable or lowering the slot limit stops only new credits. Slots already
credited, initializing or busy complete normally, and their credits are not
withdrawn. A slot freed at or above a lowered limit stays free until the limit
rises above it.

The address unit sends a descriptor only for a slot whose credit it holds,
and transfers it no later than the first probe of that slot (the same cycle
is allowed). Probes see a slot as initializing from the cycle after its
descriptor is accepted at the pins, which covers a probe transferred in the
same cycle, and the STATUS register counts the slot one cycle later.
``desc_ready`` is high in every cycle out of reset except while the
descriptor skid register is full, so one descriptor per cycle can be accepted
for as long as the INIT queues drain.

3.2 Probes
----------

A probe carries a slot, a weight and four FP16 colors. It may arrive on either
port in any order relative to the other probes of its request. Its product
with each color is formed exactly and truncated toward zero at 2^-24. The sum
of a request therefore never depends on the order of its probes, and
negating every color of a request negates its texel.

Each port has a two-entry skid register, and ``probeN_ready`` is low only when
its skid register is full. Ports are held when:

- both head probes would otherwise issue into one bank (equal ``slot[0]``).
  This is a conflict. One is held for a cycle. Priority alternates after each
  conflict, starting with port 0 after reset;
- the head probe's slot is initializing. The probe is released in the cycle in
  which its INIT is written, at most six cycles after it reached the head of
  its port. It issues then unless the other port's head waits for an INIT of
  the same bank, a bank conflict holds it, or the completion queue rule holds
  both ports. Its bank issues no other probe meanwhile;
- the completion queue has fewer than six free entries. Neither port issues.

A probe of a busy slot is summed. A probe that arrives when its request has
already completed is a protocol error (section 3.4).

3.3 Texels
----------

When the last probe of a request is summed, its slot becomes free and the
request enters the completion queue, which the normalizer empties in order.
When both banks complete in the same cycle, the even bank (``slot[0]`` = 0)
goes first. Texels leave in the order in which their requests completed.

Each channel of a texel is the channel's sum divided by the sum of the weights
of the request, rounded to nearest even in FP16, subnormals included. The
special cases are applied in the order below.

=====================================================  ===================
Case                                                   Channel result
=====================================================  ===================
any probe's color in this channel is NaN or infinite   0x7E00
weight sum is zero                                     0x0000
channel sum is zero                                    0x0000
quotient rounds to zero                                0x0000 or 0x8000, by the sign of the sum
otherwise                                              rounded quotient
=====================================================  ===================

A NaN or infinite color contributes zero to its channel's sum and still counts
as an arrival. A probe with weight 0 counts as an arrival and adds zero. The
quotient never overflows, because the magnitude of each channel sum is at most
the weight sum times 65504.

``texel_ready`` may be low for any number of cycles. The block stops accepting
probes only through the completion queue rule above and never loses a texel.

3.4 Protocol errors
-------------------

The cases below are protocol errors. Each one is dropped without any other
effect and adds one to the error counter.

==========================================================  ==========================================
Case                                                        Effect
==========================================================  ==========================================
descriptor for a slot that is free, initializing or busy    dropped, the slot's state is unchanged
descriptor with a count of 0 or above 16                    dropped, the slot stays credited
probe for a slot that is free or credited                   dropped
probe that arrives in the two cycles after its request      dropped in the bank, no second texel
completes in its bank (DR-5)
==========================================================  ==========================================

Several errors in one cycle add their number to the counter. From release 1.1,
ERROR_INFO also records the first error after it was cleared (section 5.5).

3.5 Requests that meet on one slot or resource
----------------------------------------------

The outcomes where requests can meet are listed below.

=================================================  ===========================================================
Situation                                          Outcome
=================================================  ===========================================================
two probes of one slot in consecutive cycles       both are summed; the second adds to the first's result
two probes of one slot in one cycle, both ports    same bank: one is held for a cycle, then both are summed
both heads on one bank                             one port is held; alternating priority, port 0 first
probe of an initializing slot                      held until its INIT is written, then summed
probe in the same cycle as its descriptor          accepted, and held until the INIT is written
descriptor while the INIT queue of its bank is     the descriptor waits in the skid register;
full                                               ``desc_ready`` falls when that register is full
slot freed and credited again                      the new request starts from zero; probes of the old one that
                                                   arrive afterwards are taken as the new request's (software's
                                                   order rule, section 1.1)
both banks complete in one cycle                   even bank first in the completion queue and at the texel port
credit and completion of other slots in one cycle  independent; a freed slot's ``credit_valid`` pulse rises at the
                                                   earliest one edge after the edge that frees it
enable cleared or slot limit lowered under load    outstanding requests complete; only new credits stop
register access during a compute reset             waits for the reset to end, then is made once (section 5.3)
=================================================  ===========================================================

Where the table gives no order (for example, which of two probes of one slot
is summed first), the order is free and cannot be seen at the ports.

3.6 Latency and rates
---------------------

Without contention, the texel of a request can transfer at most 16 cycles
after its last probe, counted from the edge at which the last probe transfers
to the edge at which the texel transfers with ``texel_ready`` high. On the sustained workload (both probe ports offered every cycle,
random slots, 1 to 16 probes per request, each probe offered from the cycle
of its descriptor on, ``texel_ready`` high) the block accepts at least 1.4
probes per cycle. Single-probe requests, with a descriptor in every cycle,
each probe in its descriptor's cycle or later, and ``texel_ready`` high,
return one texel per cycle with ``NORM_CHANNELS`` = 4 and one every second
cycle with 2.

4. Scan
=======

``scan_in`` enters on the south edge and ``scan_out`` leaves on the north edge
at the same x offset. The chain passes the ``clk`` flops, a lockup latch, the
``reg_clk`` flops and a final lockup latch on ``reg_clk`` that is transparent
while the clock is low. The chains of a column join by abutment. In shift
mode both clocks run at 10 ns in phase, and ``scan_enable_in`` is 1. The chain
inverts at each ASAP7 scan flop (only QN is available), so the shifted pattern
is checked through the netlist and not at the RTL. ``scan_enable_out`` follows
``scan_enable_in`` through buffers.

5. Register Port
================

5.1 Chain
---------

The register chain passes through every instance of a column, from south to
north. Each instance registers all six ``chain_in_*`` fields on ``reg_clk`` and
drives ``chain_out_*`` from those registers, one ``reg_clk`` cycle later. The
instance whose ``strap_id`` equals ``chain_in_addr[7:6]`` answers: it ORs its
acknowledge into ``chain_out_ack`` and, while its acknowledge is high, drives
its read data onto ``chain_out_rdata``. Other instances pass both fields
through. The master drives the bottom instance and reads ``ack`` and ``rdata``
at the top. A single instance is driven with ``chain_in_ack`` and
``chain_in_rdata`` low.

5.2 Handshake
-------------

The protocol is four-phase. The sequence of one access is listed below.

1. The master raises ``req`` with ``write``, ``addr`` and ``wdata`` stable.
2. The addressed instance makes the access once and raises ``ack``. For a read,
   ``rdata`` carries the register's value; for a write it is zero.
3. The master drops ``req``, and holds ``write``, ``addr`` and ``wdata`` until
   then.
4. The instance drops ``ack``, and the master may start the next access.

Inside, ``req`` crosses to ``clk`` through a synchronizer, the access is made
to the register file, and the acknowledge crosses back through a
synchronizer. An access takes about six ``reg_clk`` cycles from ``req`` to
``ack`` at one instance. An address whose instance field matches no instance
is never acknowledged.

5.3 Resets and the handshake
----------------------------

The acknowledge flag on the ``clk`` side of the handshake is reset by the
register reset, synchronized into ``clk``, and not by ``rst_n``. Its read data
register is not reset. A compute reset alone therefore leaves an access that
was already served acknowledged, with the data read before the reset, and an
acknowledge that the chain still shows after ``reg_rst_n`` falls carries the
value read. A request
not yet served waits until the compute reset ends and is then served once,
with one acknowledge. A register reset alone returns ``req`` and ``ack`` of
the chain to idle (section 1.2).

5.4 Registers
-------------

Registers are 32 bits wide at word addresses ``chain_in_addr[5:0]``. A read
of an unlisted address returns zero and a write to it has no effect; both are
acknowledged. The registers are listed below.

=======  ===========  ====  =========  ===================================================================================
Addr     Name         Acc   Reset      Bits
=======  ===========  ====  =========  ===================================================================================
0x00     CONTROL      RW    0          [0] enable: credits are sent while set
0x01     SLOT_LIMIT   RW    64         [6:0] credits only for slots below this; reads back as written; above 64 acts as 64
0x02     STATUS       RO    0          [6:0] slots initializing or busy; [11:8] completion queue entries
0x04     DESCRIPTORS  RW    0          descriptors accepted at the pins
0x05     PROBES       RW    0          probes accepted at the pins, both ports
0x06     TEXELS       RW    0          texels transferred at the pins
0x07     CONFLICTS    RW    0          cycles with a bank conflict (section 3.2), in which a probe port was held
0x08     STALLS       RW    0          cycles with ``texel_valid`` high and ``texel_ready`` low
0x09     ERRORS       RW    0          protocol errors (section 3.4)
0x0A     ERROR_INFO   RW    0          first protocol error since the last clear (section 5.5)
=======  ===========  ====  =========  ===================================================================================

Unused bits read as zero. Counters are 32 bits and wrap. A write to a counter
loads the write data, and an event in the cycle of that write is not counted.
Descriptors and probes dropped as protocol errors still count in DESCRIPTORS
and PROBES, since they were accepted at the pins.

ERROR_INFO exists from release 1.1. In release 1.0, address 0x0A is unlisted.

5.5 First error register
------------------------

ERROR_INFO records the first protocol error of section 3.4 after the register
was last cleared, so that software can tell which error occurred. Its fields
are listed below.

======  =======  ==========================================================
Bits    Field    Meaning
======  =======  ==========================================================
[0]     valid    set by the first protocol error while the register is clear
[2:1]   case     row of the table in section 3.4, counted from 0 in its order
[13:8]  slot     slot of the descriptor or probe in error
others  --       read as zero
======  =======  ==========================================================

The cases are numbered as follows.

====  ====================================================================
Case  Protocol error
====  ====================================================================
0     descriptor for a slot that is free, initializing or busy
1     descriptor with a count of 0 or above 16
2     probe for a slot that is free or credited
3     probe that arrives in the two cycles after its request completes
====  ====================================================================

While valid is set, later errors leave the register unchanged, and ERRORS
still counts each of them. A write of any value clears the register. An error
in the cycle of that write is not captured, in the same way as a counter does
not count an event in the cycle of its write. A compute reset clears the
register with the other registers.

An error belongs to the cycle in which ERRORS counts it. A descriptor error is
counted one cycle after the descriptor was accepted at the pins, a probe for a
free or credited slot in the cycle in which the steering drops it from the
head of its port, and a late probe in its bank's P2 stage (specification,
sections 4.2, 4.3 and 4.6).

When several errors occur in one cycle, the register takes the one with the
lowest case number, and of those the one with the lowest slot. A descriptor
whose slot is not credited and whose count is also out of range is a case 0
error. All errors of the cycle still add to ERRORS.
