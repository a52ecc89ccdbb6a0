# Implementation flow of the slice and the top

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR ?= build
SLICE := usb4_tx_slice
TOP := usb4_tx
SHELL := /bin/bash

.PHONY: synth-slice synth-top place-slice place-top route-slice route-top views-slice
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-fails
.PHONY: check-flow-slice check-flow-top check-flow-fails ci-flow equiv-slice equiv-top equiv-top-release equiv-top-release-run
.PHONY: cts-top grt-top gds-top eco-top eco-top-round eco-top-apply eco-top-insert eco-top-insert-route picture picture-fails picture-spares report-clocks report-clocks-fails

# Copies of the checkout's inputs, whose dates move only when their content
# does. Expensive stages name them as prerequisites, so that a fresh
# checkout beside an old build redoes only what its changes reach.
INPUTS := $(BUILD_DIR)/inputs
INPUT_ROOTS := rtl flow constraints tools designs design.json scripts
SYNC_STATUS := $(shell python3 scripts/sync_inputs.py $(INPUTS) $(INPUT_ROOTS) >&2 && echo done)
$(if $(SYNC_STATUS),,$(error inputs: the copy to $(INPUTS) failed))
input = $(foreach file,$(1),$(if $(wildcard $(INPUTS)/$(file)),$(INPUTS)/$(file),$(file)))

# Sources and constraints
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))' 2>/dev/null)
SLICE_FILES ?= $(call json_list,designs/$(SLICE).json,files)
SLICE_INCLUDES ?= $(call json_list,designs/$(SLICE).json,inc)
TOP_FILES ?= $(call json_list,design.json,files)
TOP_INCLUDES ?= $(call json_list,design.json,inc)
SLICE_SDC ?= constraints/$(SLICE).func.sdc
TOP_SDC ?= constraints/$(TOP).func.sdc

# Top-level parameters of the slice's synthesis, such as SKEW_DEPTH=31 for a
# trial of a size before the RTL's default moves; empty in a normal build
SLICE_PARAMETERS ?=

# Liberty of each corner: every threshold flavour. Where the kit holds two
# releases of one library, the older one is taken, as the platform does.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLVT_MAX_PCT := 35

# Folders of the stock flow for a level
results = $(abspath $(BUILD_DIR))/$(1)/results/asap7/$(1)/base
reports = $(abspath $(BUILD_DIR))/$(1)/reports/asap7/$(1)/base
logs = $(abspath $(BUILD_DIR))/$(1)/logs/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD_DIR))/$(1) \
  BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Synthesis of one level: top, files, includes, constraints, black boxes,
# macro Liberty, parameters
define synthesize
	@test -n "$(strip $(2))" || { echo "synthesis: no RTL files listed for $(1)"; exit 1; }
	@test -f $(4) || { echo "synthesis: no constraints $(4)"; exit 1; }
	mkdir -p $(BUILD_DIR)/$(1)/synth
	@echo "synthesis: $(1) from $(words $(2)) files with $(4) $(7)"
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_INCLUDES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SLOW_LIBS) $(6)" SYNTH_KEEP_MODULES="" SYNTH_PARAMETERS="$(7)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_OUT=$(BUILD_DIR)/$(1)/synth \
	$(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/$(1)/synth/synth.log; exit $${PIPESTATUS[0]}
endef

# Hand a new netlist to the stock flow, dropping every layout made from the
# old one. The flow reads the level's flow SDC, which leaves scan_en free so
# that shift paths get hold repair.
define hand_over
	rm -rf $(BUILD_DIR)/$(1)/results $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/objects
	rm -f $(BUILD_DIR)/$(1)/*_timing.txt $(BUILD_DIR)/$(1)/flow_*.txt
	mkdir -p $(call results,$(1))
	cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	echo "source $(CURDIR)/constraints/$(1).flow.sdc" > $(call results,$(1))/1_2_yosys.sdc
endef

# Timing and flow figures of a saved stage, one corner a session:
# level, stage, corner, Liberty, parasitics (placement, extract or a SPEF)
define report_stage
	ODB_FILE=$(call results,$(1))/$(2).odb FLOW_SDC=constraints/$(1).flow.sdc \
	RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	LIB_FILES="$(4)" CORNER_NAME=$(3) PARASITICS="$(5)" DRC_REPORT=$(call reports,$(1))/5_route_drc.rpt \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/stage_report.tcl > $(BUILD_DIR)/$(1)/$(2)_$(3)_timing.txt 2>&1
	sed -n 's/^flow //p' $(BUILD_DIR)/$(1)/$(2)_$(3)_timing.txt > $(BUILD_DIR)/$(1)/flow_$(2)_$(3).txt
	@echo "$(1) $(2) at the $(3) corner:"
	@awk '/^clock +wns_ns/{on = 1} /^flow unconstrained|^flow checked timing/{on = 0} on && !/^flow/' $(BUILD_DIR)/$(1)/$(2)_$(3)_timing.txt
endef

# Slice
synth-slice: $(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v

$(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v: $(call input,$(SLICE_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT_TCL))
	$(call synthesize,$(SLICE),$(SLICE_FILES),$(SLICE_INCLUDES),$(SLICE_SDC),,,$(SLICE_PARAMETERS))

# A change to a level's settings or to its hooks starts its layout anew. The
# top's clock tree hooks restart it from the tree only. Scripts that only
# report or write views restart nothing.
SHARED_SCRIPTS := $(addprefix flow/scripts/,scan_swap.tcl scan_util.tcl scan_order_util.tcl tapcell.tcl post_resize.tcl)
SLICE_SCRIPTS := $(addprefix flow/scripts/,slice_pins.tcl pdn_slice.tcl scan_stitch_slice.tcl scan_restitch_slice.tcl post_cts.tcl sram_clock_join.tcl spare_insert.tcl spare_cells.tcl)
TOP_CTS_SCRIPTS := $(addprefix flow/scripts/,sram_clock_apart.tcl sram_clock_join.tcl clock_trunks.tcl \
  clock_padding.tcl clock_model.tcl post_cts_top.tcl post_cts.tcl scan_restitch_top.tcl scan_order_util.tcl \
  spare_insert.tcl spare_cells.tcl)
TOP_SCRIPTS := $(addprefix flow/scripts/,clock_root_keep.tcl macro_place_top.tcl tapcell_top.tcl top_pins.tcl pdn_top.tcl \
  power_mesh_rc.tcl scan_stitch_top.tcl)
SLICE_SETTINGS := flow/asap7.mk $(SHARED_SCRIPTS) $(SLICE_SCRIPTS)
TOP_SETTINGS := flow/asap7.mk $(SHARED_SCRIPTS) $(TOP_SCRIPTS)

$(call results,$(SLICE))/1_2_yosys.v: $(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v \
  $(call input,flow/$(SLICE)/config.mk $(SLICE_SETTINGS) constraints/$(SLICE).flow.sdc $(SLICE_SDC))
	$(call hand_over,$(SLICE))

place-slice: $(call results,$(SLICE))/1_2_yosys.v
	$(call orfs,$(SLICE)) place
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(SLICE))/2_floorplan.def $(call results,$(SLICE))/3_place.def
	$(call report_stage,$(SLICE),3_place,slow,$(SLOW_LIBS),placement)

# The slice goes to the final stage, whose database, SPEF and GDS the views
# and the top's merge read
route-slice: $(call results,$(SLICE))/1_2_yosys.v
	$(call orfs,$(SLICE)) finish
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(SLICE))/3_place.def $(call results,$(SLICE))/6_final.def
	$(call report_stage,$(SLICE),6_final,slow,$(SLOW_LIBS),$(call results,$(SLICE))/6_final.spef)
	$(call report_stage,$(SLICE),6_final,fast,$(FAST_LIBS),$(call results,$(SLICE))/6_final.spef)

# Views of the routed slice for the top: the abstract and one timing model
# for each corner, each written in a session with that corner alone
SLICE_VIEWS := $(BUILD_DIR)/$(SLICE)/abstract
SLICE_LEF := $(SLICE_VIEWS)/$(SLICE).lef
SLICE_SLOW_LIB := $(SLICE_VIEWS)/$(SLICE)_slow.lib
SLICE_FAST_LIB := $(SLICE_VIEWS)/$(SLICE)_fast.lib
SLICE_TYPICAL_LIB := $(SLICE_VIEWS)/$(SLICE)_typical.lib
VIEWS_SDC := constraints/$(SLICE).views.sdc

views-slice: $(SLICE_LEF) $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB) $(SLICE_TYPICAL_LIB)

# A clean build routes the slice first. A routed slice is never rebuilt from
# here, so that the top can go on while the slice is signed off.
$(call results,$(SLICE))/6_final.odb $(call results,$(SLICE))/6_final.spef:
	@test -f $@ || $(MAKE) --no-print-directory -f flow/flow.mk route-slice BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

$(SLICE_LEF): $(call results,$(SLICE))/6_final.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< LEF_FILE=$@ $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl

define write_view
	mkdir -p $(dir $@)
	ODB_FILE=$(call results,$(SLICE))/6_final.odb SPEF_FILE=$(call results,$(SLICE))/6_final.spef \
	VIEWS_SDC=$(VIEWS_SDC) LIB_FILES="$(1)" LIB_NAME=$(SLICE)_$(2) LIB_OUT=$@ \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_views.tcl > $(SLICE_VIEWS)/$(2).log 2>&1 || { tail $(SLICE_VIEWS)/$(2).log; exit 1; }
	@echo "view $(2): insertion of each clock, rise and fall"; grep -E "^Clock | latency$$" $(SLICE_VIEWS)/$(2).log
endef

$(SLICE_SLOW_LIB): $(call results,$(SLICE))/6_final.odb $(call results,$(SLICE))/6_final.spef $(call input,$(VIEWS_SDC))
	$(call write_view,$(SLOW_LIBS),slow)

$(SLICE_FAST_LIB): $(call results,$(SLICE))/6_final.odb $(call results,$(SLICE))/6_final.spef $(call input,$(VIEWS_SDC))
	$(call write_view,$(FAST_LIBS),fast)

$(SLICE_TYPICAL_LIB): $(call results,$(SLICE))/6_final.odb $(call results,$(SLICE))/6_final.spef $(call input,$(VIEWS_SDC))
	$(call write_view,$(TYPICAL_LIBS),typical)

# Top
synth-top: $(BUILD_DIR)/$(TOP)/synth/$(TOP).v

$(BUILD_DIR)/$(TOP)/synth/$(TOP).v: $(call input,$(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT_TCL))
	$(call synthesize,$(TOP),$(TOP_FILES),$(TOP_INCLUDES),$(TOP_SDC),$(SLICE),$(SRAM_LIB))

$(call results,$(TOP))/1_2_yosys.v: $(BUILD_DIR)/$(TOP)/synth/$(TOP).v \
  $(call input,flow/$(TOP)/config.mk $(TOP_SETTINGS) constraints/$(TOP).flow.sdc $(TOP_SDC)) $(SLICE_LEF)
	$(call hand_over,$(TOP))

TOP_MACRO_LIBS := SLOW_MACRO_LIBS="$(SRAM_LIB) $(abspath $(SLICE_SLOW_LIB))" \
  FAST_MACRO_LIBS="$(SRAM_LIB) $(abspath $(SLICE_FAST_LIB))" SLICE_LEF=$(abspath $(SLICE_LEF))

place-top: $(call results,$(TOP))/1_2_yosys.v views-slice
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) place
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/2_floorplan.def $(call results,$(TOP))/3_place.def
	$(call report_stage,$(TOP),3_place,slow,$(SLOW_LIBS) $(SRAM_LIB) $(SLICE_SLOW_LIB),placement)
	$(call report_stage,$(TOP),3_place,fast,$(FAST_LIBS) $(SRAM_LIB) $(SLICE_FAST_LIB),placement)

# A change to the clock tree hooks drops the tree and every later stage, and
# the stock flow then goes on from the placed design
TOP_CTS_STAMP := $(BUILD_DIR)/$(TOP)/cts_hooks.stamp

$(TOP_CTS_STAMP): $(call input,$(TOP_CTS_SCRIPTS))
	rm -f $(call results,$(TOP))/4_*.odb $(call results,$(TOP))/4_*.sdc
	mkdir -p $(dir $@) && touch $@

# A change to the router's settings drops global routing and what follows
TOP_ROUTE_STAMP := $(BUILD_DIR)/$(TOP)/route_hooks.stamp

$(TOP_ROUTE_STAMP): $(call input,$(TOP_ROUTE_HOOKS))
	rm -f $(call results,$(TOP))/5_*.odb $(call results,$(TOP))/5_*.sdc
	mkdir -p $(dir $@) && touch $@

TOP_SLOW_LIBS := $(SLOW_LIBS) $(SRAM_LIB) $(SLICE_SLOW_LIB)
TOP_FAST_LIBS := $(FAST_LIBS) $(SRAM_LIB) $(SLICE_FAST_LIB)

# Clock insertion and skew of a saved top stage at one corner, held to the
# specification's limits: stage, corner, Liberty, slice model, parasitics
define report_clocks
	ODB_FILE=$(call results,$(TOP))/$(1).odb FLOW_SDC=constraints/$(TOP).flow.sdc \
	RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	LIB_FILES="$(3)" SLICE_LIB=$(4) CORNER_NAME=$(2) PARASITICS="$(5)" \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/report_clocks.tcl > $(BUILD_DIR)/$(TOP)/clocks_$(1)_$(2)$(CLOCK_REPORT_TAG).txt 2>&1; \
	status=$$?; grep -E "^(group|clk_tx|div2|div4|clk_ring|PASS|FAIL|NOTE|report_clocks)" $(BUILD_DIR)/$(TOP)/clocks_$(1)_$(2)$(CLOCK_REPORT_TAG).txt; test $$status -eq 0
endef

# Parasitics of a top stage for the clock report
clock_parasitics = $(if $(filter 4_cts,$(1)),placement,$(if $(filter 5_1_grt,$(1)),global_route,extract))

cts-top: $(call results,$(TOP))/1_2_yosys.v views-slice $(TOP_CTS_STAMP)
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) cts
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/3_place.def $(call results,$(TOP))/4_cts.def
	$(call report_stage,$(TOP),4_cts,slow,$(TOP_SLOW_LIBS),placement)
	$(call report_stage,$(TOP),4_cts,fast,$(TOP_FAST_LIBS),placement)
	-@$(call report_clocks,4_cts,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),placement)
	-@$(call report_clocks,4_cts,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),placement)

# Global route alone, to judge overflow and timing before detailed routing
grt-top: $(call results,$(TOP))/1_2_yosys.v views-slice $(TOP_CTS_STAMP) $(TOP_ROUTE_STAMP)
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) $(call results,$(TOP))/5_1_grt.odb
	$(call report_stage,$(TOP),5_1_grt,slow,$(TOP_SLOW_LIBS),global_route)
	$(call report_stage,$(TOP),5_1_grt,fast,$(TOP_FAST_LIBS),global_route)
	-@$(call report_clocks,5_1_grt,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),global_route)
	-@$(call report_clocks,5_1_grt,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),global_route)

route-top: $(call results,$(TOP))/1_2_yosys.v views-slice $(TOP_CTS_STAMP) $(TOP_ROUTE_STAMP)
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) route
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/3_place.def $(call results,$(TOP))/5_route.def
	$(call report_stage,$(TOP),5_route,slow,$(TOP_SLOW_LIBS),extract)
	$(call report_stage,$(TOP),5_route,fast,$(TOP_FAST_LIBS),extract)
	-@$(call report_clocks,5_route,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),extract)
	-@$(call report_clocks,5_route,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),extract)

# The top's GDS takes in the routed slice's GDS
gds-top: $(call results,$(TOP))/1_2_yosys.v views-slice $(TOP_CTS_STAMP) $(TOP_ROUTE_STAMP)
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) SLICE_GDS=$(call results,$(SLICE))/6_final.gds finish
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/3_place.def $(call results,$(TOP))/6_final.def
	$(call report_stage,$(TOP),6_final,slow,$(TOP_SLOW_LIBS),extract)
	$(call report_stage,$(TOP),6_final,fast,$(TOP_FAST_LIBS),extract)
	-@$(call report_clocks,6_final,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),extract)
	-@$(call report_clocks,6_final,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),extract)

# Hold ECO on the routed top. Ends under ECO_HOLD_MARGIN ps of hold at FF
# in the stage report's own extraction get one cell of their path moved to a
# slower threshold voltage, where the worst setup path through it keeps
# ECO_SETUP_MARGIN ps at SS after the swap. Each corner is read in a session of its own.
# The swapped design replaces 6_1_fill.odb (the routed one is kept as
# 6_1_fill_routed.odb), and the stock flow's final report and GDS merge are
# run again from it.
# The sign-off timer read the top's worst hold 1.5 to 4.6 ps above the flow's
# own extraction (runs 050 and 053). 11 ps here keeps release 1.1's +10.6 ps.
ECO_HOLD_MARGIN ?= 11
ECO_SETUP_MARGIN ?= 10
ECO_DIR = $(BUILD_DIR)/$(TOP)/eco

define hold_eco_session
	ODB_FILE=$(call results,$(TOP))/6_final.odb SPEF_FILE=$(call results,$(TOP))/6_final_$(1)_stage.spef \
	FLOW_SDC=constraints/$(TOP).flow.sdc RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl LIB_FILES="$(2)" \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_CANDIDATES=$(ECO_DIR)/candidates.txt ECO_ODB=$(ECO_DIR)/6_1_fill_eco.odb \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/hold_eco_$(3).tcl > $(ECO_DIR)/$(3).log 2>&1 || { tail $(ECO_DIR)/$(3).log; exit 1; }
	grep "^hold_eco" $(ECO_DIR)/$(3).log
endef

# A second round moves a second cell, or the same cell one threshold voltage
# further, where one swap left an end short (run 050)
ECO_ROUNDS ?= 2

eco-top: gds-top
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  echo "eco-top: round $$round of $(ECO_ROUNDS)"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk eco-top-round BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) || exit 1; \
	done
	@for round in $$(seq 1 $(ECO_INSERT_ROUNDS)); do \
	  echo "eco-top: chain round $$round of $(ECO_INSERT_ROUNDS)"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk eco-top-insert BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) || exit 1; \
	done

# Last rounds: ends still under the margin get buffer chains on a branch of
# their path, which the router then connects (flow/scripts/hold_eco_insert.tcl).
# The chain of the first round is sized from an estimate of the buffer's
# delay, and a second round tops up the ends that it left short (run 050).
ECO_INSERT_ROUNDS ?= 2
ECO_BUFFER_CELL ?= BUFx2_ASAP7_75t_R
ECO_BUFFER_FAST_PS ?= 10
ECO_BUFFER_SLOW_PS ?= 25
ECO_INSERTIONS = $(ECO_DIR)/insertions.txt

eco-top-insert:
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	ECO_INSERT_STEP=find ECO_INSERTIONS=$(ECO_INSERTIONS) $(call hold_eco_session,fast,$(TOP_FAST_LIBS),insert)
	@if [ ! -s $(ECO_DIR)/candidates.txt ]; then echo "eco-top: no end under $(ECO_HOLD_MARGIN) ps of hold at FF after the swaps"; exit 0; fi; \
	mv $(ECO_DIR)/insert.log $(ECO_DIR)/insert_find.log; \
	ECO_INSERT_STEP=choose ECO_INSERTIONS=$(ECO_INSERTIONS) ECO_BUFFER_FAST_PS=$(ECO_BUFFER_FAST_PS) ECO_BUFFER_SLOW_PS=$(ECO_BUFFER_SLOW_PS) \
	  $(MAKE) --no-print-directory -f flow/flow.mk eco-top-insert-route BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

eco-top-insert-route:
	$(call hold_eco_session,slow,$(TOP_SLOW_LIBS),insert)
	@if [ ! -s $(ECO_INSERTIONS) ]; then echo "eco-top: no chain keeps $(ECO_SETUP_MARGIN) ps of setup; the layout stays"; exit 0; fi; \
	cp $(call results,$(TOP))/6_1_fill.odb $(call results,$(TOP))/6_0_eco_start.odb; \
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) ECO_INSERTIONS=$(abspath $(ECO_INSERTIONS)) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_eco_route.tcl RUN_LOG_NAME_STEM=6_0_hold_eco run > $(ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route.log; exit 1; }; \
	grep "^hold_eco" $(ECO_DIR)/route.log; grep -q "^hold_eco: .* wrote" $(ECO_DIR)/route.log || { echo "eco-top: the route did not finish"; exit 1; }
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) SLICE_GDS=$(call results,$(SLICE))/6_final.gds do-6_report do-gds
	$(call report_stage,$(TOP),6_final,slow,$(TOP_SLOW_LIBS),extract)
	$(call report_stage,$(TOP),6_final,fast,$(TOP_FAST_LIBS),extract)
	-@$(call report_clocks,6_final,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),extract)
	-@$(call report_clocks,6_final,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),extract)

eco-top-round:
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	$(call hold_eco_session,fast,$(TOP_FAST_LIBS),find)
	@if [ ! -s $(ECO_DIR)/candidates.txt ]; then echo "eco-top: no end under $(ECO_HOLD_MARGIN) ps of hold at FF; the layout stays"; exit 0; fi; \
	$(MAKE) --no-print-directory -f flow/flow.mk eco-top-apply BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

eco-top-apply:
	$(call hold_eco_session,slow,$(TOP_SLOW_LIBS),apply)
	test -f $(call results,$(TOP))/6_1_fill_routed.odb || cp $(call results,$(TOP))/6_1_fill.odb $(call results,$(TOP))/6_1_fill_routed.odb
	cp $(ECO_DIR)/6_1_fill_eco.odb $(call results,$(TOP))/6_1_fill.odb
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) SLICE_GDS=$(call results,$(SLICE))/6_final.gds do-6_report do-gds
	$(call report_stage,$(TOP),6_final,slow,$(TOP_SLOW_LIBS),extract)
	$(call report_stage,$(TOP),6_final,fast,$(TOP_FAST_LIBS),extract)
	-@$(call report_clocks,6_final,slow,$(TOP_SLOW_LIBS),$(SLICE_SLOW_LIB),extract)
	-@$(call report_clocks,6_final,fast,$(TOP_FAST_LIBS),$(SLICE_FAST_LIB),extract)

# Pictures of the routed levels: the top for the README, the slice for the
# floorplan page. The clock wires drawn are the trunks and slice taps of the
# top, and the slice's trees of its three clock pins, gated branches aside.
PICTURE_CMD = klayout -zz -r scripts/layout_picture.py
TOP_PICTURE_CLOCKS := ^(clk_tx|div2|div4)_(trunk_[a-z]+[0-9]*|tap_slice[0-9]+)$$
SLICE_PICTURE_DEF = -rd def=$(call results,$(SLICE))/6_final.def

PICTURE_TOP = -rd gds=$(call results,$(TOP))/6_final.gds -rd def=$(call results,$(TOP))/6_final.def
PICTURE_SLICE = -rd gds=$(call results,$(SLICE))/6_final.gds $(SLICE_PICTURE_DEF)

picture: $(addprefix $(call results,$(TOP))/6_final.,gds def) $(addprefix $(call results,$(SLICE))/6_final.,gds def)
	$(PICTURE_CMD) $(PICTURE_TOP) -rd png=doc/images/usb4_tx_routed.png \
	  -rd width=1200 -rd oversampling=2 -rd clock_width=4 \
	  -rd sram='fakeram_*' -rd slice=$(SLICE) -rd lefs=$(PLATFORM_LEF)/fakeram_256x128.lef \
	  -rd clocks='$(TOP_PICTURE_CLOCKS)'
	$(PICTURE_CMD) $(PICTURE_SLICE) -rd png=doc/images/usb4_tx_slice_routed.png \
	  -rd width=900 -rd oversampling=1 -rd clock_width=3 \
	  -rd slice=$(SLICE) -rd clocks='(clk_div[24]|clk_ring)$$' -rd use=CLOCK

# Placement pictures of the clock-tree stage with the spare clusters and
# the reach of each, drawn from the stage's DEF
SPARE_PICTURE_CMD = klayout -zz -r scripts/spare_picture.py
SPARE_PICTURE_LEFS = $(CELL_LEFS) $(SLICE_LEF)

picture-spares: $(call results,$(SLICE))/4_1_cts.def $(call results,$(TOP))/4_1_cts.def
	$(SPARE_PICTURE_CMD) -rd def=$(call results,$(SLICE))/4_1_cts.def -rd png=doc/images/usb4_tx_slice_spares.png \
	  -rd width=900 -rd reach=20 -rd lefs='$(SPARE_PICTURE_LEFS)'
	$(SPARE_PICTURE_CMD) -rd def=$(call results,$(TOP))/4_1_cts.def -rd png=doc/images/usb4_tx_spares.png \
	  -rd width=1600 -rd reach=30 -rd lefs='$(SPARE_PICTURE_LEFS)'

# The picture must fail on the slice's layout when the top's SRAMs, a slice
# master that it lacks or the top's clock nets are asked of it, and on a DEF
# whose wires miss the GDS (the slice's DEF read at ten times its units)
define picture_must_fail
	@echo "picture-fails: expecting the picture to fail with $(1)"
	@if $(PICTURE_CMD) -rd gds=$(call results,$(SLICE))/6_final.gds -rd png=$(BUILD_DIR)/picture_bad.png $(2) \
	  > $(BUILD_DIR)/picture_bad.log 2>&1; then \
	  cat $(BUILD_DIR)/picture_bad.log; echo "picture-fails: the picture passed with $(1)"; exit 1; \
	fi; \
	grep "^picture: $(3)" $(BUILD_DIR)/picture_bad.log || \
	  { cat $(BUILD_DIR)/picture_bad.log; echo "picture-fails: the picture failed, but not on $(1)"; exit 1; }
endef

picture-fails: $(call results,$(SLICE))/6_final.gds $(call results,$(SLICE))/6_final.def
	$(call picture_must_fail,no SRAM,$(SLICE_PICTURE_DEF) -rd sram='fakeram_*' -rd slice=$(SLICE) -rd clocks=. -rd use=CLOCK,no SRAM)
	$(call picture_must_fail,no slice,$(SLICE_PICTURE_DEF) -rd slice=$(TOP) -rd clocks=. -rd use=CLOCK,no slice)
	$(call picture_must_fail,no clock net,$(SLICE_PICTURE_DEF) -rd slice=$(SLICE) -rd clocks='$(TOP_PICTURE_CLOCKS)',no routed clock net)
	sed 's/^UNITS DISTANCE MICRONS \([0-9]*\)/UNITS DISTANCE MICRONS \10/' $(call results,$(SLICE))/6_final.def > $(BUILD_DIR)/picture_scaled.def
	$(call picture_must_fail,a DEF off the GDS,-rd def=$(BUILD_DIR)/picture_scaled.def -rd slice=$(SLICE) -rd clocks=. -rd use=CLOCK,[0-9]* clock wires of the DEF are not in the GDS)
	@echo "picture-fails: the picture failed in each case, as it must"

# Clock report of the latest top stage at both corners; fails if a limit is
# exceeded at either
CLOCK_STAGE ?= $(lastword $(foreach stage,4_cts 5_1_grt 5_route 6_final,$(if $(wildcard $(call results,$(TOP))/$(stage).odb),$(stage))))

# Slice views of the report
REPORT_SLICE_SLOW_LIB ?= $(SLICE_SLOW_LIB)
REPORT_SLICE_FAST_LIB ?= $(SLICE_FAST_LIB)

report-clocks:
	@test -n "$(CLOCK_STAGE)" || { echo "report-clocks: the top has no clock tree yet; run make cts-top"; exit 1; }
	@failed=0; \
	$(call report_clocks,$(CLOCK_STAGE),slow,$(SLOW_LIBS) $(SRAM_LIB) $(REPORT_SLICE_SLOW_LIB),$(REPORT_SLICE_SLOW_LIB),$(call clock_parasitics,$(CLOCK_STAGE))) || failed=1; \
	$(call report_clocks,$(CLOCK_STAGE),fast,$(FAST_LIBS) $(SRAM_LIB) $(REPORT_SLICE_FAST_LIB),$(REPORT_SLICE_FAST_LIB),$(call clock_parasitics,$(CLOCK_STAGE))) || failed=1; \
	test $$failed -eq 0

# The clock report must fail on a limit set below the measured insertion
report-clocks-fails:
	@test -n "$(CLOCK_STAGE)" || { echo "report-clocks-fails: the top has no clock tree yet; run make cts-top"; exit 1; }
	@echo "report-clocks-fails: expecting the report to fail with a clk_tx insertion limit of 100 ps"
	@if TX_INSERTION_LIMIT=100 $(MAKE) --no-print-directory -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) CLOCK_REPORT_TAG=_bad_limit report-clocks \
	  > $(BUILD_DIR)/$(TOP)/clocks_bad_limit.log 2>&1; then \
	  cat $(BUILD_DIR)/$(TOP)/clocks_bad_limit.log; echo "report-clocks-fails: the report passed a limit below the measured insertion"; exit 1; \
	fi; \
	grep -E "^(FAIL|report_clocks: )" $(BUILD_DIR)/$(TOP)/clocks_bad_limit.log; \
	if grep -q "^FAIL tx_insertion" $(BUILD_DIR)/$(TOP)/clocks_bad_limit.log; then \
	  echo "report-clocks-fails: the report failed on the low limit, as it must"; \
	else \
	  echo "report-clocks-fails: the report failed, but not on the insertion limit"; exit 1; \
	fi

# DEF beside each saved database
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/save_def.tcl

# Floorplan and scan check: the routed slice, the placed top
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x128.lef
CHECK_CMD = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top

CHECK_SLICE_DEF ?= $(call results,$(SLICE))/6_final.def

check-floorplan-slice: $(CHECK_SLICE_DEF)
	CHECK_LEVEL=$(SLICE) CHECK_DEF=$< CHECK_CONFIG=flow/$(SLICE)/config.mk \
	CHECK_LEFS="$(CELL_LEFS)" $(CHECK_CMD)

check-floorplan-top: $(call results,$(TOP))/6_final.def $(SLICE_LEF)
	CHECK_LEVEL=$(TOP) CHECK_DEF=$< CHECK_CONFIG=flow/$(TOP)/config.mk \
	CHECK_LEFS="$(CELL_LEFS) $(SLICE_LEF)" $(CHECK_CMD)

# The check must fail on a top whose slice 3 is moved 5 um east
MOVED_DEF := $(BUILD_DIR)/flow/cases/top_slice_moved.def

$(MOVED_DEF): $(call results,$(TOP))/3_place.def $(SLICE_LEF) tests/cases/move_slice.tcl
	mkdir -p $(dir $@)
	IN_DEF=$< OUT_DEF=$@ MOVE_INSTANCE=u_slice3 MOVE_X_UM=5 LEF_FILES="$(CELL_LEFS) $(SLICE_LEF)" \
	openroad -no_init -exit tests/cases/move_slice.tcl

check-floorplan-fails: $(MOVED_DEF)
	@echo "check-floorplan-fails: expecting the check to fail on $(MOVED_DEF)"
	@CHECK_LEVEL=$(TOP) CHECK_DEF=$< CHECK_CONFIG=flow/$(TOP)/config.mk \
	CHECK_LEFS="$(CELL_LEFS) $(SLICE_LEF)" $(CHECK_CMD) > $(BUILD_DIR)/flow/cases/top_slice_moved.log 2>&1; \
	status=$$?; grep -E "^(FAIL|PASS) (channels|slice_order)" $(BUILD_DIR)/flow/cases/top_slice_moved.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL channels" $(BUILD_DIR)/flow/cases/top_slice_moved.log; then \
	  echo "check-floorplan-fails: the check failed on the moved slice, as it must"; \
	else \
	  echo "check-floorplan-fails: the check did not catch the moved slice"; exit 1; \
	fi

# Flow checks of the last stage of each level against tb/pending
CHECK_FLOW = tclsh scripts/check_flow.tcl

check-flow-slice:
	$(CHECK_FLOW) $(SLICE) $(BUILD_DIR)/$(SLICE)/flow_6_final_slow.txt $(BUILD_DIR)/$(SLICE)/flow_6_final_fast.txt

TOP_FLOW_REPORTS = $(firstword $(foreach stage,6_final 5_route 3_place,\
  $(if $(wildcard $(BUILD_DIR)/$(TOP)/flow_$(stage)_*.txt),$(stage))))

check-flow-top:
	$(CHECK_FLOW) $(TOP) $(sort $(wildcard $(BUILD_DIR)/$(TOP)/flow_$(TOP_FLOW_REPORTS)_*.txt))

# The flow check must fail on a report with a setup miss, an unconstrained
# endpoint and an unmatched constraint
check-flow-fails:
	@echo "check-flow-fails: expecting the flow check to fail on tests/cases/flow_report_bad.txt"
	@mkdir -p $(BUILD_DIR)/flow/cases
	@$(CHECK_FLOW) $(SLICE) tests/cases/flow_report_bad.txt > $(BUILD_DIR)/flow/cases/flow_report_bad.log 2>&1; \
	status=$$?; cat $(BUILD_DIR)/flow/cases/flow_report_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL setup" $(BUILD_DIR)/flow/cases/flow_report_bad.log \
	  && grep -q "^FAIL unconstrained" $(BUILD_DIR)/flow/cases/flow_report_bad.log; then \
	  echo "check-flow-fails: the check failed on the bad report, as it must"; \
	else \
	  echo "check-flow-fails: the check passed a bad report"; exit 1; \
	fi

# Equivalence of each level's last netlist with its RTL, scan held off and
# the scan outputs left out
equiv-slice:
	$(call equivalence,$(SLICE),$(call results,$(SLICE))/6_final.v,scan_out scan_ring_out,,$(SLICE_PARAMETERS),$(SLICE_FILES),clk_div2 clk_div4 clk_ring,)

# The top's last netlist is the final one, with the slices and SRAMs
# compared at their pins
TOP_NETLIST := $(call results,$(TOP))/6_final.v

# The ring chain reaches each slice's scan_ring_in through lockup latches
# and top flops, which the RTL lacks, so that pin is tied low in both designs.
# The slice's own proof covers it with scan held off.
equiv-top: $(TOP_NETLIST)
	$(call equivalence,$(TOP),$(TOP_NETLIST),scan_out,$(SLICE),,$(TOP_FILES),clk_tx clk_ring,$(SRAM_LIB),scan_ring_in)

# The top's last netlist against release 1.1's RTL (commit e68ed8d) with
# test_mode and scan_en held low, which shows that the functional mode is
# unchanged by the bypass delay
EQUIV_RELEASE_COMMIT ?= e68ed8d
EQUIV_RELEASE_RTL := $(BUILD_DIR)/release_rtl/$(EQUIV_RELEASE_COMMIT)

$(EQUIV_RELEASE_RTL)/design.json:
	rm -rf $(EQUIV_RELEASE_RTL) && mkdir -p $(EQUIV_RELEASE_RTL)
	git archive $(EQUIV_RELEASE_COMMIT) rtl design.json | tar -x -C $(EQUIV_RELEASE_RTL)

equiv-top-release: $(EQUIV_RELEASE_RTL)/design.json $(TOP_NETLIST)
	$(MAKE) --no-print-directory -f flow/flow.mk equiv-top-release-run BUILD_DIR=$(BUILD_DIR)

equiv-top-release-run: equiv_dir = $(shell realpath -m $(BUILD_DIR))/$(1)/equiv_release
equiv-top-release-run: EQUIV_CONSTANTS = scan_en: 0, test_mode: 0
equiv-top-release-run:
	$(call equivalence,$(TOP),$(TOP_NETLIST),scan_out,$(SLICE),,$(addprefix $(EQUIV_RELEASE_RTL)/,$(call json_list,$(EQUIV_RELEASE_RTL)/design.json,files)),clk_tx clk_ring,$(SRAM_LIB),scan_ring_in)

include flow/ci.mk
include flow/views.mk
include flow/reports.mk
include flow/trials.mk
include flow/release_cts.mk
include flow/spare_checks.mk
