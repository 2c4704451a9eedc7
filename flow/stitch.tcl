set block [ord::get_db_block]
set db [$block getDataBase]

source [file join [file dirname [info script]] trace.tcl]

# Removes cells left with no loads behind a port that the chains take over
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inputs [signal_inputs $driver]
    set next [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# SCAN FLOPS BY CLOCK
set flops_by_clock {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set inst [sta::sta_to_db_inst $cell]
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}
dict for {clock flops} $flops_by_clock {
  puts "stitch: [llength $flops] scan flops on $clock"
  if {[lsearch -exact $scan_clocks $clock] < 0} {
    error "stitch: scan flops on $clock, which has no chain"
  }
}

# CHAIN ORDER
# The flops of a clock are cut into vertical strips of equal count, one a
# chain, and each strip is walked in bands that turn at its sides.
set band_height 5.0
set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach clock [lsort -unique $scan_clocks] {
  set chain_indices [lsearch -all -exact $scan_clocks $clock]
  set count [llength $chain_indices]
  set located {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    lappend located [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set ordered {}
    foreach entry [lrange $located $first $last] {
      lassign $entry inst x y
      set band [expr {int($y / $band_height)}]
      set key [expr {$band % 2 == 0 ? $x : -$x}]
      lappend ordered [list $inst $band $key]
    }
    set ordered [lsort -real -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set members {}
    foreach entry $ordered {
      lappend members [lindex $entry 0]
    }
    # The last flop must not be a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [first_sync_stage [lindex $members $last] $clock]} {
      incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    dict set chains [lindex $chain_indices $strip] $members
  }
}

# STITCHING
set buffer_master [$db findMaster $scan_out_buffer]
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  set scan_in [find_port $block "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  set scan_out [find_port $block "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old_net
  }
  set out_net [odb::dbNet_create $block "scan_chain${index}_out"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "stitch: chain $index on [lindex $scan_clocks $index], [llength $members] flops, ends at [[lindex $members end] getName]"
}
global_connect
