source [file join [file dirname [info script]] load.tcl]

open_stage 2_pdn

set block [ord::get_db_block]
set db [$block getDataBase]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN FLOP SWAP
# The scan flops have the same QN and clock pins plus SE and SI, so each
# flop is rebuilt under its own name on the scan master. SI stays open
# until the chains are stitched after the first placement.
set swapped 0
set left_alone {}
foreach cell [get_cells -filter "is_sequential == true"] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> function suffix]} {
    continue
  }
  if {![dict exists $scan_flop_map $function]} {
    if {![string match ICG* $function] && ![string match SDF* $function]} {
      lappend left_alone "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $function]_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
foreach entry $left_alone {
  puts "scan: not swapped $entry"
}

global_connect

save_stage 3_scan
