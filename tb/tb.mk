# Testbench and reference model

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
TB_BUILD := $(BUILD_DIR)/tb
TB_TOP := usb4_tx_tb
TB_PERIOD_NS := 0.6835
TB_BIN := $(TB_BUILD)/verilator/$(TB_TOP)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

include tools/sim.mk

.PHONY: sim sim-four-state model-selftest latency-sweep latency-sweep-fails

# Design in dependency order, the SRAM macro model and the kit cells behind the wrappers
TB_DESIGN_FILES := \
  rtl/usb4_tx_pkg.sv \
  rtl/sync_2ff.sv \
  rtl/clk_buf.sv \
  rtl/clk_mux.sv \
  rtl/clk_gate.sv \
  rtl/sram_256x128.sv \
  rtl/ring_node.sv \
  rtl/tx_cfg_receive.sv \
  rtl/slice_config_sync.sv \
  rtl/slice_regs.sv \
  rtl/slice_in_fifo.sv \
  rtl/slice_scrambler.sv \
  rtl/slice_rs_encoder.sv \
  rtl/slice_marker_gen.sv \
  rtl/slice_skew_line.sv \
  rtl/slice_gearbox.sv \
  rtl/usb4_tx_slice.sv \
  rtl/tx_ingress_fifo.sv \
  rtl/tx_stripe_buffer.sv \
  rtl/tx_striper.sv \
  rtl/tx_lane_map.sv \
  rtl/tx_port_ctrl.sv \
  rtl/tx_port_regs.sv \
  rtl/tx_port.sv \
  rtl/tx_clock_div.sv \
  rtl/tx_reset_seq.sv \
  rtl/usb4_tx.sv \
  model/fakeram_256x128.sv \
  $(KIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

TB_FILES := model/usb4_tx_model_pkg.sv tb/usb4_tx_tb_pkg.sv tb/usb4_tx_tb.sv

# Runs, each with its own plusargs; reset_both also starts from random register contents here
TB_RUNS := workload two_lane latency lane_change reset_tx reset_ring reset_both ring stripe_buffer skew skew_range protocol
TB_ARGS_reset_both := +seed=7
TB_VERILATOR_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7

VERILATOR_FLAGS := --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4

$(TB_BIN): $(TB_FILES) $(TB_DESIGN_FILES)
	@mkdir -p $(TB_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) \
	  $(TB_FILES) $(TB_DESIGN_FILES) > $(TB_BUILD)/verilator.log 2>&1 || { tail -20 $(TB_BUILD)/verilator.log; exit 1; }

# One run: log, wall time, verdict and figures into the summary
define tb_report
seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
verdict=$$(tail -n 40 $(TB_BUILD)/$(2)/$(1).log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
printf '%-14s %6s s  %s  %s\n' $(1) $$seconds "$${verdict:-BENCH FAIL (no verdict)}" \
  "$$(grep -h '^FIGURE' $(TB_BUILD)/$(2)/$(1).log | tr '\n' ' ')" | tee -a $(TB_BUILD)/$(2)/summary.txt;
endef

define tb_verilator_run
start=$$(date +%s.%N); \
$(TB_BIN) +verilator+seed+1 +test=$(1) $(TB_ARGS_$(1)) $(TB_VERILATOR_ARGS_$(1)) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/verilator/$(1).log 2>&1; \
$(call tb_report,$(1),verilator)
endef

define tb_four_state_run
start=$$(date +%s.%N); \
$(call sim_run,$(TB_BUILD)/four_state/files.f,$(TB_TOP),1,+test=$(1) $(TB_ARGS_$(1)) +period_ns=$(TB_PERIOD_NS)) \
  > $(TB_BUILD)/four_state/$(1).log 2>&1; \
$(call tb_report,$(1),four_state)
endef

sim: $(TB_BIN)
	@rm -f $(TB_BUILD)/verilator/summary.txt
	@echo "bench: $(words $(TB_RUNS)) runs in Verilator, logs in $(TB_BUILD)/verilator"
	@$(foreach run,$(TB_RUNS),$(call tb_verilator_run,$(run)))
	@! grep -qv 'BENCH PASS' $(TB_BUILD)/verilator/summary.txt

sim-four-state:
	@mkdir -p $(TB_BUILD)/four_state
	@rm -f $(TB_BUILD)/four_state/summary.txt
	@printf '%s\n' $(TB_FILES) $(TB_DESIGN_FILES) > $(TB_BUILD)/four_state/files.f
	@echo "bench: $(words $(TB_RUNS)) runs in the four-state simulator, logs in $(TB_BUILD)/four_state"
	@$(foreach run,$(TB_RUNS),$(call tb_four_state_run,$(run)))
	@! grep -qv 'BENCH PASS' $(TB_BUILD)/four_state/summary.txt

model-selftest:
	@mkdir -p $(TB_BUILD)
	verilator $(VERILATOR_FLAGS) --top-module model_selftest -Mdir $(TB_BUILD)/selftest -o model_selftest \
	  model/usb4_tx_model_pkg.sv tests/model_selftest.sv > $(TB_BUILD)/selftest.log 2>&1 || { tail -20 $(TB_BUILD)/selftest.log; exit 1; }
	$(TB_BUILD)/selftest/model_selftest | tee $(TB_BUILD)/selftest/run.log | grep -v '^- '
	@grep -q '^SELFTEST PASS' $(TB_BUILD)/selftest/run.log

# The latency run with a lone word at every arrival phase of both ports,
# outside the sign-off bench because it takes about half a minute
latency-sweep: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/sweep
	@echo "bench: latency run at all 32896 arrival phases, log $(TB_BUILD)/sweep/latency.log"
	$(TB_BIN) +verilator+seed+1 +test=latency +all_phases +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/sweep/latency.log 2>&1; \
	  grep -E '^(FIGURE|port [01]:|BENCH)' $(TB_BUILD)/sweep/latency.log; \
	  tail -n 40 $(TB_BUILD)/sweep/latency.log | grep -q '^BENCH PASS'

# An even spacing reaches only half of the phases, and the run must fail
latency-sweep-fails: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/sweep
	@echo "bench: latency run at an even spacing, which must miss phases and fail"
	@if $(TB_BIN) +verilator+seed+1 +test=latency +all_phases +lone_spacing=14 +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/sweep/latency_even.log 2>&1 && tail -n 40 $(TB_BUILD)/sweep/latency_even.log | grep -q '^BENCH PASS'; then \
	  echo "latency-sweep-fails: the run passed with an even spacing"; exit 1; \
	fi
	@grep -m 2 -E 'missed|BENCH FAIL' $(TB_BUILD)/sweep/latency_even.log
