# OWN CHECKS
# The checks that sign-off leaves to the project. Each has a bad case that it must fail on, and own-checks runs
# both.
OWN_DIR = $(BUILD)/own
FINAL_NETLIST = $(LAYOUT_DIR)/7_final.v
CELL_MODELS = $(OWN_DIR)/cells/asap7_cells.v

.PHONY: own-checks scan-shift scan-shift-case reset-x reset-x-case idle-power idle-power-case cache-checks \
  cache-checks-case

own-checks: scan-shift scan-shift-case reset-x reset-x-case idle-power idle-power-case handoff-check handoff-check-case \
  clock-reference-check constraint-check constraint-check-case \
  cache-checks cache-checks-case

# The final stage writes its netlist with its database
$(FINAL_NETLIST): $(LAYOUT_DIR)/7_final.odb ;

$(CELL_MODELS): scripts/cell_models.py
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# SCAN SHIFT
# Every chain of a netlist, with scan_en high and both clocks at the 10 ns shift period
scan_shift = $(SIMULATE) $(call SIM_LIBRARY,$(CELL_MODELS)) tests/scan_shift_tb.sv $(1) $(MACRO_MODELS) \
  --top scan_shift_tb +scan_flops=$$(grep -cE '^ *SDF' $(1)) < /dev/null > $(2) 2>&1

scan-shift: $(FINAL_NETLIST) $(CELL_MODELS) tests/scan_shift_tb.sv
	@mkdir -p $(OWN_DIR)/scan
	@$(call scan_shift,$(FINAL_NETLIST),$(OWN_DIR)/scan/shift.log) \
	  || { grep -E "FAIL|rror" $(OWN_DIR)/scan/shift.log | head -30; exit 1; }
	@grep -E "^chain" $(OWN_DIR)/scan/shift.log
	@grep -qx "SCAN PASS" $(OWN_DIR)/scan/shift.log

# The same netlist with one flop taken out of its chain
scan-shift-case: $(FINAL_NETLIST) $(CELL_MODELS) tests/scan_shift_tb.sv tests/cases/break_scan_chain.py
	@mkdir -p $(OWN_DIR)/scan
	@python3 tests/cases/break_scan_chain.py $(FINAL_NETLIST) $(OWN_DIR)/scan/broken.v
	@if $(call scan_shift,$(OWN_DIR)/scan/broken.v,$(OWN_DIR)/scan/case.log); then \
	  echo "scan-shift: the broken chain passed"; exit 1; fi
	@grep -E "^SCAN FAIL: the chains hold" $(OWN_DIR)/scan/case.log
	@rm -f $(OWN_DIR)/scan/broken.v
	@echo "scan-shift: the broken chain fails"

# RESET
# Four-state run of the RTL through both resets
reset_x = $(SIMULATE) $(SIM_CELL_MODELS) $(1) $(MACRO_MODELS) tests/reset_x_tb.sv --top reset_x_tb \
  < /dev/null > $(2) 2>&1

reset-x: $(RTL_FILES) tests/reset_x_tb.sv
	@mkdir -p $(OWN_DIR)/reset
	@$(call reset_x,$(RTL_FILES),$(OWN_DIR)/reset/reset.log) \
	  || { grep -E "FAIL|rror" $(OWN_DIR)/reset/reset.log | head -30; exit 1; }
	@grep -x "RESET PASS" $(OWN_DIR)/reset/reset.log

# A copy of the RTL in which gnt_valid has lost its reset
reset-x-case: $(RTL_FILES) tests/reset_x_tb.sv tests/cases/grant_valid_no_reset.patch
	@rm -rf $(OWN_DIR)/reset/case
	@mkdir -p $(OWN_DIR)/reset/case
	@cp -r rtl $(OWN_DIR)/reset/case/
	@patch -s -d $(OWN_DIR)/reset/case -p1 < tests/cases/grant_valid_no_reset.patch
	@if $(call reset_x,$(addprefix $(OWN_DIR)/reset/case/,$(RTL_FILES)),$(OWN_DIR)/reset/case.log); then \
	  echo "reset-x: the RTL without the gnt_valid reset passed"; exit 1; fi
	@grep -m 1 -E "^RESET FAIL at .* gnt_valid x" $(OWN_DIR)/reset/case.log
	@echo "reset-x: the RTL without the gnt_valid reset fails"

# NODE CACHE CHECKS
# Both benches with the checker bound into every node cache, in each of their runs. Sign-off builds its benches
# without the checker, since it takes a bind into the design for a bench that reaches inside it.
CACHE_DIR = $(OWN_DIR)/cache
CACHE_CHECKER = tb/node_cache_checker.sv
extra_bench_lines = python3 -c "import sys, tomllib; \
  value = tomllib.load(open(sys.argv[1], 'rb'))['extra_bench'][0][sys.argv[2]]; \
  print(value if isinstance(value, str) else '\n'.join(value))" $(SIGNOFF_CONFIG) $(1)
extra_bench_field = $(shell $(call extra_bench_lines,$(1)))
CASES_TOP := $(call extra_bench_field,top)
CASES_FILES := $(call extra_bench_field,files)

# $(call cache_run,BENCH FILES,RTL FILES,TOP,PLUSARGS,LOG)
cache_run = $(SIMULATE) +incdir+tb $(SIM_CELL_MODELS) $(1) $(CACHE_CHECKER) $(2) $(MACRO_MODELS) --top $(3) $(4) \
  +period_ns=$(PERIOD_NS) < /dev/null > $(5) 2>&1

# A run passes this check when the bench passes and the checker counted cycles and no violation.
cache_run_checked = $(call cache_run,$(1),$(RTL_FILES),$(2),$(3),$(4)) \
  && grep -E "^RESULT node cache checks in [1-9][0-9]* cache cycles, 0 violations" $(4) && grep -qx "BENCH PASS" $(4)

cache-checks: $(RTL_FILES) $(BENCH_FILES) $(CASES_FILES) $(CACHE_CHECKER)
	@mkdir -p $(CACHE_DIR)
	@rm -f $(CACHE_DIR)/failed
	@python3 scripts/design_field.py --lines $(DESIGN) bench.plusargs | while read -r plusargs; do \
	  log=$(CACHE_DIR)/$$(echo "$${plusargs#+}" | tr -c 'a-z0-9=\n' '_').log; \
	  echo "cache-checks: $(BENCH_TOP) $$plusargs"; \
	  $(call cache_run_checked,$(BENCH_FILES),$(BENCH_TOP),$$plusargs,$$log) || echo failed >> $(CACHE_DIR)/failed; \
	done; \
	$(call extra_bench_lines,plusargs) | while read -r plusargs; do \
	  log=$(CACHE_DIR)/cases_$$(echo "$${plusargs#+}" | tr -c 'a-z0-9=\n' '_').log; \
	  echo "cache-checks: $(CASES_TOP) $$plusargs"; \
	  $(call cache_run_checked,$(CASES_FILES),$(CASES_TOP),$$plusargs,$$log) || echo failed >> $(CACHE_DIR)/failed; \
	done; \
	if [ -e $(CACHE_DIR)/failed ]; then echo "cache-checks: a run has a violation or no checked cycle"; exit 1; fi

# Three copies of the RTL, each with one of the lookahead's assumptions broken, in the random run. The first
# violation must come from the check of that assumption, and the violations must count in the bench's errors.
CACHE_CASES = cache_lookahead_no_forward:unique_tags cache_lookahead_keeps_expiring:winner_tag \
  cache_free_pick_retaken:free_entry
CACHE_CASE_PLUSARGS = +test=random +seed=7

cache-checks-case: $(RTL_FILES) $(BENCH_FILES) $(CACHE_CHECKER) $(foreach case,$(CACHE_CASES),tests/cases/$(word 1,$(subst :, ,$(case))).patch)
	@mkdir -p $(CACHE_DIR)
	@for case in $(CACHE_CASES); do \
	  name=$${case%%:*}; check=$$(echo $${case#*:} | tr _ ' '); \
	  rm -rf $(CACHE_DIR)/$$name; mkdir -p $(CACHE_DIR)/$$name; cp -r rtl $(CACHE_DIR)/$$name/; \
	  patch -s -d $(CACHE_DIR)/$$name -p1 < tests/cases/$$name.patch || exit 1; \
	  $(call cache_run,$(BENCH_FILES),$(addprefix $(CACHE_DIR)/$$name/,$(RTL_FILES)),$(BENCH_TOP),\
	    $(CACHE_CASE_PLUSARGS),$(CACHE_DIR)/$$name.log) || { echo "cache-checks: $$name did not run"; exit 1; }; \
	  first=$$(grep -m 1 "^ERROR node cache check" $(CACHE_DIR)/$$name.log); \
	  case "$$first" in \
	    *": $$check: "*) ;; \
	    *) echo "cache-checks: $$name gave no $$check violation first: $${first:-none}"; exit 1 ;; \
	  esac; \
	  grep -qE "^RESULT node cache checks in [0-9]+ cache cycles, [1-9][0-9]* violations" $(CACHE_DIR)/$$name.log \
	    || { echo "cache-checks: $$name counted no violation"; exit 1; }; \
	  grep -qx "BENCH FAIL" $(CACHE_DIR)/$$name.log || { echo "cache-checks: $$name passed the bench"; exit 1; }; \
	  echo "$$first"; \
	  echo "cache-checks: $$name fails on $$check"; \
	done

# SUSTAINED RATE THROUGH ONE VP
# Case 11 of the directed cases on its own, in the simulator. Sign-off's bench check runs it with the other cases.
RATE_DIR = $(OWN_DIR)/rate
RATE_LOG = $(RATE_DIR)/case_11.log

.PHONY: rate-check

rate-check: $(RTL_FILES) $(CASES_FILES)
	@mkdir -p $(RATE_DIR)
	@$(SIMULATE) +incdir+tb $(SIM_CELL_MODELS) $(CASES_FILES) $(RTL_FILES) $(MACRO_MODELS) --top $(CASES_TOP) \
	  +case=11 +period_ns=$(PERIOD_NS) < /dev/null > $(RATE_LOG) 2>&1 \
	  || { grep -E "FAIL|rror" $(RATE_LOG) | head -30; exit 1; }
	@grep -E "^MEASURE|^CASE 11" $(RATE_LOG)
	@grep -q "^CASE 11 PASS" $(RATE_LOG) && grep -qx "BENCH PASS" $(RATE_LOG)

# Standard-cell power of the workload's idle window against its full-load window, at the typical corner. The bench
# is compiled once with the final netlist and runs twice in two states from the same random start, as sign-off's
# gate-level runs do: first for its window times, then to dump the design's nets inside the two windows alone.
# POWER_LOG, POWER_VCD and POWER_SCOPE can name another run's log, activity and design instance instead.
IDLE_LIMIT_PCT = 15
POWER_DIR = $(OWN_DIR)/power
POWER_LOG ?= $(POWER_DIR)/workload.log
POWER_VCD ?= $(POWER_DIR)/workload.vcd
POWER_SCOPE ?= TOP/$(BENCH_TOP)/dut
POWER_WINDOWS = full_load idle
POWER_SEED = 1
POWER_BENCH_DIR = $(POWER_DIR)/bench
POWER_BENCH = $(call SIM_COMPILED,$(POWER_BENCH_DIR))
WORKLOAD_PLUSARGS = $(shell python3 scripts/design_field.py --lines $(DESIGN) bench.plusargs | grep -m 1 workload)
POWER_ENV = RESULTS_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_SPEF=$(LAYOUT_DIR)/7_final.spef \
  SDC_FILE=$(SDC) POWER_SCOPE=$(POWER_SCOPE) IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT)

# In four states the netlist's unreset data flops keep control outputs unknown long after reset (reg_ack and
# gnt_valid went unknown in the workload), and the interpreted two-state run of the final netlist had not reached
# the windows after 38 minutes. The compiled bench runs it in about 7 minutes, and the run that dumps in 12.
POWER_BENCH_FILES = +incdir+tb $(call SIM_COMPILE_LIBRARY,$(CELL_MODELS)) $(BENCH_FILES) $(FINAL_NETLIST) \
  $(MACRO_MODELS) tests/activity_dump.cpp
workload_run = $(POWER_BENCH) $(call SIM_RANDOM_START,$(POWER_SEED)) $(WORKLOAD_PLUSARGS) +period_ns=$(PERIOD_NS)

window_activity = python3 scripts/window_activity.py $(1) $(2) $(FINAL_NETLIST) $(3) --top $(TOP) \
  --scope $(POWER_SCOPE) $(addprefix --window ,$(POWER_WINDOWS))

window_power = env $(POWER_ENV) POWER_WINDOW_DIR=$(1) $(LAYOUT_EXE) -threads $(THREADS) -exit \
  scripts/window_power.tcl > $(2) 2>&1

# A run passes with BENCH PASS and no BENCH FAIL: $(call workload_passed,LOG)
workload_passed = { ! grep -q "^BENCH FAIL" $(1) && grep -q "^BENCH PASS" $(1); }

$(POWER_BENCH): $(FINAL_NETLIST) $(CELL_MODELS) $(BENCH_FILES) $(MACRO_MODELS) tests/activity_dump.cpp
	@rm -rf $(POWER_BENCH_DIR)
	@mkdir -p $(POWER_BENCH_DIR)
	$(call SIM_COMPILE,$(POWER_BENCH_DIR),$(BENCH_TOP),$(POWER_BENCH_FILES)) < /dev/null \
	  > $(POWER_DIR)/bench.log 2>&1 || { grep -v warning $(POWER_DIR)/bench.log | tail -20; exit 1; }

$(POWER_DIR)/workload.log: $(POWER_BENCH)
	$(workload_run) < /dev/null > $@.run 2>&1 || { grep -v warning $@.run | tail -20; exit 1; }
	@if ! $(call workload_passed,$@.run); then \
	  grep -v warning $@.run | tail -20; echo "idle-power: the workload fails on the final netlist"; exit 1; fi
	@mv $@.run $@

# Each window is dumped from 10 ns before it opens to 10 ns after it closes, so it opens on dumped values. The
# second run must print the same window times as the first.
$(POWER_DIR)/workload.vcd: $(POWER_DIR)/workload.log
	@spans=; for window in $(POWER_WINDOWS); do \
	  from=$$(sed -n "s/^FIGURE $${window}_from_ns \([0-9.]*\).*/\1/p" $<); \
	  to=$$(sed -n "s/^FIGURE $${window}_to_ns \([0-9.]*\).*/\1/p" $<); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then \
	    echo "idle-power: the workload run prints no FIGURE $${window}_from_ns and $${window}_to_ns"; exit 1; fi; \
	  spans=$$spans$${spans:+,}$$(awk "BEGIN { printf \"%.3f:%.3f\", $$from - 10, $$to + 10 }"); \
	done; \
	echo "idle-power: dumping $(BENCH_TOP).dut in $$spans ns"; \
	$(workload_run) +dump_file=$(abspath $@) +dump_scope=$(BENCH_TOP).dut +dump_windows_ns=$$spans \
	  < /dev/null > $(POWER_DIR)/dump.log 2>&1 || { grep -v warning $(POWER_DIR)/dump.log | tail -20; rm -f $@; exit 1; }
	@if ! $(call workload_passed,$(POWER_DIR)/dump.log); then \
	  echo "idle-power: the workload fails in the run that dumps"; rm -f $@; exit 1; fi
	@if [ "$$(grep "^FIGURE" $<)" != "$$(grep "^FIGURE" $(POWER_DIR)/dump.log)" ]; then \
	  echo "idle-power: the run that dumps prints other figures than the first"; rm -f $@; exit 1; fi

$(POWER_DIR)/windows/full_load.saif $(POWER_DIR)/windows/idle.saif &: $(POWER_LOG) $(POWER_VCD) \
  $(FINAL_NETLIST) scripts/window_activity.py
	$(call window_activity,$(POWER_VCD),$(POWER_LOG),$(POWER_DIR)/windows)

idle-power: $(POWER_DIR)/windows/full_load.saif $(POWER_DIR)/windows/idle.saif scripts/window_power.tcl
	@$(call window_power,$(POWER_DIR)/windows,$(POWER_DIR)/power.log) \
	  || { grep -E "^FAIL|^window_power: full load|rror" $(POWER_DIR)/power.log; exit 1; }
	@grep -E "^ok|^window_power: full load" $(POWER_DIR)/power.log

# An activity file whose idle window repeats the full-load window
idle-power-case: $(POWER_LOG) $(POWER_VCD) $(FINAL_NETLIST) scripts/window_activity.py scripts/window_power.tcl \
  tests/cases/busy_idle.py
	@mkdir -p $(POWER_DIR)/case
	python3 tests/cases/busy_idle.py $(POWER_VCD) $(POWER_LOG) $(POWER_DIR)/case/busy_idle.vcd \
	  $(POWER_DIR)/case/busy_idle.log
	$(call window_activity,$(POWER_DIR)/case/busy_idle.vcd,$(POWER_DIR)/case/busy_idle.log,$(POWER_DIR)/case)
	@if $(call window_power,$(POWER_DIR)/case,$(POWER_DIR)/case/power.log); then \
	  echo "idle-power: an idle window as busy as full load passed"; exit 1; fi
	@grep -E "^FAIL idle is" $(POWER_DIR)/case/power.log
	@rm -f $(POWER_DIR)/case/busy_idle.vcd
	@echo "idle-power: an idle window as busy as full load fails"

# HAND-OFF VIEWS
# From the final database: the abstract and the functional SDC in one session, then a timing model for each
# corner in a session of its own, from constraints without set_driving_cell.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_SDCS = $(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_$(mode)_%.lib))
HANDOFF_COPIES = $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/$(TOP).gds
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDCS) $(HANDOFF_LIBERTY) $(HANDOFF_COPIES)
HANDOFF_ENV = RESULTS_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SDC = $(OWN_DIR)/handoff/no_driving_cell.sdc

.PHONY: handoff handoff-check handoff-check-case

handoff: $(HANDOFF_VIEWS) handoff-check

$(HANDOFF_DIR)/$(TOP).lef: $(LAYOUT_DIR)/7_final.odb scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(OWN_DIR)/handoff
	env $(HANDOFF_ENV) HANDOFF_VIEW=abstract HANDOFF_MODE=func $(LAYOUT_EXE) -threads $(THREADS) -exit \
	  scripts/handoff_views.tcl > $(OWN_DIR)/handoff/abstract.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/handoff/abstract.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/7_final.odb $(SDC) scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR) $(OWN_DIR)/handoff
	env $(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$* SDC_FILE=$(SDC) $(LAYOUT_EXE) -threads $(THREADS) -exit \
	  scripts/handoff_views.tcl > $(OWN_DIR)/handoff/sdc_$*.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/handoff/sdc_$*.log; exit 1; }

$(HANDOFF_SDC): $(SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# One rule a mode and corner, since a pattern rule takes one stem
define handoff_liberty
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(LAYOUT_DIR)/7_final.odb $(LAYOUT_DIR)/7_final.spef $(HANDOFF_SDC) \
  scripts/handoff_views.tcl
	@mkdir -p $(HANDOFF_DIR)
	env $(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) SDC_FILE=$(HANDOFF_SDC) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit scripts/handoff_views.tcl > $(OWN_DIR)/handoff/liberty_$(1)_$(2).log \
	  2>&1 || { tail -20 $(OWN_DIR)/handoff/liberty_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_liberty,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
$(HANDOFF_DIR)/$(TOP).spef: $(LAYOUT_DIR)/7_final.spef
$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/7_final.gds
$(HANDOFF_COPIES):
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Every view has the netlist's ports with their directions
check_handoff = python3 scripts/check_handoff.py --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v --lef $(1) \
  $(addprefix --lib ,$(HANDOFF_LIBERTY)) $(addprefix --other ,$(HANDOFF_SDCS)) --other $(HANDOFF_DIR)/$(TOP).spef \
  --other $(HANDOFF_DIR)/$(TOP).gds

handoff-check: $(HANDOFF_VIEWS) scripts/check_handoff.py
	@$(call check_handoff,$(HANDOFF_DIR)/$(TOP).lef)

# The abstract without scan_en
handoff-check-case: $(HANDOFF_VIEWS) scripts/check_handoff.py tests/cases/drop_lef_pin.py
	@mkdir -p $(OWN_DIR)/handoff
	@python3 tests/cases/drop_lef_pin.py $(HANDOFF_DIR)/$(TOP).lef scan_en $(OWN_DIR)/handoff/case.lef
	@if $(call check_handoff,$(OWN_DIR)/handoff/case.lef) > $(OWN_DIR)/handoff/case.log 2>&1; then \
	  echo "handoff-check: an abstract without scan_en passed"; exit 1; fi
	@grep -E "^FAIL .* lacks port scan_en" $(OWN_DIR)/handoff/case.log
	@echo "handoff-check: an abstract without scan_en fails"

# TIMER COST
# One slow-corner func session of OpenROAD's timer on TIMER_THREADS threads (one by default, as in sign-off), with
# CRPR off (TIMER_CRPR=0, minutes) or on (TIMER_CRPR=1, about two hours and 19 GB on one thread on the routed
# design), to show where sign-off's timing sessions spend their time. TIMER_FILTERED=1 adds reports with -from and
# -to.
TIMER_CRPR ?= 0
TIMER_THREADS ?= 1
TIMER_FILTERED ?= 0
TIMER_COST_LOG = $(OWN_DIR)/timer_cost/crpr_$(TIMER_CRPR)_t$(TIMER_THREADS)$(if $(filter 1,$(TIMER_FILTERED)),_filtered).log
TIMER_COST_ENV = RESULTS_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC) TIMER_CRPR=$(TIMER_CRPR) \
  TIMER_FILTERED=$(TIMER_FILTERED)

.PHONY: timer-cost

timer-cost: $(LAYOUT_DIR)/7_final.def $(LAYOUT_DIR)/7_final.spef $(SDC) scripts/timer_cost.tcl
	@mkdir -p $(dir $(TIMER_COST_LOG))
	env $(TIMER_COST_ENV) /usr/bin/time -v $(OPENROAD) -threads $(TIMER_THREADS) -exit scripts/timer_cost.tcl \
	  > $(TIMER_COST_LOG) 2>&1 || { tail -20 $(TIMER_COST_LOG); exit 1; }
	@grep -E '^timer_cost:|Maximum resident|Elapsed' $(TIMER_COST_LOG)

# CLOCK REFERENCE
# The SDC's clock_reference against sign-off's at_mean_arrival on the routed design, at both layout corners: the
# same reference pin for each clock, and the time that each took. CLOCK_REFERENCE_SPOIL=1 is the bad case.
CLOCK_REFERENCE_DIR = $(OWN_DIR)/clock_reference
CLOCK_REFERENCE_ENV = RESULTS_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC) TIMER_CRPR=$(TIMER_CRPR) \
  CHECK_DIR=$(CLOCK_REFERENCE_DIR)

.PHONY: clock-reference-check

clock-reference-check: $(LAYOUT_DIR)/7_final.def $(LAYOUT_DIR)/7_final.spef $(SDC) scripts/clock_reference_check.tcl \
  scripts/open_gate_libraries.tcl
	@mkdir -p $(CLOCK_REFERENCE_DIR)
	@for mode in func shift; do \
	  env $(CLOCK_REFERENCE_ENV) TIMING_MODE=$$mode /usr/bin/time -v $(OPENROAD) -threads 1 -exit \
	    scripts/clock_reference_check.tcl > $(CLOCK_REFERENCE_DIR)/$$mode.log 2>&1 \
	    || { tail -8 $(CLOCK_REFERENCE_DIR)/$$mode.log; exit 1; }; \
	  grep -E '^clock_reference_check:|Maximum resident|Elapsed' $(CLOCK_REFERENCE_DIR)/$$mode.log; \
	done
	@if env $(CLOCK_REFERENCE_ENV) TIMING_MODE=func CLOCK_REFERENCE_SPOIL=1 $(OPENROAD) -threads 1 -exit \
	    scripts/clock_reference_check.tcl > $(CLOCK_REFERENCE_DIR)/spoiled.log 2>&1; then \
	  echo "clock-reference-check: a spoiled reference passed"; exit 1; fi
	@grep -E '^clock_reference_check: FAIL clk ours .* at_mean_arrival' $(CLOCK_REFERENCE_DIR)/spoiled.log
	@echo "clock-reference-check: a spoiled reference fails"

# CONSTRAINTS
# What sign-off's timing audit would judge and cannot finish on this design (signoff/pending, timing_audit), in
# both modes at the slow corner with CRPR off: check_setup clean but for inputs and endpoints bounded by
# set_max_delay, every path exception matching a path, and the port registers near their clock's mean latency.
# The bad case adds an exception that matches nothing.
CONSTRAINT_DIR = $(OWN_DIR)/constraints
CONSTRAINT_ENV = RESULTS_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC) CHECK_DIR=$(CONSTRAINT_DIR)
constraint_check = env $(CONSTRAINT_ENV) TIMING_MODE=$(1) CONSTRAINT_EXTRA=$(2) $(OPENROAD) -threads 1 -exit \
  scripts/constraint_check.tcl > $(CONSTRAINT_DIR)/$(3).log 2>&1

.PHONY: constraint-check constraint-check-case

constraint-check: $(LAYOUT_DIR)/7_final.def $(LAYOUT_DIR)/7_final.spef $(SDC) scripts/constraint_check.tcl \
  scripts/open_gate_libraries.tcl
	@mkdir -p $(CONSTRAINT_DIR)
	@status=0; for mode in func shift; do \
	  $(call constraint_check,$$mode,,$$mode) || status=1; \
	  grep -E '^constraint_check:' $(CONSTRAINT_DIR)/$$mode.log || tail -5 $(CONSTRAINT_DIR)/$$mode.log; \
	done; exit $$status

constraint-check-case: $(LAYOUT_DIR)/7_final.def $(LAYOUT_DIR)/7_final.spef $(SDC) scripts/constraint_check.tcl \
  scripts/open_gate_libraries.tcl tests/cases/unmatched_exception.sdc
	@mkdir -p $(CONSTRAINT_DIR)
	@if $(call constraint_check,func,tests/cases/unmatched_exception.sdc,case); then \
	  echo "constraint-check: an exception that matches no path passed"; exit 1; fi
	@grep -E '^constraint_check: FAIL exception .* matches 0 path groups: set_false_path' $(CONSTRAINT_DIR)/case.log
	@echo "constraint-check: an exception that matches no path fails"

# RATE SWITCHED OFF WITH PICKS IN FLIGHT
# Cases 14 (queue), 15 (tenant) and 16 (VP) of the directed cases alone, which sign-off's coverage check also runs.
# Every case runs, and the check passes only when all three do.
RATE_OFF_CASES = 14 15 16

.PHONY: rate-off-check

rate-off-check: $(RTL_FILES) $(CASES_FILES)
	@mkdir -p $(RATE_DIR)
	@status=0; for number in $(RATE_OFF_CASES); do \
	  log=$(RATE_DIR)/case_$$number.log; \
	  $(SIMULATE) +incdir+tb $(SIM_CELL_MODELS) $(CASES_FILES) $(RTL_FILES) $(MACRO_MODELS) --top $(CASES_TOP) \
	    +case=$$number +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1 \
	    || { grep -E "FAIL|rror" $$log | head -30; status=1; continue; }; \
	  grep -E "^MEASURE|^CASE $$number " $$log; \
	  { grep -q "^CASE $$number PASS" $$log && grep -qx "BENCH PASS" $$log; } || status=1; \
	done; exit $$status
