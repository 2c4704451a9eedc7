source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow trace.tcl]

# One corner a session, as sign-off times them
set corner $::env(CLOCK_CORNER)
read_layout_lefs
read_libraries [list $corner]
read_def $::env(LAYOUT_DEF)
if {$::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
}

# The tree's own delays, without the constraints' derates; the period does not matter here
foreach clock [lsort -unique $scan_clocks] {
  create_clock -name $clock -period 1000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
report_clock_latency

# SINKS
# Flop clock pins and the macros' clock pins, which sign-off's own figures leave out
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pins $macro_clock_pins
  } elseif {[$inst findITerm SI] ne "NULL" || [$inst findITerm QN] ne "NULL"} {
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend sinks [clock_port $iterm] [list [$inst getName]/$pin [[$inst getMaster] isBlock]]
    }
  }
}

# INSERTION AND SKEW
set failures 0
dict for {clock pins} $sinks {
  set earliest ""
  set latest ""
  set macro_latest ""
  foreach entry $pins {
    lassign $entry name is_macro
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e20} {
      puts "FAIL $clock: no clock arrival at $name"
      incr failures
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%s at %s: %d sinks, insertion %.1f ps at %s, skew %.1f ps down to %s" $clock $corner \
    [llength $pins] $insertion [lindex $latest 1] $skew [lindex $earliest 1]]
  if {$insertion > $clock_insertion_limit} {
    puts [format "FAIL %s: insertion %.1f ps over %d ps" $clock $insertion $clock_insertion_limit]
    incr failures
  }
  if {$skew > $clock_skew_limit} {
    puts [format "FAIL %s: skew %.1f ps over %d ps" $clock $skew $clock_skew_limit]
    incr failures
  }
}

if {$failures > 0} {
  puts "clock_report: $failures failures at $corner"
  exit 1
}
puts "clock_report: pass at $corner"
