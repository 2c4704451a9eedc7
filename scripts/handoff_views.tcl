source [file join [file dirname [info script]] .. flow load.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set ::TIMING_MODE $mode

# ABSTRACT
if {$view eq "abstract"} {
  read_libraries {slow}
  read_db $results_dir/7_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$DESIGN_NAME.lef
  exit
}

# CONSTRAINTS
# Each mode's SDC as the timer read it. Its port delays count from reference pins of this layout, and it needs
# no file outside the kit.
if {$view eq "sdc"} {
  read_libraries {slow}
  read_db $results_dir/7_final.odb
  read_sdc $::env(SDC_FILE)
  write_sdc $handoff_dir/${DESIGN_NAME}_$mode.sdc
  exit
}

# TIMING MODEL
# One corner a session, or every view takes the slow clock-to-output. The SDC has no set_driving_cell, which
# would add the input buffer's delay to every arc.
if {$view ne "liberty"} {
  error "handoff_views: HANDOFF_VIEW must be abstract, sdc or liberty, not $view"
}
set corner $::env(HANDOFF_CORNER)
read_libraries [list $corner]
read_db $results_dir/7_final.odb
read_spef $results_dir/7_final.spef
read_sdc $::env(SDC_FILE)
set_layout_rc
write_timing_model -library_name ${DESIGN_NAME}_${mode}_$corner -cell_name $DESIGN_NAME \
  $handoff_dir/${DESIGN_NAME}_${mode}_$corner.lib
