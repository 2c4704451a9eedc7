source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_layout_lefs
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME
read_sdc $::env(SDC_FILE)
set_layout_rc
set_cell_bars

set block [ord::get_db_block]

# TIE CELLS
# Each load gets a tie cell of its own, close by.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      dict set tie_masters [$master getName] [$mterm getName]
    }
  }
}
dict for {tie_cell tie_pin} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout $library/$tie_cell/$tie_pin
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE SIZE
# The core holds the synthesized cells with their expected growth, the
# macros and the taps at the routed utilization. Taps depend on the core,
# so the size is found in a few rounds. The die is a whole number of rows
# and sites at exactly the aspect ratio, and the core is inset by the margin.
foreach lib [[$block getDataBase] getLibs] {
  set found_site [$lib findSite $PLACE_SITE]
  if {$found_site ne "NULL"} {
    set site $found_site
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap_master [[$block getDataBase] findMaster $TAP_CELL_NAME]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set target_utilization [expr {$CORE_UTILIZATION / 100.0}]
set margin $CORE_MARGIN
set margin_rows [expr {int(round($margin / $row_height))}]
set margin_sites [expr {int(round($margin / $site_width))}]
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area [expr {($cell_area * $cell_area_growth + $macro_area + $tap_total) / $target_utilization}]
  set die_height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $core_area))) / 3.0}]
  set die_rows [expr {int(round($die_height / $row_height))}]
  while {abs(fmod($die_aspect_ratio * $die_rows * $row_height / $site_width + 1e-6, 1.0)) > 1e-5} {
    incr die_rows
  }
  set die_sites [expr {int(round($die_aspect_ratio * $die_rows * $row_height / $site_width))}]
  set rows [expr {$die_rows - 2 * $margin_rows}]
  set sites [expr {$die_sites - 2 * $margin_sites}]
  set taps_per_row [expr {2.0 + $sites * $site_width / (2.0 * $tap_distance)}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
}
if {$CORE_ROWS ne ""} {
  set rows $CORE_ROWS
  set sites $CORE_SITES
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_total]
puts [format "floorplan: core %.1f um2 planned, %d rows of %d sites" $core_area $rows $sites]

set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [microns [$die dx]] [microns [$die dy]] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# MACROS
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc snap_to_sites {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# Lowest or highest y at which the macro's M4 pins sit on M4 tracks
proc snap_to_pin_tracks {inst y direction} {
  global block dbu
  set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set phase ""
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$phase eq "" && [$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "M4"} {
          set phase [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set rest [expr {(int(round($y * $dbu)) + $phase - $origin) % $step}]
  if {$rest == 0} {
    return $y
  }
  set shift [expr {$direction eq "up" ? $step - $rest : -$rest}]
  return [expr {$y + double($shift) / $dbu}]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Places a row of facing pairs, MY then R0 around a channel, the pairs back
# to back. Returns the channels as {left right bottom top}.
proc place_facing_row {insts left bottom_of_row top_of_row} {
  global channel_width
  set channels {}
  set x [snap_to_sites $left]
  set index 0
  foreach inst $insts {
    set height [macro_height $inst]
    if {$bottom_of_row ne ""} {
      set y [snap_to_pin_tracks $inst $bottom_of_row up]
    } else {
      set y [snap_to_pin_tracks $inst [expr {$top_of_row - $height}] down]
    }
    if {$index % 2 == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
      set channel_left [expr {$x + [macro_width $inst]}]
      set x [snap_to_sites [expr {$channel_left + $channel_width}]]
      lappend channels [list $channel_left $x $y [expr {$y + $height}]]
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
      set x [expr {$x + [macro_width $inst]}]
    }
    incr index
  }
  return $channels
}

# Queue rate column on the west edge, pins east. It is split so that the
# activation pins and intake sit between its two parts.
set queue_rate [macros_of $queue_rate_master]
set upper_rate [lrange $queue_rate 0 [expr {$queue_rate_upper_count - 1}]]
set lower_rate [lrange $queue_rate $queue_rate_upper_count end]
set y [expr {$core_top + $macro_stack_gap}]
foreach inst $upper_rate {
  set y [snap_to_pin_tracks $inst [expr {$y - [macro_height $inst] - $macro_stack_gap}] down]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
}
set y $core_bottom
foreach inst $lower_rate {
  set y [snap_to_pin_tracks $inst $y up]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y + [macro_height $inst] + $macro_stack_gap}]
}
set queue_rate_right [expr {$core_left + [macro_width [lindex $queue_rate 0]]}]

# Queue state rows, north and south, flush with the core edge
set queue_state [macros_of $queue_state_master]
set half [expr {[llength $queue_state] / 2}]
set queue_left [expr {$queue_rate_right + $macro_band_gap}]
set north_channels [place_facing_row [lrange $queue_state 0 [expr {$half - 1}]] $queue_left "" $core_top]
set south_channels [place_facing_row [lrange $queue_state $half end] $queue_left $core_bottom ""]

# Tenant and VP rows east of centre; the register port keeps a strip under the south row
set tenant_left [expr {($core_left + $core_right) / 2.0 + $tenant_offset_from_centre}]
lappend north_channels {*}[place_facing_row [macros_of $tenant_state_master] $tenant_left "" $core_top]
lappend south_channels {*}[place_facing_row [macros_of $tenant_rate_master] $tenant_left \
  [expr {$core_bottom + $register_strip_height}] ""]

# CHANNEL MOUTHS
# Soft blockages keep the open end of each channel for its wires and buffers.
foreach channel $north_channels {
  lassign $channel left right bottom top
  create_blockage -soft -region [list [expr {$left - $macro_halo}] [expr {$bottom - $channel_mouth_depth}] \
    [expr {$right + $macro_halo}] $bottom]
}
foreach channel $south_channels {
  lassign $channel left right bottom top
  create_blockage -soft -region [list [expr {$left - $macro_halo}] $top \
    [expr {$right + $macro_halo}] [expr {$top + $channel_mouth_depth}]]
}

# PINS
# Edges behind a macro that is flush with the core take no pins.
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low_x [expr {max(0.0, [microns [$box xMin]] - $macro_halo)}]
  set high_x [expr {min($die_width, [microns [$box xMax]] + $macro_halo)}]
  set low_y [expr {max(0.0, [microns [$box yMin]] - $macro_halo)}]
  set high_y [expr {min($die_height, [microns [$box yMax]] + $macro_halo)}]
  if {abs([microns [$box xMin]] - $core_left) < $flush_gap} {
    lappend excluded -exclude left:[format %.3f $low_y]-[format %.3f $high_y]
  }
  if {abs([microns [$box xMax]] - $core_right) < $flush_gap} {
    lappend excluded -exclude right:[format %.3f $low_y]-[format %.3f $high_y]
  }
  if {abs([microns [$box yMin]] - $core_bottom) < $flush_gap} {
    lappend excluded -exclude bottom:[format %.3f $low_x]-[format %.3f $high_x]
  }
  if {abs([microns [$box yMax]] - $core_top) < $flush_gap} {
    lappend excluded -exclude top:[format %.3f $low_x]-[format %.3f $high_x]
  }
}

foreach region $pin_regions {
  lassign $region pattern edge start end
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names \
    -region $edge:[format %.3f [expr {$start * $length}]]-[format %.3f [expr {$end * $length}]]
}
place_pin -pin_name clk -layer $IO_PLACER_V -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V {*}$excluded

save_stage 1_floorplan
