# Leaf drivers of clk whose earliest sink comes more than the span before the
# latest sink, macro clock pins included, timed without derates as the clock
# report times them. Only drivers whose loads are all sinks are taken, so that
# no other leaf moves along.
proc early_leaf_drivers {span} {
  global macro_clock_pins
  set block [ord::get_db_block]
  unset_timing_derate
  set leaf_sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins $macro_clock_pins
    } elseif {[$inst findITerm SI] ne "NULL"} {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [clock_port $iterm] ne "clk"} {
        continue
      }
      lassign [net_driver [$iterm getNet]] kind driver
      if {$kind eq "pin"} {
        dict lappend leaf_sinks [[$driver getInst] getName] [$inst getName]/$pin
      }
    }
  }
  set latest 0.0
  set earliest_by_driver {}
  dict for {name pins} $leaf_sinks {
    set earliest ""
    foreach pin $pins {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
    dict set earliest_by_driver $name $earliest
  }
  read_sdc $::env(SDC_FILE)

  set early {}
  dict for {name earliest} $earliest_by_driver {
    if {$earliest >= $latest - $span} {
      continue
    }
    set driver [$block findInst $name]
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? [$driver findITerm GCLK] : [$driver findITerm Y]}]
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == [llength [dict get $leaf_sinks $name]]} {
      lappend early [list $driver [expr {$latest - $span - $earliest}]]
    }
  }
  set early [lsort -real -decreasing -index 1 $early]
  puts [format "balance: latest clk sink at %.1f ps, %d leaf drivers more than %d ps ahead" $latest [llength $early] $span]
  foreach entry [lrange $early 0 4] {
    puts [format "balance:   %s by %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
  }
  return [lmap entry $early {lindex $entry 0}]
}

# One delay buffer ahead of each driver, beside it. A clock gate keeps its
# place as the last level, so its buffer goes ahead of the gate.
proc delay_leaf_drivers {drivers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach driver $drivers {
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [signal_inputs $driver] 0]
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/[[$input getMTerm] getName]] \
      -buffer_name clkdelay -net_name clkdelay_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
