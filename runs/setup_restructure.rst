=====================================
Restructuring the RTL for setup at SS
=====================================

The routed design of the RTL frozen at ``3eb29b8`` missed setup at the slow corner by 90.7 ps (TNS -283 ns), and
synthesis judged the clock out of reach by 317 ps against its own 100 ps margin. In that state synthesis aims at the
worst path only and leaves every other path as slow as the worst, so the misses were spread over every unit: the
queue state read into the refill multipliers' ranking (``s7_assign_*``), the tenant cache into ``tpos`` and the
sweep's flags, the queue cache's hit vector into its own data and clock-gate enables, the refill products into
``s9_positive``, and the root's key refresh.

Changes
=======

Each change keeps the behaviour at the ports cycle for cycle. All twelve runs of the bench and the six directed cases
pass after each, with every grant compared with the model.

=========  ==============  ==========================================================================================
Commit     Unit            Change
=========  ==============  ==========================================================================================
50adb06    queue_pass      The multipliers' candidates are ranked by stamp and wrap bit, which takes the elapsed-time
                           subtraction off the rank path. ``assign_valid`` comes from the count of wanted members.
c2aafea    tenant_pass     ``tpos`` and the short bits test "bucket above 0" by compares instead of on the charged
                           value, and a refilled and charged bucket is formed from two sums side by side.
c79fafa    node_cache      Each lookup reads its member's word a cycle early into ``member_word`` and
                           ``other_word``. A write to that entry in the same cycle (the winner's write, a correction,
                           an update) is passed through in the order the entry takes them.
521d450    queue_pass      Each refill unit's exponent is selected a stage early, and ``refill`` tests the refilled
                           sign before the clamp.
7ca671f    node_cache      The tag matches are formed once and shared by the hit vectors and the lookahead words.
dd20647    node_cache      A lookahead word takes the winner's write by the winner's slot alone.
764f76e    node_cache      ``member_found`` and ``other_found`` register the OR of the hit bits a cycle early.
29869c9    root            The return flag masks the decoded return VP (for the four-state simulator, see
                           ``tb/README.rst``; the same logic in two states).
=========  ==============  ==========================================================================================

The node cache changes assume that tags are unique among valid entries, that a cached winner's entry keeps its tag
between the lookup and the write that uses it, and that the free entry picked for an allocation is not valid.

Results
=======

Slack is in ps at the slow corner by the flow's timer. Cells are synthesized cells with buffers and ties aside, as
sign-off's size check counts them.

===========  =====================  ========  ================  ==============  ==============
Commit       Synthesis estimate     Cells     Placed WNS / TNS  Final WNS / TNS  Hold (final)
===========  =====================  ========  ================  ==============  ==============
3eb29b8      -317                   164,780   -126.7 / -188 ns  -90.7 / -283 ns  +2.8
521d450      -307                   172,110   -22.2 / -4.4 ns   ..              ..
764f76e      -116                   170,540   +25.8 / 0         +13.0 / 0        +13.2
29869c9      -171                   173,140   +31.3 / 0         +8.1 / 0         +11.9
30d5533      -171                   173,140   +12.2 / 0         +7.6 / 0         +13.0
===========  =====================  ========  ================  ==============  ==============

The estimate moves with the whole netlist while synthesis judges the clock out of reach, so placement was the judge
of each change. From one netlist to the next placement moved by about 40 ps. With ``764f76e`` synthesis reaches its
aim within 116 ps of its 100 ps margin. The root's rewritten line in ``29869c9`` is the same logic, but the netlist
shifted: 2,600 more cells and an estimate of -171 ps. Its routed design still met setup, at +8.1 ps, but filled
52.5% of the old core and failed the floorplan check, so ``30d5533`` sized the die again (318.33 x 212.22 um), which
gave +7.6 ps at 51.5%. The ``764f76e`` row is from a build of its own; the last two are the main flow.

What failed or went unchecked
=============================

* The cell count grows by 5.1%, from 164,780 to 173,140, mostly in the registered lookahead words and their bypass
  selects. The size check already failed at 150,000.
* The three node cache assumptions are not proven. A checker bound into every node cache tests them on every clock
  edge of every run of both benches (``make cache-checks``, in CI), with no violation, and each is seen to fail on
  a copy of the RTL that breaks it (``tests/README.rst``). Sign-off's own bench does not run the checker, since it
  refuses a bench that binds into the design.
* The figures come from single routed runs by the flow's timer. Sign-off's timing has not judged this RTL, and the
  equivalence, gate-level and IR checks of sign-off have not run on its layout. The mutants check passed on it
  (30 of 30 and 17 of 20).
