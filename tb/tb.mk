# Testbench and reference model

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
TB_BUILD := $(BUILD_DIR)/tb
TB_TOP := usb4_tx_tb
TB_PERIOD_NS := 0.6835
TB_BIN := $(TB_BUILD)/verilator/$(TB_TOP)
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

include tools/sim.mk

.PHONY: sim sim-four-state model-selftest latency-sweep latency-sweep-fails reset-checks-fails reset-sweep

# Design in dependency order, the SRAM macro model and the kit cells behind
# the wrappers. TB_RTL can name another copy of rtl/
TB_RTL ?= rtl
TB_DESIGN_FILES := \
  $(TB_RTL)/usb4_tx_pkg.sv \
  $(TB_RTL)/sync_2ff.sv \
  $(TB_RTL)/clk_buf.sv \
  $(TB_RTL)/clk_delay.sv \
  $(TB_RTL)/clk_mux.sv \
  $(TB_RTL)/clk_gate.sv \
  $(TB_RTL)/sram_256x128.sv \
  $(TB_RTL)/ring_node.sv \
  $(TB_RTL)/tx_cfg_receive.sv \
  $(TB_RTL)/slice_config_sync.sv \
  $(TB_RTL)/slice_regs.sv \
  $(TB_RTL)/slice_in_fifo.sv \
  $(TB_RTL)/slice_scrambler.sv \
  $(TB_RTL)/slice_rs_encoder.sv \
  $(TB_RTL)/slice_marker_gen.sv \
  $(TB_RTL)/slice_skew_line.sv \
  $(TB_RTL)/slice_gearbox.sv \
  $(TB_RTL)/usb4_tx_slice.sv \
  $(TB_RTL)/tx_ingress_fifo.sv \
  $(TB_RTL)/tx_stripe_buffer.sv \
  $(TB_RTL)/tx_striper.sv \
  $(TB_RTL)/tx_lane_map.sv \
  $(TB_RTL)/tx_port_ctrl.sv \
  $(TB_RTL)/tx_port_regs.sv \
  $(TB_RTL)/tx_port.sv \
  $(TB_RTL)/tx_clock_div.sv \
  $(TB_RTL)/tx_reset_seq.sv \
  $(TB_RTL)/usb4_tx.sv \
  model/fakeram_256x128.sv \
  $(KIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

TB_FILES := model/usb4_tx_model_pkg.sv tb/usb4_tx_tb_pkg.sv tb/usb4_tx_tb.sv

# Runs, each with its own plusargs; reset_tx and reset_both also start from
# random register contents here, since their first resets are at minimum length
TB_RUNS := workload two_lane latency lane_change reset_tx reset_ring reset_both ring stripe_buffer skew skew_range protocol
TB_ARGS_reset_both := +seed=7
TB_VERILATOR_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7
TB_VERILATOR_ARGS_reset_tx := +verilator+rand+reset+2 +verilator+seed+3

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

# The three reset runs from many random power-up contents, outside the
# sign-off bench because they take about five minutes. Each seed sets both
# the register contents and the run's own random choices.
RESET_SWEEP_RUNS ?= reset_both reset_tx reset_ring
RESET_SWEEP_SEEDS ?= $(shell seq 1 40)

reset-sweep: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/reset_sweep
	@rm -f $(TB_BUILD)/reset_sweep/summary.txt
	@echo "bench: $(RESET_SWEEP_RUNS) at $(words $(RESET_SWEEP_SEEDS)) seeds each, logs in $(TB_BUILD)/reset_sweep"
	@for run in $(RESET_SWEEP_RUNS); do \
	  for seed in $(RESET_SWEEP_SEEDS); do \
	    $(TB_BIN) +verilator+seed+$$seed +verilator+rand+reset+2 +test=$$run +seed=$$seed +period_ns=$(TB_PERIOD_NS) \
	      > $(TB_BUILD)/reset_sweep/$${run}_$$seed.log 2>&1; \
	    verdict=$$(tail -n 40 $(TB_BUILD)/reset_sweep/$${run}_$$seed.log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	    echo "$$run $$seed $${verdict:-BENCH FAIL (no verdict)}" >> $(TB_BUILD)/reset_sweep/summary.txt; \
	  done; \
	done
	@awk '{count[$$1 " " $$4]++} END {for (key in count) print key, count[key]}' $(TB_BUILD)/reset_sweep/summary.txt | sort
	@grep -v 'BENCH PASS' $(TB_BUILD)/reset_sweep/summary.txt || true
	@! grep -qv 'BENCH PASS' $(TB_BUILD)/reset_sweep/summary.txt

# Faults that the bench puts into its own view, one for each check of the
# model at resets, with the run that meets it and the message of the check
RESET_FAULTS := cut_payload past_slowest never_on_marker added_skew
RESET_FAULT_RUN_cut_payload := reset_tx
RESET_FAULT_CHECK_cut_payload := groups that the reset cut do not continue the stream
RESET_FAULT_RUN_past_slowest := skew
RESET_FAULT_CHECK_past_slowest := groups that the reset cut do not continue the stream
RESET_FAULT_RUN_never_on_marker := reset_tx
RESET_FAULT_CHECK_never_on_marker := slot never on but word
RESET_FAULT_RUN_added_skew := skew
RESET_FAULT_CHECK_added_skew := off slot sends

define reset_fault_run
echo "fault $(1) in run $(RESET_FAULT_RUN_$(1)), which must fail"; \
$(TB_BIN) +verilator+seed+1 +test=$(RESET_FAULT_RUN_$(1)) +fault=$(1) $(TB_ARGS_$(RESET_FAULT_RUN_$(1))) \
  $(TB_VERILATOR_ARGS_$(RESET_FAULT_RUN_$(1))) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/faults/$(1).log 2>&1; \
if tail -n 40 $(TB_BUILD)/faults/$(1).log | grep -q '^BENCH PASS'; then echo "reset-checks-fails: run passed with fault $(1)"; exit 1; fi; \
grep -q '^fault $(1) applied [1-9]' $(TB_BUILD)/faults/$(1).log || { echo "reset-checks-fails: fault $(1) was never applied"; exit 1; }; \
grep -m 1 '$(RESET_FAULT_CHECK_$(1))' $(TB_BUILD)/faults/$(1).log || { echo "reset-checks-fails: $(1) failed, but not by its check"; exit 1; };
endef

reset-checks-fails: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/faults
	@echo "bench: $(words $(RESET_FAULTS)) faults in the bench's view at resets, logs in $(TB_BUILD)/faults"
	@$(foreach fault,$(RESET_FAULTS),$(call reset_fault_run,$(fault)))
	@echo "reset-checks-fails: every fault failed its run with the message of its check"
