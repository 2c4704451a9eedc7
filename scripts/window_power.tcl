source [file join [file dirname [info script]] .. flow load.tcl]

set window_dir $::env(POWER_WINDOW_DIR)
set scope $::env(POWER_SCOPE)
set idle_limit_pct $::env(IDLE_LIMIT_PCT)
set ::clock_tree_built 1
set ::TIMING_MODE func

# TYPICAL CORNER
define_corners typical
foreach vt $vt_list {
  foreach group {AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
# OpenROAD reads the layout as DEF, since it can't read the router's database
if {[info exists ::env(LAYOUT_DEF)]} {
  read_layout_lefs
  read_def $::env(LAYOUT_DEF)
} else {
  read_db $results_dir/7_final.odb
}
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(SDC_FILE)
set_layout_rc

# POWER BY WINDOW
# Standard cells only: the macros' and pads' rows are taken off the total.
proc cell_power_mw {window} {
  global window_dir scope
  with_output_to_variable messages {read_saif -scope $scope $window_dir/$window.saif}
  puts -nonewline $messages

  # A scope or names that do not match leave the pins to default activities, which read_saif only reports.
  set written [string trim [read [set file [open $window_dir/$window.pins]]]]
  close $file
  if {![regexp {Annotated (\d+) pin} $messages -> annotated] || $annotated < 0.99 * $written} {
    error "window_power: read_saif annotated [expr {[info exists annotated] ? $annotated : 0}] of $written pins"
  }
  with_output_to_variable text {report_power -digits 6}
  puts "window_power: $window"
  puts $text
  foreach line [split $text "\n"] {
    if {[regexp {^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set power $group $watts
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $power $group]} {
      error "window_power: report_power gave no $group row"
    }
  }
  return [expr {([dict get $power Total] - [dict get $power Macro] - [dict get $power Pad]) * 1e3}]
}

set full_mw [cell_power_mw full_load]
set idle_mw [cell_power_mw idle]
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]
puts [format "window_power: full load %.3f mW, idle %.3f mW of standard cells" $full_mw $idle_mw]
if {$ratio_pct > $idle_limit_pct} {
  puts [format "FAIL idle is %.1f%% of full load, over %s%%" $ratio_pct $idle_limit_pct]
  exit 1
}
puts [format "ok idle is %.1f%% of full load, at most %s%%" $ratio_pct $idle_limit_pct]
