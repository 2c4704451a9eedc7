=====================================================
Sign-off of the frozen RTL: function and early checks
=====================================================

The sign-off command was run on the frozen RTL (``225797f``) with the final bench (``a120bab`` and later) as CI runs
it, and its early checks on the placed design that CI builds from the same commit.

Function
========

``signoff run signoff/ogma_txs.toml --only lock,design,bench,coverage,mutants -j 8``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 776 s
   figures: bench_grants_per_kcycle=750

Coverage is 99.73% of lines and 98.75% of branches, and the mutants check caught 26 of 30 over all modules and 14
of 20 in control logic (``tb/README.rst`` lists the survivors). Before the bench's ``committed`` run got a VP with a
large excess bucket, the same check caught 24 of 30 and failed.

Two faults held the mutants check back and were fixed first: a variable part-select that the mutant runs' netlist
turned into a shift with a negative offset, which their simulator evaluated wrongly (``225797f``), and the tenant
refill that dropped its fraction at every step, which failed the shaping run (``f35ee76``, ``79f7cdf``).

Early checks
============

``signoff run signoff/ogma_txs.toml --early build/layout/base/4_place.def``, on the placement that CI builds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 52 s
   PASS  exceptions   3 of 3 items passed, 984 s
   PASS  constrained  19 of 19 items passed, 985 s
   PASS  sdc          21 of 21 items passed, 985 s
   figures: timed_endpoints=88410 exceptions=9 excepted_endpoints=324 max_delays_ns=11.176

The first early run of CI failed ``sdc`` because no port entry gave ``scan_in`` an input budget in ``func``, and an
earlier one failed ``constrained`` because the constraints gave ``scan_in`` no input delay in ``func``. Both were
fixed (``0e8bf26``, ``0cbfa45``).

Not run on the frozen RTL: gate-level simulation, equivalence and the structure and crossing checks of sign-off,
timing with extracted parasitics, layout, power, IR drop, DRC and LVS. The project's own equivalence run proved the
placed netlist equal to the RTL with ``scan_en`` held at 0.
