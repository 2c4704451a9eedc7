========================================
First synthesis of the full RTL
========================================

The first synthesis of the whole block (RTL of commit ``fe9ede2``, flat, slow corner, LVT, RVT and SLVT) gave
163,873 cells, of which 21,423 flip-flops and 30,229 buffers and inverters, and 26,935 um2. The specification's
estimate was about 50,000 placed cells and 8,000 um2 of standard cells.

Where the cells go
==================

A run with every core module kept apart (same RTL, a few commits later) gave:

==================  =======  =============================================
Module              Cells    Main contents
==================  =======  =============================================
queue_pass          44,864   1,024 active and 1,024 ready bits, 8-slot stages
queue node_cache    29,120   32 entries, eight member reads, update muxes
vp_pass             21,831   one entry per VP, key refresh arithmetic
tenant node_cache   18,716   32 entries, four member reads
tenant_pass         17,852   four-way compare, sweep refill of 8 buckets
root                16,710   32 keys, 32-way compare
eight refill units   5,800   about 730 each
==================  =======  =============================================

The storage that the specification asks for already exceeds its own estimate of 12,000 flip-flops: the three
caches hold about 7,400, the active, ready and tenant bits and the root keys about 4,200, and the in-flight FIFO
about 1,900. ASAP7's scan flops have only an inverted output, so each register also costs an inverter.

Sizing parameter
================

``REFILL_MULTIPLIERS = 4`` took 0.6% off the area against 8, because a refill multiplier is about 730 cells. No
setting of the parameter comes near 50,000 cells. We keep the planned 8 while the bench has not been run with 4,
and list the cell count against the estimate as open.

Area work that followed
=======================

The RTL was trimmed without changing its cycle behaviour, each step checked by the bench against the model:

=============================================================================  =======  =========  ========
Change (commit)                                                                Cells    Registers  Estimate
=============================================================================  =======  =========  ========
before the trim (``8dfec49``)                                                  169,475  21,291     -12
per-entry cache clock gates, field update, shared tenant refill (``ad62a24``)  148,662  21,291     -153
unread stage fields, one root charge, nominal charge registered (``0f1e698``)  145,866  21,157     -94
narrow queue member reads, VP key table (``3f6d95b``)                          143,592  21,211     -105
early retire match (``078062f``, ``89a7dee``)                                  145,601  21,211     -77
=============================================================================  =======  =========  ========

The estimate is the worst slack in ps by the synthesis tool's own layout model, with its layout model, at the slow corner.

Not done
========

Resolving the root's pick per refresh port saved 4,000 cells but cost 240 ps in the root loop, so it was taken out.
Clock gates per group of active and ready bits save little, because a correction, a deactivation and an activation
each name one bit.
