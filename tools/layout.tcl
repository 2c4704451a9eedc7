# Session settings of the layout tool, sourced by each stage once its constraints are read. At normal effort the
# setup repair of two netlists of the RTL with the VP low-mark flag stopped 34 and 40 ps short of the clock, where
# the netlist of b981b2e, a few hundred cells smaller, had met it.
set_effort high
