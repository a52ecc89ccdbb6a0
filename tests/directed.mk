# Directed unit tests of the clock-gated units

DIRECTED_BUILD = $(BUILD_DIR)/directed
DIRECTED_SEED ?= 1
DIRECTED_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: directed directed-fails skew-line skew-line-fails stripe-buffer stripe-buffer-fails

# Sources of each bench around one copy of its unit
skew_line_files = rtl/usb4_tx_pkg.sv rtl/clk_gate.sv $(1) $(DIRECTED_CELLS) tests/directed/skew_line_test.sv
stripe_buffer_files = rtl/usb4_tx_pkg.sv rtl/clk_gate.sv rtl/sram_256x128.sv model/fakeram_256x128.sv $(1) \
  $(DIRECTED_CELLS) tests/directed/stripe_buffer_test.sv

# Faulty copies in tests/cases, each with the message of the check that
# must catch it
SKEW_LINE_FAULTS := no_reset no_inactive one_enable
SKEW_LINE_CHECK_no_reset := from before the last reset
SKEW_LINE_CHECK_no_inactive := the gating table gives 1
SKEW_LINE_CHECK_one_enable := clocked at delay 0 with the slot on

STRIPE_BUFFER_FAULTS := late_gate read_gate
STRIPE_BUFFER_CHECK_late_gate := rose 0 times in a cycle whose chip enable is 1
STRIPE_BUFFER_CHECK_read_gate := rose 0 times in a cycle whose chip enable is 1

# The simulator keeps its cache beside the runs
skew-line skew-line-fails stripe-buffer stripe-buffer-fails: TB_BUILD = $(DIRECTED_BUILD)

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
$(call directed_run,$(4),faults/$(2),$(5)) > $(DIRECTED_BUILD)/faults/$(2)/run.log 2>&1; \
if tail -n 20 $(DIRECTED_BUILD)/faults/$(2)/run.log | grep -q '^TEST PASS'; then \
  echo "directed: $(1) passed on the faulty copy $(2)"; exit 1; \
fi; \
tail -n 20 $(DIRECTED_BUILD)/faults/$(2)/run.log | grep '^TEST FAIL' || { echo "directed: $(1) gave no verdict on $(2)"; exit 1; }; \
grep -m 1 '$(3)' $(DIRECTED_BUILD)/faults/$(2)/run.log || { echo "directed: $(1) failed on $(2), but not by its check"; exit 1; };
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

# Run every test, and fail at the end if any of them failed
DIRECTED_TESTS := skew-line stripe-buffer

directed directed-fails:
	@passed=0; failed=0; \
	for test in $(if $(filter directed-fails,$@),$(addsuffix -fails,$(DIRECTED_TESTS)),$(DIRECTED_TESTS)); do \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
