=============================================
Whole sign-off of the third freeze's layout
=============================================

The whole sign-off command ran on the routed design of the RTL frozen at ``29869c9`` (layout of ``30d5533``, die
318.33 x 212.22 um), with the configuration of ``beba3b2``: ``signoff run signoff/ogma_txs.toml -j 8``, started at
18:00 UTC. ``make layout`` on that commit found every stage up to date, so the layout is the one whose figures
``runs/README.rst`` gives for ``third freeze, die``. The pending row of slow-corner setup was taken out before the
run (``beba3b2``), because the flow's timer finds +7.6 ps there and a row under which nothing fails fails its check.

The run had not reached its verdict when this landed, and was stopped. Sign-off times each mode and corner in an
OpenROAD session of its own on one core, and on this design each ``func`` session took about 2 h 10 min and 18 to
19 GB. Beside its own process of 9 to 16 GB on this 47 GB machine it ran at most two sessions at once, so the six
timing sessions and the power session need about eight hours, longer than the time that was left.

Report
======

Lines of the report, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    OPEN  size         1 of 2 items passed, 139 s
            fail cells: 1.7314e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
    PASS  design       14 of 14 items passed, 141 s
    PASS  structure    7 of 7 items passed, 254 s
            note: unread inputs that are listed: 6
    PASS  bench        16 of 16 items passed, 286 s
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 426 s
    PASS  placement    4 of 4 items passed, 507 s
    PASS  grid         7 of 7 items passed, 543 s
    PASS  equiv        6 of 6 items passed, 889 s
            note: compared only with scan_en = 0
    PASS  gatesim      24 of 24 items passed, 4259 s
    PASS  rtl          7 of 7 items passed, 4605 s
            note: not a full proof: 3408 of 72803 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 5485 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
            note: 163229 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5744 s
            note: survivor 90 (control): rtl/tenant_pass.sv:509 ...; survivors 98, 101 (control)

The gate-level check passed all twelve runs on the synthesized and the final netlist from all four starts. The
mutants check caught 30 of 30 and 17 of 20, with the bench of ``beba3b2``. Its survivor 101 has since been answered
by a last step of ``inflight`` (``8d7658e``), and 90 and 98 change no output (``tb/README.rst``).

Timing
======

The checks give their verdict only once every session has run, but each session writes its reports when it ends.
The ``func`` sessions at SS and TT finished::

    Startpoint: u_qstate_5.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_queue_pass.s7_assign_elapsed[46]$_DFF_P_
                                        1.3557   data arrival time
                             -0.0350    1.3784   clock uncertainty
                              0.0169    1.3953   clock reconvergence pessimism
                             -0.0279    1.3673   library setup time
                                        0.0116   slack (MET)

==========================  ==================  ==================  =========================================
``func``                    SS                  TT                  flow's timer, same layout
==========================  ==================  ==================  =========================================
worst setup slack           +11.6 ps            +257.4 ps           +7.6 ps (SS)
violated setup paths        0                   0                   TNS 0
worst hold slack            +22.5 ps            +20.1 ps            +13.0 ps
max slew, worst slack       +65.9 ps            +96.0 ps            ..
max capacitance             met                 met                 ..
==========================  ==================  ==================  =========================================

The worst setup path at SS starts at a queue state macro and ends at the elapsed-time register of the assign stage,
as in the flow's report. Sign-off reads 4 ps more slack there than the flow's timer, and on the previous freeze it
read 12 ps more. The worst hold path is a scan input (``SI``) at a queue pass register behind its clock gate.

Memory and time
===============

A first start of this run at 17:07 was lost after 48 minutes: the kernel killed the run's own process (16 GB) for
memory while two sessions of 16 GB each ran beside it. The machine had no swap then. A swap file of 24 GB was added
for the second start and another of 20 GB during it. They took up to 17 GB of the sessions' cold pages, and the
sessions stayed bound by their core. Each ``func`` session used
about 2 h 10 min of one core. Sign-off kept to two sessions at a time, and started the next ones only as the
first two ended: the clock session of ``power`` at 20:29 (it ended at 21:21) and ``shift`` at FF at 20:52. The run
was stopped at 21:31 for landing, with ``shift`` at FF and SS running and the power session of ``power`` queued.

What was not judged
===================

The timing checks (setup, hold, clocks, electrical, constraints, exceptions, parasitics, corners), power, IR, LVS,
routing, macros and crossings gave no verdict in this run, nor did levels, goals, faults and record. Sign-off's
timing of ``shift`` and of ``func`` at FF did not run. On this layout, crossings, macros and LVS passed in an
``--only`` run (``runs/README.rst``). The block is flat, so timing across levels does not apply.

After the whole run, ``--only power,ir -j 8`` ran alone on the machine from 21:31. Its workload simulation and
clock session took 56 minutes, and it was stopped at 22:43 for landing, 15 minutes into its power session, with no
verdict for either check.
