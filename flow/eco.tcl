source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trace.tcl]
source [file join [file dirname [info script]] balance.tcl]

set ::clock_tree_built 1
open_stage 6_route

# WORST PATHS BEFORE THE REPAIR
time_extracted 6_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results_dir/6_eco_before.rpt
report_checks -path_delay max -group_path_count 5 >> $results_dir/6_eco_before.rpt
report_failing_paths -format tsv -file $results_dir/6_eco_failing.tsv

# CLOCK BALANCE
# The last reroute of the routing stage can leave a few leaves early again.
remove_fillers
set balance_span 70                         ;# ps, under the skew limit
set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $results_dir/6_eco_drc.rpt]
set early [early_leaf_drivers $balance_span]
if {[llength $early] > 0} {
  global_route -start_incremental
  delay_leaf_drivers $early
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$route_args
  time_extracted 6_eco
}

# REPAIR ON THE ROUTED DESIGN
# Each round reroutes the touched nets, extracts again and is undone if it
# loses. The first repair keeps to the cells of the earlier stages, SLVT
# barred. The misses left after it may resize into SLVT, with no new buffers,
# which keeps the SLVT share and the routing changes small. The scan flops are
# barred from the earlier repairs so that no new ones come in, and the worst
# paths left after them started at x1 flops of 98 ps to their output, so both
# repairs here may give a scan flop another size. The second repair takes any
# gain, which at the end of a narrow miss also delays the clocks of a few late
# registers. The clock report of the final stage holds the skew to its limit.
set setup_margin 2
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
unset_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_L}
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args $extract_args -route_args $route_args
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $data_dont_use
  set_dont_use $DONT_USE_CELLS
  unset_dont_use {SDFH*}
  repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -repair_args {-skip_buffering} -route_args $route_args
}
set_cell_bars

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

# ROUTING CHECKS
# The stage fails on a router violation, an antenna violation or an open. The
# router's report stays empty while its check finds nothing.
set drc_report $results_dir/6_eco_drc.rpt
detailed_route -check_only -output_drc $drc_report
set antenna_count [check_antennas -report_file $results_dir/6_eco_antenna.rpt]
set wiring_faults [check_wiring]
puts "eco: router report of [file size $drc_report] bytes, $antenna_count antenna violations, $wiring_faults wiring faults"
if {[file size $drc_report] > 0 || $antenna_count != 0 || $wiring_faults != 0} {
  error "eco: the repaired routing is not clean"
}

time_extracted 6_eco
report_stage 6_eco
report_clock_latency -scenes slow
save_stage 6_eco
