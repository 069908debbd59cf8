FLOW_DIR ?= build/flow
FLOW_ORFS = $(FLOW_DIR)/orfs
FLOW_RESULTS = $(FLOW_ORFS)/results/ihp-sg13g2/sittang_demap/base
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_RTL = $(wildcard rtl/*.sv)
FLOW_SDC = $(wildcard constraints/*.sdc)
FLOW_MODES_SDC = constraints/sittang_demap_flow.sdc constraints/sittang_demap_func.sdc constraints/sittang_demap_shift.sdc constraints/sittang_demap_capture.sdc

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_ORFS) NUM_CORES=8
STAGE = /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -no_init -exit

export FLOW_VARS = $(FLOW_ORFS)/objects/ihp-sg13g2/sittang_demap/base/vars.tcl
export FLOW_THREADS = 8

.PHONY: synth floorplan grid global-place place place-report check-floorplan check-flow FORCE

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
grid: $(FLOW_DIR)/2_grid.odb
global-place: $(FLOW_DIR)/3_global_place.odb
place: $(FLOW_DIR)/3_place.odb

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a stage that
# depends on stamps reruns for a real edit and never for a touched file.
$(FLOW_DIR)/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stamps = $(patsubst %,$(FLOW_DIR)/stamps/%.md5,$(1))

$(FLOW_LOGS):
	mkdir -p $@

# SETTINGS
# Our stages read the settings from the vars.tcl that ORFS writes. ORFS appends to that file,
# so the old one goes first.
$(FLOW_VARS): $(call stamps,flow/config.mk flow/stages.mk)
	rm -f $(basename $@).*
	$(ORFS) vars

# SYNTHESIS
$(FLOW_DIR)/1_synth.odb: $(call stamps,$(FLOW_RTL) $(FLOW_SDC) flow/config.mk)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $@

# OWN STAGES
$(FLOW_DIR)/2_floorplan.odb: $(call stamps,$(FLOW_DIR)/1_synth.odb flow/load.tcl flow/floorplan.tcl flow/pin_order.cfg $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/1_synth.odb STAGE_OUTPUT=$@ $(STAGE) flow/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/2_grid.odb: $(call stamps,$(FLOW_DIR)/2_floorplan.odb flow/load.tcl flow/grid.tcl $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/2_floorplan.odb STAGE_OUTPUT=$@ $(STAGE) flow/grid.tcl > $(FLOW_LOGS)/2_grid.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/2_grid.log; exit 1; }

$(FLOW_DIR)/3_global_place.odb: $(call stamps,$(FLOW_DIR)/2_grid.odb flow/load.tcl flow/global_place.tcl $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/2_grid.odb STAGE_OUTPUT=$@ $(STAGE) flow/global_place.tcl > $(FLOW_LOGS)/3_global_place.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_global_place.log; exit 1; }

$(FLOW_DIR)/3_place.odb: $(call stamps,$(FLOW_DIR)/3_global_place.odb flow/load.tcl flow/spares.tcl flow/place.tcl flow/timing_summary.tcl $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/3_global_place.odb STAGE_OUTPUT=$@ TIMING_LABEL=flow $(STAGE) flow/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/3_place.log; exit 1; }

# TIMING BY MODE
place-report: $(FLOW_DIR)/3_place.odb $(FLOW_VARS) | $(FLOW_LOGS)
	for mode in func shift capture; do \
	  STAGE_INPUT=$< STAGE_SDC=constraints/sittang_demap_$$mode.sdc TIMING_LABEL=$$mode \
	    $(STAGE) flow/report_timing.tcl > $(FLOW_LOGS)/3_place_$$mode.log 2>&1 || exit 1; \
	  grep '^timing ' $(FLOW_LOGS)/3_place_$$mode.log; \
	done

# CHECKS
check-floorplan: $(FLOW_DIR)/3_place.odb $(FLOW_VARS)
	STAGE_INPUT=$< openroad -no_init -exit scripts/check_floorplan.tcl

check-flow: $(FLOW_DIR)/3_global_place.odb $(FLOW_VARS)
	for sdc in $(FLOW_MODES_SDC); do \
	  STAGE_INPUT=$< CHECK_SDC=$$sdc openroad -no_init -exit scripts/check_flow.tcl || exit 1; \
	done
