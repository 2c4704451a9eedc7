# SYNTHESIS
SYNTH_VTS = LVT RVT SLVT
SYNTH_LEAK_PRICE = 0.15
SYNTH_SETUP_MARGIN = 100
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIZE = SYNTH_TOP='$(TOP)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC='$(SDC)' \
  SYNTH_THREADS=$(THREADS) SYNTH_VTS='$(SYNTH_VTS)' SYNTH_SETUP_MARGIN=$(SYNTH_SETUP_MARGIN) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  REFILL_MULTIPLIERS=$(REFILL_MULTIPLIERS) gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl
SYNTH_SUMMARY = grep -h -e FLOW-040 -e FLOW-042 -e FLOW-046
SYNTH_STAGES = $(SYNTH_DIR)/stages

# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
CHECK_EQUIVALENCE = TOP='$(TOP)' RTL_FILES='$(RTL_FILES)' REFILL_MULTIPLIERS=$(REFILL_MULTIPLIERS) \
  EQUIV_THREADS=$(THREADS) SYNTH_VTS='$(SYNTH_VTS)' tools/eqcheck.sh
EQUIV_SCRIPTS = tools/eqcheck.sh tools/drop_outputs.py

# SIMULATION
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIMULATE = poppy sim --threads $(THREADS)
SIM_CELL_MODELS = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify
# A netlist's cell models as a library, without their timing: $(call SIM_LIBRARY,FILE)
SIM_LIBRARY = -v $(1) -nospecify

# Compiled two-state bench with a C++ harness that includes Vbench.h: $(call SIM_COMPILE,DIR,TOP,FILES) builds
# $(call SIM_COMPILED,DIR). Nets whose names start with an underscore are traced too, since the netlist's are.
SIM_COMPILE = poppy verilate --exe --build --timing --trace --trace-underscore -Wno-fatal \
  -j $(THREADS) --build-jobs $(THREADS) --x-initial unique --x-assign unique \
  --top-module $(2) --prefix Vbench -Mdir $(1) $(3)
SIM_COMPILED = $(1)/Vbench
# A compiled netlist's cell models as a library: $(call SIM_COMPILE_LIBRARY,FILE)
SIM_COMPILE_LIBRARY = -v $(1)
# Start values of a compiled run drawn from seed N, as gate-level runs in sign-off: $(call SIM_RANDOM_START,N)
SIM_RANDOM_START = +verilator+rand+reset+2 +verilator+seed+$(1)

# LAYOUT
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_SETTINGS = tools/layout.tcl
LAYOUT_EXE = env LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) /usr/local/bin/laypnr
LAYOUT_TOOL_FILES = $(LAYOUT_SETTINGS)
