==================
Ogma-TXS interface
==================

This document gives what is seen at the ports and registers of ``ogma_txs``. Cycle numbers, slots and the internal
rules that decide which queue is granted are in ``plan.rst``. Every input is sampled into a register inside the block,
and no input reaches an output without passing a register.

Ports
=====

======================  =====  =========  ========  ==============================================  ===========
Port                    Width  Direction  Clock     Meaning                                         Reset value
======================  =====  =========  ========  ==============================================  ===========
``clk``                 1      in         \-        core clock, 850 MHz in ``func``, 100 MHz in     \-
                                                    ``shift``
``rst_n``               1      in         async     core reset, active low                          \-
``act_valid``           1      in         ``clk``   activation word offered                         \-
``act_ready``           1      out        ``clk``   intake has room                                 0
``act_data``            32     in         ``clk``   activation word                                 \-
``crd_valid``           1      in         ``clk``   one credit                                      \-
``gnt_valid``           1      out        ``clk``   grant offered                                   0
``gnt_ready``           1      in         ``clk``   grant taken                                     \-
``gnt_queue``           10     out        ``clk``   granted queue                                   0
``len_valid``           1      in         ``clk``   length feedback                                 \-
``len_queue``           10     in         ``clk``   echo of the granted queue                       \-
``len_bytes``           26     in         ``clk``   frame length in bytes, 0 if the queue was       \-
                                                    empty
``reg_clk``             1      in         \-        register clock, 100 MHz, asynchronous to        \-
                                                    ``clk``
``reg_rst_n``           1      in         async     register-domain reset, active low               \-
``reg_req``             1      in         reg_clk   access request, level                           \-
``reg_we``              1      in         reg_clk   1 = write                                       \-
``reg_addr``            16     in         reg_clk   byte address, bits [1:0] ignored                \-
``reg_wdata``           32     in         reg_clk   write data, bits [31:28] ignored                \-
``reg_ack``             1      out        reg_clk   access done, level                              0
``reg_rdata``           32     out        reg_clk   read data, valid while ``reg_ack`` is high      0
``scan_en``             1      in         \-        0 in mode ``func``, 1 in mode ``shift``         \-
``scan_in``             8      in         both      chain inputs; chain 7 is in the ``reg_clk``     \-
                                                    domain
``scan_out``            8      out        both      chain outputs                                   see below
======================  =====  =========  ========  ==============================================  ===========

``scan_out`` follows the last flip-flop of each chain, whose value after reset is that of its own reset or is
undefined for a flip-flop without reset. ``scan_en`` is held at 0 in mode ``func``.

Activation
==========

A word transfers in every ``clk`` cycle in which ``act_valid`` and ``act_ready`` are both high. ``act_ready`` comes
from a register: it is high in a cycle when the 4-entry intake holds at most three words after the edge that began the
cycle. It is low while the core is in reset and during the 128-cycle initialization walk after it.

========  ======================================================
Bits      Field
========  ======================================================
[9:0]     queue number
[10]      1 = activate, 0 = deactivate
[31:11]   reserved, must be zero
========  ======================================================

Words take effect in the order received:

* A deactivation clears the queue's active bit when it reaches the head of the intake, without a service slot.
* An activation waits at the head for a service slot. It sets the active bit when granted, then refills the queue's
  group and moves the queue's finish time up to the earliest finish time of the other active queues of its group.
* A word with a reserved bit set, or an activation of a queue that is already active, is dropped and counted
  (``ERR_ACT_RESERVED``, ``ERR_ACT_ACTIVE``). A deactivation of an inactive queue does nothing and is not counted.

A waiting activation holds back every word behind it, so a deactivation never overtakes an activation.

Credits
=======

Each cycle in which ``crd_valid`` is high gives the block one credit. Credits are counted in 8 bits. A credit at the
pin while 255 are held is dropped and counted in ``ERR_CREDIT_OVERFLOW``, also in a cycle in which a pick takes a
credit. A credit that a refund, a zero length or a failed pass returns while 255 are held is dropped and not
counted. Every grant uses one credit. A grant
that comes back with length zero returns its credit, and so does a pick that ends without a grant, so the port does
not re-issue either. Credits seen while the core is in reset are dropped.

Grant
=====

A grant transfers in every cycle in which ``gnt_valid`` and ``gnt_ready`` are both high. ``gnt_valid`` and
``gnt_queue`` come from the output register. In a cycle ``k``, ``gnt_valid`` is high exactly when a grant produced at
an edge up to ``k`` has not transferred before ``k``, and ``gnt_queue`` is the oldest such grant. The first grant after
an idle period is on the pins 12 cycles after the cycle of its credit at ``crd_valid``, or 13 when the credit meets a
service slot.

``gnt_ready`` may stay low for any time. The grants behind the output register wait in the in-flight FIFO, which is
the skid buffer, and the block stops picking when 32 picks are in flight. ``gnt_ready`` enters the output register's
next-state logic inside the cycle. While the core is in reset ``gnt_valid`` is low.

Length feedback
===============

For every transferred grant the port returns one feedback, in grant order, with ``len_valid`` high for one cycle,
``len_queue`` equal to the granted queue and ``len_bytes`` equal to the frame length. The feedback must arrive at the
pins at most 16 cycles after the cycle in which its grant transferred. It may arrive in the same cycle as the transfer
or any cycle after it.

* Feedback matches when it names the queue of the oldest transferred grant that has no feedback yet. Otherwise it is
  dropped and counted in ``ERR_FB_UNMATCHED``, and that grant keeps waiting.
* A length of zero means that the queue was empty. The nominal charge is refunded at the queue, tenant and VP level,
  and the credit returns to the block.
* Any other length corrects the charges by ``length - NOMINAL``. Lengths above 65,535 are charged as 65,535.

A later feedback raises the grant's in-flight time. Each grant holds one of 32 picks in flight from its pick until
its feedback is applied, so with feedback ``λ`` cycles after transfer the block sustains at most ``32 / (13 + λ)``
grants a cycle, the full 0.75 up to λ = 29. Feedback seen while the core is in reset is dropped.

Register port
=============

The port uses a four-phase level handshake on ``reg_clk``:

1. The requester drives ``reg_we``, ``reg_addr`` and, for a write, ``reg_wdata``, and raises ``reg_req``. It holds
   all of them stable until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
   high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` again in the cycle after it sees ``reg_ack``
   low.

One access is in progress at a time, so two accesses never overlap. Inside the block the request crosses into
``clk`` through a two-flop synchronizer, the core copies address and data when it sees it, and its acknowledge
crosses back the same way. An access to a flip-flop register takes effect in the ``clk`` cycle after the core sees
the request. An access to a memory waits for a service slot, and a write to a rate word takes two.

The crossing works edge by edge as follows, so that a model can follow it exactly.

On every rising edge of ``reg_clk``, from the values before the edge (``ack_seen`` is the core's acknowledge ``xack``
after two ``reg_clk`` flip-flops):

* ``reg_req`` high, the request ``xreq`` low, ``reg_ack`` low and ``ack_seen`` low: ``xreq`` rises, and ``reg_we``,
  ``reg_addr`` and ``reg_wdata`` are captured;
* otherwise ``xreq`` and ``ack_seen`` high: ``xreq`` falls, ``reg_ack`` rises and ``reg_rdata`` takes the core's
  read data;
* otherwise ``reg_req`` low: ``reg_ack`` falls.

On every rising edge of ``clk`` (``request_seen`` is ``xreq`` after two ``clk`` flip-flops):

* idle and ``request_seen`` high: the access is accepted, the captured fields are copied, and the next cycle is the
  perform cycle ``P``;
* a flip-flop register is read or written in ``P``, the write taking effect at edge ``P + 1``, and ``xack`` rises at
  edge ``P + 1``;
* a memory access raises its service request at edge ``P + 1``. A read granted in service slot ``S`` raises
  ``xack`` at edge ``S + 4``. A rate write is read in its first granted slot ``S1``, raises its request again at edge
  ``S1 + 4``, is written in its second granted slot ``S2``, and raises ``xack`` at edge ``S2 + 1``;
* with ``xack`` high, ``request_seen`` low: ``xack`` falls and the core is idle again;
* an access whose request fell before it finished (only a register-domain reset does that) ends without ``xack``.

The time of an access is bounded under any load. A register access to a memory that has waited four service slots
goes ahead of a waiting activation (see the access arbiter in ``plan.rst``), so sustained activations cannot hold it
off. Counted from the ``reg_clk`` edge at which ``xreq`` rises (edge 0), with the block running:

=====================  ===================  ===========================
Access                 ``xack`` rises by    ``reg_ack`` rises by
=====================  ===================  ===========================
flip-flop register     ``clk`` edge P + 1   ``reg_clk`` edge 3
rate word read         ``clk`` edge P + 28  ``reg_clk`` edge 6
rate word write        ``clk`` edge P + 29  ``reg_clk`` edge 6
node state read        ``clk`` edge P + 36  ``reg_clk`` edge 7
=====================  ===================  ===========================

The perform cycle ``P`` begins at most three ``clk`` cycles after ``xreq`` rises: up to one to the first ``clk`` edge,
one more in the synchronizer and one for the accept. ``reg_ack`` rises at the third ``reg_clk`` edge after ``xack``
(two synchronizer flip-flops, then the handshake). The ``reg_clk`` column follows from 850 MHz and 100 MHz, for
example ``(3 + 36) x 1.176 = 45.9 ns`` for a node state read, whose ``xack`` is first sampled at edge 5. A synchronizer that resolves a late
sample adds one cycle of its own clock, which adds at most one ``reg_clk`` cycle to these figures. The requester sees
``reg_ack`` at the edge after it rises.

Reads have no side effect. Every counter and sticky status is cleared by a write.

Resets and the register port
----------------------------

* Register-domain reset alone (``reg_rst_n`` low): ``reg_ack`` and ``reg_rdata`` go to 0 and the request into the
  core falls. An access that the core has already seen completes inside the core; an access that it has not yet seen
  does not happen. The requester cannot tell which, so an access cut short by a register-domain reset may or may not
  take effect. After the reset the port accepts a request only once the core's acknowledge has fallen, which takes a
  few ``clk`` cycles. The core side, its registers and the scheduling are not affected.
* Core reset alone (``rst_n`` low): the core-side registers return to their reset values and the core's acknowledge
  falls. The core's read data is not reset, so an access whose acknowledge reaches the register side completes with
  its data. A request that is still high when the core leaves reset is performed once more then, and ``reg_ack`` rises
  after it. Because reads have no side effect and writes are idempotent, repeating the access is harmless.
* A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is accepted as soon as the core's
  acknowledge is low. A request that reaches the core in its first cycle after reset is performed then.

Register map
============

Addresses are byte addresses; every register is 32 bits wide and word-aligned. Reading an unlisted address returns
0, and writing it, or writing a read-only register, does nothing. Unlisted bits read as 0.

Control and status
------------------

=======  =======================  ======  ===========  =====================================================
Address  Name                     Access  Reset        Contents
=======  =======================  ======  ===========  =====================================================
0x0000   ``ID``                   RO      0x4F470001   identification and version
0x0004   ``CTRL``                 RW      0            [0] ``ENABLE``: the root may pick
0x0008   ``NOMINAL``              RW      1518         [15:0] nominal length in bytes
0x000C   ``SWEEP_INTERVAL``       RW      0            [7:0] service slots between round-robin sweep steps,
                                                       used as ``min(value, 42)``
0x0010   ``STATUS``               RO      \-           [0] initialization walk done; [13:8] picks in flight;
                                                       [23:16] credits held; [27:24] ``REFILL_MULTIPLIERS``
0x0014   ``DEPTH_STATUS``         RW1     0            [0] queue, [1] tenant, [2] VP depth-rule violation
                                                       seen; [25:16] node of the last violation
0x0018   ``ERR_ACT_RESERVED``     RW0     0            [15:0] activation words with reserved bits set
0x001C   ``ERR_ACT_ACTIVE``       RW0     0            [15:0] activations of an active queue
0x0020   ``ERR_FB_UNMATCHED``     RW0     0            [15:0] feedback that matched no grant
0x0024   ``ERR_CREDIT_OVERFLOW``  RW0     0            [15:0] credits at the pin dropped with 255 held
=======  =======================  ======  ===========  =====================================================

``RW0``: any write clears the counter. ``RW1``: any write clears the register. Counters stop at 65,535. When a write
clears a counter in the cycle that an event counts, the counter becomes 1. When a write clears ``DEPTH_STATUS`` in the
cycle that a violation is recorded, the violation is kept.

``NOMINAL`` should change only while ``CTRL.ENABLE`` is 0 and ``STATUS`` shows no pick in flight. Otherwise a pass
under way may charge each level, and the root its key, with the old or the new value, and the correction of a pick in
flight uses the value in force in the cycle that prepares it. ``CTRL.ENABLE`` at 0 stops new picks, and passes
already started finish.

Summaries (read only)
---------------------

==================  ======================  ==========================================================
Address             Name                    Contents
==================  ======================  ==========================================================
0x0100 + 4i         ``QUEUE_ACTIVE[i]``     active bits of queues 32i to 32i + 31, i = 0 to 31
0x0180 + 4i         ``QUEUE_READY[i]``      ready bits of queues 32i to 32i + 31
0x0200 + 4i         ``TENANT_READY[i]``     ``tready`` of tenants 32i to 32i + 31, i = 0 to 3
0x0280 + 4v         ``VP_KEY[v]``           [21:0] key finish time, [23:22] class (0 none, 1 excess,
                                            2 committed), [24] ``vready``
==================  ======================  ==========================================================

Rate words
----------

Each node has two words. The whole rate field of a node is read and written through the memory in service slots.

===========  ====================  ===================================================================================
Address      Word                  Contents
===========  ====================  ===================================================================================
0x4000 + 8q  queue ``q``, word 0   [11:0] rate mantissa, [15:12] rate exponent, [27:16] depth in 64-byte units
0x4004 + 8q  queue ``q``, word 1   [11:0] inverse weight (256 = weight 1)
0x6000 + 8t  tenant ``t``, word 0  [7:0] CIR mantissa, [11:8] CIR exponent, [19:12] EIR mantissa, [23:20] EIR exponent
0x6004 + 8t  tenant ``t``, word 1  [5:0] CBS and [11:6] EBS in 2,048-byte units, [21:12] inverse weight
0x6400 + 8v  VP ``v``, word 0      as tenant word 0
0x6404 + 8v  VP ``v``, word 1      [5:0] CBS and [11:6] EBS in 4,096-byte units, [21:12] inverse weight
===========  ====================  ===================================================================================

Queue rates are ``mantissa * 2^exponent`` in units of 2^-20 byte a cycle; tenant and VP rates in units of 2^-16 byte a
cycle. A rate mantissa of 0 turns the bucket off: it never refills and is never counted as short.

A register write to a rate word is a read of the node's memory row in one service slot and a write of the whole row,
with the word's bits replaced, in a later one. The other nodes that share the row (the seven other queues of a group)
keep their fields. A read of a rate word takes one service slot. Every rate write is checked against the depth rule of
``plan.rst`` and may set ``DEPTH_STATUS``; the write is performed either way. A write is checked with the node's other
word as memory then holds it. The rate memories are undefined after
power-up and keep their contents across both resets, so software writes every rate word once before it sets
``CTRL.ENABLE``.

Node state (read only)
----------------------

===================  ======================================================================
Address              Contents
===================  ======================================================================
0x8000 + 8q          queue ``q`` state bits [31:0]: [25:0] tokens (1/128 byte), [31:26] finish [5:0]
0x8004 + 8q          queue ``q`` state bits [63:32]: [15:0] finish [21:6], [31:16] stamp
0xA000 + 8t          tenant ``t`` state bits [31:0]
0xA004 + 8t          tenant ``t`` state bits [45:32] in [13:0]
0xA400 + 16v         VP ``v`` state word A bits [31:0]
0xA404 + 16v         VP ``v`` state word A bits [45:32] in [13:0]
0xA408 + 16v         VP ``v`` state word B bits [31:0]
0xA40C + 16v         VP ``v`` state word B bits [45:32] in [13:0]
===================  ======================================================================

The word layouts are in ``plan.rst``. A read returns the memory word, which is stale while the node has a pick in
flight. Each read takes one service slot, so the two halves of a word can come from different cycles.

Meeting requests
================

Where two requests meet on one address or resource, the outcome is as follows.

==============================================  =================================================================
Requests                                        Outcome
==============================================  =================================================================
activation and register write, one queue        independent: the activation writes state, the register write
                                                writes the rate row; their service slots follow the arbiter's
                                                order, activation first until the register access has waited
                                                four service slots
two register writes to one rate word            performed in the order of the handshake, one after the other
register write to a queue rate and an           the pass uses the rate word it read; the new rate applies to
in-flight pass on that queue                    reads issued after the write slot
deactivation of a queue with grants in flight   the active bit clears at once; the grants go out and their
                                                feedback corrects the charges as usual, a zero length refunds
activation of a queue while an older grant      allowed; the queue becomes eligible again when its active bit
to it awaits feedback                           is set and its tokens are positive
deactivation and activation of one queue in     performed in order; the activation sets the active bit again
one burst                                       when it is granted a service slot
feedback correction and refund in one cycle     the refund is prepared first, the feedback waits a cycle
correction and compare-stage charge on one      both take effect: the charge, then the correction
node in one cycle
sweep step and pass on one group                the pass uses the cached state of members with a pick in flight,
                                                and the sweep refills that state in the cache; uncached members
                                                are written by the sweep and their new state is seen by passes
                                                that read afterwards
sweep or activation write and a tenant or VP    the compare stage's winner includes the service update: update,
compare stage in one cycle                      then charge
two service operations on one group in          the second waits one service slot
consecutive service slots
credit and root pick in one cycle               both counted: the credit count rises and falls at the same edge
credit at the pin while 255 are held            dropped and counted, also when a pick takes a credit in that
                                                cycle; a credit returned by a refund, a zero length or a
                                                failed pass is dropped and not counted
feedback in the cycle its grant transfers       accepted
feedback for a grant not yet transferred        dropped and counted
register clear of a counter and an event        the counter becomes 1
core reset during a register access             the access is performed again after the reset
register-domain reset during an access          the access may or may not take effect
==============================================  =================================================================
