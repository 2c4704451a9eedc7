# Synthesis of the block at the slow corner. Settings come from the environment that tools.mk exports.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set rtl_files $::env(SYNTH_FILES)
set sdc_file $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, because the first library sets the time unit (ps). The macros' views follow.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $::env(SYNTH_VTS) {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46 fakeram_32x46} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef [glob $platform/lef/fake*.lef]

# Only flops with a scan twin (DFFHQN for SDFH) may be used, because placement swaps every flop for its scan cell.
# The pin-limited x1p and xp cells stay out as in the layout.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Leakage counts more than the default, so that SLVT stays well inside its 25% once the clock tree and repair
# add their cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# DESIGN
# Registers keep their names and polarity so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}
read_rtl -top $top -parameter REFILL_MULTIPLIERS=$::env(REFILL_MULTIPLIERS) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Placement has found setup paths 100 to 150 ps worse than this tool's own layout estimate, so synthesis works to a
# core clock uncertainty that much larger than the specification's 35 ps.
set_clock_uncertainty -setup [expr {35.0 + $::env(SYNTH_SETUP_MARGIN)}] [get_clocks clk]

# Clock gates of the wrappers stay, also where an enable reads constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
