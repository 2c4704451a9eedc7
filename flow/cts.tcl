source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] trace.tcl]

open_stage 4_place
set block [ord::get_db_block]
set db [$block getDataBase]
set halo_dbu [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]

# CLOCK WIRES
set_wire_rc -clock -layer M5
unset_dont_use $clock_buffers

# CLOCK GATES
# Each gate is the last level of the tree and drives its flops directly. Its
# flops are split into patches by halving the longer side of their box until
# each patch holds at most a leaf's load within a short span, and every patch
# but the first gets a copy of the gate. A gate's flops can lie far apart, and
# a patch that spans the die makes the gate's own delay and slew, which the
# tree builder can only guess at, the largest part of the skew.
set clock_gate_max_span 30.0                ;# um, half perimeter of a patch
set clock_gate_min_load 4                   ;# a patch wider than the span is split no further
set gate_master [$db findMaster $clock_gate_master]
set span_dbu [expr {int($clock_gate_max_span * [$block getDbUnitsPerMicron])}]

proc split_patch {loads} {
  global clock_gate_max_load clock_gate_min_load span_dbu
  set count [llength $loads]
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= $clock_gate_max_load && ($width + $height <= $span_dbu || $count < 2 * $clock_gate_min_load)} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {int(ceil(double($count) / $clock_gate_max_load))}]
  if {$groups > 1} {
    set cut [expr {int(round(double($count) * int(ceil($groups / 2.0)) / $groups))}]
  } else {
    set cut [expr {$count / 2}]
  }
  return [concat [split_patch [lrange $loads 0 [expr {$cut - 1}]]] [split_patch [lrange $loads $cut end]]]
}

set gated_nets {}
set copies 0
foreach cell [get_cells -filter "ref_name =~ $clock_gate_pattern"] {
  set gate [sta::sta_to_db_inst $cell]
  $gate swapMaster $gate_master
  set output_net [[$gate findITerm GCLK] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  lappend gated_nets $output_net
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set patches [split_patch $loads]
  if {[llength $patches] == 1} {
    continue
  }
  # The first patch stays on the gate itself, which moves to it
  set gates_of_patches [list $gate]
  foreach patch [lrange $patches 1 end] {
    incr copies
    set name "[$gate getName]_copy$copies"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach load $patch {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_nets $net
    lappend gates_of_patches $copy
  }
  foreach patch $patches gate_of_patch $gates_of_patches {
    set sum_x 0
    set sum_y 0
    foreach load $patch {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    $gate_of_patch setLocation [expr {$sum_x / [llength $patch]}] [expr {$sum_y / [llength $patch]}]
    $gate_of_patch setPlacementStatus PLACED
  }
}
puts "cts: [llength $gated_nets] gated clock nets, $copies of them on copies of their gate"
global_connect
detailed_placement

# MACRO CLOCK PINS OFF
# The tree builder would give the macros a tree of their own, clocked well
# away from their flops, so their pins come off now and join the register
# tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_pins [list $iterm [clock_port $iterm]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins taken off the tree"

# CLOCK TREE
set_cts_config -skip_nets [lmap net $gated_nets {$net getName}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size -balance_levels {*}[clock_tree_limits]

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pins. The buffer is
# first fed from the net above the nearest leaf buffer of its clock's free
# tree, a leaf being a buffer that drives flops or clock gates, and then moved
# up the tree, a level at a time, until the macro is clocked a little ahead of
# the median flop of its clock. A level whose net has no pin within the feed
# reach of the buffer is not taken, because the long wire would slow the other
# loads of that net: a level-4 net 150 um away once took the slew at its other
# leaves from 65 to 101 ps and clocked 20 clock gates 50 ps late.
set macro_feed_reach 60                     ;# um
proc tree_leaves {port} {
  global block
  set leaves {}
  set nets [list [[find_port $block $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set inputs [signal_inputs $inst]
      foreach output [$inst getITerms] {
        if {[llength $inputs] != 1 || ![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set next [$output getNet]
        lappend nets $next
        foreach load [$next getITerms] {
          set sink [$load getInst]
          if {[$load isInputSignal] && ([$sink findITerm SI] ne "NULL" || [$sink findITerm GCLK] ne "NULL")} {
            lappend leaves [list $inst $net]
            break
          }
        }
      }
    }
  }
  return $leaves
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Manhattan distance in um from an instance to the nearest instance on a net
proc net_reach {inst net} {
  global block
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {double($nearest) / [$block getDbUnitsPerMicron]}]
}

set buffer_master [$db findMaster $macro_clock_buffer]
set leaves_by_clock {}
set macro_buffers {}
foreach entry $macro_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  if {![dict exists $macro_buffers [$macro getName]]} {
    if {![dict exists $leaves_by_clock $clock]} {
      dict set leaves_by_clock $clock [tree_leaves $clock]
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [dict get $leaves_by_clock $clock] {
      lassign $leaf buffer net
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no leaf of the $clock tree for [$macro getName]"
    }
    set name "clkbuf_macro_[string map {/ _ . _ \\ "" [ _ ] _} [$macro getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    # Beside the pin edge, just outside the halo
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MY"} {
      set x [expr {[$box xMax] + $halo_dbu}]
    } else {
      set x [expr {[$box xMin] - $halo_dbu - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$macro getName] [list $buffer $iterm $clock]
  }
  $iterm connect [[[lindex [dict get $macro_buffers [$macro getName]] 0] findITerm Y] getNet]
}
global_connect
detailed_placement
estimate_parasitics -placement

set targets {}
foreach clock [lsort -unique [lmap entry $macro_pins {lindex $entry 1}]] {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [clock_port [$inst findITerm CLK]] eq $clock} {
      lappend arrivals [pin_arrival $inst CLK]
    }
  }
  set arrivals [lsort -real $arrivals]
  dict set targets $clock [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $macro_clock_lead}]
}
dict for {name entry} $macro_buffers {
  lassign $entry buffer iterm clock
  set input [$buffer findITerm A]
  set pin [[$iterm getMTerm] getName]
  set target [dict get $targets $clock]
  set arrival [pin_arrival [$iterm getInst] $pin]
  while {$arrival > $target} {
    lassign [net_driver [$input getNet]] kind driver
    set inputs [expr {$kind eq "pin" ? [signal_inputs [$driver getInst]] : {}}]
    if {[llength $inputs] != 1 || [[$driver getInst] findITerm CLK] ne "NULL"} {
      break
    }
    if {[net_reach $buffer [[lindex $inputs 0] getNet]] > $macro_feed_reach} {
      break
    }
    set feed [$input getNet]
    $input disconnect
    $input connect [[lindex $inputs 0] getNet]
    estimate_parasitics -placement
    set higher [pin_arrival [$iterm getInst] $pin]
    # A level up that lands further from the target is taken back
    if {abs($higher - $target) > abs($arrival - $target)} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set arrival $higher
  }
  puts [format "cts: %s clocked at %.1f ps, median flop of %s less lead %.1f ps" $name $arrival $clock $target]
}

# TIMING BEHIND THE TREE
# Port delays count from the tree's mean arrival, so the constraints are read
# again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -scenes slow
repair_setup_by_resizing
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_stage 5_cts
save_stage 5_cts
