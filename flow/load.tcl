source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set lib_dir $platform_dir/lib/NLDM

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

proc read_layout_lefs {} {
  global platform_dir vt_list macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Both corners are loaded in every stage. The macros have a typical view
# only, so the same file serves both corners.
proc read_libraries {{corners {slow fast}}} {
  global lib_dir vt_list macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt $vt_list {
      foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                     OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                     SEQ_${vt}_${process}_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc set_layout_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc set_cell_bars {} {
  global DONT_USE_CELLS data_dont_use
  set_dont_use [concat $DONT_USE_CELLS $data_dont_use]
}

# Setup repair may resize into SLVT but never buffer with it, which keeps SLVT within 25% of the cells.
proc repair_setup_by_resizing {} {
  global DONT_USE_CELLS data_dont_use
  unset_dont_use $data_dont_use
  set_dont_use $DONT_USE_CELLS
  repair_timing -setup -skip_buffering
  set_cell_bars
}

proc open_stage {stage} {
  global results_dir sdc_messages
  read_libraries
  read_db $results_dir/$stage.odb
  with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
  puts -nonewline $sdc_messages
  set_layout_rc
  set_cell_bars
  # The layout tool's own settings and commands, from the file that the make include names
  source $::env(LAYOUT_SETTINGS)
}

# The timer takes extracted wires through SPEF, read for each corner. Port
# delays count from a register near the mean clock arrival, so the
# constraints are read again on the new wires.
proc time_extracted {stage} {
  global results_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/$stage.spef
  }
  read_sdc $::env(SDC_FILE)
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
}

proc report_stage {stage} {
  global results_dir
  set report $results_dir/$stage.rpt
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  report_checks -path_delay max -group_path_count 5 >> $report
  report_checks -path_delay min -group_path_count 5 >> $report
}
