source [file join [file dirname [info script]] .. flow load.tcl]

# Compares the SDC's clock_reference with sign-off's at_mean_arrival on the routed design: both must name the same
# register clock pin as the reference of each clock at every loaded corner. clock_reference searches up to the
# deepest register clock pin, at_mean_arrival searches every arrival first. CLOCK_REFERENCE_SPOIL=1 replaces
# clock_reference's pin for clk by the deepest sink's, and the comparison must then fail.
set crpr $::env(TIMER_CRPR)
sta::set_crpr_enabled $crpr
fconfigure stdout -buffering line
set start [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}] }

# DESIGN
read_layout_lefs
source [file join [file dirname [info script]] open_gate_libraries.tcl]
read_open_gate_libraries {slow fast} $::env(CHECK_DIR)
read_def $results_dir/7_final.def
read_spef $results_dir/7_final.spef
puts "clock_reference_check: read [elapsed] s, crpr $crpr"

# THE SDC'S CHOICE
set ::clock_tree_built 1
set ::TIMING_MODE $::env(TIMING_MODE)
source $::env(SDC_FILE)
puts "clock_reference_check: sdc [elapsed] s"
if {![info exists ::clock_reference::chosen(clk)] || ![info exists ::clock_reference::chosen(reg_clk)]} {
  puts "clock_reference_check: FAIL clock_reference chose no pin for clk or reg_clk"
  exit 1
}
if {[info exists ::env(CLOCK_REFERENCE_SPOIL)] && $::env(CLOCK_REFERENCE_SPOIL)} {
  set deepest ""
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {$deepest eq "" || [$vertex level] > [$deepest level]} { set deepest $vertex }
  }
  set ::clock_reference::chosen(clk) [list spoiled [sta::get_full_name [$deepest pin]] [$deepest pin]]
}

# SIGN-OFF'S CHOICE
set failed 0
foreach clock {clk reg_clk} {
  set words [at_mean_arrival $clock]
  set theirs [expr {[llength $words] == 4 ? [sta::get_full_name [lindex $words 3]] : "none"}]
  lassign $::clock_reference::chosen($clock) off ours
  set means [lindex [::clock_arrival::measure $clock] 2]
  set verdict [expr {$ours eq $theirs ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "clock_reference_check: %s %s ours %s at_mean_arrival %s, %.2f ps from the mean, means %s" $verdict \
    $clock $ours $theirs [expr {$off eq "spoiled" ? -1 : $off * 1e12}] \
    [dict map {corner time} $means { format %.2fps [expr {$time * 1e12}] }]]
}
puts "clock_reference_check: at_mean_arrival [elapsed] s, arrivals kept [sta::path_count]"
exit $failed
