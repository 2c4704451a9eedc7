==============================================================
Rate words in force: corrections mended, layout closed again
==============================================================

The RTL frozen at ``1463e93`` judged a correction, its retire write-back and the VP key refresh it makes by the rate
bits of the node's cache entry, which the last pass that charged the node had written from its own read. A rate write
never updated those bits, so a bucket switched off while its node had picks in flight was still counted as short,
and a needless sweep step wrote the group. Commit ``2f658f0`` keeps the rate-on bits of every bucket beside the rate
memories and judges corrections by them. The new RTL was laid out three times, and the third layout, in a die sized
again for it, meets timing.

Fault and mend
==============

Directed case 14 (queue 768, stamps of the idle queues 769 and 770) and the new cases 15 (tenant 80, ``tgstamp`` of
VP 20) and 16 (VP 28, its stamp) hold four picks in flight, write the rate word with mantissa 0, and then release the
picks. On ``1463e93`` all three failed and passed with the model in place of the design:

====  ==========================================  ==========================================================
Case  RTL of ``1463e93``, rate off                RTL of ``2f658f0``, rate off (the model gives the same)
====  ==========================================  ==========================================================
14    stamps 3,532 to 6,148 (flagged steps)       stamps kept at 3,532
15    ``tgstamp`` 12,020 to 12,644                ``tgstamp`` kept at 12,020
16    VP stamp 10,936 to 11,352, a VP step        11,030, the stamp of the window's first pick, no step
====  ==========================================  ==========================================================

Each pass unit now holds its buckets' rate-on bits in flip-flops (1,024 queue, 256 tenant and 64 VP bits, without a
reset like the memories), written in the cycle that writes the rate memory and forwarded in that cycle. Corrections,
retire write-backs and a correction's key refresh judge by them, and the cache entries carry no rate bits. A VP
compare stage and a VP step refresh the key with the rate bits of their own read, also for a cached VP. The
reference model's service write stage now judges by the rate word that the operation read, as the plan says.

On ``2f658f0`` sign-off's lock, design and bench checks passed (16 of 16 bench runs agree with the model), coverage
passed with cases 1 to 13, ``make reset-x`` passed, and cases 1 to 16 pass on the RTL and the model at
``REFILL_MULTIPLIERS`` 4 and 8 with equal figures (``tb/README.rst`` gives the port compare).

Layouts
=======

Synthesis gives 186,249 cells and 25,360 flops against 185,313 and 24,180 on ``1463e93``, and its estimate misses the
clock by 322 ps on its worst path against 255 ps.

==============================  ==========  ==========  ==========  ========  ========  =========  =======  ========
Run                             Place (ps)  CTS (ps)    Route (ps)  WNS (ps)  TNS (ns)  Hold (ps)  Cells    Util.
==============================  ==========  ==========  ==========  ========  ========  =========  =======  ========
``1463e93``, flow ``5229392``   -36.1       -31.1       -42.7       +2.95     0         +10.0      230,824  52.2%
``2f658f0``, same flow          -13.4       -35.6       -50.6       -17.5     -0.61     +12.3      242,597  ..
macro feed reach, old die       -13.4       -8.7        -22.3       +2.38     0         +12.2      234,352  53.1%
die sized again (``ab95adf``)   -22.2       -32.3       -37.7       +1.70     0         +10.85     230,016  51.6%
==============================  ==========  ==========  ==========  ========  ========  =========  =======  ========

Place, CTS and route are the worst setup slack after each stage's repair; WNS, TNS and hold are the final stage's, by
the flow's timer. Cells are routed standard cells without fill and taps; utilization is the floorplan check's.

The second row missed setup on 78 ends, 50 of them the VP step's key refresh into the root keys (``record_vp`` to
``snape`` and ``snapc``). Its tree was the cause. After the tree the queue state macros 2 and 3 were clocked at 365
ps against a target of 284 ps: only buffers that drive flops counted as leaves of the free tree, the flops near those
macros are all behind clock gates, and the nearest leaf lay 130 um away. The queue rate macros 0 to 2 had moved up to
a level-4 net whose nearest pin lay 150 um from them, which took the slew at that net's other leaves from 65 to 101 ps
and clocked its 20 clock gates (``row_hold`` and queue cache entries) about 50 ps late:

::

  NET clknet_4_5__f_clk
    DRV clkbuf_4_5__f_clk BUFx12f_ASAP7_75t_SL (64.9,64.0) arr 219.2 slew 64.6
    LD  clkbuf_leaf_32_clk BUFx12f_ASAP7_75t_SL (28.9,38.1) arr 242.6 slew 101.0
    LD  clkbuf_macro_u_qrate_0_u_macro BUFx12f_ASAP7_75t_SL (19.9,216.8) arr 271.7 slew 174.0

The routed tree's latest sink then came at 347.8 ps, and the balance after routing put a delay buffer ahead of 1,697
leaf drivers in its first round and about 2,700 in all, which delayed the launch of ``record_vp[4]`` by 49 ps.

The flow of ``ab95adf`` counts a buffer that drives clock gates as a leaf, and moves a macro's buffer up to a level
only if that net has a pin within 60 um of it. In the old outline the macros were then clocked at 233 to 297 ps, the
balance delayed five leaf drivers, and the layout met setup by 2.38 ps. Its cells filled 53.1% of the core, over the
floorplan check's bar of 52.5%, since the rate-on bits, their muxes and gates and their share of the tree came to
about 3,500 cells. The cells grew 1.256 times from the floorplan to routing, so the growth factor of the plan's die
rule is now 1.26, which gives 810 rows of 6,095 sites (die 331.29 x 220.86 um). On it the layout meets setup by
1.70 ps and hold by 10.85 ps, the clock report gives 297.5 ps insertion and 68.8 ps skew at SS (196.6 and 39.7 ps at
FF), SLVT is 22.57%, and the floorplan check passes at 51.6%.

Sign-off
========

Two ``--only`` runs of sign-off 1.6d ran side by side on the layout of ``ab95adf`` from 06:06 UTC, each with its
own ``--out``. ``--only structure,equiv,grid,placement,crossings,routing,macros,drc,lvs,gatesim,rtl,power,antenna,size
-j 5`` passed twelve checks, the last (routing) after 4,591 s, left size open as listed and found antenna not
applicable. ``--only corners,parasitics,slack,electrical,ir -j 8`` passed all five in 8,239 s:

::

  PASS  rtl          7 of 7 items passed, 3247 s
  PASS  drc          3 of 3 items passed, 4488 s
  PASS  routing      5 of 5 items passed, 4591 s
  OPEN  size         1 of 2 items passed, 57 s
          fail cells: 1.8486e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
  N/A   antenna      the kit has no antenna rules
  PASS  electrical   13 of 13 items passed, 8108 s
  PASS  slack        36 of 36 items passed, 8125 s
  PASS  ir           2 of 2 items passed, 8239 s
  figures: period_ns=1.176 setup_slack_ns=0.011907 hold_slack_ns=0.010629

  setup/func/SS 0.011907 ns, u_tenant_pass.u_cache.other_found[2]$_SDFF_PP0_/QN
                to u_tenant_pass.tpos[43]$_SDFFE_PP0P_/D
  hold/func/SS  0.024805 ns, hold/func/TT 0.017728 ns, hold/func/FF 0.010629 ns
  drop/VDD 1.9859 %, 13.9 mV at u_vstate_0.u_macro; drop/VSS 2.0614 %, 14.4 mV at u_tstate_1.u_macro

Our own checks on the same layout passed scan shift (eight chains, 25,360 flops), reset, the hand-off views, the
floorplan, the clock report, the constraints and the clock reference in both modes and the node cache checker, and
failed idle power at 33.4% (15.64 of 46.85 mW), which stays open. The bad cases of scan shift, reset, idle power,
the hand-off views, the constraints and the cache checker failed as they must.

CI's dry run on a clean clone of ``50b285a`` (this RTL and layout flow, with directed cases 1 to 16 in sign-off's
extra bench) printed "ci: 8 passed, 0 failed" in 31 minutes. Its sign-off function run passed lock, design, bench
(16 of 16), coverage (99.8% of lines, 99.0% of branches) and mutants (30 of 30, 18 of 20). On the cases of
``337d1d2`` the mutants check had left two new survivors, the clock of queue group 112's rate-on bits stuck at 0
and tenant 105's rate-on write condition inverted; cases 14 and 15 now catch both (``tb/README.rst``).

Not run on this layout: the whole sign-off command, whose four audit checks end at the time-out
(``signoff/pending``).
