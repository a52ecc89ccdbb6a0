# Hand-off views

.PHONY: views views-fails compare-views compare-views-fails check-clock-file check-clock-file-fails

VIEWS_DIR ?= $(BUILD_DIR)/views
TOP_VIEWS := $(VIEWS_DIR)/$(TOP)
VIEWS_LOGS := $(VIEWS_DIR)/logs
TOP_VIEWS_SDC := constraints/$(TOP).views.sdc
TOP_CLOCKS_SDC := constraints/$(TOP).clocks.sdc

# Routed results that the views are taken from, each named without its
# extension, and the slice's views
LIVE_TOP_FINAL := $(call results,$(TOP))/6_final
LIVE_SLICE_FINAL := $(call results,$(SLICE))/6_final
TOP_FINAL ?= $(LIVE_TOP_FINAL)
TOP_GDS ?= $(LIVE_TOP_FINAL).gds
SLICE_FINAL ?= $(LIVE_SLICE_FINAL)
SLICE_VIEW_DIR ?= $(SLICE_VIEWS)

VIEW_FILES := $(addprefix $(TOP_VIEWS)/,$(TOP).odb $(TOP).def $(TOP).gds $(TOP).lef \
  $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_typical.lib $(TOP).v $(TOP).spef $(TOP).clocks.sdc \
  $(SLICE).odb $(SLICE).def $(SLICE).gds $(SLICE).lef \
  $(SLICE)_slow.lib $(SLICE)_fast.lib $(SLICE)_typical.lib $(SLICE).v $(SLICE).spef \
  $(SLICE)_spares.csv $(TOP)_spares.csv)

# Check the folder against its list: every view listed, present and unchanged
views: $(TOP_VIEWS)/MANIFEST.txt
	@cd $(TOP_VIEWS) && sha256sum --quiet --strict -c MANIFEST.txt || { echo "views: a file differs from MANIFEST.txt"; exit 1; }
	@test "$$(cut -c67- $< | LC_ALL=C sort)" = "$$(printf '%s\n' $(sort $(notdir $(VIEW_FILES))))" || \
	  { echo "views: MANIFEST.txt does not list exactly the $(words $(VIEW_FILES)) views"; exit 1; }
	@echo "views: $(words $(VIEW_FILES)) files in $(TOP_VIEWS)"
	@cd $(TOP_VIEWS) && ls -l $(notdir $(VIEW_FILES)) MANIFEST.txt

# List the views, none of them empty
$(TOP_VIEWS)/MANIFEST.txt: $(VIEW_FILES)
	@cd $(TOP_VIEWS) && for view in $(notdir $(VIEW_FILES)); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	cd $(TOP_VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > MANIFEST.txt.part
	mv $@.part $@

# A clean build routes the top first. A routed top is never rebuilt from
# here, as with the slice, and files outside the live build are never built.
$(LIVE_TOP_FINAL).odb $(LIVE_TOP_FINAL).v $(LIVE_TOP_FINAL).spef $(LIVE_TOP_FINAL).gds:
	@test -f $@ || $(MAKE) --no-print-directory -f flow/flow.mk gds-top BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

$(LIVE_SLICE_FINAL).v $(LIVE_SLICE_FINAL).gds:
	@test -f $@ || $(MAKE) --no-print-directory -f flow/flow.mk route-slice BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

# Keep the flow's DEF rule off results outside the live build
ifneq ($(abspath $(TOP_FINAL)),$(LIVE_TOP_FINAL))
$(TOP_FINAL).def:
	@test -f $@ || { echo "views: no $@"; exit 1; }
endif
ifneq ($(abspath $(SLICE_FINAL)),$(LIVE_SLICE_FINAL))
$(SLICE_FINAL).def:
	@test -f $@ || { echo "views: no $@"; exit 1; }
endif

# Copies of the routed layouts and the slice's views. The top's final
# database is the one that the hold ECO wrote again.
VIEW_COPIES := $(addprefix $(TOP_VIEWS)/,$(TOP).odb $(TOP).gds $(TOP).v $(TOP).spef \
  $(SLICE).odb $(SLICE).gds $(SLICE).lef $(SLICE)_slow.lib $(SLICE)_fast.lib $(SLICE)_typical.lib $(SLICE).v $(SLICE).spef)
$(TOP_VIEWS)/$(TOP).odb: $(TOP_FINAL).odb
$(TOP_VIEWS)/$(SLICE).odb: $(SLICE_FINAL).odb
$(TOP_VIEWS)/$(TOP).gds: $(TOP_GDS)
$(TOP_VIEWS)/$(TOP).v: $(TOP_FINAL).v
$(TOP_VIEWS)/$(TOP).spef: $(TOP_FINAL).spef
$(TOP_VIEWS)/$(SLICE).gds: $(SLICE_FINAL).gds
$(TOP_VIEWS)/$(SLICE).lef: $(SLICE_VIEW_DIR)/$(SLICE).lef
$(TOP_VIEWS)/$(SLICE)_slow.lib: $(SLICE_VIEW_DIR)/$(SLICE)_slow.lib
$(TOP_VIEWS)/$(SLICE)_fast.lib: $(SLICE_VIEW_DIR)/$(SLICE)_fast.lib
$(TOP_VIEWS)/$(SLICE)_typical.lib: $(SLICE_VIEW_DIR)/$(SLICE)_typical.lib
$(TOP_VIEWS)/$(SLICE).v: $(SLICE_FINAL).v
$(TOP_VIEWS)/$(SLICE).spef: $(SLICE_FINAL).spef

$(VIEW_COPIES):
	mkdir -p $(dir $@)
	cp $< $@

# DEF of each final database. A DEF older than its database would hand off
# the layout from before the last ECO, so it stops the copy.
$(TOP_VIEWS)/$(TOP).def: $(TOP_FINAL).def $(TOP_FINAL).odb
$(TOP_VIEWS)/$(SLICE).def: $(SLICE_FINAL).def $(SLICE_FINAL).odb

$(TOP_VIEWS)/$(TOP).def $(TOP_VIEWS)/$(SLICE).def:
	@test ! $(word 2,$^) -nt $< || { echo "views: $< is older than $(word 2,$^)"; exit 1; }
	mkdir -p $(dir $@)
	cp $< $@

# Spare cluster map of each routed level, from its checked DEF. The slice's
# abstract is only read, so that a new abstract alone redoes no map.
SPARE_MAP_INPUTS := scripts/spare_map.tcl flow/scripts/spare_cells.tcl

define write_spare_map
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	LEF_FILES="$(1)" DEF_FILE=$< MAP_FILE=$@.part openroad -no_init -exit scripts/spare_map.tcl \
	  > $(VIEWS_LOGS)/spares_$(2).log 2>&1 || { tail $(VIEWS_LOGS)/spares_$(2).log; exit 1; }
	mv $@.part $@
	@grep -E "^spare_map: [0-9]+ (clusters|rows)" $(VIEWS_LOGS)/spares_$(2).log
endef

$(TOP_VIEWS)/$(SLICE)_spares.csv: $(TOP_VIEWS)/$(SLICE).def $(SPARE_MAP_INPUTS)
	$(call write_spare_map,$(CELL_LEFS),$(SLICE))

$(TOP_VIEWS)/$(TOP)_spares.csv: $(TOP_VIEWS)/$(TOP).def $(SPARE_MAP_INPUTS) | $(SLICE_VIEW_DIR)/$(SLICE).lef
	$(call write_spare_map,$(CELL_LEFS) $(SLICE_VIEW_DIR)/$(SLICE).lef,$(TOP))

# Abstract of the routed top
$(TOP_VIEWS)/$(TOP).lef: $(TOP_FINAL).odb flow/scripts/write_abstract.tcl
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	ODB_FILE=$< LEF_FILE=$@.part $(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_abstract.tcl \
	  > $(VIEWS_LOGS)/lef.log 2>&1 || { tail $(VIEWS_LOGS)/lef.log; exit 1; }
	mv $@.part $@

# Timing model of the top at one corner, in a session with that corner alone:
# kit Liberty, the slice's model, corner
define write_top_view
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	ODB_FILE=$(TOP_FINAL).odb SPEF_FILE=$(TOP_FINAL).spef VIEWS_SDC=$(TOP_VIEWS_SDC) \
	LIB_FILES="$(1) $(SRAM_LIB) $(2)" LIB_NAME=$(TOP)_$(3) LIB_OUT=$@.part \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit flow/scripts/write_top_views.tcl \
	  > $(VIEWS_LOGS)/$(3).log 2>&1 || { tail $(VIEWS_LOGS)/$(3).log; exit 1; }
	mv $@.part $@
	@echo "view $(3): insertion of each clock, rise and fall, slices included"
	@grep -E "^Clock | latency$$" $(VIEWS_LOGS)/$(3).log
endef

TOP_VIEW_INPUTS := $(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_VIEWS_SDC) $(SRAM_LIB) flow/scripts/write_top_views.tcl

$(TOP_VIEWS)/$(TOP)_slow.lib: $(TOP_VIEW_INPUTS) $(SLOW_LIBS) $(SLICE_VIEW_DIR)/$(SLICE)_slow.lib
	$(call write_top_view,$(SLOW_LIBS),$(SLICE_VIEW_DIR)/$(SLICE)_slow.lib,slow)

$(TOP_VIEWS)/$(TOP)_fast.lib: $(TOP_VIEW_INPUTS) $(FAST_LIBS) $(SLICE_VIEW_DIR)/$(SLICE)_fast.lib
	$(call write_top_view,$(FAST_LIBS),$(SLICE_VIEW_DIR)/$(SLICE)_fast.lib,fast)

$(TOP_VIEWS)/$(TOP)_typical.lib: $(TOP_VIEW_INPUTS) $(TYPICAL_LIBS) $(SLICE_VIEW_DIR)/$(SLICE)_typical.lib
	$(call write_top_view,$(TYPICAL_LIBS),$(SLICE_VIEW_DIR)/$(SLICE)_typical.lib,typical)

# make views must fail when a view comes out empty, here the slice's LEF.
# The run goes to a folder of its own, from copies of the views.
EMPTY_VIEW_DIR := $(VIEWS_DIR)/cases/empty_view

views-fails: $(TOP_VIEWS)/MANIFEST.txt
	@rm -rf $(EMPTY_VIEW_DIR) && mkdir -p $(EMPTY_VIEW_DIR)/slice $(EMPTY_VIEW_DIR)/views/$(TOP)
	@cp -p $(filter-out %/$(SLICE).lef,$(VIEW_FILES)) $(EMPTY_VIEW_DIR)/views/$(TOP)/
	@cp -p $(addprefix $(SLICE_VIEW_DIR)/$(SLICE)_,slow.lib fast.lib typical.lib) $(EMPTY_VIEW_DIR)/slice/
	@: > $(EMPTY_VIEW_DIR)/slice/$(SLICE).lef
	@echo "views-fails: expecting make views to fail on an empty $(SLICE).lef"
	@if $(MAKE) --no-print-directory -f flow/flow.mk views BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	  VIEWS_DIR=$(EMPTY_VIEW_DIR)/views SLICE_VIEW_DIR=$(EMPTY_VIEW_DIR)/slice > $(EMPTY_VIEW_DIR)/views.log 2>&1; then \
	  echo "views-fails: make views passed with an empty view"; exit 1; \
	fi; \
	grep "^views: " $(EMPTY_VIEW_DIR)/views.log; \
	if grep -q "^views: $(SLICE).lef is missing or empty" $(EMPTY_VIEW_DIR)/views.log; then \
	  echo "views-fails: make views failed on the empty view, as it must"; rm -rf $(EMPTY_VIEW_DIR)/views; \
	else \
	  echo "views-fails: make views failed, but not on the empty view"; exit 1; \
	fi

# Each timing model against its own level, routed, at SS and FF. A figure
# fails when it differs by more than the tolerance.
COMPARE_TOLERANCE_PS ?= 5
COMPARE_TOLERANCE_PCT ?= 2
SLICE_VIEWS_SDC := constraints/$(SLICE).views.sdc

# Comparison of one model: level, routed result, views SDC, corner, Liberty,
# model, log
define compare_view
	VIEW_LEVEL=$(1) ODB_FILE=$(2).odb SPEF_FILE=$(2).spef VIEWS_SDC=$(3) CORNER_NAME=$(4) LIB_FILES="$(5)" \
	MODEL_FILE=$(6) TOLERANCE_PS=$(COMPARE_TOLERANCE_PS) TOLERANCE_PCT=$(COMPARE_TOLERANCE_PCT) \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/compare_views.tcl > $(7) 2>&1
endef

define compare_run
	$(call compare_view,$(1),$(2),$(3),$(4),$(5),$(6),$(VIEWS_LOGS)/compare_$(1)_$(4).log); \
	status=$$?; grep -E "^(FAIL|compare_views: (tolerance|.* against ))|passed, " $(VIEWS_LOGS)/compare_$(1)_$(4).log; test $$status -eq 0
endef

COMPARE_MODELS := $(addprefix $(TOP_VIEWS)/,$(TOP)_slow.lib $(TOP)_fast.lib $(SLICE)_slow.lib $(SLICE)_fast.lib)

compare-views: $(COMPARE_MODELS) scripts/compare_views.tcl
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; \
	$(call compare_run,$(SLICE),$(SLICE_FINAL),$(SLICE_VIEWS_SDC),slow,$(SLOW_LIBS),$(TOP_VIEWS)/$(SLICE)_slow.lib) || failed=1; \
	$(call compare_run,$(SLICE),$(SLICE_FINAL),$(SLICE_VIEWS_SDC),fast,$(FAST_LIBS),$(TOP_VIEWS)/$(SLICE)_fast.lib) || failed=1; \
	$(call compare_run,$(TOP),$(TOP_FINAL),$(TOP_VIEWS_SDC),slow,$(SLOW_LIBS) $(SRAM_LIB) $(TOP_VIEWS)/$(SLICE)_slow.lib,$(TOP_VIEWS)/$(TOP)_slow.lib) || failed=1; \
	$(call compare_run,$(TOP),$(TOP_FINAL),$(TOP_VIEWS_SDC),fast,$(FAST_LIBS) $(SRAM_LIB) $(TOP_VIEWS)/$(SLICE)_fast.lib,$(TOP_VIEWS)/$(TOP)_fast.lib) || failed=1; \
	test $$failed -eq 0

# The comparison must fail on the top's SS model held against the top at FF,
# and on views constraints that drive clk_div2 of the slice
WRONG_CORNER_LOG := $(VIEWS_DIR)/cases/wrong_corner.log
DRIVEN_SDC := $(VIEWS_DIR)/cases/driven_clock.views.sdc

compare-views-fails: $(COMPARE_MODELS) scripts/compare_views.tcl
	@mkdir -p $(dir $(WRONG_CORNER_LOG))
	@echo "compare-views-fails: expecting the comparison to fail on $(TOP)_slow.lib against the top at FF"
	@$(call compare_view,$(TOP),$(TOP_FINAL),$(TOP_VIEWS_SDC),fast,$(FAST_LIBS) $(SRAM_LIB) $(TOP_VIEWS)/$(SLICE)_fast.lib,$(TOP_VIEWS)/$(TOP)_slow.lib,$(WRONG_CORNER_LOG)); \
	status=$$?; grep -m 6 "^FAIL" $(WRONG_CORNER_LOG); grep "passed, " $(WRONG_CORNER_LOG); \
	if [ $$status -ne 0 ] && grep -q "^FAIL .* difference" $(WRONG_CORNER_LOG); then \
	  echo "compare-views-fails: the comparison failed on the model of the wrong corner, as it must"; \
	else \
	  echo "compare-views-fails: the comparison did not catch the model of the wrong corner"; exit 1; \
	fi
	@{ cat $(SLICE_VIEWS_SDC); echo "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_div2]"; } > $(DRIVEN_SDC)
	@echo "compare-views-fails: expecting the comparison to fail on $(DRIVEN_SDC)"
	@$(call compare_view,$(SLICE),$(SLICE_FINAL),$(DRIVEN_SDC),fast,$(FAST_LIBS),$(TOP_VIEWS)/$(SLICE)_fast.lib,$(DRIVEN_SDC:.sdc=.log)); \
	status=$$?; grep -m 6 "^FAIL" $(DRIVEN_SDC:.sdc=.log); grep "passed, " $(DRIVEN_SDC:.sdc=.log); \
	if [ $$status -ne 0 ] && grep -q "^FAIL undriven_inputs" $(DRIVEN_SDC:.sdc=.log); then \
	  echo "compare-views-fails: the comparison failed on the driven clock pin, as it must"; \
	else \
	  echo "compare-views-fails: the comparison did not catch the driven clock pin"; exit 1; \
	fi

# The clock file against the functional constraints, on the final netlist
# alone and inside a parent that holds it as u_tx
CLOCK_CHECK_INPUTS := $(TOP_FINAL).v $(SLOW_LIBS) $(SRAM_LIB) $(SLICE_VIEW_DIR)/$(SLICE)_slow.lib $(TOP_SDC) \
  tests/cases/usb4_tx_parent.v scripts/check_parent_clocks.tcl

define check_clock_file
	LIB_FILES="$(SLOW_LIBS) $(SRAM_LIB) $(SLICE_VIEW_DIR)/$(SLICE)_slow.lib" NETLIST=$(TOP_FINAL).v \
	PARENT_NETLIST=tests/cases/usb4_tx_parent.v PARENT_INSTANCE=u_tx FUNC_SDC=$(TOP_SDC) CLOCKS_SDC=$(1) \
	$(OPENROAD_EXE) -threads 1 -exit scripts/check_parent_clocks.tcl
endef

$(TOP_VIEWS)/$(TOP).clocks.sdc: $(TOP_CLOCKS_SDC) $(CLOCK_CHECK_INPUTS)
	mkdir -p $(dir $@) $(VIEWS_LOGS)
	@$(call check_clock_file,$<) > $(VIEWS_LOGS)/clock_file.log 2>&1 || { grep -E "^(FAIL|check_parent)" $(VIEWS_LOGS)/clock_file.log; exit 1; }
	@grep -E "^check_parent_clocks|passed, " $(VIEWS_LOGS)/clock_file.log
	cp $< $@

check-clock-file: $(CLOCK_CHECK_INPUTS) $(TOP_CLOCKS_SDC)
	@mkdir -p $(VIEWS_LOGS)
	@$(call check_clock_file,$(TOP_CLOCKS_SDC)) > $(VIEWS_LOGS)/clock_file.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_parent)|passed, " $(VIEWS_LOGS)/clock_file.log; test $$status -eq 0

# The check must fail on a clock file that misnames the div4 buffer, and on
# one that puts clk_ring on the parent's port instead of the block's pin
BAD_CLOCKS_SDC := $(VIEWS_DIR)/cases/bad_name.clocks.sdc
OUTSIDE_CLOCKS_SDC := $(VIEWS_DIR)/cases/outside_prefix.clocks.sdc

check-clock-file-fails: $(CLOCK_CHECK_INPUTS) $(TOP_CLOCKS_SDC)
	@mkdir -p $(dir $(BAD_CLOCKS_SDC))
	@sed 's/u_div4_buf\.u_cell/u_div4_buffer.u_cell/' $(TOP_CLOCKS_SDC) > $(BAD_CLOCKS_SDC)
	@echo "check-clock-file-fails: expecting the check to fail on $(BAD_CLOCKS_SDC)"
	@$(call check_clock_file,$(BAD_CLOCKS_SDC)) > $(VIEWS_DIR)/cases/bad_name.log 2>&1; \
	status=$$?; grep -E "^FAIL (names|block_div4)" $(VIEWS_DIR)/cases/bad_name.log; grep "passed, " $(VIEWS_DIR)/cases/bad_name.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL names_block: .*not found" $(VIEWS_DIR)/cases/bad_name.log; then \
	  echo "check-clock-file-fails: the check failed on the misnamed pin, as it must"; \
	else \
	  echo "check-clock-file-fails: the check did not catch the misnamed pin"; exit 1; \
	fi
	@sed 's/\[usb4_tx_boundary clk_ring\]/[get_ports -quiet ring_clk]/' $(TOP_CLOCKS_SDC) > $(OUTSIDE_CLOCKS_SDC)
	@echo "check-clock-file-fails: expecting the check to fail on $(OUTSIDE_CLOCKS_SDC)"
	@$(call check_clock_file,$(OUTSIDE_CLOCKS_SDC)) > $(VIEWS_DIR)/cases/outside_prefix.log 2>&1; \
	status=$$?; grep -E "^FAIL" $(VIEWS_DIR)/cases/outside_prefix.log; grep "passed, " $(VIEWS_DIR)/cases/outside_prefix.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL prefix_clk_ring: .*outside" $(VIEWS_DIR)/cases/outside_prefix.log; then \
	  echo "check-clock-file-fails: the check failed on the clock outside the prefix, as it must"; \
	else \
	  echo "check-clock-file-fails: the check did not catch the clock outside the prefix"; exit 1; \
	fi

# The routed slice against an earlier release's slice views, at SS and FF,
# with the same tolerance: a figure that fails has moved at the slice's
# interface. The views are built once from the release's commit, in a
# worktree of their own (about 15 minutes on 8 threads). RELEASE picks 1.4
# (commit e9f9b21), 1.3 (768e01b), 1.2 (dfe7a47), 1.1 (e68ed8d) or 1.0
# (1a96671, whose views came from its ECO).
.PHONY: compare-release-views release-views

RELEASE ?= 1.4
ifeq ($(RELEASE),1.0)
RELEASE_COMMIT ?= 1a96671
RELEASE_VIEWS_TARGET := skew-eco-views
RELEASE_VIEWS_FOLDER := abstract_eco
else ifeq ($(RELEASE),1.1)
RELEASE_COMMIT ?= e68ed8d
RELEASE_VIEWS_TARGET := views-slice
RELEASE_VIEWS_FOLDER := abstract
else ifeq ($(RELEASE),1.2)
RELEASE_COMMIT ?= dfe7a47
RELEASE_VIEWS_TARGET := views-slice
RELEASE_VIEWS_FOLDER := abstract
else ifeq ($(RELEASE),1.3)
RELEASE_COMMIT ?= 768e01b
RELEASE_VIEWS_TARGET := views-slice
RELEASE_VIEWS_FOLDER := abstract
else
RELEASE_COMMIT ?= e9f9b21
RELEASE_VIEWS_TARGET := views-slice
RELEASE_VIEWS_FOLDER := abstract
endif
RELEASE_BUILD ?= $(abspath $(BUILD_DIR))/release_$(RELEASE)
RELEASE_SLICE_VIEWS ?= $(RELEASE_BUILD)/build/$(SLICE)/$(RELEASE_VIEWS_FOLDER)

release-views: $(RELEASE_SLICE_VIEWS)/$(SLICE)_slow.lib

$(RELEASE_SLICE_VIEWS)/$(SLICE)_slow.lib:
	rm -rf $(RELEASE_BUILD) && mkdir -p $(RELEASE_BUILD)
	git worktree prune
	git worktree add --detach $(RELEASE_BUILD)/source $(RELEASE_COMMIT)
	$(MAKE) -C $(RELEASE_BUILD)/source -f flow/flow.mk $(RELEASE_VIEWS_TARGET) BUILD_DIR=$(RELEASE_BUILD)/build NUM_CORES=$(NUM_CORES)

compare-release-views: $(SLICE_FINAL).odb $(RELEASE_SLICE_VIEWS)/$(SLICE)_slow.lib scripts/compare_views.tcl
	@mkdir -p $(VIEWS_LOGS)
	@failed=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  log=$(VIEWS_LOGS)/compare_release_$$corner.log; \
	  VIEW_LEVEL=$(SLICE) ODB_FILE=$(SLICE_FINAL).odb SPEF_FILE=$(SLICE_FINAL).spef VIEWS_SDC=$(SLICE_VIEWS_SDC) \
	  CORNER_NAME=$$corner LIB_FILES="$$libs" MODEL_FILE=$(RELEASE_SLICE_VIEWS)/$(SLICE)_$$corner.lib \
	  TOLERANCE_PS=$(COMPARE_TOLERANCE_PS) TOLERANCE_PCT=$(COMPARE_TOLERANCE_PCT) \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/compare_views.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(FAIL|compare_views: (tolerance|.* against ))|passed, " $$log | tail -n 60; \
	done; \
	test $$failed -eq 0
