=========================================================
Mending the refill, sweep, NOMINAL and compare faults
=========================================================

Four faults of the RTL frozen at ``29869c9`` were seen at the ports with legal input. This record gives each fault,
its mend, the test that shows it, and the layouts of the mended RTL.

Faults and mends
================

==========================  ==========================================  ============================================
Fault                       Cause                                       Mend
==========================  ==========================================  ============================================
A VP or queue that always   a cached state was never refilled: the      the VP step, the queue-group step and the
has a pick in flight is     passes use a cached state as it is, and     activation step refill a cached VP or queue
never refilled              the VP and queue-group steps wrote only     in its entry, from the stamp its state has at
                            uncached nodes                              ``S + 2``, if the state in ``W`` still has
                                                                        that stamp; a key refresh that leaves a VP's
                                                                        class none flags the VP
activations on one group    the address rule held the sweep back in     no activation is granted in the service slot
hold the sweep off          its reserved slot after every activation    before a reserved slot
                            on the group it offered
a correction prepared in    the nominal finish increments were          the increments are registered from the value
the cycle after a NOMINAL   registered from NOMINAL one edge ahead      NOMINAL will have at the next edge
write mixes two values
the queue-level reference   ``V`` and the queue and root compares       ``V`` by a scan in slot order; the queue
``V`` can be 0, and a       used a pairwise network, which finds no     compare takes the lowest eligible slot and the
compare can find no winner  member when the finish times do not order   root its lowest candidate when no member wins
==========================  ==========================================  ============================================

The rules are stated in ``doc/plan.rst`` (Finish-time order, Root, Who refills, ``REFILL_MULTIPLIERS``, Sweep,
Access arbiter, Depth rule, Corrections, Refill-pending flags). The reference model follows them, and the main bench
agrees with the RTL in every cycle of its twelve runs, in Verilator and in the project's four-state simulator.

The key-refresh flag came from the model. With the report's first input (a VP committed to 50 B a cycle under
48 B a cycle of traffic) the model of the first mend lost up to 100 grants a window: the cached VP's key fell to
class none while its entry still held a few kilobytes, no bucket was short, and the VP waited about 400 cycles a sweep
round for its round-robin step. The flag is set at edge ``C + 2`` from the key registers and only while
``CTRL.ENABLE`` is 1. Judged in the refresh cycle it added the VP step's refill and the key arithmetic to one path,
728 ps past the clock by synthesis's estimate. Without the enable, keys refreshed from rate words that software had
not yet written made the flags unknown in four-state simulation, and every main-bench run failed there on a register
acknowledge at core cycle 7,406.

Tests
=====

Each directed case fails on the RTL of ``29869c9`` and passes on the mended RTL.

============  ===================================================  ===========================================
Case          Fault and input                                      Before the mend
============  ===================================================  ===========================================
``case=7``    cached refill, every bucket at its largest rate      windows of 497 and 510 grants, mean 688.4
``case=8``    sweep starved by activations on a flagged group      tenant 100 got 0 bytes in 10,000 cycles
``case=9``    NOMINAL written before a correction's preparation    finish times followed 1,518, not 248
``case=10``   queue finish times that do not order                 queue 219 restamped to 0; queue 216, never
                                                                   activated, was granted
``case=11``   cached refill, the report's first input              (``make rate-check``, see below)
``case=12``   root keys that do not order                          added for a mutant of the root's fallback
============  ===================================================  ===========================================

Case 11 is a known miss of the specification. It gives 744 to 748 grants in each window of 1,000 cycles from cycle
4,000 (mean 746.5) against 750, on the RTL and the model alike: the VP step that refills the cached VP is requested
only once a key refresh has left the class none, and the root loses the pick slot of that cycle before the refill
lands. It runs outside sign-off's benches as ``make rate-check`` and stands in ``signoff/pending``.

Layouts
=======

===========================  =======  ===============  ========  =========  ===========  ===========================
Run                          Commit   Die (um)         WNS (ps)  TNS (ns)   Hold (ps)    Note
===========================  =======  ===============  ========  =========  ===========  ===========================
mended RTL                   aa062c3  318.33 x 212.22  -65.5     -143.7     +3.7         last members at the root
two-level root               0861e7d  318.33 x 212.22  +2.2      0          +12.7        54.4% routed, over 52.5%
new die                      4ffe0c2  327.24 x 218.16  -31.2     -30.3      +6.2         VP step refill in the charge
VP refill a cycle ahead      b981b2e  327.24 x 218.16  +1.4      0          +12.2        51.5% routed, frozen
===========================  =======  ===============  ========  =========  ===========  ===========================

The first layout of the mended RTL missed setup by 65.5 ps, from the queues' ready bits through ``vready`` and the
root's compare into the keys. The exact all-pairs rule at the root had added the last member of each group of four
and 56 compares beside the group leaders. The root now keeps its two-level compare with one fallback, and the plan
states that rule; where the keys order it picks the same VP. That layout met setup by 2.2 ps, but its routed cells
filled 54.4% of the core, over the floorplan check's 52.5%. The floorplan's own sizing from the new synthesized area
(25,072 um2 against about 24,000) plans 800 rows of 6,020 sites, a 327.24 x 218.16 um die. In it the worst path
moved to the VP compare stage: ``u_vp_pass.t4_cached`` through the charge of a VP that its own step refills in the
same cycle into the root's snapshots, -31.2 ps. The refilled buckets are now formed when the entry is loaded, a cycle
earlier.

Synthesis gives 183,381 cells against 174,925 at ``29869c9``: the cached refill at the queue level (entry stamps
looked up at ``S + 1``, refill sums in ``W``, a refill port on the queue cache), the VP step's refill of its entry,
and the scan for ``V``.

Sign-off on the layout of ``b981b2e``
=====================================

``make all`` on ``b981b2e`` on a new machine gave the same layout: +1.40 ps of setup and +12.21 ps of hold by the
flow's timer. Two ``--only`` runs of sign-off 1.6d then ran side by side from 11:25 UTC, each with its own ``--out``:
``--only structure,equiv,grid,placement,crossings,routing,macros,drc,lvs,gatesim,rtl,power -j 5`` passed all twelve
checks (the last, routing, after 3,937 s), and ``--only corners,parasitics,slack,electrical,ir -j 8`` passed all
five (IR last, after 5,973 s). Excerpt of the second::

    PASS  electrical   13 of 13 items passed, 5023 s
    PASS  parasitics   3 of 3 items passed, 5038 s
    PASS  slack        36 of 36 items passed, 5040 s
    PASS  corners      11 of 11 items passed, 5042 s
    PASS  ir           2 of 2 items passed, 5973 s
    figures: period_ns=1.176 setup_slack_ns=0.011364 hold_slack_ns=0.011954

Worst setup is +11.4 ps at ``func`` SS (+234.4 ps at TT, +318.9 ps at FF); worst hold +27.9 ps at SS, +18.2 ps at
TT and +12.0 ps at FF, the same in both modes. The static IR drop is 2.13% (14.9 mV) on the worse rail. The first
run's DRC read 146 of the die's 726 windows, as its note says.

The project's own checks on this layout (``make -k -j 2`` of the targets below) gave: scan shift through all 8 chains
of 24,148 flops, pass; reset to known outputs, pass; hand-off views (LEF, SDC and Liberty of ``func`` and ``shift``
at SS and FF), 188 ports agree, pass; floorplan check, pass (51.5%); clock report 305.0 ps insertion and 77.8 ps
skew at SS; idle power 32.1% (14.65 of 45.71 mW at TT), fail, as listed. Each bad case failed as it must.

What was not run
================

- The whole sign-off command, and its audit checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
  (``tool:`` rows in ``signoff/pending``). Sign-off 1.6d is the same version as before, and no audit session was
  started on this layout.
- A test that kills the surviving mutant of ``root.sv`` (``candidate[0]`` stuck at 0 in the mask of the fourth
  candidate's lowest-numbered term): case 12 would need VP 3 as a candidate in group 0 that VP 0 beats. It is not
  written.
- In case 12, a register read is acknowledged one ``reg_clk`` cycle later by the RTL than by the model; the grants
  agree. The cause has not been found.
- ``REFILL_MULTIPLIERS`` of 8 has not been simulated on this RTL.
- Case 11 misses its rate (above).
- CI was not run again after the documents of this record; its last run was on ``b981b2e``.
