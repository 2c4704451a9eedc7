# Session settings of the layout tool, sourced by each stage once its constraints are read. At the default price of
# area the setup repair of two netlists of the RTL with the VP low-mark flag stopped 34 and 40 ps short of the clock,
# reporting that further steps cost more area than their time was worth although the rows had room. The price of 3
# is the tool's own near the target, and the repair goes on closing the ends within reach. High effort took SLVT to
# 25.9% of the cells and is not used.
set_opt_config -area_per_period 3 -close_reachable 1
