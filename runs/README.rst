====
Runs
====

Each row is one run of the flow that decided something, failed runs included. The run is named by the commit it was
built from. A run that decided something also has a short record beside this file, with the failing paths or the
sign-off report's lines, the diagnosis, the fix and the figures before and after.

WNS, TNS and hold are the worst setup slack, the total setup slack and the worst hold slack at the last stage
reached. Slack on paths that start or end at a memory macro rests on the macros' typical-only views, so those figures
are estimates.

=================  =======  ====================  ===============  ========  ===============  =============  ===  ==========  =======
Run                Commit   Stage reached         WNS (ps)         TNS (ns)  Hold (ps)        Overflow       DRC  Area (um2)  Cells
=================  =======  ====================  ===============  ========  ===============  =============  ===  ==========  =======
first layout       194e3a4  GDS, sign-off timing  -450 (sign-off)  -2,312    -3.9 (sign-off)  ..             0    32,505      204,851
margin trial       77b21e9  placement             -3.7             ..        ..               ..             ..   ..          169,544
leakage trial      77b21e9  route                 +28.8            0         +7.5             ..             ..   29,798      ..
frozen RTL         225797f  route                 -53.4            ..        +8.1             ..             ..   29,491      ..
frozen RTL, final  82292b7  GDS                   -73.1            -49.1     +9.1             18, rerouted   0    29,659      175,138
bounded tree       ecb8572  route                 -58.2            -33.0     +5.9             6, rerouted    0    ..          ..
routed repair      da3e0b1  GDS                   -11.9            -0.47     +11.9            6, rerouted    0    29,797      176,195
review fixes       082b322  GDS                   -88.4            -257      +4.9             175, free      0    32,708      ..
new grid           12ee8b9  GDS, sign-off checks  -90.7            -283      +2.8             278, free      0    33,234      207,420
rebuilt            6967aba  GDS, sign-off (part)  -90.7            -283      +2.8             278, free      0    33,234      207,420
setup restructure  764f76e  GDS                   +13.0            0         +13.2            ..             0    33,856      ..
third freeze       29869c9  GDS                   +8.1             0         +11.9            354, free      0    34,169      213,285
third freeze, die  30d5533  GDS                   +7.6             0         +13.0            322, free      0    34,177      213,292
rebuilt again      3c92bdd  GDS                   +7.6             0         +13.0            ..             ..   34,177      ..
rebuilt, third     677a498  GDS, sign-off timing  +7.6             0         +13.0            ..             ..   34,177      ..
mended RTL         aa062c3  GDS                   -65.5            -143.7    +3.7             ..             ..   ..          ..
two-level root     0861e7d  GDS                   +2.2             0         +12.7            ..             ..   ..          ..
mended, die        4ffe0c2  GDS                   -31.2            -30.3     +6.2             ..             ..   ..          ..
fourth freeze      b981b2e  GDS, sign-off (part)  +1.4             0         +12.2            ..             0    36,168      230,182
twelve-bit mark    722581a  GDS                   -39.7            -61.0     +1.1             ..             ..   ..          ..
low-mark flag      1463e93  GDS                   -34.1            -42.2     +10.0            ..             ..   36,130      229,299
area price 3       33f943f  GDS                   -26.7            -14.4     +9.6             ..             ..   36,260      ..
high effort        a48a6da  GDS                   -24.1            -10.7     +2.7             ..             ..   36,116      ..
gate patches       trial    GDS                   -25.5            -14.2     +3.3             ..             0    ..          226,659
patches, price 3   trial    GDS                   -17.4            -2.77     +7.6             187, free      0    36,652      230,757
and high effort    trial    GDS                   -23.0            -4.46     +4.2             1, free        0    36,064      226,693
early launch       5229392  GDS, sign-off (part)  +2.95            0         +10.0            187, free      0    36,659      230,824
rate in force      2f658f0  GDS                   -17.5            -0.61     +12.3            ..             ..   ..          242,597
macro feed reach   trial    GDS                   +2.38            0         +12.2            ..             0    37,259      234,352
die sized again    ab95adf  GDS, sign-off (part)  +1.70            0         +10.85           ..             0    37,146      230,016
=================  =======  ====================  ===============  ========  ===============  =============  ===  ==========  =======

Area is the design area with macros, by the flow's report; cells are the placed or routed standard cells without
fill and taps. ``..`` marks a figure the run did not report. The first layout's WNS, TNS and hold are sign-off's own
(``--only slack,electrical``); the others are the flow's timer. From ``review fixes`` on, the overflow is the
global router's count of tracks over the adjusted capacity after its repair of the routed estimate, all with free
tracks. ``review fixes``, ``new grid`` and ``rebuilt`` are the RTL of the second freeze (``3eb29b8``) in its own
outline. The ``rebuilt`` run is the ``new grid`` run made again from the committed files on another machine, with
the same figures to the last digit. The whole sign-off command was started on it and had not finished when this
landed (``full_signoff_second_freeze.rst``). The last three rows are the RTL restructured for setup
(``setup_restructure.rst``): ``764f76e`` in a build of its own, ``29869c9`` in the old outline, where the routed
design filled 52.5% of the core and failed the floorplan check, and ``30d5533`` in the die sized again for it.
``rebuilt again`` is ``make all`` from the committed files of ``3c92bdd`` on a new machine, with the same worst
slacks (+7.58 and +13.01 ps), the same 174,925 synthesized cells and the same design area; the floorplan check
passed on it (``timing_session_cost.rst``). ``rebuilt, third`` is ``make all`` from the committed files of ``677a498``
on another new machine, with the same figures again, and sign-off's timing checks in an ``--only`` run
(``signoff_timing_rebuilt.rst``).
Records: ``first_synthesis.rst``, ``first_layout.rst``, ``closing_the_clock.rst``, ``closing_the_routed_design.rst``,
``full_signoff_frozen_rtl.rst``, ``review_fixes_layout.rst``, ``full_signoff_second_freeze.rst``,
``setup_restructure.rst``, ``full_signoff_third_freeze.rst``, ``full_signoff_third_freeze_rerun.rst``,
``timing_session_cost.rst``, ``signoff_timing_rebuilt.rst``, ``refill_and_sweep_fixes.rst``,
``vp_low_mark_flag.rst``, ``audit_retry.rst``, ``clock_gate_patches.rst``, ``rate_in_force.rst``. The four rows
before ``twelve-bit mark`` are the RTL that mends the refill, sweep, ``NOMINAL`` and compare faults
(``refill_and_sweep_fixes.rst``).
The rows after ``fourth freeze`` add the VP low-mark flag that mends directed case 11 (``vp_low_mark_flag.rst``).
``twelve-bit mark`` compared all key bits, ``low-mark flag`` is the current RTL at the flow's default settings, which
``6e210ec`` builds. ``area price 3`` and ``high effort`` are the same RTL with the layout tool's area priced at 3 per
1% of period and the ends within reach closed, at normal and at high effort; the second was built from ``08dc47d``
with the settings that ``a48a6da`` commits. Both took SLVT over 25% (26.2% and 25.9%) and were not kept. The last
four rows close setup on this RTL (``clock_gate_patches.rst``): the clock gate patches bounded in span, then the
area priced at 3 per 1% of period at normal and at high effort, and the flops launched a level earlier with SLVT held
at 24.5% by threshold swaps. The ``trial`` rows were built from uncommitted states of the flow whose changes
``5229392`` commits; the high-effort row ran at six threads. The last three rows are the RTL that judges corrections
by the rate words in force (``rate_in_force.rst``): ``2f658f0`` with the flow of ``5229392``, the macro clock feed of
``ab95adf`` in the old outline (53.1% utilization, over the floorplan check's bar), and ``ab95adf`` in the die sized
again.

Sign-off checks on the layout of the second freeze, first round
================================================================

On the ``new grid`` run we ran ``signoff run signoff/ogma_txs.toml --only parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,corners,power,ir,structure,crossings,grid,placement,macros,equiv,size,gatesim -j 6``, and
the same configuration's ``design``, ``bench``, ``coverage`` and ``mutants`` on the RTL of ``3eb29b8``. When this
landed the run had given:

============  =========================================================================================
Check         Result
============  =========================================================================================
placement     PASS, 4 of 4
structure     PASS, 7 of 7, with the six unread register inputs listed
grid          PASS, 7 of 7
crossings     PASS, 5 of 5
equiv         PASS, 6 of 6: the repaired final netlist equals the synthesized one
size          FAIL: 164,780 cells, buffers and ties aside, against at most 150,000
gatesim       FAIL, 22 of 24: ``inflight`` from the all-ones start, on both netlists
design        PASS; bench PASS (16 of 16); coverage PASS; mutants PASS (29 of 30, 17 of 20)
timing        not judged. The slow corner of ``func`` was stopped by the kernel for memory at 17 GB while
              the other corners and a gate-level run shared the machine. The fast corner of ``func``
              finished its reports, with a worst hold slack of +2.7 ps and a worst setup slack of
              +1,055 ps, but the checks report only once every corner has run.
============  =========================================================================================

Power, IR, DRC, LVS, routing and the RTL proof were not judged on this layout. DRC, LVS and routing passed on the
first freeze's layout (``full_signoff_frozen_rtl.rst``).

Sign-off checks on the layout of the third freeze
=================================================

On the ``third freeze, die`` run (``30d5533``) we ran ``signoff run signoff/ogma_txs.toml --only equiv,structure,
placement,grid,crossings,routing,macros,lvs -j 8`` and ``--only size``. The whole command then ran on the same
layout with the configuration of ``beba3b2`` (``full_signoff_third_freeze.rst``) and was stopped for landing before
its verdict. It ran again from the start of the next session (``full_signoff_third_freeze_rerun.rst``, "second
whole run" below), and was again stopped for landing before its verdict.

============  =========================================================================================
Check         Result
============  =========================================================================================
structure     PASS, 7 of 7, with the six unread register inputs listed (both runs)
grid          PASS, 7 of 7 (both runs)
equiv         PASS, 6 of 6: the repaired final netlist equals the synthesized one (both runs)
placement     PASS, 4 of 4 (both runs)
crossings     PASS, 5 of 5 (``--only`` run, second whole run)
macros        PASS, 19 of 19 (``--only`` run)
lvs           PASS, 7 of 7 (``--only`` run, second whole run)
gatesim       PASS, 24 of 24 (both whole runs)
rtl           PASS, 7 of 7; 3,408 of 72,803 compare points rest on random cycles (both whole runs)
drc           PASS, 3 of 3, on 141 of the die's 704 windows (both whole runs)
size          OPEN: 173,140 cells, buffers and ties aside, against at most 150,000
design        PASS; bench PASS (16 of 16); coverage PASS; mutants PASS (30 of 30, 17 of 20 in the first
              whole run, 18 of 20 in the second with the bench of ``8d7658e``)
timing        corners PASS (11 of 11), parasitics PASS (3 of 3), slack PASS (36 of 36) and electrical
              PASS (13 of 13) in one ``--only`` run on the layout rebuilt from ``677a498``
              (``signoff_timing_rebuilt.rst``): setup +11.6 ps and hold +22.5 ps at ``func`` SS, hold
              +12.7 ps at FF in both modes, no slew or load over its limit. Earlier whole and ``--only``
              runs gave the same figures session by session but no verdict.
routing       PASS, 5 of 5, in an ``--only routing`` run (``timing_session_cost.rst``): no open, short,
              rule violation or net above M7; earlier unfinished in an ``--only`` run and queued in both
              whole runs
clocks, sdc,  not judged: they need sign-off's audit sessions, which cannot end on this design with CRPR
constrained,  on (``timing_session_cost.rst``); open as ``tool:`` items, with ``make constraint-check``
exceptions    and ``make clock-reference-check`` standing in, both passed in both modes
============  =========================================================================================

Power passed, 4 of 4, in an ``--only`` run (``timing_session_cost.rst``). IR passed, 2 of 2, in the ``--only`` run
of ``signoff_timing_rebuilt.rst``: 2.14% on VDD and 2.35% on VSS, against at most 3%.
