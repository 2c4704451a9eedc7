=============
Design review
=============

The plan was reviewed before design work started, by working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has the case that fails, its severity, the fix as the specification now has
it (or the reason for none) and the test or run that covers it. Where the specification's fix differs from the plan's,
the row says so.

Runs are named by their testbench plusargs (``+test=NAME``). A run marked *planned* is not in the testbench yet. Of
the runs named here only ``+test=workload`` exists so far, and it has not yet been run on the RTL.

Plan findings
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 36 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With at most 16 grants awaiting feedback, and picks entering the caches about 9 cycles before their grant, full
       rate needs feedback within about 6 to 12 cycles. At a 40-cycle feedback the block gives 0.3 to 0.4 grants a
       cycle, and the caches can overflow before the grant limit stops picks.
     - high
     - Feedback within 16 cycles of the grant's transfer is part of the interface. Picks in flight are counted from
       the root pick until the feedback correction is applied and are limited to 32. The caches have 32 entries, so
       the pick limit is also the cache-full stall and no entry is overwritten. Full rate holds for feedback up to 29
       cycles, and above that the rate is ``32 / (13 + λ)`` grants a cycle.
     - ``+test=workload`` with feedback at its 16-cycle limit (750 grants per 1,000 cycles). Planned: a run at a
       longer feedback latency that checks ``32 / (13 + λ)``, and a run that holds ``gnt_ready`` low until 32 picks
       are in flight.
   * - R2
     - A queue with one frame is granted three times before its feedback. The last-frame flag ``len_last`` of an older
       grant arrives after a new activation, clears the active bit, and a frame is left that is never served.
     - high
     - The queue manager owns queue activity. ``act_data[10]`` activates or deactivates, and the intake keeps the
       order of the words. ``len_last`` is gone. A grant that reaches an emptied queue returns length 0, which
       refunds the charge and returns the credit.
     - Planned: a run that deactivates and reactivates queues while their grants are in flight, with zero-length
       feedback.
   * - R3
     - Finish times advance by the nominal length only, so two equal-weight queues with 64-byte and 1,500-byte frames
       split the bytes 4:96 instead of 50:50.
     - high
     - The feedback correction adds ``inc(L) - inc(NOMINAL)`` to the finish time at the queue, tenant and VP level,
       with the three inverse weights carried in the in-flight FIFO entry. The plan's product
       ``(L - NOMINAL) * inverse weight`` became a difference of two saturated increments.
     - Planned: a fairness run with unequal frame sizes that checks byte shares.
   * - R4
     - A credit registered one cycle before the service slot waits a cycle, and the plan's 13 stages then give a grant
       at cycle 15.
     - high
     - The latency is counted pin to pin, input register and slot wait included: 12 cycles, 13 when the credit meets
       a service slot, 14 allowed.
     - Planned: a latency run that starts a credit in each of the four slot phases on an idle block.
   * - R5
     - A pass that finds no eligible tenant or queue has already charged its VP and tenant 1,518 bytes that no feedback
       refunds. A shaped queue alone in its tenant makes the tenant pay three times what it sends, and cache entries
       never retire.
     - high
     - Differs from the plan. A pass that fails at the VP and tenant stage charges nothing and takes no cache
       reference, and its credit and pick return at once. A pass that fails at the queue stage sends a refund through
       the refund FIFO and the correction path, which returns the VP and tenant charges, the cache references, the
       credit and the pick.
     - Planned: a single shaped queue under a committed-rate tenant, checking the tenant's committed service.
   * - R6
     - A VP with 100 Gb/s CIR and a 4,000-byte CBS drains, is marked class none and is refreshed only by the sweep
       once a round. It then delivers 20 to 40 Gb/s.
     - high
     - A drained node sets its group's refill-pending flag, the sweep serves flagged groups first, and it wins at
       least one service slot in four. The refill interval is ``T = 4,096`` cycles, not the plan's 3,072, because a
       flagged group can wait for 191 others and the round-robin steps between them (256 steps of at most 16
       cycles). With fewer than eight refill multipliers, ``T`` for queues grows by ``ceil(8 / N)``. The depth rule
       ``depth >= rate * T + NOMINAL`` is checked at every rate write and recorded in ``DEPTH_STATUS``.
     - Planned: a shaping run that measures delivered rates against the configured ones, inside and outside the depth
       rule, and checks ``DEPTH_STATUS``.
   * - R7
     - A core reset with 12 grants awaiting feedback and 4 credits held loses the credits, and feedback for an old
       grant is matched to the first new one, so charges go to the wrong queue.
     - high
     - Feedback echoes the granted queue on ``len_queue``. Feedback that does not match the oldest grant awaiting it
       is dropped and counted in ``ERR_FB_UNMATCHED``. The integration notes require the port to re-issue its credits
       and the queue manager to re-send activations after a core reset.
     - Planned: a core reset in mid-traffic, with feedback for old grants arriving after it and an access in the first
       cycle after the reset.
   * - R8
     - With a toggle handshake, a register-domain reset after an odd number of accesses starts a phantom access in the
       core, and a core reset in mid-access runs the access twice or hangs the register side.
     - high
     - A four-phase level handshake. Each reset clears only its own side, and the register side leaves reset waiting
       for the core's acknowledge to fall. No register has a read side effect, so an access repeated after a core
       reset is harmless. An access cut short by a register-domain reset may or may not take effect.
     - Planned: a register-domain reset and a core reset, each alone during an access, and an access in the first
       cycle after each.
   * - R9
     - A tenant's 46-bit word cannot hold a 16-bit stamp and two token counts that absorb a 26-bit length, and a
       65,536-byte charge to a 15-bit count wraps to a gain.
     - medium
     - The tenant-group stamp ``tgstamp`` moves into VP word B and is shared by the four tenants of a VP. The widths
       table gives every field's unit and range. Token counts and finish increments saturate, lengths above 65,535
       bytes are charged as 65,535, and the compare window is stated (2^21 at the queue and VP level, 2^19 at the
       tenant level).
     - Planned: a run with maximum and near-maximum lengths at every level.
   * - R10
     - A core sized from the synthesized area comes out at 54 to 60% once scan, taps, hold buffers and repair are
       added, and the placed cell count rises 15 to 25%.
     - medium
     - The first core is sized from the synthesized area times 1.2 plus taps and macros, which gives the 205.2 x
       136.08 um core. The 52% target is judged on the routed design, and hold buffers are budgeted inside the 50,000
       cells.
     - Utilization and cell count of every routed run in ``runs/``. ``scripts/check_floorplan.tcl`` checks the
       utilization of the placed design, and ``scripts/cell_mix.py`` counts the cells of a netlist by kind and Vt.
   * - R11
     - Clock gates add a level, so an LVT tree reaches about 376 ps of insertion, and gated, free and macro branches
       balanced by the stock tree builder have shown 133 to 330 ps of skew.
     - medium
     - The clock plan uses LVT or SLVT clock cells, puts each gate as the last level with a bounded load, uses an M5
       wire model, takes the 24 macro clock pins off the tree and hangs them on the register tree after it is built,
       and balances the branches to equal depth.
     - Planned: the insertion and skew script on every routed run, macro clock pins included.
   * - R12
     - The locked limits set ``cells = 100000`` and have no goals on clock latency or skew.
     - low
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by half, and the
       placed count is held near 50,000 by the project's own figure. Sign-off's latency and skew figures leave out the
       macro clock pins, so our own script measures both against 350 ps and 80 ps.
     - ``scripts/cell_mix.py`` for the cell count. Planned: the insertion and skew script.
   * - R13
     - A register write to a single-port rate word has no write mask.
     - low
     - The write is a read of the node's row in one service slot and a write of the whole row, with the one field
       replaced, in a later one. The other nodes of the row keep their fields.
     - Planned: a register run that writes one queue's rate word and reads back its seven neighbours.

Later findings
==============

These came up while the specification was written. They get the same treatment as the plan findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 36 24

   * - #
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - R14
     - The four tenants of a VP share one refill stamp. A tenant pass refills all four from its snapshot but writes
       only the winner. If it advances the shared stamp, the refills of the other three are lost, and if it does not,
       the winner is refilled twice.
     - high
     - Fixed. Only the tenant-group step of the sweep refills tenants. It refills all eight buckets of the group and
       writes ``tgstamp`` with them. The tenant pass tests eligibility on the stored tokens, and a drained tenant flags
       its group, so the depth rule covers tenants too.
     - Planned: the shaping run of R6, with tenant rates that bind.
   * - R15
     - A tenant pass that reads its tenant words just before a tenant-group step writes them compares on the old
       tokens, and a winner allocated from that snapshot loses the step's refill.
     - high
     - Fixed. A tenant pass whose read falls in cycles ``S + 2`` to ``S + 4`` of a tenant-group step on its VP applies
       the step's refill to its snapshot before its compare stage. A tenant that a compare stage allocates in the
       step's write cycle also receives the refill.
     - Planned: the shaping run of R6, with tenant rates that bind and the grant stream compared to the model.
   * - R16
     - An active queue that stays ineligible for long (out of tokens at a low rate, or under a tenant that is not
       served) keeps its finish time while its siblings advance. Once they are more than the compare window (2^21)
       ahead, the modulo compare orders it after them, so it is served last instead of first. Only an activation
       restamps a queue. Tenant and VP finish times are never restamped, so a long-idle tenant or VP can lag the same
       way.
     - medium
     - Open. No fix yet.
     - None. The model follows the same modulo order, so a grant compare cannot show it. It needs a run that holds one
       queue blocked past the window and checks its share of service.
   * - R17
     - Tenant tokens count 32-byte units, and each length is rounded to the nearest unit, ties up. A frame is charged
       up to 16 bytes more or less than its length, so a stream of 80-byte frames is charged 96 bytes a frame.
     - low
     - Accepted. The error is at most 16 bytes a frame in either direction, and the specification states it. Queue
       and VP tokens are exact up to 65,535 bytes.
     - The length run of R9 (planned). The model charges the same rounding.
   * - R18
     - The specification places the two service slots of a rate write relative to the cycle in which the core sees
       the request, and that cycle depends on the crossing from ``reg_clk`` into ``clk``. The first pass that reads
       the new rate is then not fixed to the cycle, so the model cannot follow a rate write in traffic grant by grant.
     - low
     - Open. The specification does not yet say how the model follows such a write.
     - None yet.
