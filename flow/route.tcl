source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trace.tcl]
source [file join [file dirname [info script]] balance.tcl]

set ::clock_tree_built 1
open_stage 5_cts
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -congestion_report_file $results_dir/6_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $results_dir/6_route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# CLOCK BALANCE AND HOLD ON EXTRACTED WIRES
# The tree builder and the placement estimates misjudge a few leaves, and on
# the routed tree these set the skew. Each leaf driver whose sinks come too
# early gets a delay buffer ahead of it. Moving early or late leaves to other
# levels of the tree before routing loaded the trunk and spread the arrivals
# further. The estimates also load the clock nets more than extraction finds,
# and the router moves clock wires to make way, so skew and hold are repaired
# in rounds on extracted wires until both hold.
set balance_span 70                         ;# ps, under the skew limit
for {set round 1} {$round <= $route_hold_rounds} {incr round} {
  time_extracted 6_route
  set hold_slack [sta::worst_slack -min]
  puts [format "route: hold slack %.1f ps on extracted wires, round %d" $hold_slack $round]
  set early [early_leaf_drivers $balance_span]
  if {$hold_slack >= 0 && [llength $early] == 0} {
    break
  }
  global_route -start_incremental
  delay_leaf_drivers $early
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results_dir/6_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}

# FILL
set fillers {}
foreach vt $vt_list {
  foreach master $fill_masters {
    lappend fillers ${master}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement

report_stage 6_route
save_stage 6_route
