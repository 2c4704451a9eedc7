# MODE
# TIMING_MODE, as a Tcl or environment variable, is func or shift for sign-off, or layout for placement and
# routing. layout leaves scan_en free, so that repair sees the shift paths as well as the functional ones.
if {[info exists ::TIMING_MODE]} {
  set mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
  set mode $::env(TIMING_MODE)
} else {
  set mode func
}
if {$mode ni {func shift layout}} {
  error "TIMING_MODE must be func, shift or layout, not $mode"
}

# CORE CLOCK
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1176.0
}
create_clock -name clk -period $core_period [get_ports clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they carry twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64 */fakeregfile_32x46 */fakeram_32x46}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# TEST MODE
if {$mode eq "func"} {
  # func holds scan_en low, which takes the scan muxes and the clock gates' test pins out of the timing.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift holds scan_en high, so that every flop loads from its chain and every clock gate is open.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# In a timer with OpenSTA's inner commands, at_mean_arrival reads the clock pins' arrivals after a search of every
# arrival in the design, and a session searches them all again once its constraints are read. With CRPR under our
# derates that first search took 24 of the 48 minutes of a slow-corner session on four threads
# (runs/full_signoff_third_freeze_rerun.rst). The register clock pins' arrivals need only a search up to the deepest
# of them, so there clock_reference takes the same register, the one nearest the mean arrival at every corner, from
# that search alone. Synthesis and layout, which lack those commands, use at_mean_arrival itself. Both give
# '-clock CLOCK' before the tree.
namespace eval ::clock_reference {}
proc clock_reference {clock} {
  if {[info commands ::sta::set_input_delay_cmd] eq "" || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [at_mean_arrival $clock]
  }
  set clock [sta::get_clock_error clock $clock]
  set name [sta::get_name $clock]
  foreach other [sta::all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} { sta::set_propagated_clock $other }
  }
  if {![$clock is_propagated]} { return [list -clock $name] }
  # The sinks of the tree: register clock pins, macros aside.
  set macros [::clock_arrival::macros]
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    lappend sinks $pin [lindex [$pin vertices] 0]
  }
  if {![llength $sinks]} { error "clock_reference: $name reaches no register" }
  # Asking for a pin's arrival searches up to the pin's level: once to level the design, then at the deepest sink.
  get_property [lindex $sinks 0] arrival_max_rise
  set deepest [lindex $sinks 1]
  foreach {pin vertex} $sinks { if {[$vertex level] > [$deepest level]} { set deepest $vertex } }
  get_property [$deepest pin] arrival_max_rise
  # Each sink's latency of its active edge, midway between early and late, and their mean at each corner.
  set latencies {}
  set sums {}
  foreach {pin vertex} $sinks {
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $found $name]} continue
    dict set latencies $pin [dict get $found $name]
    dict for {corner time} [dict get $found $name] { dict lappend sums $corner $time }
  }
  if {![dict size $latencies]} { return [list -clock $name] }
  set means [dict map {corner times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
  # The register whose rising-edge latency lies nearest the mean at every corner, the first by name on a tie.
  set ranked {}
  dict for {pin corners} $latencies {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "clock_reference: $name reaches every register inverted" }
  set ::clock_reference::chosen($name) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  return [list -clock $name -reference_pin [lindex $::clock_reference::chosen($name) 2]]
}
set core_clock [clock_reference clk]
set register_clock [clock_reference reg_clk]

# ACTIVATION
set activation_inputs [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core_clock -max 470.0 $activation_inputs
set_input_delay {*}$core_clock -min 0.0 $activation_inputs
set_output_delay {*}$core_clock -max 470.0 [get_ports act_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports act_ready]

# CREDITS AND GRANT
set grant_inputs [get_ports {crd_valid gnt_ready}]
set grant_outputs [get_ports {gnt_valid gnt_queue[*]}]
set_input_delay {*}$core_clock -max 420.0 $grant_inputs
set_input_delay {*}$core_clock -min 0.0 $grant_inputs
set_output_delay {*}$core_clock -max 420.0 $grant_outputs
set_output_delay {*}$core_clock -min 0.0 $grant_outputs

# LENGTH FEEDBACK
set feedback_inputs [get_ports {len_valid len_queue[*] len_bytes[*]}]
set_input_delay {*}$core_clock -max 530.0 $feedback_inputs
set_input_delay {*}$core_clock -min 0.0 $feedback_inputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4500.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 4500.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on reg_clk. The tester's budget is 30% of the period on each side, 3 ns
# in shift.
set scan_budget [expr {0.3 * $core_period}]
set register_scan_budget 3000.0
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
set_output_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_input_delay {*}$register_clock -max $register_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
if {$mode eq "layout"} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}

if {$mode eq "func"} {
  # In func the last flop of each chain still drives its scan output, which nothing samples outside shift.
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
# rst_n and reg_rst_n are asynchronous and only reach the first stage of their synchronizers. The bound of one
# period of the fastest clock keeps the wire short, and hold has no meaning for an asynchronous edge.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSING
# clk and reg_clk are asynchronous. Every crossing is a synchronized request or acknowledge, or data held stable
# by the handshake, so a bound of one core period replaces the setup check and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
