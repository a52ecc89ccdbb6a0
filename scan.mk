# Scan shift simulation of the final netlists

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
include tools/sim.mk

SCAN_BUILD := $(BUILD_DIR)/scan
SCAN_SLICE_NETLIST ?= $(BUILD_DIR)/usb4_tx_slice/results/asap7/usb4_tx_slice/base/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/usb4_tx/results/asap7/usb4_tx/base/6_final.v
SCAN_SEED ?= 1

# The kit models only the regular-threshold cells, so the trace writes the
# low and super-low flavours as wrappers of them (cell_aliases.v)
SCAN_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(addprefix $(SCAN_KIT)/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)

SCAN_TRACE = python3 scripts/scan_chains.py --kit $(SCAN_KIT) --async-clock clk_ring
SCAN_TRACE_SLICE = $(SCAN_TRACE) --top usb4_tx_slice
SCAN_TRACE_TOP = $(SCAN_TRACE) --top usb4_tx --block usb4_tx_slice=$(SCAN_SLICE_NETLIST) --box model/fakeram_256x128.sv

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-fails

# Keep each run to two threads
scan-sim-slice scan-sim-top scan-sim-fails: SIM_THREADS := 2

# Trace outputs of one level: folder
scan_outputs = --json $(1)/chains.json --package $(1)/scan_chains_pkg.sv --aliases $(1)/cell_aliases.v

# Bench files of one level: folder, netlists, bench
scan_files = printf '%s\n' $(SCAN_KIT_MODELS) $(1)/cell_aliases.v $(2) $(1)/scan_chains_pkg.sv \
  tb/scan/scan_shift_check.sv $(3) > $(1)/files.f

# Shift run of one level and its verdict: folder, bench top
define scan_run
start=$$(date +%s.%N); \
$(call sim_netlist_run,$(1)/files.f,$(2),$(SCAN_SEED),+seed=$(SCAN_SEED),$(1)/cache) > $(1)/sim.log 2>&1; \
status=$$?; \
grep -E '^(scan:|SCAN|[0-9]+ passed)' $(1)/sim.log; \
echo "scan: $(2) ran in $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s, log $(1)/sim.log"; \
test $$status -eq 0 && grep -q '^SCAN PASS' $(1)/sim.log
endef

scan-sim: scan-sim-slice scan-sim-top

# Trace and shift the slice alone
scan-sim-slice:
	@mkdir -p $(SCAN_BUILD)/slice
	@echo "scan: tracing $(SCAN_SLICE_NETLIST)"
	@$(SCAN_TRACE_SLICE) $(SCAN_SLICE_NETLIST) $(call scan_outputs,$(SCAN_BUILD)/slice)
	@$(call scan_files,$(SCAN_BUILD)/slice,$(SCAN_SLICE_NETLIST),tb/scan/scan_slice_tb.sv)
	@echo "scan: shifting every slice chain"
	@$(call scan_run,$(SCAN_BUILD)/slice,scan_slice_tb)

# Trace and shift the top with its slices and SRAM models
scan-sim-top:
	@mkdir -p $(SCAN_BUILD)/top
	@echo "scan: tracing $(SCAN_TOP_NETLIST) with the slice $(SCAN_SLICE_NETLIST)"
	@$(SCAN_TRACE_TOP) $(SCAN_TOP_NETLIST) $(call scan_outputs,$(SCAN_BUILD)/top)
	@$(call scan_files,$(SCAN_BUILD)/top,model/fakeram_256x128.sv $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),tb/scan/scan_top_tb.sv)
	@echo "scan: shifting every top chain"
	@$(call scan_run,$(SCAN_BUILD)/top,scan_top_tb)

# A slice copy with one SI pin moved to skip a flop: the trace and the shift
# run against the intact chain lengths must both fail on it. The trace must
# also fail on a copy whose spare flop takes its SI from a design net.
scan-sim-fails:
	@mkdir -p $(SCAN_BUILD)/fails
	@echo "scan-sim-fails: breaking one link of $(SCAN_SLICE_NETLIST)"
	@$(SCAN_TRACE_SLICE) $(SCAN_SLICE_NETLIST) $(call scan_outputs,$(SCAN_BUILD)/fails) \
	  --break-link $(SCAN_BUILD)/fails/broken.v > $(SCAN_BUILD)/fails/trace_intact.log \
	  || { cat $(SCAN_BUILD)/fails/trace_intact.log; echo "scan-sim-fails: the intact netlist must trace"; exit 1; }
	@grep 'skipping' $(SCAN_BUILD)/fails/trace_intact.log
	@echo "scan-sim-fails: tracing the broken copy, which must fail"
	@if $(SCAN_TRACE_SLICE) $(SCAN_BUILD)/fails/broken.v > $(SCAN_BUILD)/fails/trace_broken.log; then \
	  echo "scan-sim-fails: the trace passed the broken copy"; exit 1; \
	fi
	@grep 'FAIL' $(SCAN_BUILD)/fails/trace_broken.log
	@grep -q '^SCAN CHAINS FAIL' $(SCAN_BUILD)/fails/trace_broken.log || { echo "scan-sim-fails: the trace gave no verdict"; exit 1; }
	@$(call scan_files,$(SCAN_BUILD)/fails,$(SCAN_BUILD)/fails/broken.v,tb/scan/scan_slice_tb.sv)
	@echo "scan-sim-fails: shifting the broken copy, which must fail"
	@if $(call scan_run,$(SCAN_BUILD)/fails,scan_slice_tb); then \
	  echo "scan-sim-fails: the shift run passed the broken copy"; exit 1; \
	fi
	@grep -q '^SCAN FAIL' $(SCAN_BUILD)/fails/sim.log || { echo "scan-sim-fails: the shift run gave no verdict"; exit 1; }
	@echo "scan-sim-fails: moving one spare flop's SI to a design net"
	@python3 tests/cases/spare_flop_si_moved.py $(SCAN_SLICE_NETLIST) $(SCAN_BUILD)/fails/spare_si_moved.v
	@echo "scan-sim-fails: tracing the spare copy, which must fail"
	@if $(SCAN_TRACE_SLICE) $(SCAN_BUILD)/fails/spare_si_moved.v > $(SCAN_BUILD)/fails/trace_spare.log; then \
	  echo "scan-sim-fails: the trace passed the spare flop on a design net"; exit 1; \
	fi
	@grep 'FAIL' $(SCAN_BUILD)/fails/trace_spare.log
	@grep -q '^scan: FAIL spare_c[0-9]*_sdfh_[0-9]*: SI ' $(SCAN_BUILD)/fails/trace_spare.log \
	  || { echo "scan-sim-fails: the trace did not fail on the spare flop's SI"; exit 1; }
	@echo "scan-sim-fails: the trace and the shift run failed as they must"
