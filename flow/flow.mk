# Implementation flow of the slice and the top

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD_DIR ?= build
SLICE := usb4_tx_slice
TOP := usb4_tx

.PHONY: synth-slice synth-top place-slice place-top route-slice route-top
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-fails

# Sources and constraints
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))' 2>/dev/null)
SLICE_FILES ?= $(call json_list,designs/$(SLICE).json,files)
SLICE_INCLUDES ?= $(call json_list,designs/$(SLICE).json,inc)
TOP_FILES ?= $(call json_list,design.json,files)
TOP_INCLUDES ?= $(call json_list,design.json,inc)
SLICE_SDC ?= constraints/$(SLICE).func.sdc
TOP_SDC ?= constraints/$(TOP).func.sdc

# Liberty for synthesis: the slow corner of every threshold flavour
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SLVT_MAX_PCT := 35

# Folders of the stock flow for a level
results = $(abspath $(BUILD_DIR))/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD_DIR))/$(1) \
  BUILD_DIR=$(abspath $(BUILD_DIR)) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Synthesis of one level: top, files, includes, constraints, black boxes, macro Liberty
define synthesize
	@test -n "$(strip $(2))" || { echo "synthesis: no RTL files listed for $(1)"; exit 1; }
	@test -f $(4) || { echo "synthesis: no constraints $(4)"; exit 1; }
	mkdir -p $(BUILD_DIR)/$(1)/synth
	@echo "synthesis: $(1) from $(words $(2)) files with $(4)"
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_INCLUDES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SLOW_LIBS) $(6)" SYNTH_KEEP_MODULES="" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_SLVT_MAX_PCT=$(SLVT_MAX_PCT) SYNTH_OUT=$(BUILD_DIR)/$(1)/synth \
	$(SYNTH_CMD) 2>&1 | tee $(BUILD_DIR)/$(1)/synth/synth.log; exit $${PIPESTATUS[0]}
endef

# Hand a new netlist to the stock flow, dropping every layout made from the old one.
# The flow's copy of the functional SDC leaves scan_en free, so that shift
# paths get hold repair.
define hand_over
	rm -rf $(BUILD_DIR)/$(1)/results $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports $(BUILD_DIR)/$(1)/objects
	mkdir -p $(call results,$(1))
	cp $(BUILD_DIR)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	{ echo "set scan_en_free 1"; cat $(BUILD_DIR)/$(1)/synth/$(1).sdc; } > $(call results,$(1))/1_2_yosys.sdc
endef

# Timing of a saved stage at the slow corner: level, stage, Liberty
define report_timing
	ODB_FILE=$(call results,$(1))/$(2).odb SDC_FILE=$(call results,$(1))/$(2).sdc \
	RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl LIB_FILES="$(3)" \
	$(OPENROAD_EXE) -exit flow/scripts/report_timing.tcl > $(BUILD_DIR)/$(1)/$(2)_timing.txt 2>&1
	awk '/^clock /{on = 1} /^max_delay/{on = 0} on' $(BUILD_DIR)/$(1)/$(2)_timing.txt
endef

SHELL := /bin/bash

# Slice
synth-slice: $(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v

$(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v: $(SLICE_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT_TCL)
	$(call synthesize,$(SLICE),$(SLICE_FILES),$(SLICE_INCLUDES),$(SLICE_SDC),,)

$(call results,$(SLICE))/1_2_yosys.v: $(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v
	$(call hand_over,$(SLICE))

place-slice: $(call results,$(SLICE))/1_2_yosys.v
	$(call orfs,$(SLICE)) place
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(SLICE))/2_floorplan.def $(call results,$(SLICE))/3_place.def
	$(call report_timing,$(SLICE),3_place,$(SLOW_LIBS))

route-slice: $(call results,$(SLICE))/1_2_yosys.v
	$(call orfs,$(SLICE)) route
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(SLICE))/4_cts.def $(call results,$(SLICE))/5_route.def

# Abstract of the placed slice for the top's floorplan
SLICE_LEF := $(BUILD_DIR)/$(SLICE)/abstract/$(SLICE).lef

$(call results,$(SLICE))/3_place.odb: $(call results,$(SLICE))/1_2_yosys.v
	$(call orfs,$(SLICE)) place

$(SLICE_LEF): $(call results,$(SLICE))/3_place.odb
	mkdir -p $(dir $@)
	ODB_FILE=$< LEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/write_abstract.tcl

# Top
synth-top: $(BUILD_DIR)/$(TOP)/synth/$(TOP).v

$(BUILD_DIR)/$(TOP)/synth/$(TOP).v: $(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT_TCL)
	$(call synthesize,$(TOP),$(TOP_FILES),$(TOP_INCLUDES),$(TOP_SDC),$(SLICE),$(SRAM_LIB))

$(call results,$(TOP))/1_2_yosys.v: $(BUILD_DIR)/$(TOP)/synth/$(TOP).v
	$(call hand_over,$(TOP))

place-top: $(call results,$(TOP))/1_2_yosys.v $(SLICE_LEF)
	$(call orfs,$(TOP)) place
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/2_floorplan.def $(call results,$(TOP))/3_place.def
	$(call report_timing,$(TOP),3_place,$(SLOW_LIBS) $(SRAM_LIB))

route-top: $(call results,$(TOP))/1_2_yosys.v $(SLICE_LEF)
	$(call orfs,$(TOP)) route
	$(MAKE) -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) $(call results,$(TOP))/4_cts.def $(call results,$(TOP))/5_route.def

# DEF beside each saved database
%.def: %.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit flow/scripts/save_def.tcl

# Floorplan and scan check of the placed levels
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x128.lef
CHECK_CMD = openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(call results,$(SLICE))/3_place.def
	CHECK_LEVEL=$(SLICE) CHECK_DEF=$< CHECK_CONFIG=flow/$(SLICE)/config.mk \
	CHECK_LEFS="$(CELL_LEFS)" $(CHECK_CMD)

check-floorplan-top: $(call results,$(TOP))/3_place.def $(SLICE_LEF)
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
