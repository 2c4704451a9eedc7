====================================================
VP low-mark flag: case 11 mended, layout not closed
====================================================

Case 11 of the directed cases, the first input of the refill fault, gave 744 to 748 grants per window of 1,000
cycles against 750 on the RTL frozen at ``b981b2e``, on the RTL and the model alike. We changed the specification's
flag rule for a busy VP, mended the RTL and the model, and laid out the new RTL six times. None of the layouts meets
the clock within the SLVT limit, so the RTL is not frozen again and the block is not closed on it.

Cause
=====

VP 3 commits 50 B a cycle, 2 B a cycle above the traffic of case 11, and stays cached because picks are always in
flight. A cached VP is refilled only by its VP step, and the step was requested only by the flag of a key refresh
that left class none. Between two VP steps the bucket only drained, and the key, which subtracts the charges of the
picks whose VP stage has not run, fell to a few bytes above them. A refresh then left class none for one cycle, and
the root lost that pick slot before the step landed. In a trace of the model from cycle 8,000 to 9,000 the VP steps
wrote in cycles 8,076, 8,396 and 8,724, and the root found VP 3 in class none in cycles 8,066, 8,385 and 8,718. In
8,065 a correction left 4,550 bytes against three pending charges of 24 units of 64 bytes (4,608 bytes), so the key
written at edge 8,066 was 0. A step lands five cycles after its service slot at the earliest, so no timing of the
class-none flag removes the loss.

Change
======

A key refresh by a VP compare stage or a correction that leaves both key buckets below ``32 * nom64`` now sets the
VP's refill-pending flag as well, at the same edge as the class-none flag (``doc/plan.rst``, Refill-pending flags).
The step is then requested while the key still covers 32 picks. The VP step's own refresh is not judged by the new
rule, because an idle VP whose depth lies below the mark would otherwise be stepped without end. In ``rtl/root.sv``
the rule takes 32 flip-flops that mark a refresh by a compare stage or a correction and, for each VP, two compares of
the upper seven key bits with ``nom64`` (commit ``1463e93``). A first version compared all twelve bits and included
the mark itself (``722581a``, not kept).

Simulation
==========

All runs are in the project's simulator. "Model" is the cases bench built with ``ogma_txs_model`` in place of the
design, with ``gnt_valid``, ``gnt_queue``, ``act_ready`` and ``reg_ack`` written at every clock edge and compared.

=====================================  ===========================================================================
Run                                    Result
=====================================  ===========================================================================
case 11 on ``b981b2e``                 fail, fewest 744, mean 746.5, the same on the model
case 11 on ``1463e93``                 pass, 750 in each of eight windows, the same on the model
case 11 with 40 windows (copy)         750 in each window
case 7 with all traffic on one queue   750 in each of 40 windows
(copy)
cases 1 to 13, N = 4 and 8             pass; grants and ``act_ready`` equal to the model's in every cycle;
                                       ``reg_ack`` differs in cases 12 and 13 only (the cause of case 14)
main bench, N = 4 and 8                12 of 12 runs pass against the model
case 14                                fails on the RTL, passes on the model, as on ``b981b2e``
=====================================  ===========================================================================

CI's dry run on a clean clone of ``b595d78`` (this RTL, with cases 11 and 13 among sign-off's directed cases) printed
"ci: 8 passed, 0 failed". Its sign-off function run passed lock, design, bench (16 of 16), coverage and mutants.

Layouts
=======

Synthesis gives 185,313 cells against 183,381 at ``b981b2e``, and its estimate misses the clock by 255 ps against
247 ps. Every layout below misses setup, while the netlist of ``b981b2e`` met it by 1.4 ps with the same flow.

=============================  ==========  =========  ========  ==========  =========  =====  ==============
Run                            Place (ps)  CTS (ps)   WNS (ps)  TNS (ns)    Hold (ps)  SLVT   Tree skew (ps)
=============================  ==========  =========  ========  ==========  =========  =====  ==============
``b981b2e``, for comparison    +5.8        -11.4      +1.4      0           +12.2      19.9%  39.1
twelve-bit mark (``722581a``)  -22.7       -94.8      -39.7     -61.0       +1.1       ..     ..
``1463e93``, default           -59.8       -59.0      -34.1     ..          +10.0      20.4%  ..
high effort                    -59.8       stopped    ..        ..          ..         ..     ..
high effort, area price 3      -7.7        -39.3      -24.1     -10.7       +2.7       25.9%  69.6
area price 3                   -28.8       -55.1      -26.7     -14.4       +9.6       26.2%  72.6
area price 3, tree repair      ..          -53.9      -36.3     ..          +8.0       ..     89.3
=============================  ==========  =========  ========  ==========  =========  =====  ==============

Place and CTS are the worst setup slack after the repair of those stages; WNS, TNS and hold are the final stage's.
The tree skew is the tree builder's own figure after the clock tree. ``..`` marks a figure that was not kept.

- The worst paths are spread over the design, not on the new logic: the VP step's key refresh into the root keys
  (``u_vp_pass.record_vp`` to ``u_root.snape``), the VP pass's refill (``t3_stamp`` to ``record_snapshot``), the
  queue pass's rate product and the corrections. On those paths the logic itself is 60 to 120 ps slower than on the
  netlist of ``b981b2e``, because synthesis, which cannot reach the clock, shapes the whole netlist anew for a small
  change.
- At the default settings the placement repair stopped at -72 ps, with the tool's note that further steps cost more
  area than their time was worth although the rows had room. With the area priced at 3 per 1% of period (the tool's
  own price near the target) and the ends within reach closed, the placement came within 8 ps, but the routed
  design still missed, and both runs took SLVT over the limit of 25%.
- Every tree of the new netlists has about 70 ps of skew, against 39 ps on ``b981b2e``, with 12 gated clock nets
  near their slew limit. The tool's repair of the tree made the skew larger (89 ps), and was dropped.
- High effort alone left the placement exactly as at normal effort. Setting it through an environment variable
  (``84b0add``) changed nothing, because only the tool's stock flow reads that variable.

The flow is back at its default settings (``6e210ec``), as for ``b981b2e``. The layout that ``make all`` builds for
the current RTL is the ``1463e93, default`` row.

What was not done
=================

The RTL is not frozen again, and sign-off was not run on a layout of it, because none meets setup by the flow's
timer. Closing it is open in ``signoff/pending`` as ``setup_closure``. We did not try an ECO that adds the new logic
to the routed database of ``b981b2e``; it needs the refresh source of each key as a net, which the flat netlist of
that layout does not name.
