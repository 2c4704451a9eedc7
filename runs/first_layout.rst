============================================
First layout of the full netlist
============================================

The netlist synthesized from the RTL of commit ``194e3a4`` (167,749 cells) was taken through every layout stage
to a merged GDS, and the sign-off command's timing and electrical checks were run on it.

Figures
=======

=======================  ==============================  ======================
Item                     Layout flow                     Sign-off (``--only
                                                         slack,electrical``)
=======================  ==============================  ======================
die                      306.99 x 204.66 um (3:2)
placed cells             204,851
utilization, routed      52.7% (cells grew 1.215 times)
setup, slow corner       -496 ps                         -450 ps (func, SS)
hold, fast corner        +1.3 ps                         -3.9 ps (func and shift)
router violations        0
insertion and skew       267 ps and 70 ps (slow),
                         182 ps and 63 ps (fast)
port buffers                                             86 ports fail
                                                         ``port_buffers``
run time                 about 10 minutes on 8 threads   80 minutes
=======================  ==============================  ======================

Sign-off's report:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 4788 s
           fail port_buffers: 86 ports meet logic with no buffer or pad between: act_data[11], ...
   FAIL  slack        33 of 36 items passed, 4792 s
           fail setup/func/SS: -0.45036 ns (at least 0), u_root.snapc[33]$_SDFFE_PP0P_/QN to
                u_root.kfinish[42]$_SDFFE_PP0P_/D; 10972 of 46100 endpoints miss, by 2312 ns in all
           fail hold/func/FF: -0.00385 ns (at least 0), u_reg_file.field[0]$_DFF_P_/QN to
                u_queue_pass.s5_wdata[0]$_DFF_P_/D; 3 of 46053 endpoints miss

Diagnosis and fixes
===================

* Setup: the worst paths were the root's key update (snapshot to finish time through the 32-way winner select),
  the grant interface's inverse weight into the correction arithmetic, and the VP refill. The RTL was reworked:
  nominal charges registered, one charge per key, correction arithmetic started from registers. Placed WNS on the
  newer netlist (``89a7dee``) fell to -110 ps.
* Port buffers: the flow buffered only the ports that repair touched. The placement stage now calls
  ``buffer_ports`` for every input and output.
* Hold: three paths of 4 ps at the fast corner, from a register-file field into the queue pass's rate write data,
  are left to the final hold repair.
* The cell count follows from the netlist (see ``first_synthesis.rst``): 1,433 clock gate copies, the scan
  conversion, port and repair buffers add about 37,000 cells to the synthesized count.

Not run on this layout: the other sign-off checks (function, logic, layout, decks), which were left for the RTL
that the fixes above produced.
