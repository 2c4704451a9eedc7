=============
Design review
=============

The plan was reviewed before design work started, by working concrete cases through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has the case that fails, its severity, the fix as the specification now has
it (or the reason for none) and the run or check that covers it. Where the specification's fix differs from the
plan's, the row says so.

Runs are named by their testbench plusargs (``+test=NAME``) and described in ``tb/README.rst``. All twelve runs and
directed cases 1 to 16 of ``tb/cases_tb.sv`` pass on the RTL of ``2f658f0``, with 99.8% of lines and 99.0% of
branches covered, and 30 of 30 and 18 of 20 mutants caught (CI's dry run of ``50b285a``, same RTL and bench).
Every run of the main bench compares the grants and register reads with the reference model. Open items are listed in
``signoff/pending``. The project's own checks on the netlist and the hand-off views are in ``tests/README.rst``.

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
     - ``+test=workload`` (750 grants per 1,000 cycles at 16-cycle feedback) and ``+test=inflight`` (32 picks in
       flight with ``gnt_ready`` held low, then at most ``32 / (13 + 40)`` grants a cycle at 40-cycle feedback).
       Both pass.
   * - R2
     - A queue with one frame is granted three times before its feedback. The last-frame flag ``len_last`` of an older
       grant arrives after a new activation, clears the active bit, and a frame is left that is never served.
     - high
     - The queue manager owns queue activity. ``act_data[10]`` activates or deactivates, and the intake keeps the
       order of the words. ``len_last`` is gone. A grant that reaches an emptied queue returns length 0, which
       refunds the charge and returns the credit.
     - ``+test=activation``, which passes.
   * - R3
     - Finish times advance by the nominal length only, so two equal-weight queues with 64-byte and 1,500-byte frames
       split the bytes 4:96 instead of 50:50.
     - high
     - The feedback correction adds ``inc(L) - inc(NOMINAL)`` to the finish time at the queue, tenant and VP level,
       with the three inverse weights carried in the in-flight FIFO entry. The plan's product
       ``(L - NOMINAL) * inverse weight`` became a difference of two saturated increments.
     - ``+test=fairness``, byte shares within 0.03 at every level. Passes.
   * - R4
     - A credit registered one cycle before the service slot waits a cycle, and the plan's 13 stages then give a grant
       at cycle 15.
     - high
     - The latency is counted pin to pin, input register and slot wait included: 12 cycles, 13 when the credit meets
       a service slot, 14 allowed.
     - ``+test=latency``, a credit in each of the four slot phases, twice. Passes.
   * - R5
     - A pass that finds no eligible tenant or queue has already charged its VP and tenant 1,518 bytes that no feedback
       refunds. A shaped queue alone in its tenant makes the tenant pay three times what it sends, and cache entries
       never retire.
     - high
     - Differs from the plan. A pass that fails at the VP and tenant stage charges nothing and takes no cache
       reference, and its credit and pick return at once. A pass that fails at the queue stage sends a refund through
       the refund FIFO and the correction path, which returns the VP and tenant charges, the cache references, the
       credit and the pick.
     - ``+test=committed``, a queue shaped to 8 B a cycle under a tenant committed to 9. Passes.
   * - R6
     - A VP with 100 Gb/s CIR and a 4,000-byte CBS drains, is marked class none and is refreshed only by the sweep
       once a round. It then delivers 20 to 40 Gb/s.
     - high
     - A drained node sets its group's refill-pending flag, the sweep serves flagged groups first, and it wins at
       least one service slot in four. The refill interval is ``T = 4,096`` cycles, not the plan's 3,072, because a
       flagged group can wait for 191 others and the round-robin steps between them (256 steps of at most 16
       cycles). With fewer than eight refill multipliers, ``T`` for queues grows by ``ceil(8 / N)``, and the block
       is built with four, which gives 8,192 cycles. The depth rule ``depth >= rate * T + NOMINAL`` is checked at
       every rate write and recorded in ``DEPTH_STATUS``.
     - ``+test=shaping``, delivered rates inside the depth rule (0.97 to 1.02) and outside it, and one
       ``DEPTH_STATUS`` violation at each level. Passes.
   * - R7
     - A core reset with 12 grants awaiting feedback and 4 credits held loses the credits, and feedback for an old
       grant is matched to the first new one, so charges go to the wrong queue.
     - high
     - Feedback echoes the granted queue on ``len_queue``. Feedback that does not match the oldest grant awaiting it
       is dropped and counted in ``ERR_FB_UNMATCHED``. The integration notes require the port to re-issue its credits
       and the queue manager to re-send activations after a core reset.
     - ``+test=core_reset``, which passes.
   * - R8
     - With a toggle handshake, a register-domain reset after an odd number of accesses starts a phantom access in the
       core, and a core reset in mid-access runs the access twice or hangs the register side.
     - high
     - A four-phase level handshake. Each reset clears only its own side, and the register side leaves reset waiting
       for the core's acknowledge to fall. No register has a read side effect, so an access repeated after a core
       reset is harmless. An access cut short by a register-domain reset may or may not take effect.
     - ``+test=core_reset`` and ``+test=register_reset``, which pass. The ``reset-x`` check runs the RTL in four
       states through both resets.
   * - R9
     - A tenant's 46-bit word cannot hold a 16-bit stamp and two token counts that absorb a 26-bit length, and a
       65,536-byte charge to a 15-bit count wraps to a gain.
     - medium
     - The tenant-group stamp ``tgstamp`` moves into VP word B and is shared by the four tenants of a VP. The widths
       table gives every field's unit and range. Token counts and finish increments saturate, lengths above 65,535
       bytes are charged as 65,535, and the compare window is stated (2^21 at the queue and VP level, 2^19 at the
       tenant level).
     - ``+test=lengths``, which passes.
   * - R10
     - A core sized from the synthesized area comes out at 54 to 60% once scan, taps, hold buffers and repair are
       added, and the placed cell count rises 15 to 25%.
     - medium
     - The core is sized from the synthesized area with an allowance for growth, plus taps and macros. The
       synthesized area is far above the 8,000 um2 estimate, so the die comes to about 300 x 200 um instead of the
       206 x 137 um of the estimate (``plan.rst`` has the figures). The 52% target is judged on the routed design.
     - Utilization and cell count of every routed run in ``runs/``. The first layout reached 52.7% with cells grown
       1.215 times. ``scripts/check_floorplan.tcl`` checks the utilization of the placed design, and
       ``scripts/cell_mix.py`` counts the cells of a netlist by kind and Vt.
   * - R11
     - Clock gates add a level, so an LVT tree reaches about 376 ps of insertion, and gated, free and macro branches
       balanced by the stock tree builder have shown 133 to 330 ps of skew.
     - medium
     - The clock plan uses LVT or SLVT clock cells, puts each gate as the last level with a bounded load, uses an M5
       wire model, takes the 24 macro clock pins off the tree and hangs them on the register tree after it is built,
       and balances the branches to equal depth.
     - ``scripts/clock_report.tcl``, macro clock pins included. The first layout gave 267 ps and 70 ps at the slow
       corner.
   * - R12
     - The locked limits set ``cells = 100000`` and have no goals on clock latency or skew.
     - low
     - No change to the limits. Sign-off's latency and skew figures leave out the macro clock pins, so our own
       script measures both against 350 ps and 80 ps. The cell count is open. The trimmed RTL synthesized to 145,601
       cells at 89a7dee and the first layout placed 204,851, both above the ceiling.
     - ``scripts/cell_mix.py`` for the cell count and ``scripts/clock_report.tcl`` for insertion and skew.
   * - R13
     - A register write to a single-port rate word has no write mask.
     - low
     - The write is a read of the node's row in one service slot and a write of the whole row, with the one field
       replaced, in a later one. The other nodes of the row keep their fields.
     - ``+test=registers``, which passes.

Later findings
==============

These came up while the specification was written and when the runs were first compared with the model and the
RTL. They get the same treatment as the plan findings.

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
     - ``+test=shaping``, with tenant rates that bind. Passes.
   * - R15
     - A tenant pass that reads its tenant words just before a tenant-group step writes them compares on the old
       tokens, and a winner allocated from that snapshot loses the step's refill.
     - high
     - Fixed. A tenant pass whose read falls in cycles ``S + 2`` to ``S + 4`` of a tenant-group step on its VP applies
       the step's refill to its snapshot before its compare stage. A tenant that a compare stage allocates in the
       step's write cycle also receives the refill.
     - ``+test=shaping`` and ``+test=random +seed=7``, with the grants compared to the model. Both pass.
   * - R16
     - A node held below its fair share for long (a queue out of tokens at a low rate or under a tenant that is not
       served, or a tenant limited by its one shaped queue) keeps a finish time that its siblings outrun. Once they
       lead by more than the compare window (2^21 at the queue and VP level, 2^19 at the tenant level), the modulo
       compare orders it after them, so it is served last instead of first. Only an activation restamps a queue, and
       tenant and VP finish times are never restamped.
     - medium
     - Fixed. A compare marks every member that trails its winner by a quarter of the finish range or more as
       stale, and a tenant or VP whose first queue activates as pending. Such a node takes no part in a compare
       until its group step, which its flag brings within ``T``, restamps it from its group's earliest finish time
       (the last root winner's key for a VP): outright when stale, as the later of the two when pending. An
       activated queue takes the later of its own and that reference. The choice is exact while the winner of a
       group moves by less than a quarter of the range between two of its compares (16 of the largest increments).
     - ``+test=latency``: a tenant and a VP return after idling, short of and past the window, and a queue is held
       to 2 B a cycle beside a busy sibling. Before the fix they got 0.94 and 0, 0.925 and 0 of the next 200 grants
       and 0.83 of the rate, and now 0.45 to 0.46, 0.43 to 0.455 and 1.01. ``cases_tb`` case 1 passes too.
   * - R17
     - Tenant tokens count 32-byte units, and each length is rounded to the nearest unit, ties up. A frame is charged
       up to 16 bytes more or less than its length, so a stream of 80-byte frames is charged 96 bytes a frame.
     - low
     - Accepted. The error is at most 16 bytes a frame in either direction, and the specification states it. Queue
       and VP tokens are exact up to 65,535 bytes.
     - ``+test=lengths``, which passes. The model charges the same rounding.
   * - R18
     - The specification places the two service slots of a rate write relative to the cycle in which the core sees
       the request, and that cycle depends on the crossing from ``reg_clk`` into ``clk``. The first pass that reads
       the new rate is then not fixed to the cycle, so the model cannot follow a rate write in traffic grant by grant.
     - low
     - Fixed (0cf4be9). ``interface.rst`` states the crossing edge by edge on both clocks, so the cycle in which the
       core sees a request follows from the clock edges.
     - Every run compares ``reg_ack`` with the model in every ``reg_clk`` cycle, and ``+test=registers`` rewrites a
       queue's rate words in traffic. All pass.
   * - R19
     - The VP key snapshot rounded the tokens down to 64-byte units, so a VP bucket holding 1 to 63 bytes gave class
       none at the root while no refill flag was set. The VP then waited for its round-robin step, and the VPs of
       ``shaping`` and ``committed`` delivered 0.93 of their rates.
     - medium
     - Fixed (2a5af6c). The snapshot rounds up, so such a bucket keeps its class, as it does in the VP pass.
     - ``+test=shaping`` and ``+test=committed``, which pass.
   * - R20
     - Every tenant-group step drops the fraction below one 32-byte unit. The group of a short tenant is stepped
       every few tens of cycles (about every 28 in ``shaping``), so the tenant delivered 0.95 of its rate.
     - medium
     - Fixed by a hold-back rule (f35ee76 in the specification, 79f7cdf in the RTL). A tenant-group step that would
       leave every short bucket of its group short, with less than 32,768 cycles elapsed, writes nothing, so the
       refill owed keeps growing. A tenant pass that forwarded such a step takes its unrefilled tokens back.
     - ``+test=shaping``, with tenant 4 at 0.979 of its rate. Passes, and fails without the rule.
   * - R21
     - A netlist starts its register side from random values. If the core leaves reset while the register side still
       holds a request, the core performs it as an access, and it cannot tell a stale request from one pending across
       a core reset.
     - medium
     - Fixed (0cf4be9). At power-up ``rst_n`` stays low until ``reg_rst_n`` has been low for four ``reg_clk``
       cycles, and every register-domain reset lasts at least four ``reg_clk`` cycles.
     - Every run orders the resets this way, with five ``reg_clk`` cycles. The ``reset-x`` check runs the RTL in four
       states through both resets from power-up and passes.
   * - R22
     - The round-robin step was due once ``min(SWEEP_INTERVAL, 42)`` service slots had passed since the last one,
       which leaves open where the count starts and whether the current slot counts. The model and the RTL could
       step one slot apart.
     - low
     - Fixed (0cf4be9). A counter ``since`` counts the service slots from cycle 128 on, the current one included,
       and the step is due in a slot whose count has reached ``min(SWEEP_INTERVAL, 42)``.
     - ``+test=registers``, where with ``SWEEP_INTERVAL`` at 3 the refill stamps of eight consecutive idle queue
       groups must be 12 cycles apart. Passes, and a model one slot late failed it.
   * - R23
     - A rate mantissa of 0 switches a bucket off, yet the depth rule still asks for ``depth >= NOMINAL``, so a
       switched-off bucket with a small depth is flagged in ``DEPTH_STATUS``.
     - low
     - None. Kept as specified, because the rule then reads the same at every rate, and software can ignore the flag
       of a bucket that it switched off.
     - ``+test=registers`` reads ``DEPTH_STATUS`` after a zero rate word and compares it with the model. Passes.
   * - R24
     - A queue-group or activation step gives its refill multipliers to uncached slots, but the cycle in which a slot
       counts as uncached was not stated. The model judged it in the write cycle, later than the multiply starts, so
       with fewer than eight multipliers the model and the RTL could refill different slots.
     - low
     - Fixed (0cf4be9, and 8f1e5eb in the model). A slot counts as uncached when it has no valid cache entry at the
       start of ``S + 2``, the cycle in which the read data arrives.
     - Every run, at four multipliers, compares the grants with the model. No run aims at this case alone.

Second review of the plan
=========================

A second reading of the plan against the requirements gave six more cases. Each has a directed test in the extra
bench ``tb/cases_tb.sv`` (one run per case, ``+case=N``), which checks the behaviour at the ports with no reference
model. Cases 1, 2 and 6 failed on the RTL frozen at ``225797f``, and cases 3, 4 and 5 passed there and were each seen
to fail on a copy of the RTL with one planted fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 36 24

   * - #
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - R25
     - A tenant or VP that idles while its sibling sends returns with the finish time it left with. It wins every
       compare until it catches up, and if the sibling moved on by more than half the finish range, the modulo
       compare puts it last instead. The same happens between VPs at the root.
     - high
     - Fixed with R16. A returning tenant or VP is pending until its group step restamps it from the group's
       earliest finish time, and a node that trails by a quarter of the range is stale and restamped outright.
     - ``cases_tb`` case 1 (0.83 and 0.13 of the shares at the tenant level, 1.0 and 0.02 at the VP level, before
       the fix) and ``+test=latency``.
   * - R26
     - Every refill drops the fraction below one token unit, and the tenant-group step and the VP pass refill
       often. A 1 Gb/s tenant behind a busy sibling got 0.015 of its rate, and a VP's 1 Gb/s committed bucket 0.906
       while its excess class sent.
     - high
     - Fixed. Tenant and VP buckets are credited ``floor(r * (s + elapsed) / U) - floor(r * s / U)`` units from
       their stamp ``s``, so the dropped fraction is picked up by the next refill. The queue level keeps the plain
       refill and loses at most 1/512 byte a cycle. The earlier hold-back of R20 stays, to save writes.
     - ``cases_tb`` case 2 (now 0.998 and 1.002 of the rates) and ``+test=shaping`` (tenant 4 now at 1.007).
   * - R27
     - A pick's cache entry retires between a later pass's memory read and its compare stage, so the pass would
       allocate from its stale copy and lose the correction.
     - high
     - Already handled. A retiring entry stays valid, draining, through ``X + 4``, and every pass that read memory by
       ``X`` compares by then and uses the entry (Retire and drain).
     - ``cases_tb`` case 3 passes, and fails with the drain shortened to one cycle.
   * - R28
     - After a register-domain reset, the core finishes an access that it had taken before the reset and raises its
       acknowledge, which the register side takes for the next request.
     - high
     - Already handled. An access whose request falls while the core is busy ends without an acknowledge, and the
       core takes the next request only from idle (Register-domain reset).
     - ``cases_tb`` case 4 passes, and fails when such an access ends with an acknowledge.
   * - R29
     - A feedback refund that makes a queue's tokens positive leaves its ready bit clear until the next pass or sweep
       step, so a slow queue of small frames gets a fraction of its rate.
     - medium
     - Already handled. A correction or refund refreshes the queue's ``qready``, the tenant's ``tpos`` and the VP's
       key at the next edge (Refresh events).
     - ``cases_tb`` case 5 (1.018 of the rate), which fails at 0.777 when a correction may not set the bit.
   * - R30
     - Under sustained activations a register access to a memory never gets a service slot, because activations
       rank first, so ``reg_ack`` does not come and the host's bus hangs.
     - high
     - Fixed. A register access that has waited four service slots goes ahead of activations, and the sweep still
       takes every fourth slot. ``interface.rst`` states the bound on an access in ``reg_clk`` cycles (Access arbiter).
     - ``cases_tb`` case 6, whose slowest write took 245 ``reg_clk`` cycles before the fix, against a bound of 12.

Weaknesses found while fixing them:

* A retire write-back in cycle ``X`` can meet a pass read of the same group issued in ``X``. The drain makes the
  read's data unused for the retired node, but the wrappers' models return the old word and the macros'
  read-during-write behaviour has not been checked against their own views.
* The virtual time ``V`` of a group still holds the nominal charges of picks in flight. With frames far shorter than
  ``NOMINAL`` a returning node starts too far ahead: at ``NOMINAL`` 1,518 and 128-byte frames a returning tenant got
  0.185 of its next 200 grants. The plan states this, and the bench runs those returns at ``NOMINAL`` 128.
* A returning tenant or VP waits for its group step, up to the refill interval ``T`` of 4,096 cycles when many groups
  are flagged.
* A queue-group step does not restamp a stale queue that is cached; it keeps the bit and flags the group again.
* A rate write that turns a node on can land between the read and the write of a tenant-group step of its VP. The
  plan has a service operation judge short buckets by the rate words that it read, and the RTL and the model both do
  so (the model since ``2f658f0``). ``+test=inflight +seed=10``, where the two had parted at core cycle 14,991,
  passes on ``2f658f0``. The committed stimulus does not reach the case.
* The model starts its rate memories at zero and the macros start from whatever power-up gives, so a run that gives a
  node a rate before writing its word 1 matches the RTL only from a zero start. The bench writes word 1 first, and
  sign-off's gate-level starts from all ones found the one phase that did not (``tb/README.rst``).
