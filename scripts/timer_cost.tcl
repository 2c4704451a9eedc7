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

# PATHS BETWEEN TWO CLOCKS
# With TIMER_FILTERED=1, reports of every endpoint's worst path from clk to clk, from clk's register clock pins,
# from one input and to one output, as a census of what is timed between clocks and at ports asks for. A -from or
# -to of pins makes the timer search again, with tags of its own, beside the arrivals that it keeps.
if {[info exists ::env(TIMER_FILTERED)] && $::env(TIMER_FILTERED)} {
  set mark [elapsed]
  set ends [sta::find_timing_paths -path_delay max -from [get_clocks clk] -to [get_clocks clk] \
    -group_path_count 10000000]
  puts [format "timer_cost: filtered clk to clk %d endpoints in %.1f s, arrivals %s" [llength $ends] \
    [expr {[elapsed] - $mark}] [sta::path_count]]
  set mark [elapsed]
  set starts [all_registers -rise_clock clk -clock_pins]
  set ends [sta::find_timing_paths -path_delay min -from $starts -to [get_clocks clk] -group_path_count 10000000]
  puts [format "timer_cost: filtered from clk's register clock pins %d hold endpoints in %.1f s, arrivals %s" \
    [llength $ends] [expr {[elapsed] - $mark}] [sta::path_count]]
  set mark [elapsed]
  set ends [sta::find_timing_paths -path_delay min_max -from [get_ports len_valid] -group_path_count 10000000]
  puts [format "timer_cost: filtered from one input %d endpoints in %.1f s, arrivals %s" [llength $ends] \
    [expr {[elapsed] - $mark}] [sta::path_count]]
  set mark [elapsed]
  set ends [sta::find_timing_paths -path_delay min_max -to [get_ports gnt_valid] -group_path_count 10000000]
  puts [format "timer_cost: filtered to one output %d endpoints in %.1f s, arrivals %s" [llength $ends] \
    [expr {[elapsed] - $mark}] [sta::path_count]]
  set mark [elapsed]
  set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000]
  puts [format "timer_cost: unfiltered %d endpoints in %.1f s, arrivals %s" [llength $ends] \
    [expr {[elapsed] - $mark}] [sta::path_count]]
}
