# LAYOUT
# Each stage reads the database of the one before and writes its own with a
# DEF beside it, so make restarts from the stage whose inputs changed.
LAYOUT_RUN ?= base
LAYOUT_DIR := $(BUILD)/layout/$(LAYOUT_RUN)
LAYOUT_THREADS := 8
SYNTH_NETLIST_FILES ?= $(SYNTH_NETLIST)
SDC_FILE ?= $(SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_FILES) SDC_FILE=$(SDC_FILE) \
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_MODE=layout
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(LAYOUT_TOOL_FILES)

define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(LAYOUT_DIR)/$(1).time \
	  env $(LAYOUT_ENV) $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -exit -log $(LAYOUT_DIR)/$(1).log \
	  flow/$(2).tcl > /dev/null || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@cat $(LAYOUT_DIR)/$(1).time
endef

# A stage reruns when the content of its inputs changes: its stamp holds their digest and is rewritten only then.
$(LAYOUT_DIR)/1_floorplan.sha: $(SYNTH_NETLIST_FILES) FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/floorplan.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha
	$(call layout_stage,1_floorplan,floorplan)

$(LAYOUT_DIR)/2_pdn.sha: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha
	$(call layout_stage,2_pdn,pdn)

$(LAYOUT_DIR)/3_scan.sha: $(LAYOUT_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/2_pdn.odb flow/scan.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha
	$(call layout_stage,3_scan,scan)

$(LAYOUT_DIR)/4_place.sha: $(LAYOUT_DIR)/3_scan.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/3_scan.odb flow/place.tcl flow/stitch.tcl flow/trace.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha
	$(call layout_stage,4_place,place)

$(LAYOUT_DIR)/5_cts.sha: $(LAYOUT_DIR)/4_place.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/4_place.odb flow/cts.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha
	$(call layout_stage,5_cts,cts)

$(LAYOUT_DIR)/6_route.sha: $(LAYOUT_DIR)/5_cts.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/5_cts.odb flow/route.tcl flow/balance.tcl flow/trace.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.sha
	$(call layout_stage,6_route,route)

# Timing repair on the routed database, with the touched nets routed again
$(LAYOUT_DIR)/6_eco.sha: $(LAYOUT_DIR)/6_route.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/6_route.odb flow/eco.tcl flow/balance.tcl flow/trace.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.sha
	$(call layout_stage,6_eco,eco)

$(LAYOUT_DIR)/7_final.sha: $(LAYOUT_DIR)/6_eco.odb FORCE
	@$(STAMP) $@ "$(LAYOUT_VERSION) $(LAYOUT_THREADS)" $(LAYOUT_DIR)/6_eco.odb flow/finish.tcl $(LAYOUT_COMMON)

$(LAYOUT_DIR)/7_final.odb: $(LAYOUT_DIR)/7_final.sha
	$(call layout_stage,7_final,finish)

# Each stage writes its DEF with its database, and placement its netlist too
$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/4_place.v: $(LAYOUT_DIR)/4_place.odb ;

# GDS
# The macros have no layout of their own in the kit.
$(LAYOUT_DIR)/7_final.gds: $(LAYOUT_DIR)/7_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(LAYOUT_DIR)/7_final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd library_list=$(LAYOUT_DIR)/7_final.library \
	  -rd allow_empty='fake.*' -rd top=$(TOP) > $(LAYOUT_DIR)/7_final.gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/7_final.gds.log; exit 1; }

# PICTURES AND CHECKS
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb scripts/layout_picture.tcl
	env $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DIR)/$*.def LAYOUT_IMAGE=$@ \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/$*.png.log 2>&1

layout-check-%: $(LAYOUT_DIR)/%.odb scripts/check_floorplan.tcl flow/trace.tcl
	env $(LAYOUT_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/$*.def \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/$*.check.log 2>&1 \
	  || { grep -E "^FAIL|^check_floorplan|Error" $(LAYOUT_DIR)/$*.check.log; exit 1; }
	@grep -E "^ok|^check_floorplan" $(LAYOUT_DIR)/$*.check.log

# Insertion and skew at each corner, macro clock pins included
layout-clock: $(LAYOUT_DIR)/7_final.odb scripts/clock_report.tcl flow/trace.tcl
	@for corner in slow fast; do \
	  env $(LAYOUT_ENV) CLOCK_CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DIR)/7_final.def LAYOUT_SPEF=$(LAYOUT_DIR)/7_final.spef \
	    $(OPENROAD) -threads $(LAYOUT_THREADS) -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/7_final.clock_$$corner.log 2>&1; \
	  status=$$?; grep -E "^FAIL|^clk|^reg_clk|^clock_report|Error" $(LAYOUT_DIR)/7_final.clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The flow through placement fails on a constraint that matches nothing or an endpoint without one
layout-faults-%: $(LAYOUT_DIR)/%.odb
	@if test -s $(LAYOUT_DIR)/$*.faults; then cat $(LAYOUT_DIR)/$*.faults; exit 1; fi

# The check must fail on this case, a macro turned by 90 degrees.
layout-check-case: scripts/check_floorplan.tcl tests/cases/macro_r90.def
	@mkdir -p $(LAYOUT_DIR)
	@! env $(LAYOUT_ENV) LAYOUT_DEF=tests/cases/macro_r90.def \
	  $(OPENROAD) -threads $(LAYOUT_THREADS) -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/case.check.log 2>&1
	@grep -E "^FAIL" $(LAYOUT_DIR)/case.check.log

.PHONY: floorplan place layout layout-check layout-check-case layout-clock
floorplan: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/2_pdn.png
place: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.png layout-check-4_place layout-faults-4_place
layout: $(LAYOUT_DIR)/7_final.gds $(LAYOUT_DIR)/7_final.png layout-check-7_final layout-clock
layout-check: layout-check-4_place layout-check-case

RESULTS += $(LAYOUT_DIR)/7_final.gds
EARLY_INPUT = $(LAYOUT_DIR)/4_place.def
