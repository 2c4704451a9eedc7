====
Runs
====

Each row is one run of the flow that decided something, failed runs included. The run is named by the commit it was
built from. A run that decided something also has a short record beside this file, with the failing paths or the
sign-off report's lines, the diagnosis, the fix and the figures before and after.

WNS, TNS and hold are the worst setup slack, the total setup slack and the worst hold slack at the last stage
reached. Slack on paths that start or end at a memory macro rests on the macros' typical-only views, so those figures
are estimates.

======  ======  ===============  ========  ========  ========  ========  =====  ==========  =====
Run     Commit  Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Cells
                                                     WNS (ps)
======  ======  ===============  ========  ========  ========  ========  =====  ==========  =====
======  ======  ===============  ========  ========  ========  ========  =====  ==========  =====

No run has been recorded yet.
