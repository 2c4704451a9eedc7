source [file join [file dirname [info script]] .. flow load.tcl]

# The project's own check of the constraints of one mode on the routed design at the slow corner, for what
# sign-off's timing audit would judge and cannot finish on this design (signoff/pending, timing_audit):
#   setup     check_setup finds no unconstrained endpoint, unclocked register, input or output without a delay,
#             loop or generated clock left out;
#   exception every path exception of the mode matches at least one path once all exceptions are taken out;
#   ports     the registers that ports time against (paths not bounded by set_max_delay) have a clock latency
#             within the larger of 5% of the period and 30 ps of the mean latency of their clock's registers.
# CRPR is off: the check is about what is timed, not about slack. CONSTRAINT_EXTRA names an SDC file read after the
# constraints, for the bad case. An unparsed line of check_setup fails.
sta::set_crpr_enabled 0
fconfigure stdout -buffering line
set start [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}] }
set failed 0
proc verdict {ok what} {
  if {!$ok} { set ::failed 1 }
  puts "constraint_check: [expr {$ok ? "PASS" : "FAIL"}] $what"
}

# DESIGN
read_layout_lefs
source [file join [file dirname [info script]] open_gate_libraries.tcl]
read_open_gate_libraries slow $::env(CHECK_DIR)
read_def $results_dir/7_final.def
read_spef $results_dir/7_final.spef

# CONSTRAINTS, AS SIGN-OFF READS THEM
set ::clock_tree_built 1
set ::TIMING_MODE $::env(TIMING_MODE)
source $::env(SDC_FILE)
if {[info exists ::env(CONSTRAINT_EXTRA)] && $::env(CONSTRAINT_EXTRA) ne ""} {
  source $::env(CONSTRAINT_EXTRA)
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max
puts "constraint_check: mode $::TIMING_MODE, constrained and searched in [elapsed] s"

# SETUP
# An input without a delay and an endpoint without a clocked check pass only where set_max_delay bounds every path
# through them, as the specification asks of asynchronous inputs; every other finding fails.
proc bounded {option pins} {
  if {![llength $pins]} { return 0 }
  set ends [sta::find_timing_paths -path_delay max $option $pins -group_path_count 1000 -endpoint_path_count 1]
  expr {[llength $ends] && [llength [lmap end $ends { if {[$end is_path_delay]} continue; set end }]] == 0}
}
with_output_to_variable text { check_setup -verbose }
puts "constraint_check: check_setup said: [string map {\n { | }} [string trim $text]]"
set kind ""
set findings 0
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
  set name [string trim $line]
  set pattern [string map {[ \\[ ] \\]} $name]
  if {$kind in {"input port missing set_input_delay" "input ports missing set_input_delay"}} {
    set ok [bounded -from [get_ports $pattern]]
  } elseif {$kind in {"unconstrained endpoint" "unconstrained endpoints"}} {
    set ok [bounded -to [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern]]]
  } else {
    set ok 0
  }
  incr findings
  verdict $ok "setup: $kind: $name[expr {$ok ? ", bounded by set_max_delay" : ""}]"
}
verdict [expr {$kind ne "" || !$findings}] "setup: check_setup reported $findings names"

# PORT REGISTERS
# Each clock's register latencies, midway between early and late, from sign-off's helper that the SDC sources.
set all [::clock_arrival::latencies [::clock_arrival::macros]]
set at_ports {}
foreach end [sta::find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000] {
  if {[$end is_check] && ![$end is_path_delay]} { dict set at_ports [[$end target_clk_path] pin] 1 }
}
foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
  set startpoint [get_property $end startpoint]
  if {![$end is_path_delay] && ![$startpoint is_top_level_port]} { dict set at_ports $startpoint 1 }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $all $name]} continue
  set latencies {}
  dict for {pin corners} [dict get $all $name] { lappend latencies [lindex [dict values $corners] 0] }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set bar [expr {max(0.05 * [sta::time_ui_sta [get_property $clock period]], 30e-12)}]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin corners} [dict get $all $name] {
    if {![dict exists $at_ports $pin]} continue
    incr count
    set off [expr {abs([lindex [dict values $corners] 0] - $mean)}]
    if {$off > $worst} { set worst $off; set worst_pin [get_full_name $pin] }
  }
  set figures [format "worst %.1f ps from the mean of %.1f ps, bar %.1f ps" [expr {$worst * 1e12}] \
    [expr {$mean * 1e12}] [expr {$bar * 1e12}]]
  verdict [expr {$worst <= $bar}] "ports: $name, $count port registers, $figures, at $worst_pin"
}

# EXCEPTIONS, AS THE TIMER HOLDS THEM
set written [file join $::env(CHECK_DIR) $::TIMING_MODE.sdc]
write_sdc -digits 6 $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set exceptions {}
foreach line [split $text \n] {
  if {![regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $line -> command]} continue
  set words [lrange [uplevel #0 [list subst $line]] 1 end]
  set filter {}
  set side min_max
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $words [incr at]]
    } elseif {$word eq "-setup"} {
      set side max
    } elseif {$word eq "-hold"} {
      set side min
    }
  }
  lappend exceptions [list $command $side $filter [string trim $line]]
}
foreach exception $exceptions {
  lassign $exception command side filter
  set flags [dict get {max {-setup} min {-hold} min_max {}} $side]
  unset_path_exceptions {*}$flags {*}$filter
}
set index 0
foreach exception $exceptions {
  lassign $exception command side filter line
  incr index
  # Unconstrained paths count too: an asynchronous input has no delay of its own once its bound is out.
  set ends [sta::find_timing_paths -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1 \
    {*}$filter]
  verdict [expr {[llength $ends] > 0}] "exception $index matches [llength $ends] path groups: $line"
}
if {![llength $exceptions]} { puts "constraint_check: the mode has no path exception" }

puts "constraint_check: done in [elapsed] s"
exit $failed
