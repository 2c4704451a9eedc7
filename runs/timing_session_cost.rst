===========================================================
Timing sessions of sign-off: the SDC's search and the audit
===========================================================

This session began on a new machine of the same size (15 cores, 47 GB) with an empty build. ``make all`` rebuilt
the layout of the RTL frozen at ``29869c9`` from the committed files of ``3c92bdd``: synthesis gave 174,925 cells
again, and the routed design has a worst setup slack of +7.58 ps and a worst hold slack of +13.01 ps by the flow's
timer, the figures of the ``third freeze, die`` run (``30d5533``). The layout stages took 19 minutes on eight
threads.

The whole sign-off command needs every timing session of one run before the timing checks give their verdict, and
on this machine it has never reached that point before landing. We looked again at where a session spends its time,
and at what sign-off asks the timer in the sessions that no run had reached yet.

The SDC's own search
====================

Sign-off's port-delay helper ``at_mean_arrival`` asks for the worst slack of the design before it reads the
register clock pins' arrivals, so it searches every arrival once, and the session searches them all again after
the constraints are read, since it reads the parasitics again. With clock reconvergence pessimism removal (CRPR)
under the specification's 5% derates, that first search was most of the 23.6 minutes that sourcing the SDC took on
four threads in ``full_signoff_third_freeze_rerun.rst``.

Commit ``7fcfeb7`` gives the SDC a procedure of its own, ``clock_reference``, for a timer that has OpenSTA's inner
commands. It asks for the arrival at the deepest register clock pin, which searches up to that pin's level only,
then takes the same register that ``at_mean_arrival`` takes: the one whose latency is nearest the mean latency of
its clock's registers at every loaded corner, with macros left out. Synthesis and layout, which lack those commands,
still call ``at_mean_arrival``, so the layout build did not change (same worst slacks as above, and every layout
stage after the floorplan found its inputs unchanged).

``make clock-reference-check`` loads the routed design at both layout corners, sources the SDC, then calls
``at_mean_arrival`` for each clock and compares the pins. CRPR is off, since it changes no arrival at a clock pin.

=========  ===================================  ==================  =========================================
Mode       ``clk``                              ``reg_clk``         Mean latency, slow and fast
=========  ===================================  ==================  =========================================
func       same pin, 0.10 ps from the mean      same pin, 0.35 ps   ``clk`` 255.80 and 154.45 ps,
                                                                    ``reg_clk`` 82.81 and 46.00 ps
shift      same pin, 0.10 ps from the mean      same pin, 0.35 ps   as ``func``
spoiled    FAIL, as it must: the deepest sink   same pin            as ``func``
           replaces ``clk``'s pin
=========  ===================================  ==================  =========================================

``make timer-cost`` (``scripts/timer_cost.tcl``) then timed one slow-corner ``func`` session:

=====================================  ====================  ====================  ====================
Figure                                 Session 5, CRPR on,   This session, CRPR    This session, CRPR
                                       4 threads             off, 1 thread         on, 4 threads
=====================================  ====================  ====================  ====================
reading the design and parasitics      2.0 min               2.2 min               2.2 min
sourcing the SDC                       23.6 min              6.0 min               5.0 min
searching every arrival                24.2 min              3.1 min               30.3 min
worst setup and hold slack             +7.8 and +26.5 ps     -20.0 and -12.6 ps    +7.8 and +26.5 ps
clock infos, arrivals kept             46,934, 286,917,489   10, 3,551,848         46,934, 286,917,489
=====================================  ====================  ====================  ====================

With CRPR on, the SDC now takes 5.0 minutes against 23.6. The search itself took longer than in session 5 because
this run shared the machine with sign-off's ``--only`` run below and with a CI run, and went into swap; the counts
are the same to the last digit. With CRPR off, the SDC took 6.0 minutes both with ``at_mean_arrival`` (session 5)
and with ``clock_reference``: there the search is short, and most of the SDC's time is the delay calculation and
the loop over 23,438 register clock pins, which both need.

In sign-off's own sessions the saving shows as shorter runs: in the ``--only`` run below, ``shift`` at FF took
1 h 01 min against 1 h 36 min in ``full_signoff_third_freeze_rerun.rst``, and ``shift`` at SS 1 h 23 min against
2 h 02 min, although this time memory went into swap.

What the audit asks the timer
=============================

The timing checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` also need an audit session for each mode.
We read what it runs in sign-off's installed timing script. Besides one search of every arrival, it lists what is
timed between each two clocks and at each port, before and after the path exceptions are applied: a report of the
paths from each input port bit on its own (with ``-from``) and to each output port bit, and reports from each
clock's register clock pins, for setup and hold. Our block has 133 input port bits besides the two clocks, so an
audit session asks for at least 266 reports ``-from`` one input, and a few more ``-from`` register clock pins.

A report with ``-from`` pins makes OpenSTA search again, with tags of its own, from every existing arrival (stack
samples of the run show it revisiting each vertex's fanin paths). A report ``-from`` a clock or ``-to`` a port does
not. We timed each kind with ``make timer-cost TIMER_FILTERED=1``:

=============================================  ====================  ====================
Report                                         CRPR off, 1 thread    CRPR on, 4 threads
=============================================  ====================  ====================
``-from clk -to clk``, every setup endpoint    2.7 s                 155.7 s
``-from`` clk's register clock pins, hold      42.7 s                1,740 s (29 min)
``-from`` one input (``len_valid``)            35.0 s                1,685 s (28 min)
``-to`` one output (``gnt_valid``)             0.0 s                 0.0 s
=============================================  ====================  ====================

A search from pins thus costs about as much as the search of every arrival, whether it starts from 23,000
register clock pins or from one input that reaches two endpoints: 28 to 29 minutes on four threads with CRPR on,
where sign-off's sessions have one thread. The 266 reports from single inputs alone would take about 124 hours on
four threads for one audit session, and there is one for each mode. Sign-off's time-out for one tool run is 60
minutes times ``patience``, which is 3 in our configuration. So the audit sessions cannot end on this design with
CRPR on, within any time-out that a run could use, and the ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
checks would fail when they time out. That is a limit of the command for a block of this size, not something that a
constraint or the layout can mend. Each of the four stands in ``signoff/pending`` as a row for its ``run`` item
(``ogma_txs:clocks:run`` and so on), with a reason that starts ``tool:``. Sign-off turns a failed item that such a
row covers into an open one, and only notes a ``tool:`` row under which nothing fails, so the rows do not change a
run in which the audit ends.

What stands in for the audit
============================

``make constraint-check`` (``scripts/constraint_check.tcl``) checks our constraints of each mode on the routed
design at the slow corner, with CRPR off:

- ``check_setup`` is clean, except for inputs and endpoints whose every path is bounded by ``set_max_delay``, as
  asynchronous inputs are: the two reset ports and the first stages of their synchronizers;
- every path exception of the mode matches at least one path once all exceptions are taken out;
- the registers that ports time against (paths not bounded by ``set_max_delay``) have a latency within the larger
  of 5% of the period and 30 ps of their clock's mean, as the specification asks of ASAP7.

Its bad case, ``make constraint-check-case``, adds an exception from a scan input to a register read data output,
which no path joins, and must fail. ``make clock-reference-check`` stands in for the port budgets: the reference
register of every port delay is the one that ``at_mean_arrival`` would take.

Results on the routed design of this session's build, both modes, from the committed scripts:

===============================================  ==============================  ==========================
Item                                             ``func``                        ``shift``
===============================================  ==============================  ==========================
``check_setup``: inputs without a delay          ``rst_n`` and ``reg_rst_n``,    the same
                                                 bounded: PASS
``check_setup``: endpoints without a check       the two synchronizers'          the same
                                                 first stages, bounded: PASS
port registers of ``clk``, worst from the mean   36.0 ps of 58.8: PASS           36.0 ps of 500: PASS
                                                 (122 registers)                 (122 registers)
port registers of ``reg_clk``                    1.1 ps of 500: PASS (46)        1.1 ps of 500: PASS (46)
path exceptions matching a path                  7 of 7: PASS                    6 of 6: PASS
===============================================  ==============================  ==========================

The bad case failed on its own exception alone ("exception 7 matches 0 path groups"), and passed every other item.

Correction, from ``signoff_timing_rebuilt.rst``: the items above are the verdicts that the check printed, but the
script then stopped with a Tcl error on its last line in every run, so ``make constraint-check`` itself exited 1 in
both modes until ``506ed52`` mended the fault.

The first ``shift`` run of the check, on the kit's libraries as they are, found 27,756 endpoints without a check:
data and scan inputs of registers behind clock gates, macro write data, and the scan outputs. In ``shift`` case
analysis holds the clock gates' ``SE`` pin high, and the kit's clock gate cells give their clock arc twice, once
unconditioned and once for the falling edge only under the condition ``ENA`` or ``SE``; with the condition always
true the timer drops the unconditioned arc, so no rising edge passed any of the 1,704 clock gates. Sign-off times
with copies of the sequential libraries of its own (its ``liberty`` folder holds them). ``scripts/
open_gate_libraries.tcl`` now makes our checks read copies in which that condition is left out, and the ``shift``
run then found only what ``func`` finds. ``clock-reference-check`` reads the same copies: its first ``shift`` run,
on the kit's libraries, had compared the two procedures over the registers that the timer then clocked (the same
pin for both, mean 268.71 ps at SS); on the mended view both take the pin of ``func`` again, with a mean of
255.80 ps at SS. The flow's own timing is not touched by this: layout times with ``scan_en`` free, where the
condition is not constant.

Sign-off's other timing checks and the layout checks
====================================================

We ran ``signoff run signoff/ogma_txs.toml -j 8 --only corners,parasitics,slack,electrical,power,ir,routing,macros
--out build/signoff/only_s6`` on ``7fcfeb7`` from 06:50 UTC, and, since that run queued its routing check behind
the timing sessions, ``--only routing`` in a folder of its own from 08:56. Both shared the machine with the
measurements above; memory went up to 11 GB into swap while the timer-cost run held 18 GB, so the session times are
longer than they would be alone.

Routing passed, the first time sign-off judged the routing of this layout::

    PASS  routing      5 of 5 items passed, 3207 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=2.043e+06

Its items: no signal net outside the die, 0 of 219,602 signal nets open, 0 rule violations, 0 shorts, and no net
above M7.

Power passed too, the first time sign-off judged it on this layout::

    PASS  power        4 of 4 items passed, 13028 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_128x64, fakeregfile_128x64, fakeram_32x46, fakeregfile_32x46 is only what
            Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Its session took the ``func`` mode at TT with the activity of sign-off's own gate-level run of the bench; the
instance table that it wrote (``power/instances.tsv``) sums to 102.3 mW, of which 93.3 mW internal, 5.2 mW
switching and 3.7 mW leakage. That is not our idle-power figure, which compares two windows of the workload
(``signoff/pending``, ``idle_power``). The check's own figures go into ``report.json`` only when the run ends.

Each timing session writes its reports when it ends. These ended before landing:

==============  ==================  ===========  ================  ================  ===================
Mode, corner    Session (UTC)       Time         Worst setup       Worst hold        Max slew, worst
                                                                                     slack
==============  ==================  ===========  ================  ================  ===================
shift, FF       06:58 to 07:59      1 h 01 min   +5,189.5 ps       +12.7 ps          +103.9 ps
func, TT        07:02 to 08:40      1 h 39 min   +257.4 ps         +20.1 ps          +96.0 ps
shift, TT       07:59 to 09:31      1 h 32 min   +5,089.7 ps       +20.1 ps          +96.0 ps
shift, SS       08:40 to 10:03      1 h 23 min   +4,917.9 ps       +22.5 ps          +65.9 ps
func, FF        09:48 to 10:48      1 h 00 min   +368.4 ps         +12.7 ps          +103.9 ps
==============  ==================  ===========  ================  ================  ===================

The worst slacks are sign-off's own figures for each session (``worst`` in its timing facts). ``shift`` at SS and FF
and ``func`` at TT and FF gave the same figures as in the earlier whole runs, to the last digit, so the SDC's new
reference procedure changed no timing. ``shift`` at TT had not finished in any run before: its worst setup path keeps
5.1 ns of the 10 ns shift period, and its worst hold path has +20.1 ps, the same as ``func`` at TT. Max capacitance is
met in every session, with 11.4 fF or more to spare.

With these, sign-off's timing has reported every mode and corner on this layout with no violated setup or hold path,
over three runs. The checks ``corners``, ``parasitics``, ``slack`` and ``electrical`` give their verdict only once all
six sessions of one run have ended, and IR comes after power. When this landed, the session of ``func`` at SS (from
10:28, +11.6 ps of setup in the earlier runs) was still running and IR was queued behind it and behind this run's own
routing check, so none of these gave a verdict, and the run was stopped for landing. ``macros`` had not reported
either; it passed on this layout in an earlier ``--only`` run (``README.rst`` of this folder).

CI
==

``.ci/run`` passed on clean clones of ``7fcfeb7`` and of ``462ab24`` (the commit before this record), each with
"ci: 8 passed, 0 failed". Its early sign-off run on the placed design passed ``sdc``, ``constrained`` and
``exceptions``: with ideal clocks and grouped ports the early audit ends in about 20 minutes.

What was not run
================

No whole sign-off run was started this session: its audit sessions cannot end (above), and its timing sessions
alone take longer than the time before landing. The checks that passed in the earlier whole runs on this layout
(lock, design, structure, bench, coverage, equivalence, crossings, grid, gate-level simulation, RTL proof, DRC,
mutants, placement, LVS) were not run again; the layout is the same to the last digit of the flow's figures, but we
did not compare the databases byte by byte, since the old build was on the previous machine.
