source [file join [file dirname [info script]] .. flow load.tcl]

# The cost of one slow-corner timing session of the routed design, with clock reconvergence pessimism removal
# (CRPR) on or off. The timer keeps a launch's arrival while it lies within that launch clock's early-late spread
# of the worst one, so with CRPR on a pin can hold the arrivals of many registers.
set crpr $::env(TIMER_CRPR)
sta::set_crpr_enabled $crpr
fconfigure stdout -buffering line
set start [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}] }

# DESIGN
read_layout_lefs
read_libraries {slow}
read_def $results_dir/7_final.def
read_spef $results_dir/7_final.spef
puts "timer_cost: read [elapsed] s"

# CONSTRAINTS
set ::clock_tree_built 1
set ::TIMING_MODE func
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
puts "timer_cost: constrained [elapsed] s"

# ARRIVALS
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "timer_cost: crpr %s searched %s s setup %.1f ps hold %.1f ps" $crpr [elapsed] \
  [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
puts "timer_cost: clock_infos [sta::clk_info_count] tags [sta::tag_count] tag_groups [sta::tag_group_count]\
  arrivals [sta::path_count]"
