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
report_failing_ends $results_dir/6_eco_failing.tsv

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

# EARLY LAUNCH
# A free flop whose outgoing paths miss setup while its inputs keep ample setup
# slack and its outputs ample hold slack is clocked a level earlier: its clock
# pin moves from the leaf buffer to the buffer's input net, if that net's
# arrival lies within the balance span of the latest sink, so that the skew
# stays within its limit. A flop behind a clock gate keeps its gate. Hold
# repair follows in the routed repair.
set launch_setup_floor 100                  ;# ps of setup slack at the data input
set launch_hold_floor 30                    ;# ps of hold slack at the output

proc early_launch_flops {setup_floor hold_floor span} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    set output [$inst findITerm QN]
    if {$clock eq "NULL" || $output eq "NULL" || [$inst findITerm SI] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[get_property [get_pins $name/QN] slack_max] >= 0} {
      continue
    }
    if {[get_property [get_pins $name/D] slack_max] < $setup_floor
        || [get_property [get_pins $name/QN] slack_min] < $hold_floor} {
      continue
    }
    lassign [net_driver [$clock getNet]] kind driver
    if {$kind ne "pin"} {
      continue
    }
    set buffer [$driver getInst]
    set inputs [signal_inputs $buffer]
    if {[$buffer findITerm CLK] ne "NULL" || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      continue
    }
    lappend candidates [list $inst [lindex $inputs 0]]
  }

  # Arrivals without derates, as the clock report times them
  unset_timing_derate
  set latest 0.0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [clock_port [$inst findITerm CLK]] eq "clk"} {
      set latest [expr {max($latest, [get_property [get_pins [$inst getName]/CLK] arrival_max_rise])}]
    }
  }
  set moves {}
  foreach entry $candidates {
    lassign $entry inst input
    set buffer [$input getInst]
    set arrival [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
    if {$arrival >= $latest - $span} {
      lappend moves [list [$inst findITerm CLK] [$input getNet]]
      puts [format "eco: %s clocked at %.1f ps from the input of %s" [$inst getName] $arrival [$buffer getName]]
    }
  }
  read_sdc $::env(SDC_FILE)

  foreach move $moves {
    lassign $move iterm net
    $iterm disconnect
    $iterm connect $net
  }
  return [llength $moves]
}

proc launch_earlier {route_args} {
  global launch_setup_floor launch_hold_floor balance_span
  global_route -start_incremental
  set moved [early_launch_flops $launch_setup_floor $launch_hold_floor $balance_span]
  global_route -end_incremental
  if {$moved > 0} {
    detailed_route {*}$route_args
    time_extracted 6_eco
    report_worst_slack -max
    report_worst_slack -min
  }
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
launch_earlier $route_args
repair_routed $setup_margin $hold_margin $extract_args $route_args
if {[sta::worst_slack -max] < 0} {
  launch_earlier $route_args
  unset_dont_use $data_dont_use
  set_dont_use $DONT_USE_CELLS
  unset_dont_use {SDFH*}
  repair_routed $setup_margin $hold_margin $extract_args $route_args 1 1
}
set_cell_bars

# SLVT SHARE
# Setup repair resizes into SLVT wherever that gains. Data cells with the most setup slack go back to their LVT
# twin, whose footprint and pins are the same, until SLVT is within its share again, so no wire moves. A swapped
# cell that is left with less than half the floor returns to SLVT.
set slvt_share_limit 24.5                   ;# percent of the standard cells, under the specification's 25
set slvt_slack_floor 60                     ;# ps of setup slack that a cell keeps to go back to LVT

proc cell_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

proc recover_slvt {limit floor} {
  set block [ord::get_db_block]
  set db [$block getDataBase]
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    incr slvt
    if {[$inst findITerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack >= $floor} {
      lappend candidates [list $inst $slack]
    }
  }
  set excess [expr {$slvt - int(floor($limit * $cells / 100.0))}]
  puts [format "slvt: %d of %d cells (%.2f%%), %d over %.1f%%, %d with %d ps in hand" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {max($excess, 0)}] $limit [llength $candidates] $floor]
  if {$excess <= 0} {
    return
  }
  set swapped {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      lappend swapped $inst
    }
  }
  set returned 0
  foreach inst $swapped {
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack < $floor / 2.0} {
      $inst swapMaster [$db findMaster [regsub {_L$} [[$inst getMaster] getName] {_SL}]]
      incr returned
    }
  }
  puts [format "slvt: %d cells to LVT, %d of them back to SLVT, now %.2f%%" [llength $swapped] $returned \
    [expr {100.0 * ($slvt - [llength $swapped] + $returned) / $cells}]]
}

recover_slvt $slvt_share_limit $slvt_slack_floor
report_worst_slack -max
report_worst_slack -min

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
check_routed_drc $drc_report
set antenna_count [check_antennas -report_file $results_dir/6_eco_antenna.rpt]
set wiring_faults [count_wiring_faults]
puts "eco: router report of [file size $drc_report] bytes, $antenna_count antenna violations, $wiring_faults wiring faults"
if {[file size $drc_report] > 0 || $antenna_count != 0 || $wiring_faults != 0} {
  error "eco: the repaired routing is not clean"
}

time_extracted 6_eco
report_stage 6_eco
report_clock_latency -scenes slow
save_stage 6_eco
