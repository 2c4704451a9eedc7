# Session settings and commands of the layout tool. Each stage that opens a database sources this file once its
# constraints are read, and the stages call its procedures where they need the tool's own commands.

# SETTINGS
# At the default price of area the setup repair stopped 34 to 72 ps short of the clock, reporting that further
# steps cost more area than their time was worth although the rows had room. The price of 3 is the tool's own near
# the target, and the repair goes on closing the ends within reach. The SLVT that the repairs spend is brought back
# within its share at the end of the routed repair.
set_opt_config -area_per_period 3 -close_reachable 1

# CLOCK TREE
# Without a bound the tree builder and the later repairs spend skew on timing, which took the routed tree past the
# limit. The bound covers the tree's own skew and its reserve for routing, and leaves room for the macro pins.
proc clock_tree_limits {} {
  return {-max_skew 50}
}

# ROUTED REPAIR
# Setup and hold on extracted wires in rounds that reroute the touched nets, extract again and are undone when they
# lose. With all_gains a round stands for any gain, and at the end of a narrow miss late nets are shortened and the
# clocks of late registers moved.
proc repair_routed {setup_margin hold_margin extract_args route_args {all_gains 0} {resize_only 0}} {
  set options [list -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args]
  if {$all_gains} {
    lappend options -all_gains
  }
  if {$resize_only} {
    lappend options -repair_args {-skip_buffering}
  }
  repair_routed_timing {*}$options
}

# Failing ends with their split into logic, wire and skew, as a table
proc report_failing_ends {file} {
  report_failing_paths -format tsv -file $file
}

# ROUTING CHECKS
# The router's check writes its report, which stays empty while it finds nothing.
proc check_routed_drc {report} {
  detailed_route -check_only -output_drc $report
}

proc count_wiring_faults {} {
  return [check_wiring]
}
