====================================
Layout of the review fixes
====================================

The fixes of the second plan review (R25, R26 and R30) changed the RTL, which is frozen again at ``3eb29b8``. We
took it through the whole flow twice: first with the grid of the first freeze, then with the grid that the IR drop
of the north macro row called for. Both runs used the clock tree's skew bound and the repair stage on the routed
database that closed the first freeze's layout to -11.9 ps (``closing_the_routed_design.rst``).

Synthesis and outline
=====================

The netlist grew from 143,743 to 167,028 cells and from 21,150 to 22,686 registers. The new registers are the
stale and pending bits of 1,024 queues, 128 tenants and 32 VPs and their pipeline copies. The logic is their
compares (the root's 32 lag subtractors, the pairwise lags beside the queue and tenant compares) and the refill
carry's second products. In the old outline the routed design would have filled about 57% of the core, so the
floorplan sized the die from the new netlist, 315.09 x 210.06 um, and the settings hold it.

Timing
======

The worst paths now run from the tenant cache's order bits (``other_ahead``) through the tenant compare, the
winner's charge and the stale and pending masks into ``tpos``, 46 cells deep::

    Startpoint: u_tenant_pass.u_cache.other_ahead[14]$_SDFF_PP0_
    Endpoint: u_tenant_pass.tpos[89]$_SDFFE_PP0P_
     275.65  275.65   clock network delay (propagated)
             1433.60   data arrival time
     218.79 1394.79   clock network delay (propagated)
             -88.35   slack (VIOLATED)

This is the tenant level's timing loop, which the specification keeps in one cycle. The repair stage won 34 and 48 ps
back after routing and then stopped gaining. The launch clock of this path is 57 ps later than its capture clock, so
part of the miss is skew inside the 80 ps limit.

Before and after
================

=========================  =======  =======  =======  ======  =========  =====  =====  =======
Run                        Placed   Routed   Final    Hold    Skew (SS)  SLVT   Util   IR VDD
=========================  =======  =======  =======  ======  =========  =====  =====  =======
first freeze, ``da3e0b1``  ..       -58.2    -11.9    +11.9   69.5       23.2%  51.2%  8.30%
review fixes, old grid     -98.4    -122.4   -88.4    +4.9    62.9       ..     50.3%  ..
review fixes, new grid     -126.7   -138.5   -90.7    +2.8    70.0       19.0%  51.1%  ..
=========================  =======  =======  =======  ======  =========  =====  =====  =======

Slack is in ps by the flow's timer, placed on estimated wires and routed and final on extracted ones. The first
freeze's IR figure is sign-off's. With the new grid on the first freeze's placement the flow's own static analysis
gives 2.28% on VDD and 2.08% on VSS. The new grid costs about 6% of the M7 tracks, and the placed slack of the second
run is worse by 28 ps, which the routed repair mostly won back.

What failed or went unchecked
=============================

* Setup at the slow corner misses by 90.7 ps, and the size check fails at 164,780 cells against 150,000. Both are in
  ``signoff/pending``.
* The sign-off checks run on this layout are listed with their results in ``runs/README.rst``. DRC, LVS, routing and
  the RTL proof ran on the first freeze's layout only.
