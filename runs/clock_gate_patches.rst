===============================================
Closing setup on the RTL with the low-mark flag
===============================================

The layout of the RTL of ``1463e93`` (the VP low-mark flag of ``vp_low_mark_flag.rst``) missed setup by 34.1 ps at
the slow corner with the flow of ``6e210ec``. We read its failing paths, mended the clock gate patches of the tree
stage, priced area as the layout tool does near the target, clocked a few launch flops a level earlier, and held
SLVT within its share by swapping threshold voltage at the end. The routed design of ``5229392`` meets setup and
hold by the flow's timer. The RTL is unchanged.

Cause
=====

The failing-end table of the routed design (``6_eco_failing.tsv``, written before the routed repair) split the
81 failing registers' paths into logic, wire and skew. Skew cost 58 ps on average, against 39 ps on the layout of
``b981b2e``, while the logic was no longer (775 against 809 ps on average). The worst path, before the repair::

    u_vp_pass.t3_stamp[4] -> u_vp_pass.record_snapshot[8]   slack -76.5  logic 1020.8  wire 47.2  skew -42.6

Each clock gate is the last level of the tree and drives its flops directly, and a gate with more than 16 flops is
copied, each copy taking a patch of its flops. The patches were formed as columns by x and runs by y, which works
for a dense block of flops but not for a gate whose flops lie far apart. On this layout 492 of the 1,752 gated
nets spanned more than 40 um of half perimeter and 50 more than 100 um; the copies of the queue pass's stage 7 to 9
gates drove 15 or 16 flops over 180 to 213 um, with 100 to 140 ps from the gate's clock pin to its flops. The tree
builder reported 65.4 ps of skew and a slew of 296 ps at a register, the arrivals after the tree spread from 217 to
349 ps, and the routing stage added delay buffers ahead of 1,405, 501 and 31 leaf drivers in its three balance
rounds. The constraints' derates of 5% either way count on every picosecond of that spread.

Changes
=======

- Patches by halving (``flow/cts.tcl``). A gate's flops are split by halving the longer side of their box until each
  patch holds at most 16 flops within 30 um of half perimeter. A patch of fewer than 8 flops is split no further.
- Area price (``tools/layout.tcl``). At the default price the repairs stopped short, reporting that further steps
  cost more area than their time was worth with the rows 50% empty. Each stage now sets the price of 3 per 1% of
  period and closes the ends within reach.
- Early launch (``flow/eco.tcl``). Before each routed repair, a flop that is not behind a clock gate, whose outgoing
  paths miss setup, whose data input has 100 ps of setup slack and whose output has 30 ps of hold slack, is clocked
  from the input net of its leaf buffer, if that net's arrival lies within the 70 ps balance span of the latest
  sink. The span keeps the skew of the clock report within its 80 ps limit, and the routed repair mends hold after
  the move.
- SLVT share (``flow/eco.tcl``). The repairs resize into SLVT where that gains. At the end of the routed repair the
  data cells with the most setup slack, 60 ps at least, go back to their LVT twin until SLVT is at 24.5% of the
  standard cells. The twin has the same footprint and pins, so no wire moves. A swapped cell that keeps less than
  30 ps of slack returns to SLVT.

Runs
====

All runs are ``make all`` on the RTL of ``1463e93`` at eight threads, but for high effort, at six. The runs between
the first and the last were built from trial states of the flow in worktrees of their own; ``5229392`` commits
their changes in the final form. WNS, TNS and hold are the flow's timer after the routed repair (``6_eco``).

==============================  =========  =========  ========  =========  =====  ============  ===================
Run                             Place      Tree       WNS (ps)  TNS (ns)   Hold   SLVT          Tree skew (ps)
==============================  =========  =========  ========  =========  =====  ============  ===================
flow of ``6e210ec``             -59.8      -59.0      -34.1     -42.2      +10.0  20.4%         65.4
patches by halving              -59.8      -37.8      -25.5     -14.2      +3.3   15.5%         29.0
and area price 3                -36.1      -31.1      -17.4     -2.77      +7.6   24.5% (26.4)  26.5
same at high effort             -6.2       -33.1      -23.0     -4.46      +4.2   23.4%         26.9
same with tree useful skew 30   -36.1      -31.1      -17.4     -2.77      +7.6   24.5% (26.4)  26.5
early launch, hold floor 50     -36.1      -31.1      -4.7      -0.047     +11.4  24.5% (26.5)  26.5
hold floor 30, no span          -36.1      -31.1      +2.3      0          +10.1  24.5% (26.5)  26.5
span of 70 ps (``5229392``)     -36.1      -31.1      +3.0      0          +10.0  24.5% (26.6)  26.5
==============================  =========  =========  ========  =========  =====  ============  ===================

Place and tree are the worst setup slack after those stages' repairs. SLVT is the share of the final netlist, with
the share before the swaps in brackets. The tree skew is the tree builder's own figure.

- With the patches alone the leaves needed no delay buffer after routing, and the latest sink came at 282.6 ps
  against 347.9 ps before. After the routed repair gated and free flops arrived alike (5% to 95% at 257 to 282 ps
  and 256 to 280 ps). 1,886 ends still failed, 1,204 of them in the root's keys (``snapc``, ``snape``,
  ``kfinish``).
- With the area price, 451 of the 563 ends that still failed started at ``u_vp_pass.record_vp[4]``, which had
  667 ps of setup slack at its input and 65 ps of hold slack at its output.
- High effort gave a better placement but a worse routed design, and took longer. The tree builder's own useful
  skew of 30 ps, with its skew bound raised to 65 ps, found nothing to gain within 20 ps and left the design as it
  was (``tools/README.rst``).
- The early launch moved 4 flops at a hold floor of 50 ps and none before the second repair. At 30 ps it moved 18,
  then 6 more without the span and 5 with it. Without the span, ``record_vp[4]`` moved twice, and the clock report
  failed: 93.9 ps of skew against 80. With the span it moved once.

The routed design of ``5229392``, from ``make layout`` on it:

.. code-block:: text

   clk at slow: 24137 sinks, insertion 278.4 ps at u_tenant_pass.u_cache.data_field\[762\]$_DFF_P_/CLK,
     skew 66.6 ps down to u_qrate_3.u_macro/clk
   clock_report: pass at slow
   clk at fast: 24137 sinks, insertion 185.1 ps ..., skew 45.6 ps down to u_queue_pass.s6_info\[29\]$_DFF_P_/CLK
   clock_report: pass at fast
   ok   utilization: 52.2 % of 70217 um2 of core (cells, taps and macros)
   check_floorplan: pass for build/layout/base/7_final.def
   eco: router report of 0 bytes, 0 antenna violations, 0 wiring faults
   worst slack max 2.95
   worst slack min 10.03
   tns max 0.00

Sign-off on the layout of ``5229392``
=====================================

Two ``--only`` runs of sign-off 1.6d ran side by side from 00:51 UTC, each with its own ``--out``:
``--only structure,equiv,grid,placement,crossings,routing,macros,drc,lvs,gatesim,rtl,power -j 5`` passed all twelve
checks (the last, routing, after 4,298 s), and ``--only corners,parasitics,slack,electrical,ir -j 8`` passed all
five (IR last, after 7,307 s). Excerpt of the second::

    PASS  electrical   13 of 13 items passed, 6655 s
    PASS  parasitics   3 of 3 items passed, 6671 s
    PASS  slack        36 of 36 items passed, 6673 s
    PASS  corners      11 of 11 items passed, 6675 s
    PASS  ir           2 of 2 items passed, 7307 s
    figures: period_ns=1.176 setup_slack_ns=0.01012 hold_slack_ns=0.009414

Worst setup is +10.1 ps at ``func`` SS, from ``u_root.snapc[329]`` to ``u_root.vtime[7]``. Worst hold is +24.3 ps
at SS, +15.9 ps at TT and +9.4 ps at FF, each on a scan path between two flops of the queue pass. The static IR drop
is 2.13% (14.9 mV) on the worse rail.

CI's dry run of ``5229392`` on a clean clone (``.ci/run`` with an empty HOME) printed "ci: 8 passed, 0 failed" in
about 43 minutes. Our own checks on this layout (``make -k -j 2`` of the targets) gave: scan shift through all 8
chains of 24,180 flops, pass; reset to known outputs, pass; hand-off views, 188 ports agree, pass; idle power 33.1%
(15.79 of 47.75 mW at TT), fail, as listed. ``make -k -j 3 constraint-check constraint-check-case
clock-reference-check`` then gave: constraints of both modes, pass (``check_setup`` clean but for the two reset
inputs and their synchronizers' first stages, which ``set_max_delay`` bounds, every path exception matching a path,
and the port registers of ``clk`` within 16.5 ps of the mean latency of 259.8 ps); clock reference, pass in both
modes. Each bad case failed as it must.

What failed or went unchecked
=============================

- The early launch is skew on purpose on 23 flops, bounded by the balance span. No path exception comes with it.
- The three runs before the last were made from uncommitted trial states of the flow, as said above. Their
  figures come from their logs; the last row's state is the committed one.
- The whole sign-off command was not run, and its audit checks ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` were not started on this layout (``audit_retry.rst``).
- Idle power rose from 32.1% on the layout of ``b981b2e`` to 33.1%. The tree drives 2,367 clock gates ahead of
  their flops, against 1,752.
