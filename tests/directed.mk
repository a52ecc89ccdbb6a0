# Directed tests of the clock-gated units, the transport credit rate and the shift clocks

DIRECTED_BUILD = $(BUILD_DIR)/directed
DIRECTED_SEED ?= 1
DIRECTED_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: directed directed-fails skew-line skew-line-fails stripe-buffer stripe-buffer-fails credit-rate credit-rate-fails \
  shift-clock shift-clock-fails

# Sources of each bench around one copy of its unit
skew_line_files = rtl/usb4_tx_pkg.sv rtl/clk_gate.sv $(1) $(DIRECTED_CELLS) tests/directed/skew_line_test.sv
stripe_buffer_files = rtl/usb4_tx_pkg.sv rtl/clk_gate.sv rtl/sram_256x128.sv model/fakeram_256x128.sv $(1) \
  $(DIRECTED_CELLS) tests/directed/stripe_buffer_test.sv
credit_rate_files = $(1) model/usb4_tx_model_pkg.sv tests/directed/credit_rate_test.sv
shift_clock_files = $(1) tests/directed/shift_clock_test.sv

# Faulty copies in tests/cases, each with the messages of the checks that
# must catch it, separated by semicolons
SKEW_LINE_FAULTS := no_reset no_inactive one_enable output_used
SKEW_LINE_CHECK_no_reset := from before the last reset
SKEW_LINE_CHECK_no_inactive := the gating table gives 1; where the model has none
SKEW_LINE_CHECK_one_enable := clocked at delay 0 with the slot on
SKEW_LINE_CHECK_output_used := gate u_output_gate passed 1 edges, the gating table gives 0; u_output_gate clocked at delay 0 with the slot on

STRIPE_BUFFER_FAULTS := late_gate read_gate conflict_refuses full_early read_late no_clash
STRIPE_BUFFER_CHECK_late_gate := rose 0 times in a cycle whose chip enable is 1
STRIPE_BUFFER_CHECK_read_gate := rose 0 times in a cycle whose chip enable is 1
STRIPE_BUFFER_CHECK_conflict_refuses := in_ready 0 while the banks hold; is not written at the next edge
STRIPE_BUFFER_CHECK_full_early := in_ready 0 while the banks hold 1020 words; the banks hold 1020 words after
STRIPE_BUFFER_CHECK_read_late := does not follow the write of its bank by one cycle
STRIPE_BUFFER_CHECK_no_clash := the next word to write is; the oldest word to read is at address

CREDIT_RATE_FAULTS := tx_stripe_buffer_conflict_refuses tx_stripe_buffer_store_blocks_read
CREDIT_RATE_UNIT_tx_stripe_buffer_conflict_refuses := tx_stripe_buffer
CREDIT_RATE_CHECK_tx_stripe_buffer_conflict_refuses := the sender waits for a credit with
CREDIT_RATE_UNIT_tx_stripe_buffer_store_blocks_read := tx_stripe_buffer
CREDIT_RATE_CHECK_tx_stripe_buffer_store_blocks_read := at full rate, where only the end of traffic closes

SHIFT_CLOCK_FAULTS := clk_delay_inverted
SHIFT_CLOCK_UNIT_clk_delay_inverted := clk_delay
SHIFT_CLOCK_CHECK_clk_delay_inverted := div2 is 0 a quarter period after a rising clk_tx edge; \
  div4 is 1 a quarter period after a falling clk_tx edge; phy7_clk is 0 a quarter period after a rising clk_tx edge

# The simulator keeps its cache beside the runs
skew-line skew-line-fails stripe-buffer stripe-buffer-fails credit-rate credit-rate-fails shift-clock shift-clock-fails: \
  TB_BUILD = $(DIRECTED_BUILD)

# One run of a bench: top, run folder, sources. The verdict is the bench's
# last line, so a run that does not compile or stops early fails.
define directed_run
mkdir -p $(DIRECTED_BUILD)/$(2); \
printf '%s\n' $(3) > $(DIRECTED_BUILD)/$(2)/files.f; \
$(call sim_run,$(DIRECTED_BUILD)/$(2)/files.f,$(1),$(DIRECTED_SEED),+seed=$(DIRECTED_SEED))
endef

define directed_pass
echo "directed: $(1), log $(DIRECTED_BUILD)/$(2)/run.log"; \
$(call directed_run,$(3),$(2),$(4)) 2>&1 | tee $(DIRECTED_BUILD)/$(2)/run.log; \
tail -n 20 $(DIRECTED_BUILD)/$(2)/run.log | grep -q '^TEST PASS' || { echo "directed: $(1) FAILED"; exit 1; }
endef

define directed_fault
echo "directed: $(1) on tests/cases/$(2).sv, which must fail with \"$(3)\""; \
$(call directed_run,$(4),faults/$(4)/$(2),$(5)) > $(DIRECTED_BUILD)/faults/$(4)/$(2)/run.log 2>&1; \
if tail -n 20 $(DIRECTED_BUILD)/faults/$(4)/$(2)/run.log | grep -q '^TEST PASS'; then \
  echo "directed: $(1) passed on the faulty copy $(2)"; exit 1; \
fi; \
tail -n 20 $(DIRECTED_BUILD)/faults/$(4)/$(2)/run.log | grep '^TEST FAIL' || { echo "directed: $(1) gave no verdict on $(2)"; exit 1; }; \
printf '%s\n' '$(3)' | tr ';' '\n' | sed 's/^ *//' | while read -r message; do \
  grep -m 1 -F "$$message" $(DIRECTED_BUILD)/faults/$(4)/$(2)/run.log || exit 1; \
done || { echo "directed: $(1) failed on $(2), but not by each of its checks"; exit 1; };
endef

skew-line:
	@$(call directed_pass,skew line,skew_line,skew_line_test,$(call skew_line_files,rtl/slice_skew_line.sv))

stripe-buffer:
	@$(call directed_pass,stripe buffer,stripe_buffer,stripe_buffer_test,$(call stripe_buffer_files,rtl/tx_stripe_buffer.sv))

skew-line-fails:
	@$(foreach fault,$(SKEW_LINE_FAULTS),$(call directed_fault,skew line,slice_skew_line_$(fault),$(SKEW_LINE_CHECK_$(fault)),skew_line_test,$(call skew_line_files,tests/cases/slice_skew_line_$(fault).sv)))
	@echo "directed: the skew line bench failed on each of its $(words $(SKEW_LINE_FAULTS)) faulty copies by its check"

stripe-buffer-fails:
	@$(foreach fault,$(STRIPE_BUFFER_FAULTS),$(call directed_fault,stripe buffer,tx_stripe_buffer_$(fault),$(STRIPE_BUFFER_CHECK_$(fault)),stripe_buffer_test,$(call stripe_buffer_files,tests/cases/tx_stripe_buffer_$(fault).sv)))
	@echo "directed: the stripe buffer bench failed on each of its $(words $(STRIPE_BUFFER_FAULTS)) faulty copies by its check"

# The whole block, and the block with one unit replaced by a faulty copy
credit-rate:
	@$(call directed_pass,credit rate,credit_rate,credit_rate_test,$(call credit_rate_files,$(TB_DESIGN_FILES)))

credit-rate-fails:
	@$(foreach fault,$(CREDIT_RATE_FAULTS),$(call directed_fault,credit rate,$(fault),$(CREDIT_RATE_CHECK_$(fault)),credit_rate_test,$(call credit_rate_files,$(patsubst %/$(CREDIT_RATE_UNIT_$(fault)).sv,tests/cases/$(fault).sv,$(TB_DESIGN_FILES)))))
	@echo "directed: the credit rate bench failed on each of its $(words $(CREDIT_RATE_FAULTS)) faulty copies by its check"

# The whole block in test mode
shift-clock:
	@$(call directed_pass,shift clock,shift_clock,shift_clock_test,$(call shift_clock_files,$(TB_DESIGN_FILES)))

shift-clock-fails:
	@$(foreach fault,$(SHIFT_CLOCK_FAULTS),$(call directed_fault,shift clock,$(fault),$(SHIFT_CLOCK_CHECK_$(fault)),shift_clock_test,$(call shift_clock_files,$(patsubst %/$(SHIFT_CLOCK_UNIT_$(fault)).sv,tests/cases/$(fault).sv,$(TB_DESIGN_FILES)))))
	@echo "directed: the shift clock bench failed on each of its $(words $(SHIFT_CLOCK_FAULTS)) faulty copies by its check"

# Run every test, and fail at the end if any of them failed
DIRECTED_TESTS := skew-line stripe-buffer credit-rate shift-clock

directed directed-fails:
	@passed=0; failed=0; \
	for test in $(if $(filter directed-fails,$@),$(addsuffix -fails,$(DIRECTED_TESTS)),$(DIRECTED_TESTS)); do \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
