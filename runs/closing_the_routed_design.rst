=================================
Closing skew on the routed design
=================================

The routed run of the frozen RTL (``82292b7``) missed setup by 73 ps at the slow corner, and its clock tree missed
the skew limit on ``clk`` (84.9 ps against 80, macro clock pins counted). We worked from the stages of that run,
with placement unchanged, and took the clock tree, routing and a new repair stage on the routed database through
several runs.

Cause
=====

We read the worst paths of the routed design first. Every one of them lost 50 to 65 ps to skew, not to logic or
wire:

.. code-block:: text

   u_queue_pass.u_cache.hit[100]  ->  u_qstate_1.u_macro/wdata_in[46]   -73.5 ps
     266.47  clock network delay (propagated), launch
     202.82  clock network delay (propagated), capture
   u_grant_if.head_iwv[4]  ->  u_feedback.corr_dfv[15]                  -61.2 ps
     253.64  launch
     196.88  capture

Of the 21,107 sinks of ``clk``, 20,588 flops sit behind 1,522 clock gates (each gate drives up to 16 flops, the
last level of the tree). On the routed tree the delay from a gate's clock pin to its flops ranged from 24 to 102 ps,
and the tree builder placed the gates' clock pins from 122 to 234 ps to make up for it. It misjudged a few branches
by 30 to 40 ps: the copies of the stage 7 and 8 gates of the queue pass came latest (275 ps), the correction gate
of the feedback unit and the macros of the VP and tenant levels earliest (190 to 200 ps). Without a skew bound,
the builder and the later repairs also spent skew on timing.

Fix
===

* The tree builder gets a skew bound of 50 ps. It then reported its own skew as 36 ps plus 24 ps for routing, and
  the repair after the tree left the tree as it was.
* Moving late gates up the tree, or giving them stronger gate cells, was tried on the tree before routing and
  made it worse: each move loaded the trunk and made the other leaves later (skew rose to 113 to 282 ps on the
  estimates). Neither went into the flow.
* On the routed and extracted tree, each leaf driver (clock gate, leaf buffer or macro buffer) whose earliest sink
  comes more than 70 ps before the latest sink of ``clk`` gets a delay buffer (``BUFx2_ASAP7_75t_L``) ahead of
  it, in the same rounds that repair hold. A gate keeps its place as the last level. Three rounds of the routing
  stage took 62, 21 and 5 buffers, and the repair stage one more.
* A new stage, ``6_eco``, repairs the routed database: setup and hold on extracted wires in rounds that reroute
  the touched nets and are undone when they lose, first with the cells of the earlier stages and SLVT barred, then
  by resizing alone, SLVT and other scan flop sizes allowed. The scan flops are barred from the earlier repairs,
  and with them barred here too the worst paths (-30.4 ps) started at x1 RVT scan flops with 98 ps from clock to
  output. The stage checks the router's report, the antenna rules and the wiring, and fails on any fault.
  ``7_final`` takes its database.

Before and after
================

Figures are the flow's own timer on extracted wires (setup at the slow corner, hold over both corners) and
``scripts/clock_report.tcl`` at the slow corner, without derates, macro clock pins included.

================================  =========  ========  =========  ========  =========  =====  =====  ===
Run                               WNS (ps)   TNS (ns)  Hold (ps)  Skew      Insertion  SLVT   Util   DRC
================================  =========  ========  =========  ========  =========  =====  =====  ===
``82292b7``, routed               -73.1      -49.1     +9.1       84.9      275.0      22.1%  51.0%  0
skew bound only, routed           -76.9      -35.8     +4.4       87.9      290.1      ..     ..     0
same, with the repair stage       -37.0      -20.6     +7.9       ..        ..         ..     ..     0
bound and delay buffers, routed   -58.2      -33.0     +5.9       70.1      289.4      ..     ..     0
same, repair without flop sizes   -30.4      -11.6     +5.9       ..        ..         ..     ..     0
same, with the repair stage       -11.9      -0.47     +11.9      69.5      289.0      23.2%  51.2%  0
================================  =========  ========  =========  ========  =========  =====  =====  ===

Skew and insertion are in ps. The second and fourth rows were measured on the routing stage's database, the last
on ``7_final``; ``..`` marks a figure that was not taken. The third row is the repair stage's first form, which
only resized, and the fifth its form before scan flops could change size.

From the last run, whose ``make layout`` (GDS, picture, floorplan check and clock report) passed and whose final
netlist holds 23.2% SLVT (``check-slvt`` passes):

.. code-block:: text

   clk at slow: 21107 sinks, insertion 289.0 ps at u_queue_pass.s8_valid$_SDFF_PP0_/CLK, skew 69.5 ps
     down to u_service.svc_wdata\[18\]$_DFF_P_/CLK
   clock_report: pass at slow
   clk at fast: 21107 sinks, insertion 189.9 ps at u_queue_pass.s8_valid$_SDFF_PP0_/CLK, skew 56.0 ps
     down to u_service.reg_mem_rdata\[37\]$_SDFF_PP0_/CLK
   clock_report: pass at fast
   eco: router report of 0 bytes, 0 antenna violations, 0 wiring faults
   worst slack max -11.94
   worst slack min 11.87
   tns max -466.31

Open
====

* Setup still misses by 11.9 ps on about 100 endpoints. The worst paths run from the queue cache's hit flags into
  the write data of the queue state macros (``u_qstate_5``, ``u_qstate_6``), and from the tenant cache into
  ``u_tenant_pass.tpos``. The macros' own read paths keep only 3 to 10 ps of slack, so a later clock on them would
  move the miss rather than cure it; the paths need a shorter cone or a register in the RTL. Delaying the clock of
  the ``tpos`` gates was tried in a session and would cover those ends only.
* Sign-off's own timing in each mode (``--only slack,electrical``) was not run on this layout; a full sign-off
  held most of the machine's memory through these runs, and one routing run was stopped by the kernel for lack
  of memory and run again. Equivalence of the final netlist with the RTL was not run either; the repairs resize,
  buffer and rebuild logic.
* The routing stage ended with 5 leaves early by up to 6.6 ps before its last reroute, and the repair stage with
  one by 0.2 ps; the skew figure above is the clock report's on the final database.
