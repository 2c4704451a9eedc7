source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
open_stage 6_eco

# The database and DEF go out ahead of extraction, which drops the router's patches.
save_stage 7_final
write_verilog $results_dir/7_final.v
write_sdc $results_dir/7_final.sdc

# Library files for the GDS merge
set library [open $results_dir/7_final.library w]
puts $library $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  puts $library $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  puts $library $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach master $macro_masters {
  puts $library $platform_dir/lef/$master.lef
}
close $library

# EXTRACTED TIMING
time_extracted 7_final
report_stage 7_final
report_clock_latency -scenes slow
report_clock_skew -scenes slow
