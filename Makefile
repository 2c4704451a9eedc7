TOP = ogma_txs
DESIGN = design.json
SDC = constraints/ogma_txs.sdc
SIGNOFF_CONFIG = signoff/$(TOP).toml
REFILL_MULTIPLIERS = 4
THREADS = 4
BUILD = build

RTL_FILES := $(shell python3 scripts/design_field.py $(DESIGN) files)
BENCH_TOP := $(shell python3 scripts/design_field.py $(DESIGN) bench.top)
BENCH_FILES := $(shell python3 scripts/design_field.py $(DESIGN) bench.files)
MACRO_MODELS = $(wildcard macros/*.sv)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR = $(BUILD)/equivalence
STAMP = scripts/content_stamp.sh

# flow.mk adds the layout's results, which sign-off reads too.
RESULTS = $(SYNTH_NETLIST)

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth equivalence sim signoff early check-slvt test-scripts ci ci-function equivalence-placed FORCE

include tools/tools.mk
-include flow/flow.mk
include scripts/own.mk

all: $(RESULTS)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.sha: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(TOP) $(REFILL_MULTIPLIERS) $(SYNTH_VTS) $(SYNTH_LEAK_PRICE) $(SYNTH_SETUP_MARGIN)" \
	  $(DESIGN) $(RTL_FILES) $(SDC) $(SYNTH_SCRIPTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	@python3 scripts/cell_mix.py $@ > $(SYNTH_DIR)/cell_mix.txt
	@cat $(SYNTH_DIR)/cell_mix.txt

# SLVT share of a netlist, the synthesized one by default
SLVT_NETLIST ?= $(SYNTH_NETLIST)

check-slvt: $(SLVT_NETLIST)
	python3 scripts/cell_mix.py $(SLVT_NETLIST) --max-slvt 25

# EQUIVALENCE
# The synthesized netlist by default. EQUIV_NETLIST can name a netlist of the layout, which is checked against the
# same RTL with the same hints.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RUN = $(EQUIV_DIR)/$(notdir $(basename $(EQUIV_NETLIST)))

equivalence: $(EQUIV_RUN)/verdict.txt

$(EQUIV_RUN).sha: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ "$(EQUIV_VERSION) $(TOP) $(REFILL_MULTIPLIERS) $(SYNTH_VTS)" \
	  $(EQUIV_NETLIST) $(SYNTH_STAGES) $(RTL_FILES) $(EQUIV_SCRIPTS)

$(EQUIV_RUN)/verdict.txt: $(EQUIV_RUN).sha
	$(CHECK_EQUIVALENCE) $(EQUIV_NETLIST) $(SYNTH_STAGES) $(EQUIV_RUN)

# SIMULATION
# Runs the testbench once for each set of plusargs in design.json, every time it is asked for, with the period of
# the first clock added last as sign-off does.
PERIOD_NS := $(shell python3 scripts/design_field.py $(DESIGN) clocks.0.period_ns)

sim:
	@test -n "$(BENCH_TOP)" || { echo "sim: design.json names no testbench"; exit 1; }
	@python3 scripts/design_field.py --lines $(DESIGN) bench.plusargs | { status=0; while read -r plusargs; do \
	  echo "sim: $(BENCH_TOP) $$plusargs"; \
	  $(SIMULATE) +incdir+tb $(SIM_CELL_MODELS) $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) --top $(BENCH_TOP) \
	    $$plusargs +period_ns=$(PERIOD_NS) < /dev/null || status=1; \
	done; exit $$status; }

# SIGN-OFF
# The project's own checks run whatever the command's verdict, and either failing fails the target.
signoff: $(RESULTS)
	@status=0; signoff run $(SIGNOFF_CONFIG) || status=1; \
	  $(MAKE) -k own-checks layout-check-7_final layout-clock check-slvt SLVT_NETLIST=$(LAYOUT_DIR)/7_final.v \
	  || status=1; exit $$status

# Constraints and taps ahead of routing. flow.mk points EARLY_INPUT at its placed DEF.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# OWN SCRIPTS
# Each check must fail on its bad case.
test-scripts:
	@mkdir -p $(SYNTH_DIR)/tests
	@if python3 scripts/cell_mix.py tests/cases/cell_mix_over_slvt.v --max-slvt 25 \
	  > $(SYNTH_DIR)/tests/cell_mix.log 2>&1; then echo "cell_mix: the bad case passed"; exit 1; fi
	@grep -q "SLVT is 66.7% of the standard cells, over 25%" $(SYNTH_DIR)/tests/cell_mix.log
	@echo "cell_mix: the bad case fails"
	@if python3 scripts/compare_port_lines.py tests/cases/port_lines_reference.log \
	  tests/cases/port_lines_one_grant_off.log > $(SYNTH_DIR)/tests/port_lines.log 2>&1; then \
	  echo "compare_port_lines: the bad case passed"; exit 1; fi
	@grep -q "gnt_queue: differs in 1 of 21 known cycles, first in cycle 11 (18 against 19)" \
	  $(SYNTH_DIR)/tests/port_lines.log
	@echo "compare_port_lines: the bad case fails"

# CONTINUOUS INTEGRATION
# The bench and its mutants on the RTL, the flow through placement with its checks, equivalence of the placed
# netlist with the RTL, and the early sign-off of the placed design.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_JOBS = 8

ci: ci-function cache-checks cache-checks-case test-scripts place layout-check equivalence-placed early

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-function

equivalence-placed: $(LAYOUT_DIR)/4_place.v
	$(MAKE) equivalence EQUIV_NETLIST=$(LAYOUT_DIR)/4_place.v

FORCE:
