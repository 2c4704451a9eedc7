=====================================================
Sign-off's timing checks on the rebuilt layout
=====================================================

This session began on a new machine of the same size (15 cores, 47 GB, with 44 GB of swap files added) with an
empty build, and with a new installation of the sign-off command, version 1.6d. We rebuilt the layout, ran CI on
a clean clone, looked again at the four ``tool:`` items of the timing audit, and ran the sign-off checks that had
never given a verdict on this layout: ``corners``, ``parasitics``, ``slack``, ``electrical`` and ``ir``.

Rebuild
=======

``make all`` on ``677a498`` rebuilt the layout of the RTL frozen at ``29869c9`` from the committed files. Synthesis
gave 174,901 standard cells and 24 macros (174,925 in all), as before. The layout stages took 14 minutes on eight
threads (floorplan 6 s, grid 3 s, scan 3 s, placement 183 s, clock tree 181 s, routing 349 s, routed repair 81 s,
final 31 s), and the routed design has a worst setup slack of +7.58 ps and a worst hold slack of +13.01 ps by the
flow's timer, the figures of the ``third freeze, die`` run (``30d5533``) and of the ``rebuilt again`` run. The GDS
merge followed.

CI
==

``.ci/run`` on a clean clone of ``677a498``, with an empty HOME and sign-off 1.6d, printed "ci: 8 passed, 0 failed"
(12:20 to 13:29 UTC, beside this session's sign-off run). Its ``ci-function`` step passed lock, design, bench (16 of
16), coverage and mutants, and its early sign-off run on the placed design passed ``placement``, ``exceptions``,
``constrained`` and ``sdc``; the early audit took about 20 minutes, as before.

The audit, tried again
======================

The items ``ogma_txs:clocks:run``, ``ogma_txs:sdc:run``, ``ogma_txs:constrained:run`` and
``ogma_txs:exceptions:run`` stand in ``signoff/pending`` because sign-off's audit session of each mode cannot end on
this design (``timing_session_cost.rst``). With a new version of the command installed, we read its timing scripts
again to see whether the audit asks the timer anything else now:

- In a whole run it still reports the paths from each input port on its own and to each output port on its own,
  before and after the path exceptions, and from each clock's register clock pins, for setup and hold. It groups the
  bits of a bus that the constraints treat alike only in an early run, where clocks are ideal.
- It now drops an input delay's reference pin in the audit where the input reaches that pin's clock path, since such
  a search would not end. None of our port delays is of that kind: the scan enable, which reaches the clock gates, has
  an input delay only in the layout mode, and case analysis holds it in ``func`` and ``shift``.
- Its sessions still run on one thread, with CRPR on under the specification's derates, in OpenROAD 26Q2.
  ``timing_session_cost.rst`` did not record the timer's version of its measurements.

So each audit still needs at least 266 searches from single inputs, each of which revisits every one of the 287
million arrivals that CRPR keeps on this design (28 minutes on four threads in our measurement, 35 seconds with CRPR
off). We did not start an audit session again this session: on this machine only two timing sessions run at once,
and one audit would have held a slot for its whole time-out of three hours without reaching the ports, in place of
the sessions below. The four rows stay, with this reading added.

The ``--only`` run
==================

We ran ``signoff run signoff/ogma_txs.toml --only corners,parasitics,slack,electrical,ir -j 8 --out
build/signoff/only_s7`` on ``677a498`` from 12:07 UTC. It extracted the parasitics, built the gate-level activity
for the power that IR needs, and then ran the timing sessions two at a time, each on one core:

==============  ==================  ===========  ================  ================  ================
Mode, corner    Session (UTC)       Time         Worst setup       Worst hold        Peak memory
==============  ==================  ===========  ================  ================  ================
func, SS        12:13 to 13:56      1 h 43 min   +11.6 ps          +22.5 ps          18.5 GB
shift, FF       12:13 to 13:27      1 h 14 min   +5,189.5 ps       +12.7 ps          14.4 GB
shift, SS       13:27 to 14:45      1 h 18 min   +4,917.9 ps       +22.5 ps          18.5 GB
func, TT        13:56 to 15:09      1 h 13 min   +257.4 ps         +20.1 ps          19.3 GB
func, FF        14:54 to 15:38      44 min       +368.4 ps         +12.7 ps          14.4 GB
shift, TT       15:09 to 16:13      1 h 04 min   +5,089.7 ps       +20.1 ps          19.3 GB
==============  ==================  ===========  ================  ================  ================

The power session for IR ran from 15:38 to 15:57, and IR's two sessions (VDD, then VSS) from 15:57 to 16:10. Peak
memory is the largest resident size that a sample once a minute saw, so it is a lower bound; swap was never used.
The sign-off process itself stayed under 3 GB, and the power and IR sessions under 4.3 GB. The run took 4 h 07 min
and ended at 16:14 with these lines (excerpt of its output)::

    signoff 1.6d: ogma_txs (block, asap7); logs in /var/cache/ogma/build/signoff/only_s7
    PASS  ir           2 of 2 items passed, 14595 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    PASS  electrical   13 of 13 items passed, 14754 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 14782 s
    PASS  slack        36 of 36 items passed, 14785 s
            note: paths that touch fakeram7_128x64, fakeram_32x46, fakeregfile_128x64 and 1 more are estimates: the
            timing views are typical only
    PASS  corners      11 of 11 items passed, 14788 s
            note: one set of RC rules serves the slow and the fast corner
    figures: period_ns=1.176 setup_slack_ns=0.011618 hold_slack_ns=0.012742
    SIGNOFF PARTIAL ogma_txs (not signed off): 5 passed; not run: lock, design, bench, coverage, mutants, ...

This is the first verdict of these five checks on any layout of the frozen RTL. Their items, from the run's
``report.json``:

- ``slack``: setup, output setup, hold, output hold, pulse width and minimum period in both modes at SS, TT and FF,
  36 items, all met. The worst setup path in ``func`` at SS runs from the read data of queue state macro 5
  (``u_qstate_5.u_macro/rdata_out[51]``) to ``u_queue_pass.s7_assign_elapsed[46]``, with +11.6 ps; it rests on the
  macro's typical-only view, as the check's note says. The worst hold path is a scan shift path,
  ``u_tenant_pass.record_increment[0]`` to the scan input of ``record_increment[20]``, with +12.7 ps at FF in both
  modes. The worst output hold is +60.1 ps (``reg_rdata[13]`` at FF).
- ``electrical``: no pin over its slew or capacitance limit at any corner of either mode. The worst slew is 254.1 ps
  of 320 at SS (``_234412_/C2``), the worst load 11.63 fF of 23.04 at FF (``remap66614/Y``), and every port that
  switches meets a buffer first.
- ``parasitics``: all 219,383 loaded nets annotated at each corner, with 372 pF of wire capacitance.
- ``corners``: the slow, typical and fast corners are used in both modes with suitable files; cells take 1.95 times
  as long at SS as at FF.
- ``ir``: static drop of 2.137% (15.0 mV) on VDD, at tenant state macro ``u_tstate_1``, and 2.348% (16.4 mV) on VSS,
  at VP state macro ``u_vstate_0``, against at most 3%, with each supply fed at its 15 pin shapes on M9. This is the
  first time sign-off judged IR on this grid; the flow's own analysis of the first freeze's placement on it had given
  2.28% on VDD and 2.08% on VSS.

Every timing figure repeats the earlier runs on this layout to the last digit (``timing_session_cost.rst``,
``full_signoff_third_freeze_rerun.rst``).

The project's own checks
========================

With sign-off's run done, we ran the project's own part of ``make signoff`` on the rebuilt layout: ``make -k -j 6
own-checks layout-check-7_final layout-clock check-slvt SLVT_NETLIST=build/layout/base/7_final.v`` from 16:21.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
floorplan, routed           pass: die 318.33 x 212.22 um (1.500:1), utilization 51.5%, signal layers M1 to
                            M7, 8 chains holding all 23,438 scan flops
clock report                pass: ``clk`` at SS 287.4 ps of insertion and 68.5 ps of skew over 23,395 sinks,
                            macros included; at FF 184.9 and 55.6 ps
SLVT share                  pass: 16.7% of 213,292 routed cells
scan shift                  pass on all eight chains of the final netlist; the broken chain fails
four-state reset            pass; the RTL without the ``gnt_valid`` reset fails
node cache checker          0 violations in every testbench run and directed case; its three bad cases fail
hand-off views              pass: 188 ports agree in the netlist, the LEF and both Liberty views; the abstract
                            without ``scan_en`` fails
clock reference             pass in both modes: the same register as ``at_mean_arrival`` for both clocks
idle power                  FAIL, as listed in ``signoff/pending``: 13.147 of 41.834 mW, 31.4% of full load
                            against at most 15%; the bad case (an idle window as busy as full load) fails
constraint check            see below
==========================  ===================================================================================

``make constraint-check`` failed in both modes, and not on a verdict: every item printed PASS (check_setup, port
registers, 7 of 7 exceptions in ``func`` and 6 of 6 in ``shift``), and then the script stopped with a Tcl error on
its last line, ``can't use non-numeric string as operand of "-"``. The loop over the output paths set a variable
``start`` at the top level of the script and so overwrote the start time that the closing time report reads. The
script has had that fault since it was added in ``2ca5c77``, so the target has never exited 0: the PASS lines that
``timing_session_cost.rst`` gives are the verdicts that it printed, but ``make constraint-check``, and with it the
own checks of ``make signoff``, did not pass. Its bad case failed as it must, on its exception, but it would have
failed on the same crash without one. The loop's variable is now ``startpoint``.

With ``506ed52``, ``make constraint-check constraint-check-case`` ran again from 16:46 and passed: in ``func`` (574
s) and ``shift`` (547 s) every item passed and the script reached its end, with the same figures as before
(``clk``'s port registers at most 36.0 ps from the mean of 255.8 ps, 7 of 7 and 6 of 6 exceptions matching paths).
The bad case now runs to its end and fails on its unmatched exception alone. So of the own checks of ``make
signoff``, only idle power fails on this layout, as listed.

What was not run
================

The whole sign-off command was not started: its audit sessions cannot end, and its timing sessions, its power and IR
sessions and the audit's time-out together last about seven hours on this machine, longer than the time before
landing. The checks that passed in earlier whole runs on this layout (lock, design, structure, bench, coverage,
equivalence, crossings, grid, gate-level simulation, RTL proof, DRC, mutants, placement, LVS) and in ``--only`` runs
(routing, power, macros) were not run again with version 1.6d, except lock, design, bench, coverage, mutants,
in CI's ``ci-function`` run, and placement, sdc, constrained and exceptions in CI's early run on the placed design
of its own build. The layout is the same to the
last digit of the flow's figures, but we did not compare the databases byte by byte with the earlier builds, which
were on other machines. ``make timer-cost`` was not run again.
