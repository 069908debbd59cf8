FLOW_VIEWS = $(FLOW_DIR)/views
FLOW_CORNERS = slow typ fast
PLATFORM_HOME = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_HOME = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
KLAYOUT_TECH = $(FLOW_DIR)/klayout.lyt

# CLOCK TREE
# Liberty's fanout limit of 8 binds every net of the tree, the leaf clusters included. The tree
# is built from sg13g2_buf_8: the builder's own choice, sg13g2_buf_16 everywhere, spent 27.6 mW of
# release 1.0's 69.1 mW in the clock network. Leaves of sg13g2_buf_4 put the latest register at
# 2.65 ns after the tree with 51 clock gates, too close to the 2.7 ns limit. Only the pin buffer
# and the SRAM taps stay at sg13g2_buf_16.
export TREE_CLUSTER_SIZE = 8
export TREE_CLUSTER_DIAMETER = 60
export TREE_BUFFER_DISTANCE = 200
export TREE_ROOT_BUFFER = sg13g2_buf_16
export TREE_BUFFER = sg13g2_buf_8
export TRUNK_MIN_SINKS = 64
export SRAM_CLOCK_LEAD = 0.5
export SRAM_TAP_NS_PER_UM = 0.0005

# ROUTING
export DIODE_CELL = sg13g2_antennanp
# The router's antenna check leaves out an SRAM's own metal behind its input pins, worth up to 16
# of the ratio of 200, so repair aims 10% below the rule.
export ROUTE_ANTENNA_MARGIN = 10
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_LAYER_RC = Metal2 4.40e-4 1.18e-4 Metal3 4.42e-4 1.64e-4 Metal4 4.32e-4 1.25e-4 Metal5 4.40e-4 1.82e-4
export ROUTE_CAPACITANCE_SCALE = slow 1.12 fast 0.88
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 20
export ROUTE_SRAM_SLEW = 0.42
export ROUTE_SLACK_FLOOR = -0.3
export ROUTE_ITERATIONS = 40

# ECO
# The stage repairs only what the extracted routed block misses, with these margins.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.03

# FINISH
export FILL_MASTERS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# CHECKS
CLOCK_INSERTION_LIMIT = 2.7
PORT_SKEW_LIMIT = 0.5

.PHONY: 4_cts 5_route 5_eco 6_final gds views check-clock check-reset-paths check-pins worst-paths

4_cts: $(FLOW_DIR)/4_cts.odb
5_route: $(FLOW_DIR)/5_route.odb
5_eco: $(FLOW_DIR)/5_eco.odb
6_final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(FLOW_VIEWS)/sittang_demap.lef $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/sittang_demap_$(corner).lib)

# CLOCK TREE
$(FLOW_DIR)/4_cts.odb: $(call stamps,$(FLOW_DIR)/3_place.odb flow/load.tcl flow/cts.tcl flow/timing_summary.tcl flow/backend.mk $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/3_place.odb STAGE_OUTPUT=$@ TIMING_LABEL=cts $(STAGE) flow/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_cts.log; rm -f $@; exit 1; }

# ROUTING
# The global route is kept as well, so that a run stopped at its gate can be inspected.
$(FLOW_DIR)/5_route.odb: $(call stamps,$(FLOW_DIR)/4_cts.odb flow/load.tcl flow/sizing.tcl flow/route.tcl flow/timing_summary.tcl flow/backend.mk $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/4_cts.odb STAGE_OUTPUT=$@ ROUTE_GLOBAL_OUTPUT=$(FLOW_DIR)/5_global_route.odb \
	  STAGE_REPORTS=$(FLOW_LOGS) TIMING_LABEL=route $(STAGE) flow/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_route.log; rm -f $@; exit 1; }

# ECO ON THE ROUTED BLOCK
# One pass for each mode, functional first. A pass with nothing to repair passes its database and
# parasitics on unchanged.
ECO_MODES = func capture shift

$(FLOW_DIR)/5_eco.odb: $(call stamps,$(FLOW_DIR)/5_route.odb flow/load.tcl flow/sizing.tcl flow/extract.tcl flow/eco.tcl scripts/check_spef_nets.py flow/timing_summary.tcl flow/backend.mk $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/5_route.odb SPEF_PREFIX=$(FLOW_LOGS)/5_eco $(STAGE) flow/extract.tcl > $(FLOW_LOGS)/5_eco_extract.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/5_eco_extract.log; exit 1; }
	input=$(FLOW_DIR)/5_route.odb; parasitics=$(FLOW_LOGS)/5_eco; \
	for mode in $(ECO_MODES); do \
	  output=$(FLOW_DIR)/5_eco_$$mode.odb; \
	  STAGE_INPUT=$$input STAGE_OUTPUT=$$output STAGE_SDC=constraints/sittang_demap_$$mode.sdc STAGE_REPORTS=$(FLOW_LOGS) SPEF_PREFIX=$$parasitics \
	    ECO_MODE=$$mode ECO_SPEF_OUTPUT=$(FLOW_LOGS)/5_eco_$$mode TIMING_LABEL=eco_$$mode \
	    $(STAGE) flow/eco.tcl > $(FLOW_LOGS)/5_eco_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_eco_$$mode.log; rm -f $@; exit 1; }; \
	  input=$$output; parasitics=$(FLOW_LOGS)/5_eco_$$mode; \
	done; \
	cp $$input $@

# FILL, DATABASE, DEF AND NETLIST
$(FLOW_DIR)/6_final.odb: $(call stamps,$(FLOW_DIR)/5_eco.odb flow/load.tcl flow/finish.tcl flow/timing_summary.tcl flow/backend.mk $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	STAGE_INPUT=$(FLOW_DIR)/5_eco.odb STAGE_OUTPUT=$@ TIMING_LABEL=final $(STAGE) flow/finish.tcl > $(FLOW_LOGS)/6_final.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_final.log; rm -f $@; exit 1; }

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written for that folder.
$(KLAYOUT_TECH): $(call stamps,flow/backend.mk)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/sg13g2.lyt --output $@ \
	  --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_HOME)/sg13g2.map \
	  --lef-files $(PLATFORM_HOME)/lef/sg13g2_tech.lef $(PLATFORM_HOME)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(SRAM_NAMES),$(SRAM_HOME)/lef/$(sram).lef)

# Streaming from elsewhere loses the vias with only a warning, and an SRAM without its GDS stays empty,
# so every warning fails the step. Only the SRAMs' own empty placeholder cells are expected.
$(FLOW_DIR)/6_final.gds: $(call stamps,$(FLOW_DIR)/6_final.def) $(KLAYOUT_TECH) | $(FLOW_LOGS)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=sittang_demap -rd in_def=$(FLOW_DIR)/6_final.def -rd seal_file="" -rd out_file=$@ \
	  -rd in_files="$(PLATFORM_HOME)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAM_NAMES),$(SRAM_HOME)/gds/$(sram).gds)" \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map=$(PLATFORM_HOME)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@if grep -i "warn\|error" $(FLOW_LOGS)/6_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then rm -f $@; exit 1; fi

# HAND-OFF VIEWS
# Each corner's Liberty comes from a session that has only that corner loaded, and the slow one writes
# the abstract as well. The mode SDC files are written against the slow corner's parasitics.
VIEW_MODES = func shift capture

views: $(FLOW_VIEWS)/sittang_demap.gds $(FLOW_VIEWS)/sittang_demap.v $(FLOW_VIEWS)/pin_order.cfg \
  $(foreach mode,$(VIEW_MODES),$(FLOW_VIEWS)/sittang_demap_$(mode).sdc)

$(FLOW_VIEWS)/sittang_demap.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/sittang_demap.v: $(FLOW_DIR)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/pin_order.cfg: flow/pin_order.cfg
	mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/sittang_demap.lef: $(FLOW_VIEWS)/sittang_demap_slow.lib

$(FLOW_VIEWS)/sittang_demap_%.lib: $(call stamps,$(FLOW_DIR)/6_final.odb flow/views.tcl $(FLOW_SDC)) $(FLOW_VARS) | $(FLOW_LOGS)
	mkdir -p $(FLOW_VIEWS)
	STAGE_INPUT=$(FLOW_DIR)/6_final.odb VIEW_CORNER=$* VIEW_DIR=$(FLOW_VIEWS) $(if $(filter slow,$*),VIEW_LEF=$(FLOW_VIEWS)/sittang_demap.lef) \
	  $(STAGE) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/views_$*.log; rm -f $@; exit 1; }

$(FLOW_VIEWS)/sittang_demap_%.sdc: $(FLOW_VIEWS)/sittang_demap_slow.lib
	STAGE_INPUT=$(FLOW_DIR)/6_final.odb VIEW_CORNER=slow VIEW_MODE=$* VIEW_DIR=$(FLOW_VIEWS) \
	  $(STAGE) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/views_$*.log; rm -f $@; exit 1; }

# CLOCK AND PIN CHECKS
check-clock: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/sittang_demap_slow.lib
	STAGE_INPUT=$< CHECK_SPEF=$(FLOW_VIEWS)/sittang_demap_slow.spef CHECK_SDC=constraints/sittang_demap_func.sdc \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	  openroad -no_init -exit scripts/check_clock.tcl

check-reset-paths: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/sittang_demap_slow.lib
	STAGE_INPUT=$< CHECK_SPEF=$(FLOW_VIEWS)/sittang_demap_slow.spef CHECK_SDC=constraints/sittang_demap_func.sdc \
	  openroad -no_init -exit scripts/check_reset_paths.tcl

# The layout's layer numbers come from the kit's stream map.
check-pins: $(FLOW_VIEWS)/sittang_demap.lef $(FLOW_VIEWS)/pin_order.cfg $(FLOW_VIEWS)/sittang_demap.gds
	$(PYTHON) scripts/check_pins.py $^ $(PLATFORM_HOME)/sg13g2.map

# WORST PATHS
# The five worst setup paths at the slow corner and hold paths at the fast corner of each mode,
# one corner per session, with the views' extraction.
WORST_MODES = func shift capture

worst-paths: $(FLOW_DIR)/6_final.odb $(FLOW_VIEWS)/sittang_demap_slow.lib $(FLOW_VIEWS)/sittang_demap_fast.lib
	for mode in $(WORST_MODES); do \
	  STAGE_INPUT=$< WORST_CORNER=slow WORST_CHECK=setup WORST_SPEF=$(FLOW_VIEWS)/sittang_demap_slow.spef \
	    WORST_SDC=constraints/sittang_demap_$$mode.sdc openroad -no_init -exit scripts/worst_paths.tcl > $(FLOW_LOGS)/worst_setup_slow_$$mode.txt || exit 1; \
	  STAGE_INPUT=$< WORST_CORNER=fast WORST_CHECK=hold WORST_SPEF=$(FLOW_VIEWS)/sittang_demap_fast.spef \
	    WORST_SDC=constraints/sittang_demap_$$mode.sdc openroad -no_init -exit scripts/worst_paths.tcl > $(FLOW_LOGS)/worst_hold_fast_$$mode.txt || exit 1; \
	done
	grep -A5 "^#   start" $(FLOW_LOGS)/worst_setup_slow_*.txt $(FLOW_LOGS)/worst_hold_fast_*.txt
