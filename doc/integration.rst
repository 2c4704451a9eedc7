==========================
Ogma-TXS integration notes
==========================

Ogma-TXS (``ogma_txs``) is the transmit shaping scheduler of one 400 GbE port. The queue manager tells it which of the
1,024 transmit queues hold frames, the port hands it one credit for each frame it can take, and for every credit the
block names the queue that sends next on its grant interface. The port returns the length of each granted frame, and
software programs rates, depths and weights through a register port.

The NIC carries two instances, one for each port. They share no state and no pins. Each instance has its own clock,
reset, register and scan pins, its own window in the register address space, and its own queue manager, port and
descriptor-fetch interfaces. Everything below applies to each instance alone.

The ports, the register map and the outcome of every request that meets another are given in ``interface.rst``. The
cycle rules behind the grant order are in the specification (``plan.rst``).

Neighbours
==========

=======================  =========================================  ======================================
Neighbour                Ports                                      Direction
=======================  =========================================  ======================================
queue manager            ``act_valid``, ``act_ready``,              activations and deactivations in
                         ``act_data[31:0]``
port                     ``crd_valid``                              credits in, one a cycle at most
descriptor-fetch engine  ``gnt_valid``, ``gnt_ready``,              grants out
                         ``gnt_queue[9:0]``
port                     ``len_valid``, ``len_queue[9:0]``,         length feedback in
                         ``len_bytes[25:0]``
register bus             ``reg_req``, ``reg_we``, ``reg_addr``,     four-phase level handshake on
                         ``reg_wdata``, ``reg_ack``, ``reg_rdata``  ``reg_clk``
test controller          ``scan_en``, ``scan_in[7:0]``,             scan shift
                         ``scan_out[7:0]``
=======================  =========================================  ======================================

Every input is sampled into a register inside the block, and no input reaches an output without a register, so the
neighbours see no combinational path through the block.

Clocks and resets
=================

============  =================================  ====================================================
Clock         Frequency                          Notes
============  =================================  ====================================================
``clk``       850 MHz in ``func``, 100 MHz in    core clock, enters at the south centre
              ``shift``
``reg_clk``   100 MHz in both modes              asynchronous to ``clk``, drives only the register
                                                 side of the port and scan chain 7
============  =================================  ====================================================

* ``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is synchronized by two flip-flops in its own
  domain, and the logic behind them is reset synchronously, so both clocks must run while their resets are asserted.
* ``rst_n`` must stay low for at least four ``clk`` cycles, and ``reg_rst_n`` for at least four ``reg_clk`` cycles.
* The synchronizers sample a reset like any input, so the core enters reset at the third ``clk`` edge after
  ``rst_n`` falls, and words, credits and grants that transfer at the two edges before are lost with the reset. The
  register side enters reset at the third ``reg_clk`` edge after ``reg_rst_n`` falls.
* At power-up both resets are asserted, and ``rst_n`` stays low until ``reg_rst_n`` has been low for at least four
  ``reg_clk`` cycles. The register side then holds no request when the core first looks at the crossing.
* After power-up either reset may be applied alone. Each resets only its own side.
* After ``rst_n`` is released the core runs a 128-cycle initialization walk that clears the state memories.
  ``act_ready`` rises at the end of it at the earliest, and ``STATUS[0]`` reads 1 once it is done.

Bring-up and register programming
=================================

The rate memories are undefined after power-up and keep their contents across both resets. Every other register
returns to its reset value on a core reset. We bring an instance up in this order:

1. Release ``reg_rst_n`` and ``rst_n``, in the power-up order above. Register accesses can start at once, and
   accesses to the memories wait until the initialization walk has finished.
2. Write ``NOMINAL`` if the default of 1,518 bytes does not suit the port, and ``SWEEP_INTERVAL`` if wanted. The depth
   rule below is checked with the ``NOMINAL`` in force when each rate word is written, so ``NOMINAL`` goes first.
3. Write every rate word: both words of each queue, tenant and VP. A rate mantissa of 0 turns a bucket off.
4. Write ``DEPTH_STATUS``, write one word of every tenant and VP again, then read ``DEPTH_STATUS``. Each write is
   checked with the node's other word as memory holds it at that moment, so the checks of step 3 can report the
   undefined word after power-up or a word that was about to change. A set bit names the level (queue, tenant or VP)
   of a configuration that breaks the depth rule, and bits [25:16] hold the last such node. Any write clears the
   register.
5. Set ``CTRL.ENABLE``. The root starts picking once credits and active queues are present.

The queue manager may send activations as soon as ``act_ready`` is high, before or after ``CTRL.ENABLE`` is set.

``NOMINAL`` is changed only while the block is disabled and idle, because the corrections of picks in flight use the
value in force when they are prepared. Clear ``CTRL.ENABLE``, wait until ``STATUS[13:8]`` (picks in flight) reads 0,
write ``NOMINAL``, and set ``CTRL.ENABLE`` again. Passes already started finish after ``ENABLE`` is cleared, and their
grants still need their feedback before the count reaches 0. Each VP's root key keeps the finish increment of the old
value until the VP's next pass or VP step of the sweep, which takes ``NOMINAL`` as it stands in its refill stage, so
the first root pick of a VP after the change may charge its key with the old increment. The sweep's VP steps go on
while ``ENABLE`` is 0, and waiting one sweep round (at most 32,256 cycles) before setting ``ENABLE`` again refreshes
every key.

A rate word can be rewritten while traffic runs. The write takes two service slots (a read of the node's memory row,
then a write of the whole row), the other nodes of the row keep their fields, and passes that read the row after the
write slot use the new rate. After rewriting both words of a tenant or VP, write ``DEPTH_STATUS``, write one of the
two words again and read ``DEPTH_STATUS``, as in step 4.

Depth rule
==========

A drained bucket is refilled by the sweep within ``T = 4,096`` cycles. A bucket therefore delivers its configured rate
only if its depth in bytes is at least ``rate * T + NOMINAL``, with the rate in bytes a cycle. With fewer than eight
queue refill multipliers, ``T`` for queues grows by ``ceil(8 / REFILL_MULTIPLIERS)``. The block is built with four,
so a queue bucket needs ``rate * 8,192 + NOMINAL`` bytes, while tenants and VPs keep ``T = 4,096``.
``STATUS[27:24]`` reads the built value.

The register file checks every rate write against this rule for the queue bucket and for both buckets of a tenant or
VP, and records a violation in ``DEPTH_STATUS``. The write is performed either way. A bucket that breaks the rule
still works, but delivers less than its configured rate.

Credits, grants and feedback
============================

* The port gives one credit in each cycle that ``crd_valid`` is high. The block holds up to 255 credits, and a credit
  at the pin beyond that is dropped and counted in ``ERR_CREDIT_OVERFLOW``.
* On an idle block a grant reaches the pins 12 cycles after its credit, or 13 when the credit meets a service slot.
  The limit is 14.
* ``gnt_ready`` may stay low for any time. Grants wait in the block, and it stops picking at 32 picks in flight.
* For every transferred grant the port returns exactly one feedback, in grant order, with ``len_queue`` equal to the
  granted queue. Feedback must reach the pins at most 16 cycles after the cycle in which its grant transferred, and
  may arrive in that same cycle.
* A length of zero means the queue was empty. The block refunds the charge and takes the credit back itself, so the
  port must not re-issue that credit. The same holds for a pick that ends without a grant.
* Lengths above 65,535 bytes are charged as 65,535 bytes.
* Feedback that does not match the oldest grant awaiting feedback is dropped and counted in ``ERR_FB_UNMATCHED``.

Each grant holds one of 32 picks in flight from its pick until its feedback is applied. With feedback ``λ`` cycles
after the transfer, the block sustains at most ``32 / (13 + λ)`` grants a cycle. That is the full rate of 0.75 grants
a cycle (637.5 M grants/s) for ``λ`` up to 29 cycles, so the interface's 16 cycles leave margin. A slower feedback path
lowers the grant rate to at most ``32 / (13 + λ)``.

Core reset in traffic
=====================

A core reset clears the credits held, the grants awaiting feedback (including those not yet transferred) and every
queue's active bit. While the core is in reset ``act_ready`` and ``gnt_valid`` are low, and credits and feedback at
the pins are dropped. The block has no pin that reports a core reset, so the NIC's reset logic must let the port and
the queue manager know of it. Once the core leaves reset:

* The port re-issues every credit that it had given and that has not come back as a transferred grant. Credits are
  taken again from the first cycle after the reset, during the initialization walk too.
* Feedback for grants from before the reset matches nothing, is dropped and counted in ``ERR_FB_UNMATCHED``. It does
  no harm, so the port need not hold it back.
* The queue manager re-sends an activation for every non-empty queue once ``act_ready`` rises.
* Software writes ``NOMINAL`` and ``SWEEP_INTERVAL`` again if they were changed, then sets ``CTRL.ENABLE``. The rate
  words survive the reset and need not be written again.
* A register access that was in progress is performed once more after the reset. Reads have no side effect and
  writes are idempotent, so the repeat is harmless.

A register-domain reset alone leaves the scheduling untouched. An access cut short by it may or may not take effect,
so software repeats it. The register side accepts a new request once the core's acknowledge has fallen, a few ``clk``
cycles after the reset.

Outline
=======

The die is derived from the synthesized cell area, as ``plan.rst`` shows under sizes and margins, and comes to about
300 x 200 um. The first estimate of 206 x 137 um assumed a far smaller synthesized area. ``plan.rst`` gives the exact
outline, and the LEF view carries it.

Pins and the ECO revision
=========================

Two revisions are specified with the same ports and the same logic. The base revision ``ogma_txs`` has the grant
interface on the east edge. The ECO revision ``ogma_txs_eco`` moves it to the north edge, in the pin order of the
descriptor-fetch engine, and tightens the budgets of the activation and grant interfaces, as a script on the routed
base that keeps it logically equivalent. Only the base is delivered now. The ECO revision is not started: it has no
script, pin order, constraints or sign-off configuration yet, and the base's port paths have not been timed against
its budgets. The table gives both revisions' budgets.

The delays below are the share of the ``clk`` period (1,176 ps) taken outside the block, given as input and output
delays. The specification derives the share left inside.

=========================  =================================  ==============================  ==============================
Interface                  Ports                              Base: side, delay               ECO: side, delay
=========================  =================================  ==============================  ==============================
core clock and reset       ``clk``, ``rst_n``                 south centre                    south centre
activation                 ``act_*``                          west, 470 ps                    west, 612 ps
credits                    ``crd_valid``                      east upper half, 420 ps         north, 588 ps
grant                      ``gnt_*``                          east upper half, 420 ps         north, 588 ps
length feedback            ``len_*``                          east upper half, 530 ps         north, 588 ps
register port              ``reg_*``                          south, east of centre, 4.5 ns   unchanged
                                                              on ``reg_clk``
scan                       ``scan_*``                         south, shift mode only          unchanged
=========================  =================================  ==============================  ==============================

After the ECO the length feedback takes the grant interface's 588 ps, which is tighter than its own 530 ps.

Scan
====

* Eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``.
* ``scan_en`` is 1 in mode ``shift``, with both clocks at 100 MHz, and must be held at 0 in mode ``func``. It also
  drives the test enable of every clock gate.
* The chains are stitched after placement, so their order follows the layout and is read from the delivered netlist.
* After reset, ``scan_out`` follows the last flip-flop of each chain, which holds its reset value or is undefined for
  a flip-flop without reset.

Hand-off views
==============

The Makefile builds these views of the base revision from its routed database, in ``build/handoff``:

==========  ==================================================================
View        Contents
==========  ==================================================================
GDS         the layout, with the macros merged in
LEF         the abstract: outline, pins and routing blockages
Liberty     the timing model of the block in each mode (``func``, ``shift``) at the slow and fast
            corners, ``ogma_txs_MODE_CORNER.lib``
netlist     the routed gate-level netlist, with the scan chains stitched
SPEF        the extracted parasitics of the routed design
SDC         the constraints of each mode, ``ogma_txs_func.sdc`` and ``ogma_txs_shift.sdc``
==========  ==================================================================

The ``handoff-check`` target (``tests/README.rst``) checks that every view has the netlist's ports with their
directions.

The memory macros have typical-only timing views. Every figure that rests on them is an estimate: the slack of paths
that start or end at a macro (clock to output 218 ps in the typical view, 240 ps with the 10% derate that sign-off
puts on such views), hold into the macros, and the macros' share of power and IR drop. The block's pins are all
registered away from the macros, so the port timing in the Liberty view does not pass through a macro.
