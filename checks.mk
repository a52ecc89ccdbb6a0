# Project checks that sign-off does not make

XCHECK_BUILD := $(BUILD_DIR)/xcheck
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_DESIGN ?= design.json
XCHECK_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))') \
  model/fakeram_256x128.sv \
  $(XCHECK_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(XCHECK_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(XCHECK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/usb4_tx_xcheck.sv

.PHONY: xcheck xcheck-fails

# Four-state run from an unknown start: every control output known after reset
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	@echo "xcheck: four-state reset run of usb4_tx"
	(ulimit -f 200000; $(call sim_run,$(XCHECK_BUILD)/files.f,usb4_tx_xcheck,1,)) > $(XCHECK_BUILD)/run.log 2>&1 || { grep XCHECK $(XCHECK_BUILD)/run.log; exit 1; }
	@grep XCHECK $(XCHECK_BUILD)/run.log
	@grep -q '^XCHECK PASS' $(XCHECK_BUILD)/run.log

# The same run without the datapath reset must report unknown outputs
xcheck-fails:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_BUILD)/files.f
	@echo "xcheck: run without the datapath reset, which must fail"
	@if (ulimit -f 200000; $(call sim_run,$(XCHECK_BUILD)/files.f,usb4_tx_xcheck,1,+skip_tx_reset)) > $(XCHECK_BUILD)/bad.log 2>&1; then \
	  echo "xcheck-fails: the check passed a run without reset"; exit 1; \
	fi
	@grep -m 2 'XCHECK unknown' $(XCHECK_BUILD)/bad.log
	@echo "xcheck-fails: the check failed as it must"
