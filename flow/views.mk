# Hand-off views of the top

.PHONY: views check-clock-file check-clock-file-fails

VIEWS_DIR ?= $(BUILD_DIR)/views
TOP_VIEWS := $(VIEWS_DIR)/$(TOP)
VIEWS_LOGS := $(VIEWS_DIR)/logs
TOP_VIEWS_SDC := constraints/$(TOP).views.sdc
TOP_CLOCKS_SDC := constraints/$(TOP).clocks.sdc

# Routed results that the views are taken from, each named without its
# extension, and the slice's views. They default to the live build.
LIVE_TOP_FINAL := $(call results,$(TOP))/6_final
LIVE_SLICE_FINAL := $(call results,$(SLICE))/6_final
TOP_FINAL ?= $(LIVE_TOP_FINAL)
TOP_GDS ?= $(TOP_FINAL).gds
SLICE_FINAL ?= $(LIVE_SLICE_FINAL)
SLICE_VIEW_DIR ?= $(SLICE_VIEWS)

VIEW_FILES := $(addprefix $(TOP_VIEWS)/,$(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_typical.lib \
  $(TOP).v $(TOP).spef $(TOP).clocks.sdc \
  $(SLICE).gds $(SLICE).lef $(SLICE)_slow.lib $(SLICE)_fast.lib $(SLICE)_typical.lib $(SLICE).v $(SLICE).spef)

views: $(TOP_VIEWS)/MANIFEST.txt
	@echo "views: $(words $(VIEW_FILES)) files in $(TOP_VIEWS)"
	@cd $(TOP_VIEWS) && ls -l $(notdir $(VIEW_FILES)) MANIFEST.txt

$(TOP_VIEWS)/MANIFEST.txt: $(VIEW_FILES)
	cd $(TOP_VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > MANIFEST.txt

# A clean build routes the top first. A routed top is never rebuilt from
# here, as with the slice, and files outside the live build are never built.
$(LIVE_TOP_FINAL).odb $(LIVE_TOP_FINAL).v $(LIVE_TOP_FINAL).spef $(LIVE_TOP_FINAL).gds:
	@test -f $@ || $(MAKE) --no-print-directory -f flow/flow.mk gds-top BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

$(LIVE_SLICE_FINAL).v $(LIVE_SLICE_FINAL).gds:
	@test -f $@ || $(MAKE) --no-print-directory -f flow/flow.mk route-slice BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

# Copies of the routed layouts and the slice's views
VIEW_COPIES := $(addprefix $(TOP_VIEWS)/,$(TOP).gds $(TOP).v $(TOP).spef \
  $(SLICE).gds $(SLICE).lef $(SLICE)_slow.lib $(SLICE)_fast.lib $(SLICE)_typical.lib $(SLICE).v $(SLICE).spef)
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

# The check must fail on a clock file that misnames the div4 buffer
BAD_CLOCKS_SDC := $(VIEWS_DIR)/cases/bad_name.clocks.sdc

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
