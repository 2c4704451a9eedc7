#!/bin/bash
# Usage: tools/eqcheck.sh NETLIST STAGES OUT
# Environment: TOP, RTL_FILES, REFILL_MULTIPLIERS, EQUIV_THREADS, SYNTH_VTS, FLOW_HOME.
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
rtl_files=$(realpath $RTL_FILES)
tools_dir=$(realpath "$(dirname "$0")")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBRARIES
libs=()
for vt in $SYNTH_VTS; do
  libs+=($lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*)
done
for macro in fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46 fakeram_32x46; do
  libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so everything is copied one folder down.
rm -rf "$out/in"
mkdir -p "$out/in"
cd "$out"
cp -r "$stages" in/stages

# The scan outputs leave both designs, since stitching rewires them and nothing else differs there.
gatesyn ref --top "$TOP" --threads "$EQUIV_THREADS" -G REFILL_MULTIPLIERS="$REFILL_MULTIPLIERS" \
  "${lib_flags[@]}" --remove-port scan_out --findings in/ref.findings -o in/ref.v $rtl_files > ref.log 2>&1 \
  || { tail -20 ref.log; exit 5; }
python3 "$tools_dir/drop_outputs.py" "$netlist" in/net.v scan_out

# JOB
library_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 3600
report_json: eqcheck.json
log_file: eqcheck.log
JOB

# RUN
# Only exit 0 is a pass. 2 (no answer) fails too.
rm -f verdict.txt
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log | tail -1 > verdict.txt
cat verdict.txt
exit ${status:-0}
