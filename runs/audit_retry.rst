======================================
Sign-off's timing audit, tried again
======================================

The checks ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` need sign-off's audit session of each mode, and
no run had reached one before its time-out. We tried again with sign-off 1.6d on the layout of the RTL frozen at
``b981b2e``, rebuilt by ``make all`` on a new machine (15 cores, 47 GB, with 44 GB of swap files added). The layout
was the same as before to the last digit of the flow's figures (+1.40 ps of setup and +12.21 ps of hold).

The run was ``signoff run signoff/ogma_txs.toml --only clocks,sdc,constrained,exceptions -j 2 --out
build/signoff/audit_s10``, started at 16:37 UTC beside the layout runs of ``vp_low_mark_flag.rst``. We read only
the files that the run wrote in its folder, as it went.

========================================  ====================  ================================================
Step                                      Time (UTC)            What its files showed
========================================  ====================  ================================================
export and parasitics                     16:37 to 16:41
timing sessions, ``func`` and ``shift``   16:41 to about 18:05  two at a time, about 30 minutes each, up to
at SS, TT and FF                                                11 GB
audit session, ``func`` at SS             18:08 to 21:04        up to 21 GB; the reports before the path
                                                                exceptions for all 158 input ports were
                                                                written by 20:24; the session ended at 21:04
audit session, ``shift`` at SS            from 21:04            still running when this was written
========================================  ====================  ================================================

The ``func`` session ended 2 h 56 min after it started, at sign-off's time-out of 3 hours (``patience = 3``), with the
output ports and the reports after the path exceptions still to come. The run's own report was not yet written, so
the verdict of the four checks is still not known.

The estimate in ``timing_session_cost.rst``, 28 minutes for each port's report and over 120 hours for a session, does
not hold on this machine and installation. Here the 158 input ports took under two hours together. A session
therefore seems to need somewhat more than the time-out, not a hundred times more. A whole run with a larger
``patience`` might reach a verdict, but two audit sessions of that length after the timing sessions would take longer
than a working session. That run has not been tried. The four items stay in ``signoff/pending`` with this reading.
They no longer start with ``tool:``, because the time-out is the project's own setting.
