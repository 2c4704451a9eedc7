==================================================
Second whole sign-off of the third freeze's layout
==================================================

The whole sign-off command ran again on the routed design of the RTL frozen at ``29869c9`` (layout of ``30d5533``,
die 318.33 x 212.22 um), with the configuration of ``beba3b2`` as committed at ``9f6e256``:
``signoff run signoff/ogma_txs.toml -j 8``, started at 23:31 UTC, first on an otherwise idle machine. The layout
build was the one of ``runs/full_signoff_third_freeze.rst``, which ``make layout`` had found up to date.

The run had not reached its verdict when this landed, and was stopped at 04:47 UTC. This time the timing sessions of
``shift`` ran first, so with the previous run every mode and corner but ``shift`` at TT has now had its reports from
sign-off. That was not in one run, and the timing checks give their verdict only once all six sessions of a run have
ended.

Report
======

Lines of the report, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 109 s
    OPEN  size         1 of 2 items passed, 162 s
            fail cells: 1.7314e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
    PASS  structure    7 of 7 items passed, 268 s
    PASS  bench        16 of 16 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 938 s
    PASS  crossings    5 of 5 items passed, 986 s
    PASS  grid         7 of 7 items passed, 1053 s
    PASS  gatesim      24 of 24 items passed, 4058 s
    PASS  rtl          7 of 7 items passed, 5129 s
            note: not a full proof: 3408 of 72803 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 5343 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5516 s
            note: survivor 90 (control): rtl/tenant_pass.sv:509 ...; survivor 98 (control): rtl/vp_pass.sv:495 ...
    PASS  placement    4 of 4 items passed, 6999 s
    PASS  lvs          7 of 7 items passed, 7329 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device
            was extracted

Every check that finished passed, as in the previous run, and size stays open. The mutants check caught 30 of 30
and 18 of 20 with the bench of ``8d7658e``: mutant 101 is now caught, and 90 and 98 change no output
(``tb/README.rst``). LVS gave its verdict in a whole run for the first time on this layout.

Timing
======

Each session writes its reports when it ends. These sessions finished:

==============  ==============  ===========  ================  ================  =========================
Mode, corner    Session (UTC)   Time         Worst setup       Worst hold        Max slew, worst slack
==============  ==============  ===========  ================  ================  =========================
shift, SS       23:44 to 01:46  2 h 2 min    +4,917.9 ps       +22.5 ps          +65.9 ps
shift, FF       23:50 to 01:26  1 h 36 min   +5,189.5 ps       +12.7 ps          +103.9 ps
func, FF        01:46 to 03:15  1 h 28 min   +368.4 ps         +12.7 ps          +103.9 ps
func, SS        01:35 to 03:36  2 h 1 min    +11.6 ps          +22.5 ps          +65.9 ps
==============  ==============  ===========  ================  ================  =========================

The worst slacks are sign-off's own figures for each session (``worst`` in its timing facts). The ``func`` session
at SS gave the same figures as in the previous run, to the last digit, and the same worst setup path, from a queue
state macro to the elapsed-time register of the assign stage. Peak memory was 14 GB for the FF sessions and up to
19.6 GB for those at SS.

No session found a violated setup or hold path, and max slew and capacitance are met in each. In ``shift`` the period
is 10 ns, and the worst setup path keeps 4.9 ns of it. The worst ``shift`` hold path at FF runs between two bits of a
tenant pass register (``record_increment``), and at SS from a tenant pass register to a queue pass register. The
``func`` reports at SS and TT of the previous run gave +11.6 ps and +257.4 ps of setup and +22.5 ps and +20.1 ps of
hold.

Why a timing session takes two hours
====================================

Each session is one OpenROAD process on one core, with on-chip variation and clock reconvergence pessimism
removal (CRPR), 5% derates early and late on cells and nets as the specification asks, and propagated clocks.
To see where the time goes, we ran OpenROAD's timer on the same routed design and constraints, at SS in ``func``,
with CRPR off and on. The script is ``scripts/timer_cost.tcl`` of ``6aacc10``, which ``make timer-cost
TIMER_CRPR=0`` (or ``1``) runs on one thread. We ran it directly on the layout build of this run, on one thread with
CRPR off and on four with CRPR on, so that it would end within the session:

=====================================  ====================  ====================
Figure                                 CRPR off, 1 thread    CRPR on, 4 threads
=====================================  ====================  ====================
reading the design and parasitics      2.0 min               2.0 min
sourcing the SDC                       6.0 min               23.6 min
searching every arrival                2.3 min               24.2 min
peak memory                            3.2 GB                17.6 GB
clock infos                            10                    46,934
tags                                   550                   94,398
tag groups                             16                    150,581
arrivals kept                          3,551,848             286,917,489
worst setup slack                      -20.0 ps              +7.8 ps
worst hold slack                       -12.6 ps              +26.5 ps
=====================================  ====================  ====================

The one step of the SDC that times the design is sign-off's helper for the mean clock arrival of the port delays
(``at_mean_arrival``), so that is where its minutes go. With CRPR on, the timer keeps a clock info for each launching
clock path, 46,934 against 10. At each pin it keeps every launch whose arrival lies within that launch clock's
early-late spread of the worst one, because CRPR could still make it the worst. With 5% derates that spread is about
29 ps at the slow corner for our 287 ps of insertion delay, and the search kept 81 times the arrivals. The CRPR run
used 6,494 s of CPU on four threads. Sign-off's own sessions add their path reports to this, on one thread.

The cost follows from the design's size and clock insertion under the required derates. No constraint of ours adds to
it, since the exceptions are all between the two clocks, from ports or to ports. A shorter tree would narrow the
window, and more memory would let sign-off run more sessions at once. On this 47 GB machine it ran two timing sessions
at a time.

The CRPR run went beside the sign-off run's ``shift`` sessions from 01:00 to 01:50 and pushed up to 20 GB of their
memory into swap, so the ``shift`` session at SS (2 h 2 min) may have run a little longer than it would alone.

What was not judged
===================

The timing checks (setup, hold, clocks, electrical, constraints, exceptions, parasitics, corners), power, IR, routing
and macros gave no verdict in this run, nor did levels, goals, faults and record. Sign-off's ``shift`` timing at TT
has not finished in any run: its session (from 03:15) and the ``func`` session at TT (from 03:36) were still running
when the run was stopped. Macros passed on this layout in an earlier ``--only`` run (``runs/README.rst``), and routing
has not been judged on it. The block is flat, so timing across levels does not apply.
