======================
Ogma-TXS specification
======================

The design
==========

Ogma-TXS (top level ``ogma_txs``) is the transmit shaping scheduler of one 400 GbE port. For every credit that the port
returns, it picks which of 1,024 transmit queues sends next and drives that queue's number on the grant interface.

The scheduling tree is fixed. Queue ``q`` (0 to 1,023) sits in queue group ``q / 8`` under tenant ``t = q / 8``, and
tenant ``t`` (0 to 127) sits under virtual port (VP) ``v = t / 4`` (0 to 31). The sibling slot of a queue is ``q % 8``
and that of a tenant is ``t % 4``. No parent pointers are stored.

Every node has a token bucket and a virtual finish time. Tenants and VPs have a committed bucket (CIR, CBS) and an
excess bucket (EIR, EBS) and are served committed first, in the manner of the modified two-rate three-colour marker
(*Network Processors: Architecture, Programming, and Implementation*, Giladi, 2008, section 6.4.2.1.4). Among the
eligible members of a sibling group the smallest finish time wins, and the winner's finish time advances by frame
length times inverse weight, as in the packet fair queueing schedulers of the same book, section 6.4.5.2.8.

We build the block from these units:

* the root, which holds one key per VP in flip-flops and makes a 32-way compare;
* the VP pass and the tenant pass, which run side by side and read the picked VP and its four tenants;
* the queue pass, which reads the picked tenant's eight queues and produces the grant;
* three in-flight caches that hold the state of every node with a pick in flight;
* the refill arithmetic, shared by the passes and the sweep;
* the service slot with its access arbiter, the refill sweep and the activation step;
* the periphery: memory, clock gate and synchronizer wrappers, the activation intake, the grant interface with the
  in-flight FIFO, the feedback match and correction requests, and the register port with its crossing and the
  register file.

The ports and registers are specified in ``interface.rst``. This document gives the rules that a cycle-stepped
reference model follows to reproduce the grant sequence of the RTL cycle for cycle.

Time base and slots
===================

Cycle ``k`` lies between rising edges ``k`` and ``k + 1`` of ``clk``. Cycle 0 is the first cycle in which the
synchronized core reset is released: it begins at the second rising edge at which ``rst_n`` is sampled high. Two counters run from there and are never stopped:

* ``now`` (16 bits) equals ``k mod 65536`` in cycle ``k``;
* ``slot`` (2 bits) equals ``k mod 4`` in cycle ``k``.

A value written "at edge ``k + 1``" by an event of cycle ``k`` is seen by every reader in cycle ``k + 1`` and later.
Cycles 0 to 127 are the initialization walk (see `Reset and initialization`_). From cycle 128 on the block runs.

* In a cycle whose slot is 0, 1 or 2 the root may start a grant pass.
* A cycle whose slot is 3 is a service slot. The access arbiter gives it to an activation, a register access to a
  memory or a sweep step. The operation uses the pass pipelines in the phase that no grant pass occupies.

Three passes in four cycles give 0.75 grants a cycle, 637.5 M grants/s at 850 MHz.

Grant pass
==========

Root pick
---------

The credit input register samples ``crd_valid`` at every edge. A credit seen at the pin in cycle ``c`` is in the
input register in cycle ``c + 1`` and is added to the credit count at edge ``c + 2``.

The root picks in cycle ``R`` when all of these hold in ``R``:

* ``R >= 128`` and ``slot(R)`` is 0, 1 or 2;
* ``CTRL.ENABLE`` is 1;
* the credit count is above 0 and the picks in flight are fewer than 32;
* at least one VP is eligible at the root (see `Root`_).

A pick takes one credit and one pick-in-flight at edge ``R + 1``. On an idle block the first pick after a credit seen
at the pin in cycle ``c`` is in cycle ``c + 2``, or ``c + 3`` when ``c + 2`` is a service slot.

Stage table
-----------

Cycle numbers are relative to the root pick cycle ``R``. A memory read "issued" in cycle ``x`` presents its address in
``x``, the macro captures it at edge ``x + 1``, and the data is valid in cycle ``x + 1``.

======  ==================  =============================================================================
Cycle   Level               Work
======  ==================  =============================================================================
c       pin                 ``crd_valid`` high at the pin
c + 1   credit              credit in the input register
c + 2   credit              credit counted; earliest root pick
R       root                32-way key compare, winner VP ``v``; winner's key charged
R + 1   VP and tenant       issue reads at address ``v``: VP state (2), VP rate, tenant state (4), tenant rate (4)
R + 2   VP and tenant       read data valid
R + 3   VP and tenant       VP refill of both buckets; nominal finish increments of the VP and the 4 tenants
R + 4   VP and tenant       VP confirm and charge; tenant 4-way compare and charge; VP key refresh
R + 5   queue               issue reads at address ``t``: queue state (8), queue rate (5)
R + 6   queue               read data valid
R + 7   queue               refill multiply for the assigned slots; nominal finish increments of 8 queues
R + 8   queue               refill add and clamp; charged values precomputed for every slot
R + 9   queue               8-way compare and charge; queue ready bits refreshed
R + 10  grant               grant produced: output register and in-flight FIFO written at edge ``R + 10``
======  ==================  =============================================================================

The queue pass's compare-stage register is the output register, so ``gnt_valid`` is high from cycle ``R + 10`` when no
older grant is waiting. Counted from the cycle of ``crd_valid`` at the pin to the first cycle of ``gnt_valid`` at the
pin, an idle block takes 12 cycles, or 13 when cycle ``c + 2`` is a service slot. The requirement allows 14. The
latency test starts a credit in each of the four slot phases.

Pass timeline
-------------

A pass started at root cycle ``R`` occupies these cycles, shown for the three passes of one frame (``R = 0, 1, 2``)
and for a service operation granted in the service slot ``S = 3``:

=========================  =====  =====  =====  ============
Stage                      R = 0  R = 1  R = 2  S = 3
=========================  =====  =====  =====  ============
root compare               0      1      2      (none)
VP/tenant read issue       1      2      3      4
VP/tenant compare stage    4      5      6      8 (write)
queue read issue           5      6      7      4
queue compare stage        9      10     11     8 (write)
grant produced             10     11     12     (none)
=========================  =====  =====  =====  ============

Every read stage of a grant pass falls on slot 1, 2 or 3, and every service memory access (read or write) falls on
slot 0, so a service access never meets a pass read of the same macro at one edge. At the queue level no compare stage
falls in a slot-0 cycle. At the tenant and VP level the compare stage of the pass with ``R = S + 1`` falls in the
service write stage, and `Service operations`_ orders the two.

A pass that ends without a grant
--------------------------------

* At ``R + 4`` the pass fails when the VP has no positive bucket or no tenant is eligible. Then neither the VP nor
  the tenant is charged, no cache reference is taken, and the credit and the pick in flight return at edge ``R + 5``.
* At ``R + 9`` the pass fails when no queue is eligible. The queue level takes no reference. A refund request for the
  VP and the tenant enters the refund FIFO at edge ``R + 10`` (see `Corrections`_). The credit and the pick in flight
  return when the refund is applied.

Node state and the in-flight caches
===================================

State words
-----------

Each node's state lives in memory, and, while the node has a pick in flight, in an entry of its level's in-flight
cache. The cache entry is then the authoritative copy and the memory word is stale.

* Queue: tokens, finish time and refill stamp, one 64-bit word in the queue state memory of its slot.
* Tenant: committed tokens, excess tokens and finish time, one 46-bit word in the tenant state memory of its slot.
  Tenants have no stamp of their own. The four tenants of a VP share the tenant-group stamp ``tgstamp`` held in the
  VP word, and only the sweep refills tenants (see `Refill`_).
* VP: committed tokens, excess tokens, finish time, VP stamp and ``tgstamp`` in two 46-bit words.

Cache organisation
------------------

* Queue and tenant level: 32 entries, fully associative, tag = node number, at most one entry per node. Each entry
  holds the state fields, a reference count (6 bits) and a drain count (3 bits).
* VP level: one entry per VP, indexed by the VP number. The entry does not hold ``tgstamp``, which stays in memory.

An entry is *valid* from its allocation until it is freed. A valid entry with a reference count above 0 is *held*;
a valid entry with count 0 is *draining*.

Visibility rule
---------------

The rule is the same at the queue, tenant and VP level. In a compare stage in cycle ``C``, the state of a member node
is:

* the cache entry's fields as they stand at the start of cycle ``C``, if the node has a valid entry then;
* otherwise the pass's own snapshot, read from memory at its read stage and prepared in the stages after it.

A pass uses a cached state as it is. It does not refill it, and the entry's stamp keeps the refill that is still
owed until a service operation refills the entry (see `Sweep`_) or the entry retires.

Every update made to an entry in cycle ``C`` (a compare-stage charge, a correction, a service update) takes effect at
edge ``C + 1`` and is seen by every compare stage in ``C + 1`` and later. In particular the pass one cycle behind sees
the charge of the pass ahead of it. The RTL may compute the hit vector one cycle early, provided it forwards the
allocation made by the compare stage of that cycle. This forward, the eligibility test, the compare tree and the
select form the timing loop of each level, and nothing else is placed in it.

Winner write, allocation and reference counts
---------------------------------------------

Only the winner of a compare stage is written, and only into the cache:

* tokens of the used bucket less the nominal charge, finish time plus the nominal finish increment;
* at the queue and VP level, the stamp of the pass's read cycle if the state came from a refilled snapshot, or the
  stamp unchanged if it came from the cache or from an unrefilled snapshot.

The refills computed for the other members are discarded. Their memory words and stamps do not change, so no refill
is lost beyond the fraction below one token unit.

If the winner has a valid entry, its reference count is raised by one (a draining entry becomes held again and its
drain stops). Otherwise the lowest-numbered free entry is allocated with the winner's state and a count of 1.

Every pick that passes ``R + 4`` holds one reference on its VP entry and one on its tenant entry, and every pick that
passes ``R + 9`` holds one on its queue entry. The references are released when the pick's feedback correction or
refund is applied.

Retire and drain
----------------

When a correction brings an entry's count to 0 in cycle ``X``, the entry writes its state to memory through the
macro's write port in cycle ``X`` (memory updated at edge ``X + 1``). It stays valid, as a draining entry, through
cycle ``X + 4`` and is free from cycle ``X + 5``. A pass that read the old memory word in cycle ``X`` or earlier
reaches its compare stage by ``X + 4`` (queue level) or ``X + 3`` (tenant and VP level), so it still finds the
entry. At the VP level the write-back masks off ``tgstamp``.

Corrections are never applied in a cycle whose slot is 0 (see `Corrections`_), and service operations write memory
only in slot-0 cycles, so a write-back never meets a service write at one macro.

Capacity
--------

A cache overflow needs 33 valid entries. Held entries never exceed the picks in flight, which are at most 32. An entry
drains for five cycles after its retire in cycle ``X``. The pick in flight returns at edge ``X + 1``, so a new pick
is made in ``X + 1`` at the earliest and allocates at ``X + 5`` (tenant and VP) or ``X + 10`` (queue), when the
drained entry is already free. The limit of 32 picks in flight is therefore the cache-full stall as well, and no
other stall exists.

Selection and charging
======================

Finish-time order
-----------------

Finish times are compared modulo their width ``F``. For two finish times ``a`` and ``b``, ``a`` precedes ``b`` when
``(a - b) mod 2^F`` is at least ``2^(F-1)``. The order is exact while the two lie within ``2^(F-1)`` of each other.
Equal finish times go to the lower slot (queue, tenant) or the lower VP number (root). Of two members, the lower one
wins unless the higher one's finish time precedes its own, so two finish times exactly ``2^(F-1)`` apart, each of
which precedes the other, go to the higher one.

Among more than two finish times the order need not be total once some lie more than half the range apart (see the
Bound paragraph of `Stale and pending nodes`_): ``a`` may precede ``b``, ``b`` precede ``c`` and ``c`` precede ``a``.
Every compare still picks exactly one eligible member:

* the queue pass's compare picks the eligible member that wins against every other eligible member in this sense,
  and the one with the lowest slot when no member does;
* the root compares in eight groups of four VPs (``4g`` to ``4g + 3``). A candidate that wins against the other
  candidates of its group leads the group, and the pick is the leader that wins against the leader of every other
  group with a candidate, provided each such group has a leader. When there is no such leader the root picks the
  lowest-numbered candidate;
* the tenant pass's compare and the search for the reference ``V`` of the queue and tenant level scan in slot
  order: the first eligible member leads, and a later one takes the lead only when it precedes the lead.

Where the order is total the two rules give the same member.

Stale and pending nodes
-----------------------

A node that takes no part in the compares of its group, because it is idle or held below its share by its own
shaping, keeps its finish time while its siblings advance. Back in the compare it would win every pick until it
caught up, and once it trails by more than half the range the modulo order puts it after them, so it would get
nothing until they came round. We therefore restamp such a node before it competes again, from the group's
virtual time ``V``, and two bits per node make that decision exact:

* ``stale``: the node trails its group by a quarter of the range or more, so ``V`` replaces its finish time
  outright. Every queue, tenant and VP has one.
* ``pending``: the tenant or VP has just become active again, so it takes the later of its own finish time and
  ``V``. Every tenant and VP has one.

A node with either bit set takes no part in any compare. A stale queue does not count in ``qany``, a stale or
pending tenant does not count in ``tready``, and a stale or pending VP is not eligible at the root. All bits are 0
after reset.

Marks. A compare that finds a winner marks as stale every member, eligible or not, whose finish time ``f`` trails
the winner's finish time ``w`` (before its charge) by a quarter of the range or more, that is
``2^(F-2) <= (w - f) mod 2^F < 2^(F-1)``, and that was not stale at the pass's read stage. The bit is set at the
edge after the compare.

* Queue: the compare stage ``R + 9`` of a pass that grants, read stage ``R + 5``.
* Tenant: the compare stage ``R + 4`` of a pass that finds a tenant (whether or not the VP has tokens), read stage
  ``R + 1``.
* VP: in cycle ``R + 1`` after a root pick in ``R``, every VP other than the winner that was neither a candidate
  of the pick (an eligible VP of the winner's class) nor stale in ``R`` is marked if its ``kfinish`` as it stands
  in ``R + 1`` trails the winner's ``kfinish`` of ``R`` as above. The bit is set at edge ``R + 2``.

Returns. An activation of queue ``q`` in its write stage ``W`` returns tenant ``q / 8`` when no other queue of the
group is active at the start of ``W``, and then also returns VP ``q / 32`` when no other tenant of that VP has an
active queue. A return sets the node's pending bit at edge ``W + 1``.

Flags. A mark of a node that is active (a queue, or a tenant or VP with an active queue) and every return set the
refill-pending flag of the node's group, so that the sweep restamps it within the refill interval ``T`` of the
depth rule. An idle stale node waits for its return.

Restamps. The activation step restamps its queue and the sweep's group steps restamp the rest (see `Sweep`_ and
`Activation step`_). A restamp clears the node's bits at the edge after its write stage, after any mark of the
same cycle.

========  ====================================================  ======================================================
Level     ``V``                                                 Restamped in
========  ====================================================  ======================================================
queue     earliest finish time of the other queues of the       the activation step (its own queue, stale or not) and
          group that were not stale at ``S + 1``, the active    the queue-group step (every uncached queue that was
          ones if there are any                                 stale at ``S + 1``)
tenant    earliest finish time of the tenants of the VP that    the tenant-group step: every tenant that was stale or
          were neither stale nor pending at ``S + 1``, the      pending at ``S + 1``
          active ones if there are any
VP        ``vtime``: the ``kfinish`` of the last root winner    the VP step of the VP, if it was stale or pending at
          in its pick cycle, before the charge                  ``S + 1``
========  ====================================================  ======================================================

The earliest finish time is found in slot order, a later member replacing the one found so far only when it
precedes it, from the states as they stand at the start of ``W``. A stale node takes ``V``. A pending tenant or VP, and
an activated queue that is not stale, takes ``V`` only if its own finish time precedes ``V`` and, at the queue and
tenant level, only if ``V`` comes from an active member. Without a ``V`` (no reference member, or no root pick since
reset) the finish time is kept and the bits are still cleared.

Bound. Each compare of a group checks every member against the winner, so the only lag that a check can misread
is what builds up between two compares of the group. Between them the winner's finish time grows by one nominal
increment and the corrections that land meanwhile. A member that trailed by less than ``2^(F-2)`` at one compare
trails by less than ``2^(F-2)`` plus that growth at the next, which the modulo order reads exactly while the growth
stays below ``2^(F-2)``: 2^20 at the queue and VP level, 16 increments of 65,535, and 2^18 at the tenant level, 16
increments of 16,383. A member that is not stale is then within half the range of ``V``, and "the later of the two"
is exact. Only corrections worth more than 15 of the largest increments, all landing between two compares of one
group, could exceed this, which takes more than 15 picks of that group with frames near 65,535 bytes at weight 1 or
lighter. The threshold of a quarter leaves the ordinary lag of a node that loses a few compares alone.
Checking only in the sweep would not do: a round takes up to 32,256 cycles, while ``V`` can move by a whole
increment in every pass, up to ``0.75 * 65,535 = 49,151`` a cycle at the queue and VP level and 12,287 at the tenant
level, which crosses a window of 2^21 or 2^19 in 43 cycles (a tenant at weight 1 with 1,518-byte frames, 1,138 a
cycle, crosses 2^19 in 461 cycles).

A returning tenant or VP waits for its step, which the flag brings in one or two service slots on a quiet block
and within ``T`` at worst, and shares equally from there. ``V`` holds the nominal charges of the reference node's
picks in flight. With frames much shorter than ``NOMINAL`` their corrections later pull the reference back, so the
restamped node starts that far ahead, up to the picks in flight times ``inc(NOMINAL) - inc(len)``, and waits for the
reference to use it up.

The bits take 1,344 flip-flops (1,024 queue, 256 tenant and 64 VP bits) and their copies in the pass stages and
the root's marks another 172. The new compares are the root's 32 key differences in ``R + 1``, the differences of
every ordered pair of members beside each compare stage, and the tenant-group step's 12 pairwise compares in ``W``.

Root
----

Each VP has a root key held in flip-flops:

* ``snapc`` and ``snape``: committed and excess token snapshots, 13-bit signed, in units of 64 bytes;
* ``kfinish``: 22-bit finish time;
* ``kinc``: 16-bit nominal finish increment of the VP.

The key class is *committed* when ``snapc > 0``, else *excess* when ``snape > 0``, else *none*. A VP is eligible at
the root when its class is not none, its ready bit ``vready[v]`` is 1 (see `Ready bits and keys`_) and it is neither
stale nor pending (see `Stale and pending nodes`_).

The root picks, among the eligible VPs of class committed, the one whose ``kfinish`` precedes all others, ties to
the lowest VP number, by the two-level compare of `Finish-time order`_ when the keys do not order. If no committed
VP is eligible, it picks among the excess ones in the same way. In the pick
cycle it charges the winner's key: the snapshot of its class less ``nom64 = ceil(NOMINAL / 64)``, saturated at
-4,096, and ``kfinish`` plus ``kinc`` modulo ``2^22``. A key refresh of the same VP in the same cycle replaces this
charge (the refresh counts the pick, see `VP key refresh`_).

VP pass
-------

At ``R + 4`` the VP state is the cached entry or the refilled snapshot (refilled with elapsed time
``R + 1 - vstamp``). The VP's used class is committed if its committed tokens are above 0, else excess if its excess
tokens are above 0. If neither, the pass fails.

Tenant pass
-----------

At ``R + 4`` each of the four tenants ``t`` of VP ``v`` has its state (cached entry or the unrefilled memory
snapshot). Tenant ``t`` is eligible in class committed if ``qany[t]`` is 1 and its committed tokens are above 0, and
in class excess if ``qany[t]`` is 1 and its excess tokens are above 0. ``qany[t]`` is the OR of the ready bits of the
queues of group ``t`` that are not stale, at the start of cycle ``R + 4``. A tenant that was stale or pending at the
start of ``R + 1``, or is pending at the start of ``R + 4``, is not eligible.

The pass picks, among tenants eligible in class committed, the smallest finish time, ties to the lower slot. If none
is eligible in class committed, it picks among the tenants eligible in class excess. The winner's used class is the
class in which it won. If no tenant is eligible, the pass fails.

The VP and the tenant are charged together and only when both succeed. Their used classes and their nominal finish
increments go with the pass to the queue level and into the in-flight FIFO.

Queue pass
----------

At ``R + 9`` each of the eight queues of group ``t`` has its state (cached entry or the prepared snapshot). Queue
``q`` is eligible if its active bit at the start of ``R + 9`` is 1, its stale bit was 0 at the start of ``R + 5`` and
its tokens are above 0. The pass picks the eligible queue with the smallest finish time, ties to the lower slot,
and the eligible queue with the lowest slot when no finish time precedes or equals all others (see
`Finish-time order`_), and charges it. If no queue is eligible, the
pass fails.

Charges
-------

The nominal length ``NOMINAL`` is a register in bytes (reset value 1,518). With ``len`` in bytes:

=========  =====================================  ==========================================
Level      Token charge of the used bucket        Finish increment ``inc(len)``
=========  =====================================  ==========================================
queue      ``len * 128`` (units of 1/128 byte)    ``min((len * iwq) >> 8, 65535)``
tenant     ``u32(len) = floor((len + 16) / 32)``  ``min((len * iwt) >> 8, 16383)``
VP         ``len`` (units of 1 byte)              ``min((len * iwv) >> 8, 65535)``
=========  =====================================  ==========================================

The pick charges ``len = NOMINAL``. A pass under way when ``NOMINAL`` is written may charge each level, and the root
its key, with the old or the new value. Its correction uses the value in force in the cycle that prepares it. Token
counts saturate at their lower limit. Finish times wrap modulo ``2^F``.
``iwq``, ``iwt`` and ``iwv`` are the inverse weights of the rate words; an inverse weight of 256 is a weight of 1.

Refill
======

Refill adds the rate times the elapsed time to a bucket and clamps it at the bucket depth:
``tokens' = min(tokens + inc, depth)``. The rate is ``r = m * 2^e``, ``elapsed`` is ``(stamp_new - stamp_old) mod
65536`` in cycles, ``s`` is ``stamp_old`` as stored (0 to 65,535), and ``k`` (13, 21 or 16) is the shift from rate
units times cycles to token units.

=========  ====================================  ==================================================  ====================
Level      Rate unit                             ``inc`` in token units                              Depth in token units
=========  ====================================  ==================================================  ====================
queue      ``m * 2^e`` in 2^-20 byte per cycle   ``(r * elapsed) >> 13``                             ``D * 8192``
tenant     ``m * 2^e`` in 2^-16 byte per cycle   ``((r * (s + elapsed)) >> 21) - ((r * s) >> 21)``   ``B * 64``
VP         ``m * 2^e`` in 2^-16 byte per cycle   ``((r * (s + elapsed)) >> 16) - ((r * s) >> 16)``   ``B * 4096``
=========  ====================================  ==================================================  ====================

``s + elapsed`` is not wrapped. The sum is formed wide enough not to overflow before the clamp.

Fraction carry
--------------

At the tenant and VP level a refill carries the fraction below one token unit on to the next refill of the same bucket
instead of dropping it. The increments of successive refills telescope, so a bucket refilled from time ``t0`` to
``t1`` at one rate, within one turn of the time base, receives ``((r * t1) >> k) - ((r * t0) >> k)`` units however
often it is refilled. A slow bucket can be refilled every few cycles. The sweep steps a flagged group every few
service slots, and the stamp that the eight buckets of a tenant group share moves whenever a faster sibling recovers.
Dropping the fraction at every refill gave a 1 Gb/s tenant (0.147 byte a cycle) behind a busy sibling no service at
all, and the 1 Gb/s committed bucket of a VP whose excess class was busy 0.72 of its rate.

The stamp is 16 bits, so ``s`` restarts from a value 65,536 lower after a wrap of the time base, and a change of
rate starts from a new fraction. Each of these can move the total by less than one token unit, either way:

* VP: a wrap changes nothing, because ``r * 65536 / 2^16 = m * 2^e`` is a whole number of bytes;
* tenant: a wrap changes nothing when ``e >= 5``, as for every rate of 0.0625 byte a cycle (425 Mb/s) and above in
  the customary coding with the smallest exponent. A slower rate can gain or lose less than 32 bytes per 65,536
  cycles, under 3.4 Mb/s;
* a rate write moves the total by less than one unit of the level, once.

With ``N = 2^(k - e)``, the increment equals ``floor(m * elapsed / N)`` plus a carry, which is 1 when
``(m * (s + elapsed)) mod N`` is below ``(m * elapsed) mod N``. The refill stage (``R + 3``, ``S + 3``) forms only
the low ``k`` bits of the second product, beside the elapsed-time product. The VP level adds the carry into the token
sum as a carry in, and the tenant level into the increment that the step records, so the stages are unchanged. The low 16 bits of ``s + elapsed`` are ``stamp_new``, and bit 16 (set when
``stamp_new`` is below ``s``) matters only at the tenant level.

The queue level keeps dropping the fraction, because its unit of 1/128 byte is small. A refill that is written
loses less than 1/128 byte. Service operations write a queue's refill at most once per service slot, which bounds
that loss at 1/512 byte a cycle (13.3 Mb/s at 850 MHz, 1.3% of a 1 Gb/s queue in the worst case and half that on
average), and a pass writes one at most once per pick, less than 0.013% of a 64-byte frame.

Who refills
-----------

* Queue: the queue pass refills, at ``R + 7`` and ``R + 8``, the slots it assigns a multiplier to, with
  ``stamp_new = R + 5``. The sweep's queue-group step and the activation step refill the queues they assign a
  multiplier to, cached or not, with ``stamp_new = S + 1`` (see `Sweep`_).
* Tenant: only the tenant-group step of the sweep refills, all eight buckets of the group, with the elapsed time
  ``S + 1 - tgstamp``, and then sets ``tgstamp = S + 1``. The tenant pass tests eligibility on the stored tokens.
* VP: the VP pass refills its snapshot with ``stamp_new = R + 1``. The VP step of the sweep refills the VP, cached
  or not, with ``stamp_new = S + 1`` (see `Sweep`_).

REFILL_MULTIPLIERS
------------------

The parameter ``REFILL_MULTIPLIERS`` (``N``, 4 to 8) sets the number of queue refill multipliers. It is 4: every
setting gives about three times the estimate of 50,000 cells, and 4 comes nearest it.

* In a queue pass the multipliers go to the slots whose snapshot tokens are at most 0, those with the largest
  elapsed time first, ties to the lower slot, at most ``N`` of them. Slots with positive tokens are never refilled by
  a pass because they are eligible without it. The assignment uses the memory snapshot even for a slot that turns out
  cached.
* In a queue-group step of the sweep or an activation step, the multipliers go to the slots with the largest
  elapsed time, ties to the lower slot, at most ``N``. A slot's elapsed time is ``S + 1`` less the stamp of its state
  at the start of ``S + 2``, the cycle in which the read data arrives, because the multiply starts in the next
  cycle: the stamp of its cache entry if it has a valid one then, else the stamp of the snapshot. With ``N = 8``
  every slot is refilled. A slot that was cached at the start of ``S + 2`` and has no entry in ``W`` is written from
  the snapshot, which then holds the entry's write-back with the same stamp, so it is written refilled when it has
  a multiplier.

A slot without a multiplier keeps its tokens and its stamp. With ``N < 8`` each queue is still refilled at least once
every ``ceil(8 / N)`` sweep rounds.

Ready bits and keys
===================

The block keeps these summaries in flip-flops:

* ``active[q]`` and ``qready[q]`` for 1,024 queues;
* ``tpos[t]`` for 128 tenants (some bucket of the tenant is above 0);
* the VP key of each of 32 VPs.

``qany[t]`` is the OR of ``qready`` over the queues of group ``t`` that are not stale. The tenant ready bit is
``tready[t] = tpos[t] AND qany[t]``, and 0 while the tenant is stale or pending, and ``vready[v]`` is the OR of
``tready`` over the four tenants of ``v``. These three are combinational and always current.

Refresh events
--------------

Each stored summary is written at the edge after the event's cycle, from the state that the node has after the event.

======================================  =================================================================
Event (cycle)                           Summaries refreshed
======================================  =================================================================
queue compare stage (``R + 9``)         ``qready`` of all eight members: ``active`` and tokens above 0,
                                        the winner after its charge; the others from the state the
                                        compare saw, the entry for a cached member and the pass's
                                        refilled snapshot for an uncached one, although that refill is
                                        not written
tenant compare stage (``R + 4``)        ``tpos`` of all four members, the winner after its charge, also
                                        when the pass fails
VP compare stage (``R + 4``)            key of ``v`` (see `VP key refresh`_), also when the pass fails
correction or refund applied (``X``)    ``qready`` of the queue, ``tpos`` of the tenant, key of the VP, for
                                        each level the correction touches
service write stage                     as for a compare stage, for every member of the group it wrote
deactivation (head of intake)           ``active`` and ``qready`` cleared
activation granted (``S``)              ``active`` set; ``qready`` waits for the write stage
root pick (``R``)                       key of the winner charged
======================================  =================================================================

Where two events refresh one bit in one cycle, the bit takes the value of the later event in this order: compare
stage, service write, correction, deactivation. Because every event writes the value that follows from the state of
that cycle, the order only matters for a deactivation, which always leaves ``qready`` at 0.

VP key refresh
--------------

An event on VP ``v`` in cycle ``C`` (VP compare stage, correction or refund, VP step of the sweep) sets the key at
edge ``C + 1`` from the VP's state after the event, less the charges of the root picks of ``v`` whose VP stage has
not yet run. With ``p`` the number of root picks of ``v`` in cycles ``C - 3`` to ``C`` (at most 3, including a pick
in cycle ``C`` itself):

* ``snapc = ceil(ctokens / 64) - p * nom64`` and ``snape = ceil(etokens / 64) - p * nom64``, each saturated to
  -4,096 .. 4,095 (only the class bucket of each pick is charged at the root, but subtracting from both keeps the rule
  simple and is never less safe). The snapshot rounds up, so a bucket holding 1 to 63 bytes still gives its class,
  as the VP pass would; rounding down left such a VP with class none and no refill flag until its round-robin step;
* ``kfinish = finish + p * kinc`` modulo ``2^22``;
* ``kinc = min((NOMINAL * iwv) >> 8, 65535)``, from the VP rate word read by that pass or step and ``NOMINAL`` as it
  stands in its refill stage (``R + 3``, ``S + 3``); a correction leaves ``kinc`` unchanged. A pass or step under way
  when ``NOMINAL`` is written therefore leaves the old ``kinc`` in the key until the VP's next pass or step.

When the VP pass at ``R + 4`` fails, the state after the event is the state it saw (refilled, uncharged). The key
after reset has ``snapc = snape = 0``, class none, so a VP first becomes eligible at its first sweep step.

Refill-pending flags
--------------------

There are 192 flags: one per queue group (0 to 127), one per tenant group (128 + ``v``) and one per VP (160 + ``v``).
A bucket is *short* when its tokens are at most 0 and its rate mantissa is not 0. A pass or service operation judges
by the mantissa of the rate word that it read, since a rate write can land between its read and its write. A
correction and its retire write-back read no rate word. They judge by the rate word in force in the cycle that
applies the correction, where a write counts from its write cycle, the cycle after its second service slot. For this
the block keeps the rate-on bits of every bucket (1,024 queue, 256 tenant and 64 VP bits) in flip-flops that follow
the rate memories' writes. A queue counts only while it is active. The flag of the node's group is set at the edge
after:

* a compare-stage charge that leaves the winner's used bucket short;
* a correction that leaves a bucket short;
* a retire write-back of a word with a short bucket;
* a service write stage that leaves a short bucket in any member of the group it wrote;
* a mark of an active node and a return (see `Stale and pending nodes`_), and a queue-group step that leaves an
  active queue stale because it is cached;
* a VP key refresh (see `VP key refresh`_) in cycle ``C``, with ``CTRL.ENABLE`` at 1 in ``C``, that leaves the key's
  class none while a bucket of the VP has a rate mantissa that is not 0, judged as for a short bucket. This flag is
  set one cycle later, at edge ``C + 2``, from the key as the refresh wrote it. With picks pending the key subtracts
  their charges, so its class can be none while the VP still holds tokens and no bucket is short. A cached VP is
  refilled only by its VP step, and without this flag it would wait for its round-robin step while the root cannot
  pick it;
* a VP key refresh by a VP compare stage or a correction in cycle ``C``, under the same conditions, that leaves both
  ``snapc`` and ``snape`` below ``32 * nom64`` (``nom64`` as the root charges it), also set at edge ``C + 2``. The
  VP step is then requested while the key still covers 32 picks, 42 cycles at three picks in four, and lands before
  the root finds the VP in class none, unless many other groups are flagged. Where a failed VP pass and a VP step
  refresh the key of one VP in one cycle, the step's refresh is the one judged. Where a VP compare stage and a
  correction of the same VP refresh its key in one cycle, the key is judged by the rate word in force, as for the
  correction. A VP step's own refresh is not judged
  by this rule, because a VP whose depth lies below the mark would otherwise be stepped without end.

The flag of a group is cleared when a sweep step on it is granted, unless it is set in the same cycle.

Feedback and corrections
========================

In-flight FIFO
--------------

The in-flight FIFO has 32 entries in grant order. An entry is written when its grant is produced (edge ``R + 10``)
and holds the queue number (the tenant and VP follow from it), the used classes at the tenant and VP level, the three
inverse weights and, once it arrives, the feedback length. Three pointers walk it:

* ``xfer``: the oldest grant not yet transferred on the grant interface;
* ``fb``: the oldest transferred grant without feedback;
* ``head``: the oldest grant whose correction has not been prepared.

The entries between ``xfer`` and the tail are the grants waiting at the grant interface, so the in-flight FIFO is also
the skid buffer behind the output register.

Feedback match
--------------

``len_valid``, ``len_queue`` and ``len_bytes`` are sampled into input registers. Feedback seen at the pin in cycle
``F`` is matched in cycle ``F + 1``: it matches when ``fb`` points at a transferred grant (``fb != xfer``) and that
grant's queue equals ``len_queue``. A match records ``min(len_bytes, 65535)`` in the entry and advances ``fb`` at edge
``F + 2``. Feedback that does not match is dropped and counts in ``ERR_FB_UNMATCHED``.

Corrections
-----------

A correction is prepared in one cycle ``P`` and applied in the next, ``X = P + 1``. Preparation happens in every cycle
whose slot is not 3, so application never falls in a slot-0 cycle. In cycle ``P`` the correction unit prepares:

1. the head of the refund FIFO, if it is not empty at the start of ``P``;
2. otherwise the in-flight FIFO entry at ``head``, if its feedback has been recorded or is being matched in ``P``.

A prepared feedback correction with length ``L`` (``0 <= L <= 65535``) adds, at each of the three levels:

* to the used bucket: the nominal charge less the charge of ``L`` (queue ``(NOMINAL - L) * 128``, tenant
  ``u32(NOMINAL) - u32(L)``, VP ``NOMINAL - L``);
* to the finish time: ``inc(L) - inc(NOMINAL)`` modulo ``2^F``.

A length of zero therefore refunds the nominal charge at all three levels. A prepared refund adds the nominal token
charge back to the used VP and tenant buckets and subtracts the nominal finish increments that the pass charged.

In cycle ``X`` the correction is applied to the cache entries of the nodes it names (they are held, because their
picks are in flight). Token sums saturate at the field limits. In the same cycle each named entry's reference count
falls by one, which may start its retire write-back, and the summaries of `Refresh events`_ are refreshed. At edge
``X + 1`` the pick in flight returns, and the credit returns too for a refund or for a feedback length of zero.

When a compare stage charges an entry in the cycle a correction is applied to it, both take effect: the entry gets
the compare stage's result plus the correction. The RTL computes the corrected value for the one entry that the
correction names beside the compare, so the loop gains only a select.

The refund FIFO has four entries. A refund enters at edge ``R + 10``. Refunds enter at most three times a frame and
leave at up to three a frame with priority, so the FIFO never fills.

Changing ``NOMINAL`` while picks are in flight makes their corrections use the new value: a correction takes
``NOMINAL`` as it stands in its preparation cycle ``P`` (the value written in ``P - 1`` or earlier), for the token
charges and the finish increments alike. Software changes it only
while ``CTRL.ENABLE`` is 0 and no pick is in flight.

Service operations
==================

Access arbiter
--------------

In each service slot ``S`` the arbiter grants one requester:

* the activation at the head of the intake, if it is an activation of an inactive queue;
* a register access that needs a memory;
* the sweep, if it requests a step.

The order is activation, register access, sweep. The service slots are counted from 0 after reset. In every fourth
one (count ``3 mod 4``, a reserved slot) a requesting sweep goes first, and in the one before it (count ``2 mod 4``)
no activation is granted. Only a step of the sweep's own can then write state in the slot before a reserved slot, so
the address rule below holds a requesting sweep back in a reserved slot only right after a step of its own: it takes
a step in every reserved slot or in the slot before it, whatever the activations do.

Without a further rule an activation that is always waiting would hold a register access off for good, and the
host's bus would hang. The arbiter therefore counts, up to 4, the service slots in which a register request is
present and not granted. The count holds in a slot that grants the request and clears in a service slot without a
register request. The second request of a rate write is present in the service slot after its first grant, so the
count runs over the whole write. While the count is 4 the order is register access, activation, sweep, and a
requesting sweep still goes first in every fourth slot. The sweep keeps its slot in four, so the depth rule's ``T``
does not change.

A request that reads a state memory at the address that the operation granted in the previous service slot writes is
not granted in this slot, and the next requester in order takes it. Without this the read of ``S + 1`` would meet the
write of ``S - 4 + 5`` at one edge. The memories and addresses are:

* activation and queue-group step: queue state at the group (read and write);
* tenant-group step: tenant state and VP state at the VP (read), tenant state and VP word B (write);
* VP step: VP state at the VP (read and write);
* register read of node state: the state memory of the node (read only), where both words of a VP count as its
  state;
* register access to a rate word: rate memories only, which no other operation writes.

Register access latency. A register access to a memory raises its request at edge ``P + 1``, where ``P`` is its
perform cycle (see ``interface.rst``). We number the service slots in which it is present from 1; the first is at most
``P + 4``. The request waits without priority in at most four of them. From the fifth on it loses a slot only to a
sweep step in a slot reserved for the sweep, at most one in four, or to the address rule, which holds it back for one
slot after an operation that writes the state it reads. That operation is itself held back in the slot after, so a
second loss to the address rule needs a reserved sweep slot that writes the same state before it. The bounds, with the block running, are:

==================  ======================  ========================  ===================
Access              granted by slot         last grant ``S``          ``xack`` rises by
==================  ======================  ========================  ===================
rate word read      6                       ``P + 24``                edge ``P + 28``
rate word write     7 (second grant)        ``P + 28``                edge ``P + 29``
node state read     8                       ``P + 32``                edge ``P + 36``
==================  ======================  ========================  ===================

A node state read reaches slot 8 when slot 5 is blocked, slot 6 is reserved for a sweep step that writes the same
state and slot 7 is blocked again. A rate write whose first grant needed the fifth or sixth slot enters its second
request with the count at 4. The ``reg_clk`` figures are in ``interface.rst``.

Operation stages
----------------

An operation granted in service slot ``S`` issues its reads in ``S + 1``, receives the data in ``S + 2``, refills in
``S + 3`` (queue: multiply in ``S + 3``, add and clamp in ``S + 4``) and writes in its write stage ``W``, which is
``S + 5`` at every level. ``W`` is always a slot-0 cycle.

In ``W`` the operation treats each member as follows:

* A member with no valid cache entry at the start of ``W`` is written to memory from the operation's snapshot. The
  snapshot is fresh, because an entry that was valid in ``S + 1`` and is gone by ``W`` wrote its word back by edge
  ``S + 1``.
* A member with a held entry gets the operation's update, if any, in its entry, and memory is not written.
* A member with a draining entry gets the update in its entry, and the updated entry is also written to memory, so
  that the two stay equal. Without an update nothing is written.

At the tenant and VP level a compare stage can fall in ``W``. It compares the states as they stand at the start of
``W``, and the state that it writes for its winner includes the operation's update: the update is applied first, then
the charge, then a correction (corrections never fall in ``W``). In particular a tenant that the compare stage
allocates from its own, older snapshot in ``W`` still receives the tenant-group refill. A VP that the compare stage
allocates in ``W`` keeps its own refill and stamp, and the entry supersedes the VP step's memory write.

Tenant snapshot forward. A tenant pass on VP ``v`` whose read stage falls in ``S + 2``, ``S + 3`` or ``S + 4`` of a
tenant-group step on ``v`` read the tenant words before the step's write. In its stage ``R + 3`` it applies the step's
refill (``min(tokens + inc, depth)`` on both buckets) to its snapshot of all four tenants, so that its compare stage
(``S + 5``, ``S + 6`` or ``S + 7``) sees what memory holds after ``W``. No such forward is needed at the queue and VP
level, where each node carries its own stamp and a pass refills its own snapshot. A queue pass that read a group
before an activation's write uses the old finish time of the activated queue.

Sweep
-----

The sweep walks 192 groups: queue groups 0 to 127, tenant groups 128 to 159 and VPs 160 to 191.

* Queue-group step: refills the queues of the group that it assigns a multiplier to (see `REFILL_MULTIPLIERS`_),
  cached or not, from the stamp that the queue's state has at the start of ``S + 2`` to ``S + 1``. In ``W`` the
  refill is the update of each such queue whose state (see `Operation stages`_) still has that stamp:
  ``tokens = min(tokens + inc, depth)`` and ``stamp = S + 1``. An uncached queue takes it in the word written, a
  cached queue in its entry as it stands in ``W``. A queue whose entry a compare stage allocated after ``S + 2``
  from a refilled snapshot has another stamp and keeps its state, with its own refill. ``qready`` of all eight is
  refreshed.
* Tenant-group step: reads the four tenant words and the VP word, refills all eight buckets with the elapsed time
  ``S + 1 - tgstamp``. Its update of a cached tenant is ``min(tokens + inc, depth)`` on both buckets of the entry as
  it stands in ``W``. It writes ``tgstamp = S + 1`` into VP word B with the write mask, whether or not the VP is
  cached. ``tpos`` of all four is refreshed.
* A tenant-group step holds its refill back when at least one of the eight buckets is short, none of the short ones
  would rise above 0, and the elapsed time is below 32,768 cycles. It then writes nothing: no tenant word, no cache
  entry and no ``tgstamp``, so the refill owed keeps growing. ``tpos`` is refreshed from the unchanged buckets, and
  the group's flag is set again at ``W + 1`` because a short bucket remains. Short and positive are judged on the
  buckets as they stand in ``W`` (cached tenants from their entries, the others from the snapshot). Since refills
  carry their fraction (see `Fraction carry`_), a held step loses nothing, and it saves the writes of a step after
  which every short bucket would still be short.
* VP step: refills the VP, cached or not, from the stamp that its state has at the start of ``S + 2`` to
  ``S + 1``, both buckets with the fraction carry of that stamp. In ``W`` the refill is the update of the VP if its
  state still has that stamp: ``tokens = min(tokens + inc, depth)`` on both buckets and ``stamp = S + 1``. An
  uncached VP is written from the refilled snapshot, a cached VP takes the refill in its entry as it stands in
  ``W``. A VP whose entry a compare stage allocated after ``S + 2`` has the stamp of its pass and keeps its state.
  The key is refreshed from the state after the step.
* Restamps (see `Stale and pending nodes`_). A queue-group step moves every uncached queue that was stale at
  ``S + 1`` to ``V`` in the word it writes. A cached stale queue keeps its bit and, while active, sets the group's
  flag again at ``W + 1``. A tenant-group step moves the tenants that were stale or pending at ``S + 1``, cached ones
  in their entries, and writes them even when it holds its refill back: a held step writes those tenants' words
  with their unrefilled buckets and no ``tgstamp``. A VP step moves its VP if it was stale or pending at ``S + 1``. The
  choice is made in ``S + 4`` on the finish time that the VP has in ``W``, since no compare stage charges it in
  between and a correction in ``S + 4`` is the last change. A cached VP takes the new finish time in its entry,
  which is also written to memory when the entry is draining, and the key is refreshed from the new finish time.

Step order. The sweep keeps a round-robin pointer ``rr`` over the 192 groups, a flag pointer ``fp`` and a count of
its granted steps ``sc`` (2 bits). When granted, it takes:

1. the round-robin step at ``rr`` if ``sc`` is 3 and the round-robin step is due;
2. otherwise the first flagged group at or after ``fp`` (wrapping), and sets ``fp`` to the group after it;
3. otherwise the round-robin step at ``rr`` if it is due.

A round-robin step advances ``rr`` by one (wrapping). The sweep requests a slot when a flag is set or the round-robin
step is due.

Sweep interval. ``SWEEP_INTERVAL`` (8 bits, reset 0) slows the round-robin walk of an idle block. A counter
``since`` (saturating at 63) counts the service slots from cycle 128 on, the current one included: it is 1 in the
first service slot after the walk and in the first service slot after a granted round-robin step, and one more in
every later service slot. The round-robin step is due in a service slot whose ``since`` is at least
``min(SWEEP_INTERVAL, 42)``, so with a busy sweep a round-robin step comes every ``min(SWEEP_INTERVAL, 42)`` service
slots, and every slot when the value is 0 or 1. With the clamp a round takes at most ``192 * 42 * 4 = 32,256``
cycles, inside 32,768. Flagged steps are never slowed.

Activation step
---------------

An activation of queue ``q`` granted in service slot ``S`` pops the intake head and sets ``active[q]`` at edge
``S + 1``. The step then runs as a queue-group step of group ``q / 8``, without the restamps of stale queues, and,
in ``W``, restamps queue ``q`` from ``V`` (see `Stale and pending nodes`_): its finish time becomes ``V`` if ``q`` was
stale at ``S + 1``, and otherwise the later of its own and ``V`` when ``V`` comes from an active queue. Cached members
count with their entries at the start of ``W``, the others with the snapshot. Without an active reference a queue
that is not stale keeps its finish time. The restamp is the operation's update of ``q``, so a cached ``q`` gets it in
its entry, and it clears ``q``'s stale bit. The same write stage decides whether the activation returns the tenant
and the VP.

Register access to a memory
---------------------------

A register read of a rate word or node state takes one service slot; the data of ``S + 2`` is returned. A register
write to a rate word is a read in one granted slot and a write of the whole memory row, with the one field replaced,
in the next slot granted to it. Node state read-back returns the memory word, which is stale while the node is cached.

Activation intake
=================

The intake is a 4-entry FIFO. In every cycle from 128 on, its head is handled as follows:

* reserved bits ``act_data[31:11]`` not zero: popped, counted in ``ERR_ACT_RESERVED``;
* deactivation: ``active[q]`` and ``qready[q]`` cleared and popped at the next edge;
* activation of a queue whose active bit is already 1: popped, counted in ``ERR_ACT_ACTIVE``;
* activation of an inactive queue: waits for a service slot that the arbiter grants it (never one before a
  reserved slot, see `Access arbiter`_).

A waiting activation blocks the entries behind it, so the order of the queue manager holds.

Widths and units
================

=====================  ======  ==========================================  ============================================
Field                  Bits    Unit and coding                             Range and saturation
=====================  ======  ==========================================  ============================================
queue tokens           26      signed, 1/128 byte                          -262,144 to 262,143.99 bytes, saturates
queue finish           22      modulo 2^22                                 window 2^21 = 2,097,152
queue stamp            16      cycles, modulo 2^16                         refill owed for at most 65,535 cycles
queue rate             16      mantissa 12, exponent 4, 2^-20 B/cycle      up to 128 B/cycle (870 Gb/s)
queue depth            12      64 bytes                                    up to 262,080 bytes
queue inverse weight   12      256 = weight 1                              0 to 4,095
tenant tokens (2x)     13      signed, 32 bytes                            -131,072 to 131,040 bytes, saturates
tenant finish          20      modulo 2^20                                 window 2^19 = 524,288
tenant rate (CIR/EIR)  12      mantissa 8, exponent 4, 2^-16 B/cycle       up to 127.5 B/cycle
tenant CBS, EBS        6       2,048 bytes                                 up to 129,024 bytes
tenant inverse weight  10      256 = weight 1                              0 to 1,023
VP tokens (2x)         19      signed, 1 byte                              -262,144 to 262,143 bytes, saturates
VP finish              22      modulo 2^22                                 window 2^21
VP stamp, tgstamp      16      cycles, modulo 2^16
VP rate (CIR/EIR)      12      as tenant
VP CBS, EBS            6       4,096 bytes                                 up to 258,048 bytes
VP inverse weight      10      256 = weight 1                              0 to 1,023
root snapshots (2x)    13      signed, 64 bytes                            -4,096 to 4,095, saturates
root kfinish           22      modulo 2^22
root kinc              16      as VP finish increment                      0 to 65,535
feedback length        26      bytes, used as ``min(len, 65535)``          longer frames charged as 65,535 bytes
=====================  ======  ==========================================  ============================================

Memory words (bit 0 first):

============================  ======================================================================================
Word                          Layout
============================  ======================================================================================
queue state (64)              tokens [25:0], finish [47:26], stamp [63:48]
queue rate row (320)          queue slot ``j`` at [40j+39:40j]; macro ``k`` holds row bits [64k+63:64k]
queue rate field (40)         mantissa [11:0], exponent [15:12], depth [27:16], inverse weight [39:28]
tenant state (46)             committed [12:0], excess [25:13], finish [45:26]
tenant and VP rate (46)       CIR mantissa [7:0], CIR exponent [11:8], EIR mantissa [19:12], EIR exponent [23:20],
                              CBS [29:24], EBS [35:30], inverse weight [45:36]
VP state A (46)               committed [18:0], excess [37:19], finish [7:0] at [45:38]
VP state B (46)               finish [21:8] at [13:0], VP stamp [29:14], tgstamp [45:30]
============================  ======================================================================================

Exact charges and windows:

* Queue and VP tokens are charged exactly for every length up to 65,535 bytes. Tenant tokens round each length to
  32 bytes (nearest, ties up); the error is at most 16 bytes a frame in either direction.
* The finish increment is exact while ``len * iw < 2^24`` at the queue and VP level and ``< 2^22`` at the tenant
  level: 65,535 bytes at weight 1 (queue, VP) and 16,383 bytes (tenant). Longer products saturate.
* The compare window is half the finish width: 2^21 = 32 x 65,536 at the queue and VP level and 2^19 = 32 x 16,384 at
  the tenant level, so every window holds 32 largest increments, one for each pick that can be in flight.

Depth rule and status
=====================

A drained node is refilled by the sweep within ``T`` cycles:

* a requesting sweep takes a step in every reserved slot, one service slot in four, or in the service slot before
  it (see `Access arbiter`_), so its ``n``-th step comes by its ``n``-th reserved slot, within ``16 * n`` cycles;
* a flagged group waits for at most the 191 other flagged groups and the round-robin steps between them, which are
  one in four: 256 steps, ``T = 256 * 16 = 4,096`` cycles.

A bucket therefore delivers its rate only if its depth in bytes is at least ``rate * T + NOMINAL``, with the rate in
bytes a cycle. With ``N < 8`` multipliers a queue's worst case is ``ceil(8 / N)`` times longer and ``T`` grows
with it.

The register file checks the rule whenever a rate word is written, for the queue bucket and for both buckets of a
tenant or VP:

* queue: ``depth_bytes < ceil(m * 2^e * T / 2^20) + NOMINAL``;
* tenant and VP: ``depth_bytes < ceil(m * 2^e * T / 2^16) + NOMINAL``.

A violation sets the level's bit in ``DEPTH_STATUS`` and records the node number. The write itself is performed.

Reset and initialization
========================

Core reset
----------

``rst_n`` is synchronized into ``clk`` by two flip-flops; the core reset is synchronous after that. The synchronizer
samples ``rst_n`` like any input, so the core enters reset at the third ``clk`` edge after ``rst_n`` falls, and
words, credits and grants that transfer at the two edges before are lost with the reset. ``rst_n`` must be low for at
least four ``clk`` cycles. While the core is in reset:

* every core flip-flop but the rate-on bits takes its reset value: credits, picks in flight, in-flight FIFO, refund
  FIFO, caches, active and ready bits, keys, flags, pointers, counters, ``CTRL``, ``NOMINAL``, ``SWEEP_INTERVAL``,
  error counters and ``DEPTH_STATUS``;
* ``act_ready`` and ``gnt_valid`` are low, and credits and feedback at the pins are dropped;
* a register request waiting in the crossing is not acknowledged.

After reset, cycles 0 to 127 are the initialization walk. In cycle ``k`` the walk writes zero to address ``k`` of
every queue state memory and, for ``k < 32``, of every tenant and VP state memory. No pass, service operation or
intake pop happens before cycle 128, and ``act_ready`` rises in cycle 128 at the earliest. Credits and feedback are
taken during the walk. The rate memories and the rate-on bits beside them keep their contents across a core reset
and are undefined after power-up, so software writes every rate word before it sets ``CTRL.ENABLE``.

A core reset drops the grants awaiting feedback. Feedback for them that arrives after the reset matches nothing and is
counted.

Register-domain reset
---------------------

``reg_rst_n`` is synchronized into ``reg_clk`` by two flip-flops and takes effect at the third ``reg_clk`` edge after
it falls, like ``rst_n`` in its own domain. It resets only the register side of the crossing:
``reg_ack`` and ``reg_rdata`` go to 0 and the request to the core falls. The core finishes an access that it has
started and then drops its acknowledge. The register side leaves reset waiting for that acknowledge to be low, and
only then accepts a request. An access cut short by a register-domain reset may or may not take effect.
``reg_rst_n`` must be low for at least four ``reg_clk`` cycles.

At power-up both resets are asserted, and ``rst_n`` must stay low until ``reg_rst_n`` has been low for at least four
``reg_clk`` cycles. The register side then holds no request when the core first looks at the crossing, and the core
cannot take a stale request for one pending across a core reset.

Throughput and latency
======================

* Three grant passes in four cycles: 0.75 grants a cycle, 750 per 1,000 cycles, 637.5 M/s.
* A pick holds its pick in flight from ``R`` until edge ``X + 1`` of its correction. With the grant transferred in
  ``R + 10`` and feedback seen at the pin ``λ`` cycles after the transfer, the correction is prepared in
  ``R + 11 + λ`` and applied in ``R + 12 + λ``, and the pick in flight is free again in ``R + 13 + λ``. With 32 picks
  in flight the rate is therefore at most ``32 / (13 + λ)`` grants a cycle. A correction waits one cycle when its
  preparation would fall in slot 3 or a refund goes first.
* Full rate needs ``32 / (13 + λ) >= 0.75``, so λ up to 29 cycles. At the interface's 16 cycles,
  ``32 / 29 = 1.10`` leaves margin, and about ``0.75 * 29 = 22`` picks are in flight.
* A grant waiting because ``gnt_ready`` is low does not stop the pipeline. It waits in the in-flight FIFO, and the
  pick limit stops new picks.

Units and internal interfaces
=============================

The RTL is split between two authors: the core (root, passes, caches, refill, sweep, arbiter, service slot, top) and
the periphery (wrappers, intake, grant interface, in-flight FIFO, feedback match, correction requests, register port
and register file). Each module ``name`` is in ``rtl/name.sv``.

=================  =========  ==================================================================
Module             Author     Function
=================  =========  ==================================================================
``ogma_txs``       core       top level, memory instances, reset synchronizers
``timebase``       core       ``now``, ``slot``, initialization walk
``root``           core       VP keys, pick condition, 32-way compare
``vp_pass``        core       VP pass, VP cache, key refresh values
``tenant_pass``    core       tenant pass, ``tpos``, tenant cache, tenant snapshot forward
``queue_pass``     core       queue pass, ``active``, ``qready``, queue cache
``node_cache``     core       32-entry associative cache (tenant and queue level)
``refill``         core       one bucket's refill product, shift and clamp
``sweep``          core       flags, round-robin and flag pointers, step choice
``service``        core       access arbiter and service operation sequencing
``mem_2p_128x64``  periphery  wrapper of ``fakeregfile_128x64``
``mem_1p_128x64``  periphery  wrapper of ``fakeram7_128x64``
``mem_2p_32x46``   periphery  wrapper of ``fakeregfile_32x46``
``mem_1p_32x46``   periphery  wrapper of ``fakeram_32x46``
``clock_gate``     periphery  integrated clock gate wrapper, test enable on ``scan_en``
``reset_sync``     periphery  two-flop synchronizer of an active-low reset
``sync_bits``      periphery  two-flop synchronizer of level signals
``act_intake``     periphery  activation FIFO and head decode
``grant_if``       periphery  credit counter, output register, in-flight FIFO
``feedback``       periphery  feedback registers, match, refund FIFO, correction preparation
``reg_port``       periphery  register-clock side of the port and the crossing
``reg_file``       periphery  core-side registers, counters, depth-rule check, access sequencing
=================  =========  ==================================================================

Every core-domain module has inputs ``clk`` and ``rst`` (synchronous, active high, from the core reset synchronizer)
and ``scan_en`` where it owns clock gates. These are left out of the tables below. Widths are in brackets; vectors are
``[n-1:0]``.

Core to periphery
-----------------

===================  =====  ============  ======================  =================================================================================
Signal               Width  From          To                      Meaning
===================  =====  ============  ======================  =================================================================================
``now``              16     timebase      all                     cycle counter
``slot``             2      timebase      all                     slot counter
``run``              1      timebase      all                     initialization walk finished (cycle 128 on)
``init_addr``        7      timebase      top                     address of the initialization walk, valid while ``run`` is 0
``credit_avail``     1      grant_if      root                    credit count above 0
``inflight_full``    1      grant_if      root                    32 picks in flight
``pick``             1      root          grant_if                root pick in this cycle, takes a credit and a pick in flight
``grant_valid``      1      queue_pass    grant_if                grant produced at the coming edge (queue compare stage succeeded)
``grant_queue``      10     queue_pass    grant_if                granted queue
``grant_tclass``     1      queue_pass    grant_if                tenant used class, 1 = committed
``grant_vclass``     1      queue_pass    grant_if                VP used class, 1 = committed
``grant_iwq``        12     queue_pass    grant_if                queue inverse weight
``grant_iwt``        10     queue_pass    grant_if                tenant inverse weight
``grant_iwv``        10     queue_pass    grant_if                VP inverse weight
``fail_early``       1      vp_pass       grant_if                pass failed at ``R + 4``: credit and pick return at the coming edge
``refund_valid``     1      queue_pass    feedback                pass failed at ``R + 9``: refund enters the FIFO at the coming edge
``refund_tenant``    7      queue_pass    feedback                tenant of the failed pass (VP = tenant / 4)
``refund_tclass``    1      queue_pass    feedback                tenant used class
``refund_vclass``    1      queue_pass    feedback                VP used class
``refund_inct``      14     queue_pass    feedback                tenant nominal finish increment charged
``refund_incv``      16     queue_pass    feedback                VP nominal finish increment charged
``corr_valid``       1      feedback      passes                  correction applied in this cycle (``X``)
``corr_queue``       10     feedback      passes                  queue number; for a refund the tenant times 8
``corr_qlevel``      1      feedback      queue_pass              the correction touches the queue level (0 for a refund)
``corr_tclass``      1      feedback      tenant_pass             tenant bucket to correct, 1 = committed
``corr_vclass``      1      feedback      vp_pass                 VP bucket to correct, 1 = committed
``corr_dtq``         26     feedback      queue_pass              queue token delta, 1/128 byte, signed
``corr_dfq``         22     feedback      queue_pass              queue finish delta, modulo 2^22
``corr_dtt``         13     feedback      tenant_pass             tenant token delta, 32 bytes, signed
``corr_dft``         20     feedback      tenant_pass             tenant finish delta, modulo 2^20
``corr_dtv``         19     feedback      vp_pass                 VP token delta, bytes, signed
``corr_dfv``         22     feedback      vp_pass                 VP finish delta, modulo 2^22
``corr_done``        1      feedback      grant_if                a pick in flight returns at the coming edge
``corr_credit``      1      feedback      grant_if                a credit returns at the coming edge
``act_head_valid``   1      act_intake    service                 head is an activation of an inactive queue
``act_head_queue``   10     act_intake    service, queue_pass     queue of the head
``act_head_active``  1      queue_pass    act_intake              ``active`` of the head's queue
``act_grant``        1      service       act_intake, queue_pass  activation granted: pop and set ``active`` at the coming edge
``deact_valid``      1      act_intake    queue_pass              deactivation: clear ``active`` and ``qready`` at the coming edge
``deact_queue``      10     act_intake    queue_pass              queue to deactivate
``reg_mem_req``      1      reg_file      service                 register access waits for a service slot
``reg_mem_kind``     3      reg_file      service                 0 queue rate, 1 tenant rate, 2 VP rate, 3 queue state, 4 tenant state, 5 VP state
``reg_mem_addr``     10     reg_file      service                 node number
``reg_mem_word``     2      reg_file      service                 word of a VP state read-back
``reg_mem_write``    1      reg_file      service                 this slot writes the rate row (second slot of a rate write)
``reg_mem_wdata``    46     reg_file      service                 the new rate field, 40 bits for a queue
``reg_mem_grant``    1      service       reg_file                granted in this service slot
``reg_mem_rdata``    64     service       reg_file                field read in ``S + 2``, valid in ``S + 3``
``ctrl_enable``      1      reg_file      root                    ``CTRL.ENABLE``
``nominal``          16     reg_file      all                     ``NOMINAL``
``sweep_interval``   8      reg_file      sweep                   ``SWEEP_INTERVAL``
``err_reserved``     1      act_intake    reg_file                count one reserved-bits error
``err_active``       1      act_intake    reg_file                count one activation of an active queue
``err_unmatched``    1      feedback      reg_file                count one unmatched feedback
``err_credit``       1      grant_if      reg_file                count one credit dropped at 255 held
``status_inflight``  6      grant_if      reg_file                picks in flight
``status_credits``   8      grant_if      reg_file                credits held
``view_select``      5      reg_file      passes, root            word of a summary read-back
``view_data``        32     passes, root  reg_file                that word, combinational
===================  =====  ============  ======================  =================================================================================

Between core modules
--------------------

============================  =========  ===============  ====================  ==============================================================================
Signal                        Width      From             To                    Meaning
============================  =========  ===============  ====================  ==============================================================================
``root_valid``                1          root             vp_pass, tenant_pass  pass started in this cycle
``root_vp``                   5          root             vp_pass, tenant_pass  picked VP
``key_refresh``               1          vp_pass          root                  key refresh at the coming edge
``key_vp``                    5          vp_pass          root                  VP of the refresh
``key_snapc``, ``key_snape``  13, 13     vp_pass          root                  refreshed snapshots, ``p`` already subtracted
``key_finish``                22         vp_pass          root                  refreshed ``kfinish``
``key_inc``                   16         vp_pass          root                  refreshed ``kinc``
``key_inc_load``              1          vp_pass          root                  ``kinc`` is reloaded (not for a correction)
``vready``                    32         tenant_pass      root                  OR of ``tready`` per VP
``qany``                      128        queue_pass       tenant_pass           OR of ``qready`` of the queues that are not stale, per group
``tactive``                   128        queue_pass       tenant_pass           OR of ``active`` per group
``vactive``                   32         queue_pass       root                  OR of ``active`` per VP
``tenant_return``             1          queue_pass       tenant_pass, root     the activation in ``W`` returns its tenant
``return_tenant``             7          queue_pass       tenant_pass, root     that tenant (the VP is its top five bits)
``vp_return``                 1          queue_pass       root                  and returns its VP
``vp_stale``, ``vp_pend``     32, 32     root             vp_pass               stale and pending bits of the VPs
``vtime``                     22         root             vp_pass               ``kfinish`` of the last root winner before its charge
``vtime_valid``               1          root             vp_pass               a root pick has been made since reset
``restamp_done``              1          vp_pass          root                  a VP step restamps ``restamp_vp`` at the coming edge
``restamp_vp``                5          vp_pass          root                  VP of the step
``mark_flags``                32         root             sweep                 VP flags of the root's marks and of a VP return
``vp_ok``                     1          vp_pass          tenant_pass           VP confirmed at ``R + 4``
``vp_class``                  1          vp_pass          tenant_pass           VP used class
``vp_incv``                   16         vp_pass          tenant_pass           VP nominal finish increment
``vp_iwv``                    10         vp_pass          tenant_pass           VP inverse weight
``tenant_found``              1          tenant_pass      vp_pass               a tenant is eligible at ``R + 4``
``to_queue_valid``            1          tenant_pass      queue_pass            pass succeeded at ``R + 4``; queue stages start at ``R + 5``
``to_queue_tenant``           7          tenant_pass      queue_pass            picked tenant = queue group
``to_queue_info``             54         tenant_pass      queue_pass            classes, ``iwt``, ``iwv``, ``inct``, ``incv``
``svc_valid``                 1          service          passes, sweep         operation granted in this service slot
``svc_kind``                  3          service          passes                activation, queue-group, tenant-group or VP step, register read or rate access
``svc_group``                 10         service          passes                group, VP or node of the operation
``flag_set``                  192        passes           sweep                 flags to set at the coming edge
``sweep_req``                 1          sweep            service               a step is wanted
``sweep_group``               8          sweep            service               group of the step, 0 to 191
``sweep_grant``               1          service          sweep                 step granted in this service slot
``mem_*``                     per macro  passes, service  top                   read and write ports, one bundle per wrapper instance
============================  =========  ===============  ====================  ==============================================================================

The periphery modules' own ports are the interface ports of ``interface.rst`` and the signals above. The register
port has these crossing signals: ``xreq`` (register to core, level), ``xwe``, ``xaddr`` [16], ``xwdata`` [32]
(stable while ``xreq`` is high), ``xack`` (core to register, level) and ``xrdata`` [32] (stable while ``xack`` is
high).

Memories and wrappers
=====================

Every macro sits behind a wrapper with one clock ``clk`` and plain port names (``read_en``, ``read_addr``,
``read_data``, ``write_en``, ``write_addr``, ``write_data``, ``write_mask`` for the two-port; ``enable``, ``write``,
``addr``, ``write_data``, ``read_data`` for the single-port), which instantiates the macro as ``u_macro``. Read data
appears in the cycle after the read address and holds while the port is idle. The design never issues a read and a
write of one address at one edge. Simulation uses the project's behavioural models of the four macros.

====================  ==========================  =======  ===============  ======================================
Instance              Macro                       Count    Address          Contents
====================  ==========================  =======  ===============  ======================================
``u_qstate_0`` .. 7   ``fakeregfile_128x64``      8        queue group      queue state of slot ``j``
``u_qrate_0`` .. 4    ``fakeram7_128x64``         5        queue group      queue rate row, 64 bits each
``u_tstate_0`` .. 3   ``fakeregfile_32x46``       4        VP               tenant state of slot ``t % 4``
``u_vstate_0`` .. 1   ``fakeregfile_32x46``       2        VP               VP state A and B
``u_trate_0`` .. 3    ``fakeram_32x46``           4        VP               tenant rate of slot ``t % 4``
``u_vrate``           ``fakeram_32x46``           1        VP               VP rate
====================  ==========================  =======  ===============  ======================================

That is 8 + 5 + 6 + 5 = 24 instances, all in ``ogma_txs``. The state memories use the write mask for the write-backs
of single members and for ``tgstamp``.

Clock gates
===========

Every gate is a ``clock_gate`` with its test enable on ``scan_en``. The enable is registered or computed from
flops of the cycle before, so it never depends on a pin.

==============================  ==========================================================================
Register group                  Enable
==============================  ==========================================================================
root keys                       a root pick or a key refresh in this cycle
VP and tenant stages R+1..R+4   stage valid (pass or service operation in that stage)
queue stages R+5..R+9           stage valid
tenant and queue caches         two gates an entry: the field that a service update writes (a write, correction
                                or update of that entry) and the rest (a write or correction of it); tags, counts
                                and valid bits share one gate for any such event or drain step at the level
VP cache                        one gate a VP entry (a write or correction of it); counts and valid bits share
                                one gate as above
active and ready bits           a compare stage, service write, correction or intake pop
queue stale bits                a queue compare stage or service write
tenant stale and pending bits   a tenant compare stage, tenant-group write stage or tenant return
in-flight FIFO entries          grant produced or feedback recorded
correction registers            correction prepared
sweep and arbiter state         service slot cycle
register file (core side)       register access accepted
==============================  ==========================================================================

Counters that run always (``now``, ``slot``), the input and output registers of the ports and the register-clock
side are not gated. The macros' clocks are not gated; their enables are low when idle.

Floorplan and clocking
======================

* The die is 331.29 x 220.86 um (3:2, 73,169 um2), a whole number of 0.054 um sites and 0.27 um rows. The core is
  inset 1.08 um on every side, 329.13 x 218.70 um (71,981 um2, 810 rows of 6,095 sites). These figures come from
  the floorplan of the RTL at its freeze (see `RTL freeze`_) and are frozen in the flow's settings.
* Queue cluster, west of centre: the eight queue state macros in a north row and a south row of four, as facing
  pairs (MY, 8 um channel, R0); the five queue rate macros in a column along the west edge, MY; the queue pass
  between them.
* Tenant and VP cluster, east of centre: the eleven 32x46 macros in north and south rows as facing pairs, with the
  root and the VP and tenant passes between them.
* Grant interface in the north-east corner; sweep and arbiter at the centre; register port and crossing at the south
  edge, east of centre.
* Macros are placed R0 or MY only, with 2 um halos and soft blockages in the channel mouths.
* Power grid: the supplies enter on M9 straps (1.6 um at 21.6 um pitch), which are the block's pins. M8 straps
  run across at 7.2 um pitch, and M7 straps at 10.8 um tie them to the M6 and M5 straps (5.4 um pitch) and so to
  the M1 and M2 rails. Each macro has M5 straps of its own at 1.08 um pitch over its M4 supply bars, tied to the
  core's M6. The north macro row needs all three: with M7 and M8 at the M9 pitch it sat 17 um above the last M8
  strap and fed through one via per supply bar, and its static drop was 8.3% on VDD and 5.4% on VSS. M8 and M9
  carry no signals, so their pitch costs no tracks. The extra M7 straps block about 6% of the M7 tracks.
* Pins: activation on the west edge; credits, grant and feedback in the upper half of the east edge (north edge after
  the ECO); register port on the south edge east of centre; ``clk`` and ``rst_n`` at the south centre; scan on the
  south edge.
* Clock: ``clk`` enters at the south centre. The tree uses LVT or SLVT buffers with an M5 wire model. Each clock gate
  is the last level and drives at most 16 flops within 30 um of half perimeter, copies of the gate taking the rest.
  Gated, free and macro branches are balanced to equal depth. The 24 macro clock pins are taken off the tree before
  it is built and hung on the register tree after it, each from the nearest leaf that drives flops or clock gates,
  and from a level higher where that brings it nearer the median flop and the net has a pin within 60 um. On the routed design a free flop whose outgoing paths miss
  setup, while its input keeps setup slack and its output hold slack, is clocked a level earlier if that stays
  within 70 ps of the latest sink. Insertion delay is at most 350 ps and skew at most 80 ps, macro pins included.
* ``reg_clk`` drives only the register side of the port and its scan chain.

Sizes and margins
=================

Core size. The first floorplan sizes the core from the synthesized cell area ``A_syn`` times 1.2 (scan, hold
buffers, clock tree and repair), plus taps and macros, at 52% utilization:

* macros: ``8 x 8.36 x 33.6 + 5 x 16.72 x 21.6 + 6 x 6.08 x 16.8 + 5 x 6.08 x 11.2 = 2,247.2 + 1,805.8 + 612.9 +
  340.5 = 5,006.3 um2``;
* the plan's estimate of ``A_syn = 8,000 um2`` gave ``(9,600 + 5,006) / 0.52 = 28,090 um2``, a 206 x 137 um die;
* the synthesized design has ``A_syn = 20,022 um2`` of standard cells (143,743 cells, 21,150 flip-flops), so the
  core is sized for it. The trial layouts grew the cells 1.25 times from synthesis to routing, not 1.2, so the
  factor is 1.25: ``(20,022 x 1.25 + 5,006 + 168) / 0.52 = 58,080 um2``, 295.92 x 196.56 um on the site grid;
* the die was last sized from the frozen RTL's scan netlist, ``A_syn = 25,546 um2`` at the floorplan. Its layout in
  the earlier outline grew the cells 1.256 times to routing, so the factor is 1.26: ``(25,546 x 1.26 + 5,006 + 203)
  / 0.52 = 71,918 um2`` planned, 810 rows of 6,095 sites at 3:2. The outline is frozen from this pass. The frozen
  RTL synthesizes to 25,229 um2 of standard cells (30,236 um2 with the macros).

=======================================  ============================================================
Item                                     Figure
=======================================  ============================================================
period at SS 0.63 V 100 C                1,176 ps; 1,141 ps after the 35 ps setup uncertainty
macro clock to output                    218 ps (typical-only view), 240 ps with the 10% derate
activation input path                    1,176 - 470 = 706 ps (671 ps); after the ECO 564 ps (529 ps)
grant and credit paths                   1,176 - 420 = 756 ps (721 ps); after the ECO 588 ps (553 ps)
length feedback path                     1,176 - 530 = 646 ps (611 ps); after the ECO 588 ps (553 ps)
register port                            4.5 ns of 10 ns on ``reg_clk``
credit to grant                          12 or 13 cycles, 14 allowed
grant rate                               750 per 1,000 cycles; full rate for feedback up to 29 cycles
picks in flight at 16-cycle feedback     about 22 of 32
cells                                    about 50,000 placed, about 12,000 flip-flops (estimate); 186,249
                                         synthesized with 25,360 flip-flops (measured, RTL ``2f658f0``)
macros                                   24, 5,006 um2
=======================================  ============================================================

The figures that rest on the macros' typical-only views are estimates. The ECO figures are the budgets of the ECO
revision, which is not started (see the integration notes, Pins and the ECO revision).

RTL freeze
==========

The RTL is frozen at commit ``2f658f0``, because it mends every fault seen at its ports and its layout meets
timing. The freeze sets the die at 331.29 x 220.86 um (73,169 um2), which the flow's settings hold, and the routed
design fills 51.6% of its core. An RTL change needs a reason from a sign-off report, a review or a failing test.
