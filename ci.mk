# Checks run on every landing

SIGNOFF ?= signoff
CI_OUT := $(BUILD_DIR)/ci
LEVELS := usb4_tx_slice usb4_tx

.PHONY: ci ci-function ci-early ci-checks check-tools

# Installed commands, as tools/tools.mk lists them
check-tools:
	@for tool in $(CI_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_COMMANDS)) installed commands found"

# Every step runs; the job fails at the end if any of them failed
ci:
	@passed=0; failed=0; \
	for step in ci-function ci-flow ci-early ci-checks; do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design description, bench, coverage and mutants
ci-function:
	@for level in $(LEVELS); do \
	  echo "ci: sign-off function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function_$$level || exit 1; \
	done

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Constraints and taps of each level on the database that the flow placed
ci-early:
	@for level in $(LEVELS); do \
	  def=$$(ls -t $(BUILD_DIR)/$$level/results/asap7/$$level/base/3_place.def 2>/dev/null | head -1); \
	  test -n "$$def" || { echo "ci: no placed DEF of $$level"; exit 1; }; \
	  echo "ci: early sign-off of $$level on $$def"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $$def --out $(CI_OUT)/early_$$level || exit 1; \
	done

# Floorplan, scan chains and threshold-flavour targets on the routed levels
VT_NETLISTS ?= $(foreach level,$(LEVELS),$(call results,$(level))/6_final.v)

ci-checks: check-floorplan check-floorplan-spares-fails scan-sim scan-sim-fails directed directed-fails
	@for netlist in $(VT_NETLISTS); do \
	  echo "ci: SLVT share of $$netlist"; \
	  tclsh scripts/check_vt.tcl $$netlist || exit 1; \
	done

# Full sign-off, outside CI: every level rebuilt from a clean build to GDS
# with the top's hold ECO, the sign-off command in full on each level (the
# slice first, since the top reads its report), then the project's own
# checks and reports. Every step runs; the target fails at the end if any
# of them failed.
SIGNOFF_CORES ?= 8

# Release bars on both levels, which a hand-off needs
SIGNOFF_RUN_FLAGS ?= --release
SIGNOFF_STEPS := signoff-build signoff-slice signoff-top ci-checks xcheck report-clocks flat-timing report-latency report-clocks-flat report-ir views compare-views

.PHONY: signoff signoff-build signoff-slice signoff-top

signoff:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=$(SIGNOFF_CORES); then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	  else \
	    failed="$$failed $$step"; echo "signoff: $$step FAILED"; \
	    if [ $$step = signoff-build ]; then break; fi; \
	  fi; \
	done; \
	echo "signoff: $$passed steps passed; failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-build:
	rm -rf $(BUILD_DIR)/$(SLICE) $(BUILD_DIR)/$(TOP)
	$(MAKE) --no-print-directory -f flow/flow.mk synth-slice route-slice views-slice synth-top eco-top \
	  NUM_CORES=$(SIGNOFF_CORES) BUILD_DIR=$(BUILD_DIR)

signoff-slice:
	$(SIGNOFF) run signoff/$(SLICE).toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_CORES)
