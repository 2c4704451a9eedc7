=================================================
Full sign-off of the second freeze's layout
=================================================

We rebuilt the layout of the RTL frozen at ``3eb29b8`` from the committed files of ``6967aba`` on a new machine
(``make layout``, 16 minutes on eight threads), which gave the figures of the ``new grid`` run to the last digit, and
started the whole sign-off command on it: ``signoff run signoff/ogma_txs.toml -j 8`` from ``193450d``, whose bench
has the ``inflight`` fix of ``451ec60``. The run had not finished when this landed, and was stopped.

Report
======

Lines of the report, shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 95 s
    OPEN  size         1 of 2 items passed, 109 s
            fail cells: 1.6478e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: ...]
    PASS  structure    7 of 7 items passed, 240 s
    PASS  bench        16 of 16 items passed, 270 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 412 s
    PASS  grid         7 of 7 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 3434 s
            note: not a full proof: 24022 of 70547 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 4114 s
    PASS  drc          3 of 3 items passed, 6105 s
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 6372 s
            note: survivor 26 (all): rtl/tenant_pass.sv:119 ...; survivors 90, 98 (control)
    N/A   antenna      the kit has no antenna rules

The gate-level check passed all twelve runs on both netlists from all four starts, with the fix to ``inflight``
(``tb/README.rst``). The mutants check caught 29 of 30 and 18 of 20.

Memory and time
===============

Each of the six timing sessions (``func`` and ``shift`` at SS, TT and FF) grew to 13 to 17 GB and ran for about an
hour on one core, beside a sign-off process of 11 to 16 GB. Two earlier starts of this run were lost: one with two
cores, which had reached only its first checks after 45 minutes, and one with twelve, whose own process the kernel
killed for memory after 48 minutes. This run kept at most two timing sessions going at once, stopping the newer
ones until an older one ended, and later only one, to leave memory for the layout of the restructured RTL. The
``TT`` and ``SS`` sessions of ``func`` finished their reports, and the ``shift`` sessions and ``func`` at FF were
still running or queued when this landed. The checks give their verdict only once every session has run, but the
slow corner's setup report of ``func`` already shows the miss that the flow's timer found::

    Startpoint: u_qstate_7.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_queue_pass.s7_assign_elapsed[16]$_DFF_P_
                                            1.4671   data arrival time
                                 -0.0350    1.3929   clock uncertainty
                                 -0.0137    1.3886   library setup time
                                           -0.0785   slack (VIOLATED)

Its worst path is -78.5 ps against the flow's -90.7 ps on a tenant cache path, five of the paths it lists miss, and
the worst hold slack is +11.0 ps at SS and +9.5 ps at TT. The two timers part by about 12 ps here, with sign-off's
the more optimistic.

What was not judged
===================

The timing checks (setup, hold, clocks, electrical, constraints, exceptions, parasitics, corners), power, IR, LVS,
routing, macros and crossings gave no verdict in this run, nor did levels, goals, faults and record. The block is
flat, so timing across levels does not apply. On the first freeze's layout LVS, routing, macros and power passed and
crossings passed after a configuration fix (``full_signoff_frozen_rtl.rst``).

The RTL has since been restructured for setup and frozen at ``29869c9`` (``setup_restructure.rst``), so this run
judges the previous freeze. On the new layout only the checks listed in ``runs/README.rst`` have run.
