# SKEW acknowledge ECO

.PHONY: skew-eco skew-eco-rtl skew-eco-synth skew-eco-slice skew-eco-views skew-eco-top check-flow-skew-eco

ECO_NAME := skew_acknowledge
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_SCRIPT := eco/$(ECO_NAME).tcl
ECO_BUILD := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_RTL_STAMP := $(ECO_SOURCE)/patched.stamp
variant_results = $(abspath $(BUILD_DIR))/$(1)/results/asap7/$(1)/$(2)
ECO_SLICE_DIR := $(call variant_results,$(SLICE),eco)
ECO_TOP_DIR := $(call variant_results,$(TOP),eco)
ECO_SLICE_VIEWS := $(BUILD_DIR)/$(SLICE)/abstract_eco

# Patched copies of the sources and of both design descriptions. The frozen
# RTL stays in rtl/, so that make rebuilds the frozen layout that the ECO
# starts from.
ECO_SLICE_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_FILES))

skew-eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP): $(call input,$(ECO_PATCH) $(wildcard rtl/*.sv) designs/$(SLICE).json design.json scripts/eco_design.py)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SOURCE) designs/$(SLICE).json design.json
	touch $@

# Synthesis of the patched slice, the netlist that the ECO's layout is
# proved equal to
ECO_SLICE_SYNTH := $(ECO_BUILD)/$(SLICE)/synth/$(SLICE).v

skew-eco-synth: $(ECO_SLICE_SYNTH)

$(ECO_SLICE_SYNTH): $(ECO_RTL_STAMP) $(call input,$(SLICE_SDC) $(SYNTH_SCRIPT_TCL))
	$(MAKE) --no-print-directory -f flow/flow.mk BUILD_DIR=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
	  SLICE_FILES="$(ECO_SLICE_FILES)" $@

# Change the routed slice: the script reads the frozen final fill stage and
# writes that of the flow variant "eco", and the stock flow's final report
# and GDS merge then run in the variant
$(ECO_SLICE_DIR)/6_1_fill.odb: $(call results,$(SLICE))/6_1_fill.odb $(call input,$(ECO_SCRIPT))
	rm -rf $(ECO_SLICE_DIR) && mkdir -p $(ECO_SLICE_DIR)
	cp $(call results,$(SLICE))/6_1_fill.odb $(ECO_SLICE_DIR)/6_0_eco_start.odb
	cp $(call results,$(SLICE))/6_1_fill.sdc $(ECO_SLICE_DIR)/6_1_fill.sdc
	$(call orfs,$(SLICE)) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run
	@grep "^eco: " $(call logs,$(SLICE))/../eco/6_0_eco.log
	@grep -q "^eco: wrote" $(call logs,$(SLICE))/../eco/6_0_eco.log || { echo "eco: the script did not finish"; exit 1; }

$(ECO_SLICE_DIR)/6_final.gds: $(ECO_SLICE_DIR)/6_1_fill.odb
	$(call orfs,$(SLICE)) FLOW_VARIANT=eco do-6_report do-gds
	@test -s $@ || { echo "eco: no $@"; exit 1; }
	$(call report_variant,$(SLICE),eco,slow,$(SLOW_LIBS))
	$(call report_variant,$(SLICE),eco,fast,$(FAST_LIBS))

skew-eco-slice: $(ECO_SLICE_SYNTH) $(ECO_SLICE_DIR)/6_final.gds

# The final report writes the database, netlist and SPEF beside the GDS
$(addprefix $(ECO_SLICE_DIR)/6_final.,odb v spef): $(ECO_SLICE_DIR)/6_final.gds ;

# Timing and flow figures of a variant's final stage at one corner, as
# report_stage gives them for the frozen layout: level, variant, corner,
# Liberty
define report_variant
	ODB_FILE=$(call variant_results,$(1),$(2))/6_final.odb FLOW_SDC=constraints/$(1).flow.sdc \
	RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	LIB_FILES="$(4)" CORNER_NAME=$(3) PARASITICS="$(call variant_results,$(1),$(2))/6_final.spef" \
	DRC_REPORT=$(call reports,$(1))/../$(2)/5_route_drc.rpt \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/stage_report.tcl > $(BUILD_DIR)/$(1)/6_final_$(2)_$(3)_timing.txt 2>&1
	sed -n 's/^flow //p' $(BUILD_DIR)/$(1)/6_final_$(2)_$(3)_timing.txt > $(BUILD_DIR)/$(1)/flow_6_final_$(2)_$(3).txt
	@echo "$(1) 6_final of the $(2) variant at the $(3) corner:"
	@awk '/^clock +wns_ns/{on = 1} /^flow unconstrained|^flow checked timing/{on = 0} on && !/^flow/' $(BUILD_DIR)/$(1)/6_final_$(2)_$(3)_timing.txt
endef

check-flow-skew-eco:
	$(CHECK_FLOW) $(SLICE) $(BUILD_DIR)/$(SLICE)/flow_6_final_eco_slow.txt $(BUILD_DIR)/$(SLICE)/flow_6_final_eco_fast.txt

# Abstract and timing views of the changed slice, one corner a session
ECO_SLICE_LEF := $(ECO_SLICE_VIEWS)/$(SLICE).lef

skew-eco-views: $(ECO_SLICE_LEF) $(foreach corner,slow fast typical,$(ECO_SLICE_VIEWS)/$(SLICE)_$(corner).lib)

$(ECO_SLICE_LEF): $(ECO_SLICE_DIR)/6_final.gds
	mkdir -p $(dir $@)
	ODB_FILE=$(ECO_SLICE_DIR)/6_final.odb LEF_FILE=$@ $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl

define write_eco_view
	mkdir -p $(dir $@)
	ODB_FILE=$(ECO_SLICE_DIR)/6_final.odb SPEF_FILE=$(ECO_SLICE_DIR)/6_final.spef \
	VIEWS_SDC=$(VIEWS_SDC) LIB_FILES="$(1)" LIB_NAME=$(SLICE)_$(2) LIB_OUT=$@ \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_views.tcl > $(ECO_SLICE_VIEWS)/$(2).log 2>&1 || { tail $(ECO_SLICE_VIEWS)/$(2).log; exit 1; }
	@echo "view $(2) of the changed slice: insertion of each clock, rise and fall"; grep -E "^Clock | latency$$" $(ECO_SLICE_VIEWS)/$(2).log
endef

$(ECO_SLICE_VIEWS)/$(SLICE)_slow.lib: $(ECO_SLICE_DIR)/6_final.gds $(call input,$(VIEWS_SDC))
	$(call write_eco_view,$(SLOW_LIBS),slow)

$(ECO_SLICE_VIEWS)/$(SLICE)_fast.lib: $(ECO_SLICE_DIR)/6_final.gds $(call input,$(VIEWS_SDC))
	$(call write_eco_view,$(FAST_LIBS),fast)

$(ECO_SLICE_VIEWS)/$(SLICE)_typical.lib: $(ECO_SLICE_DIR)/6_final.gds $(call input,$(VIEWS_SDC))
	$(call write_eco_view,$(TYPICAL_LIBS),typical)

# The top keeps its layout: its final results are copied into the variant,
# and its GDS is merged again with the changed slice's
ECO_TOP_COPIES := $(addprefix $(ECO_TOP_DIR)/6_final.,odb def v spef sdc)

$(ECO_TOP_DIR)/6_final.gds: $(addprefix $(call results,$(TOP))/6_final.,odb def v spef sdc) $(ECO_SLICE_DIR)/6_final.gds $(ECO_SLICE_LEF)
	rm -rf $(ECO_TOP_DIR) && mkdir -p $(ECO_TOP_DIR) $(call logs,$(TOP))/../eco $(call reports,$(TOP))/../eco
	cp $(addprefix $(call results,$(TOP))/6_final.,odb def v spef sdc) $(ECO_TOP_DIR)/
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) SLICE_LEF=$(abspath $(ECO_SLICE_LEF)) \
	  SLICE_GDS=$(ECO_SLICE_DIR)/6_final.gds FLOW_VARIANT=eco do-gds
	@test -s $@ || { echo "eco: no $@"; exit 1; }

skew-eco-top: $(ECO_TOP_DIR)/6_final.gds

skew-eco: skew-eco-slice skew-eco-views skew-eco-top

# Equivalence of the changed slice's netlist with the patched RTL, scan held
# off and the scan outputs left out, as equiv-slice proves the frozen one.
# The job runs under the ECO's build folder, beside the patched synthesis
# whose stages it takes as hints.
.PHONY: equiv-skew-eco equiv-skew-eco-job

equiv-skew-eco: $(ECO_SLICE_SYNTH) $(ECO_SLICE_DIR)/6_final.gds
	$(MAKE) --no-print-directory -f flow/flow.mk BUILD_DIR=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
	  SLICE_FILES="$(ECO_SLICE_FILES)" ECO_NETLIST=$(ECO_SLICE_DIR)/6_final.v equiv-skew-eco-job

equiv-skew-eco-job:
	$(call equivalence,$(SLICE),$(ECO_NETLIST),scan_out scan_ring_out,,$(SLICE_PARAMETERS),$(SLICE_FILES),clk_div2 clk_div4 clk_ring,)

# Setup and hold into the acknowledge register, before and after the ECO, on
# the layout and parasitics of each level's sign-off run at SS and FF, one
# corner a session. OpenROAD reads the command's own database.
.PHONY: report-skew-eco-path

define eco_path
	CORNER=$(2) LIB_FILES="$(3)" ODB_FILE=$(BUILD_DIR)/signoff/$(1)/layout/final.odb \
	SPEF_FILE=$(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef SDC_FILE=constraints/$(SLICE).func.sdc \
	openroad -no_splash -no_init -threads 1 -exit scripts/eco_path.tcl \
	  > $(ECO_BUILD)/path_$(1)_$(2).log 2>&1 || { tail -5 $(ECO_BUILD)/path_$(1)_$(2).log; exit 1; }
	@grep "^eco_path" $(ECO_BUILD)/path_$(1)_$(2).log | sed 's/^/$(1): /'
endef

report-skew-eco-path:
	@mkdir -p $(ECO_BUILD)
	$(call eco_path,$(SLICE),SS,$(SLOW_LIBS))
	$(call eco_path,$(SLICE),FF,$(FAST_LIBS))
	$(call eco_path,$(SLICE)_eco,SS,$(SLOW_LIBS))
	$(call eco_path,$(SLICE)_eco,FF,$(FAST_LIBS))

# The ECO script must stop on a slice that it has changed already, whose
# gate in front of the acknowledge is no longer an AND2
.PHONY: skew-eco-fails

ECO_TWICE_DIR := $(call variant_results,$(SLICE),eco_twice)

skew-eco-fails: $(ECO_SLICE_DIR)/6_1_fill.odb
	rm -rf $(ECO_TWICE_DIR) && mkdir -p $(ECO_TWICE_DIR)
	cp $(ECO_SLICE_DIR)/6_1_fill.odb $(ECO_TWICE_DIR)/6_0_eco_start.odb
	cp $(ECO_SLICE_DIR)/6_1_fill.sdc $(ECO_TWICE_DIR)/6_1_fill.sdc
	@echo "skew-eco-fails: expecting the ECO script to stop on the changed slice"
	-$(call orfs,$(SLICE)) FLOW_VARIANT=eco_twice RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run > $(ECO_TWICE_DIR)/run.log 2>&1
	@if grep -q "^eco: wrote" $(call logs,$(SLICE))/../eco_twice/6_0_eco.log; then \
	  echo "skew-eco-fails: the script changed the slice a second time"; exit 1; \
	fi
	@grep "not an AND2" $(call logs,$(SLICE))/../eco_twice/6_0_eco.log || \
	  { tail -5 $(call logs,$(SLICE))/../eco_twice/6_0_eco.log; echo "skew-eco-fails: the script stopped, but not on the gate"; exit 1; }
	@echo "skew-eco-fails: the script stopped on the changed slice, as it must"
