=======================================
Full sign-off of the frozen RTL's layout
=======================================

We ran the whole sign-off command once on the routed design of the RTL as first frozen (``225797f``, layout of
``82292b7``, die 298.08 x 198.72 um), with four cores and the configuration of ``67a842e``:
``signoff run signoff/ogma_txs.toml -j 4``. It ran for about four hours, while layout and bench runs of the review
fixes shared the machine. The verdict was SIGNOFF FAIL.

Report
======

Lines of the report, shortened::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0],
            reg_addr[1], reg_wdata[28], reg_wdata[29], reg_wdata[30] and 1 more
    PASS  grid         7 of 7 items passed
    FAIL  crossings    5 of 6 items passed
            fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 22460 of 65939 compare points rest on 20000 random cycles
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    ERROR parasitics, slack, clocks, sdc, constrained, exceptions, corners
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
            see timing/func/SS/sta.log
    OPEN  electrical   (the same time-out, under its open row)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.3047 % (at most 3), 58.1 mV at u_tstate_1.u_macro (176.164, 189.36)
            fail drop/VSS: 5.3809 % (at most 3), 37.7 mV at u_tstate_1.u_macro (176.164, 188.592)
    PASS  macros       19 of 19 items passed
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, ones: BENCH FAIL, after: ERROR cycle 220 (core
            cycle 170): register read at 0000 expected 00000000, actual f06a7248
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    N/A   antenna      the kit has no antenna rules

Diagnosis and fixes
===================

* ``structure``: ``reg_addr[1:0]`` and ``reg_wdata[31:28]`` are unread by design, because registers are
  word-aligned and no field lies above bit 27. They are now listed with that reason (``2d56f90``), and the interface
  table says so.
* ``crossings``: the entry for the resets in ``shift`` matched nothing, since sign-off searches crossings in ``func``
  only. It was removed (``fcb2c88``).
* Timing: the slow corner of ``func`` had not finished after 60 minutes on the loaded machine, so none of the timing
  checks judged the design. The configuration now gives the tools three times their time-out (``1244fbe``).
* ``ir``: the north macro row (tenant and VP state) sat 17 um above the last M8 strap and was fed through single
  M7, M6 and M5 straps and one via per supply bar. The grid now has M8 straps at 7.2 um, M7 at 10.8 um and M5
  straps over every macro. The flow's own analysis of the same placement with the new grid gives 2.28% on VDD and
  2.08% on VSS.
* ``gatesim``: every run failed in the bench, not in the design. A netlist starts ``reg_ack`` from a random value,
  and the bench took a high value before the register-domain reset for the first edge of a read. It now counts
  accesses only after both resets. All twelve runs then passed on the synthesized netlist of the fixed RTL from
  three random starts and all ones.

What was not judged
===================

The timing checks (setup, hold, clocks, electrical, constraints, exceptions, parasitics) did not run to the end on
this layout, so they stand open. We stopped the run after its ``drc`` line, to free the machine for the layout of
the second freeze, so ``mutants``, ``goals``, ``faults``, ``record`` and ``levels`` gave no verdict. The block is
flat, so timing across levels does not apply.
