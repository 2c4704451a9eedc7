source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow trace.tcl]

read_layout_lefs
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}

proc inside {inner outer} {
  lassign $inner ax1 ay1 ax2 ay2
  lassign $outer bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 - 1e-3 && $ay1 >= $by1 - 1e-3 && $ax2 <= $bx2 + 1e-3 && $ay2 <= $by2 + 1e-3}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# SETTINGS AGAINST THE TARGETS
set setting_failures $failures
if {$CORE_UTILIZATION != 52} { fail "settings: CORE_UTILIZATION is $CORE_UTILIZATION, the target is 52" }
if {$die_aspect_ratio != 1.5} { fail "settings: die aspect ratio is $die_aspect_ratio, the target is 3:2" }
if {$macro_halo < 2.0} { fail "settings: macro halo $macro_halo um is under 2 um" }
if {$channel_width != 8.0} { fail "settings: channel width $channel_width um, the plan has 8 um" }
foreach orientation $allowed_macro_orientations {
  if {$orientation ni {R0 MY}} { fail "settings: macro orientation $orientation is allowed" }
}
if {[layer_number $MAX_ROUTING_LAYER] > 7 || [layer_number $MIN_ROUTING_LAYER] < 1} {
  fail "settings: signal layers $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER leave M1-M7"
}
if {$scan_chain_count != 8 || [llength $scan_clocks] != 8 || [llength [lsearch -all -exact $scan_clocks clk]] != 7 \
    || [llength [lsearch -all -exact $scan_clocks reg_clk]] != 1} {
  fail "settings: chains $scan_chain_count on {$scan_clocks}, the target is seven on clk and one on reg_clk"
}
if {$failures == $setting_failures} { pass "settings hold the floorplan and scan targets" }

# OUTLINE AND UTILIZATION
set die [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect_ratio) > 0.01 * $die_aspect_ratio} {
  fail [format "outline: die %.2f x %.2f um is %.3f:1, not 3:2" $die_width $die_height $aspect]
} else {
  pass [format "outline: die %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
}

set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match "CORE*" $type] && $type ne "CORE_SPACER"} {
    lappend cells $inst
  } else {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $CORE_UTILIZATION + 0.5 || $utilization < $CORE_UTILIZATION - 8.0} {
  fail [format "utilization: %.1f %% of the core, the target is %d %%" $utilization $CORE_UTILIZATION]
} else {
  pass [format "utilization: %.1f %% of %.0f um2 of core (cells, taps and macros)" $utilization $core_area]
}

# MACROS
set pin_edge_depth [expr {$channel_width / 2.0}]
set macro_failures $failures
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [box_microns [$inst getBBox]]
  if {$orientation ni {R0 MY}} {
    fail "macros: $name is $orientation, only R0 and MY are allowed"
    continue
  }
  if {![inside $box $core]} {
    fail "macros: $name lies outside the core"
  }
  # The fakeram pins are on the master's west edge
  lassign $box x1 y1 x2 y2
  if {$orientation eq "R0"} {
    set front [list [expr {$x1 - $pin_edge_depth}] $y1 $x1 $y2]
  } else {
    set front [list $x2 $y1 [expr {$x2 + $pin_edge_depth}] $y2]
  }
  if {![inside $front $core]} {
    fail "macros: pins of $name face the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_microns [$other getBBox]]]} {
      fail "macros: pins of $name face [$other getName]"
    }
  }
}
if {$failures == $macro_failures} {
  pass "macros: [llength $macros] macros, all R0 or MY with pins facing logic"
}

# KEEP-OUTS
set halo_failures $failures
set halos {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  lappend halos [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]] [$inst getName]
}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  foreach {halo name} $halos {
    if {[overlaps $box $halo]} {
      fail "keep-outs: [$inst getName] lies in the halo of $name"
    }
  }
}
if {$failures == $halo_failures} {
  pass "keep-outs: no cell within $macro_halo um of a macro"
}

# Each channel between facing pins needs a soft blockage at an open end
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_microns [$blockage getBBox]]
  }
}
set channels 0
foreach left $macros {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  lassign [box_microns [$left getBBox]] lx1 ly1 lx2 ly2
  foreach right $macros {
    if {[$right getOrient] ne "R0"} {
      continue
    }
    lassign [box_microns [$right getBBox]] rx1 ry1 rx2 ry2
    set gap [expr {$rx1 - $lx2}]
    if {$gap <= 0 || $gap > 2.0 * $channel_width || $ry1 >= $ly2 || $ly1 >= $ry2} {
      continue
    }
    incr channels
    if {abs($gap - $channel_width) > 0.1} {
      fail [format "keep-outs: channel between [$left getName] and [$right getName] is %.2f um" $gap]
    }
    set below [list $lx2 [expr {min($ly1, $ry1) - $macro_halo - 1.0}] $rx1 [expr {min($ly1, $ry1)}]]
    set above [list $lx2 [expr {max($ly2, $ry2)}] $rx1 [expr {max($ly2, $ry2) + $macro_halo + 1.0}]]
    set covered 0
    foreach box $soft {
      if {[overlaps $box $below] || [overlaps $box $above]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "keep-outs: channel between [$left getName] and [$right getName] has no soft blockage at its mouth"
    }
  }
}
if {$channels == 0} {
  fail "keep-outs: no channel between facing macros"
} else {
  pass "keep-outs: channels between facing macros $channels, soft blockages [llength $soft]"
}

# SUPPLIES
set supply_failures $failures
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supplies: [expr {$unconnected - 10}] more supply pins are on no net"
}
if {$failures == $supply_failures} {
  pass "supplies: every supply pin is on its net"
}

# PIN SIDES
set pin_failures $failures
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  lassign [box_microns [$bpin getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  foreach box [$bpin getBoxes] {
    if {[layer_number [[$box getTechLayer] getName]] > [layer_number $MAX_ROUTING_LAYER]} {
      fail "pins: $name is on [[$box getTechLayer] getName]"
    }
  }
  if {abs($x - $die_x1) < 0.1} {
    set edge left
    set share [expr {($y - $die_y1) / $die_height}]
  } elseif {abs($x - $die_x2) < 0.1} {
    set edge right
    set share [expr {($y - $die_y1) / $die_height}]
  } elseif {abs($y - $die_y1) < 0.1} {
    set edge bottom
    set share [expr {($x - $die_x1) / $die_width}]
  } elseif {abs($y - $die_y2) < 0.1} {
    set edge top
    set share [expr {($x - $die_x1) / $die_width}]
  } else {
    fail "pins: $name is off the die edge"
    continue
  }
  set ruled 0
  foreach region $pin_regions {
    lassign $region pattern region_edge start end
    if {![string match $pattern $name]} {
      continue
    }
    set ruled 1
    if {$edge ne $region_edge || $share < $start - 0.005 || $share > $end + 0.005} {
      fail [format "pins: %s is on the %s edge at %.3f, the rule is %s %.2f-%.2f" $name $edge $share $region_edge $start $end]
    }
    break
  }
  if {!$ruled} {
    fail "pins: $name has no rule"
  }
  foreach inst $macros {
    lassign [box_microns [$inst getBBox]] mx1 my1 mx2 my2
    set behind 0
    switch $edge {
      left   { set behind [expr {abs($mx1 - $core_x1) < $flush_gap && $y > $my1 && $y < $my2}] }
      right  { set behind [expr {abs($mx2 - $core_x2) < $flush_gap && $y > $my1 && $y < $my2}] }
      bottom { set behind [expr {abs($my1 - $core_y1) < $flush_gap && $x > $mx1 && $x < $mx2}] }
      top    { set behind [expr {abs($my2 - $core_y2) < $flush_gap && $x > $mx1 && $x < $mx2}] }
    }
    if {$behind} {
      fail "pins: $name is behind [$inst getName]"
    }
  }
}
if {$failures == $pin_failures} {
  pass "pins: $pin_count signal pins on their sides"
}

# ROUTING LAYERS
# Signal wiring is read from the DEF's NETS section, special nets left out.
set wire_failures $failures
set top_layer [layer_number $MAX_ROUTING_LAYER]
set def_file [open $::env(LAYOUT_DEF)]
set in_nets 0
set net ""
set high_nets {}
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)} $line] {
      if {$layer > $top_layer} {
        dict set high_nets $net M$layer
      }
    }
  }
}
close $def_file
dict for {net layer} $high_nets {
  fail "layers: $net has wire on $layer"
}
if {$failures == $wire_failures} {
  pass "layers: signal wires and pins on M1-$MAX_ROUTING_LAYER"
}

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers, along the
# scan inputs of the flops, to its scan input.
set chain_failures $failures
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set expected_clock [lindex $scan_clocks $index]
  set scan_out [find_port $block "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    fail "chains: no port scan_out\[$index\]"
    continue
  }
  set net [$scan_out getNet]
  set source [expr {$net eq "NULL" ? "" : [net_source $net]}]
  set length 0
  set last ""
  while {1} {
    lassign $source kind object
    if {$kind eq "port"} {
      if {[string map {\\ ""} $object] ne "scan_in\[$index\]"} {
        fail "chains: chain $index starts at $object"
      }
      break
    }
    if {$kind ne "flop" || [$object findITerm SI] eq "NULL"} {
      fail "chains: chain $index is broken after $length flops"
      break
    }
    set name [$object getName]
    if {$last eq ""} {
      set last $object
    }
    if {[dict get $scan_flops $name] != 0} {
      fail "chains: $name is in two chains"
      break
    }
    dict set scan_flops $name [expr {$index + 1}]
    incr length
    set clock [clock_port [$object findITerm CLK]]
    if {$clock ne $expected_clock} {
      fail "chains: $name in chain $index is on $clock, not $expected_clock"
    }
    set source [data_source [$object findITerm SI]]
  }
  if {$last ne "" && [first_sync_stage $last [clock_port [$last findITerm CLK]]]} {
    fail "chains: chain $index ends on [$last getName], a synchronizer's first stage"
  }
  puts "     chain $index on $expected_clock: $length flops"
}
set outside 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr outside
  }
}
if {$outside > 0} {
  fail "chains: $outside scan flops are in no chain"
}
if {$failures == $chain_failures} {
  pass "chains: $scan_chain_count chains hold all [dict size $scan_flops] scan flops"
}

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(LAYOUT_DEF)"
  exit 1
}
puts "check_floorplan: pass for $::env(LAYOUT_DEF)"
