========
Ogma-TXS
========

Ogma-TXS is the hierarchical transmit shaping scheduler of one 400 GbE port, built in ASAP7 for 850 MHz. For every
credit that the port returns it picks one of 1,024 transmit queues, through 128 tenants and 32 virtual ports, each
node with its own token buckets and weighted-fair finish time.

* ``plan.rst``: the specification, with the cycle rules of the reference model, the floorplan, the clocking and the
  derived sizes and margins.
* ``interface.rst``: the ports, the register map and the outcome of requests that meet on one address or resource.
* ``integration.rst``: what a chip team needs to place two instances in the NIC.
* ``design_review.rst``: the findings against the plan and those that came later, their fixes and the runs that
  cover them.

Outside this folder:

* ``tb/README.rst``: the testbench, the reference model, the twelve runs and their results on the RTL.
* ``tests/README.rst``: the project's own checks (scan shift, the four-state reset run, idle power and the hand-off
  views), each with the bad case it must fail on.
* ``runs/README.rst``: the table of layout runs, with a record for each run that decided something.
