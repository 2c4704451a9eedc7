=======================================
Closing the clock at placement
=======================================

After the area work the RTL placed at -146 ps at the slow corner (``45ffff5``), although synthesis estimated it met
by 2 ps. The worst paths were the root's finish-time add, the tenant step's refill test into the ready bits, the VP
refill and the queue cache loop into the per-entry gate enables. Synthesis sized them for its own layout model and
used ripple adders where that model saw slack.

Fix
===

* Synthesis works to 100 ps more setup uncertainty on ``clk`` than the specification's 35 ps
  (``SYNTH_SETUP_MARGIN``), so it builds faster structures on the paths that placement finds long.
* Setup repair in placement and after the clock tree may resize cells into SLVT, but never buffer with SLVT, which
  also keeps the barred ``xp`` cells out. Repair on global routes stays out of SLVT, because with it the routed design
  reached 26.6% SLVT.
* Leakage is priced at 0.15 in synthesis, so that SLVT starts low and the repair spends it where placement needs it.
* The core is sized for 1.25 growth from synthesis to routing, as measured, rather than 1.2.

Before and after
================

======================================  =======  ======  ======  ====  =====  =====
Run                                     Cells    Placed  Routed  Hold  SLVT   Util
======================================  =======  ======  ======  ====  =====  =====
``45ffff5``, no margin                  149,851  -146    ..      ..    ..     ..
``77b21e9``, margin, leakage 0.1        152,156  -3.7    ..      ..    29.9%  ..
``77b21e9``, margin, leakage 0.15       147,606  +10.0   +28.8   +7.5  25.7%  50%
``225797f`` frozen, SLVT on routes too  143,743  -38.0   -53.4   +8.1  26.6%  51%
``225797f`` frozen, final settings      143,743  -38.0   -73.1   +9.1  22.1%  51.0%
======================================  =======  ======  ======  ====  =====  =====

Cells are synthesized cells. Placed and routed WNS and routed hold are in ps, by the flow's own timer at the slow
and fast corner, on estimated wires at placement and on extracted wires after routing. SLVT is the share of the
routed netlist's standard cells (of the placed one where the run was not routed), and ``..`` marks a stage the run
did not reach. The ``77b21e9`` runs took the RTL of the working tree at that commit, while the area work was still
under way. The frozen RTL added the tenant refill hold-back, which lengthened the tenant step's path into the sweep
flags, and four refill multipliers.

Open
====

The routed design misses setup by 73 ps on the flow's timer. The next step is a repair stage on the routed
database. Sign-off's own timing has not been run on this layout.
