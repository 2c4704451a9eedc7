source [file join [file dirname [info script]] load.tcl]

open_stage 3_scan

# FIRST PLACEMENT
global_placement -density $PLACE_DENSITY

# SCAN CHAINS
source [file join [file dirname [info script]] stitch.tcl]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY
estimate_parasitics -placement

# PORT BUFFERS
# Each port meets a buffer of its own, so that the neighbours see one pin load and one driver.
buffer_ports -inputs -outputs

# REPAIR AT THE SLOW CORNER
repair_design

repair_setup_by_resizing
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
write_verilog $results_dir/4_place.v

# CONSTRAINT FAULTS
# Constraints that match nothing and endpoints without a setup check go to a
# file of their own, which the make target of this stage holds empty. An
# endpoint that check_setup lists but a max delay covers (a reset into its
# synchronizer, with hold cut) is constrained.
set faults [open $results_dir/4_place.faults w]
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing} $line]} {
    puts $faults $line
  }
}
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
foreach line [split $unconstrained \n] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    continue
  }
  with_output_to_variable checks {report_checks -to [get_pins $pin] -path_delay max -format end}
  if {![regexp {MET|VIOLATED} $checks]} {
    puts $faults "unconstrained endpoint $pin"
  }
}
close $faults
