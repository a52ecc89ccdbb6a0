# Trial of the skew line's off-slot clocking (design review G10)

.PHONY: trial-g10 trial-g10-fails trial-g10-skew-line

# The patched copy of the slice's RTL and its synthesis stay in one folder.
# The release netlist is only read.
TRIAL_G10_DIR := $(BUILD_DIR)/trial_g10
TRIAL_G10_PATCH := flow/trials/g10_off_slot.patch
TRIAL_G10_FILES := $(addprefix $(TRIAL_G10_DIR)/,$(SLICE_FILES))
TRIAL_G10_COPY := $(TRIAL_G10_DIR)/rtl.stamp
TRIAL_G10_NETLIST := $(TRIAL_G10_DIR)/$(SLICE)/synth/$(SLICE).v
TRIAL_G10_RELEASE := $(BUILD_DIR)/$(SLICE)/synth/$(SLICE).v
TRIAL_G10_CELLS = python3 scripts/g10_trial_cells.py --lib $(SLOW_LIBS)

# Copy the slice's RTL and apply the patch, which must apply as written
$(TRIAL_G10_COPY): $(SLICE_FILES) $(TRIAL_G10_PATCH)
	@test -n "$(strip $(SLICE_FILES))" || { echo "trial-g10: designs/$(SLICE).json lists no RTL files"; exit 1; }
	rm -rf $(TRIAL_G10_DIR)/rtl $@ && mkdir -p $(TRIAL_G10_DIR)
	cp --parents $(SLICE_FILES) $(TRIAL_G10_DIR)/
	@patch -p1 --forward --fuzz=0 --dry-run -d $(TRIAL_G10_DIR) < $(TRIAL_G10_PATCH) > $(TRIAL_G10_DIR)/patch.log 2>&1 || \
	  { cat $(TRIAL_G10_DIR)/patch.log; echo "trial-g10: $(TRIAL_G10_PATCH) does not apply to the slice's RTL"; exit 1; }
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(TRIAL_G10_DIR) < $(TRIAL_G10_PATCH)
	touch $@

# Synthesize the patched slice with the release's command and settings
$(TRIAL_G10_NETLIST): BUILD_DIR := $(TRIAL_G10_DIR)
$(TRIAL_G10_NETLIST): $(TRIAL_G10_COPY) $(SLICE_SDC) $(SYNTH_SCRIPT_TCL)
	$(call synthesize,$(SLICE),$(TRIAL_G10_FILES),$(SLICE_INCLUDES),$(SLICE_SDC),,,$(SLICE_PARAMETERS))

# Compare the enable cones of the skew line's gates. The release netlist is
# built only where it is missing, so that the trial never replaces it.
trial-g10: $(TRIAL_G10_NETLIST)
	@test -f $(TRIAL_G10_RELEASE) || $(MAKE) --no-print-directory -f flow/flow.mk synth-slice BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
	@$(MAKE) -q --no-print-directory -f flow/flow.mk $(TRIAL_G10_RELEASE) BUILD_DIR=$(BUILD_DIR) 2>/dev/null || \
	  echo "trial-g10: note that $(TRIAL_G10_RELEASE) is older than the slice's sources"
	rm -f $(TRIAL_G10_DIR)/cells.txt
	$(TRIAL_G10_CELLS) --release $(TRIAL_G10_RELEASE) --trial $(TRIAL_G10_NETLIST) --out $(TRIAL_G10_DIR)/cells.txt

# The comparison must fail on the release netlist given as both, on a
# missing netlist and on gates that match no clock gate
define trial_g10_must_fail
	@echo "trial-g10-fails: expecting the comparison to fail with $(1)"
	@if $(TRIAL_G10_CELLS) $(2) --out $(TRIAL_G10_DIR)/fails/cells.txt > $(TRIAL_G10_DIR)/fails/$(3).log 2>&1; then \
	  cat $(TRIAL_G10_DIR)/fails/$(3).log; echo "trial-g10-fails: the comparison passed with $(1)"; exit 1; \
	fi; \
	grep "^g10_trial_cells: FAIL $(4)" $(TRIAL_G10_DIR)/fails/$(3).log || \
	  { cat $(TRIAL_G10_DIR)/fails/$(3).log; echo "trial-g10-fails: the comparison failed, but not on $(1)"; exit 1; }
	@test ! -f $(TRIAL_G10_DIR)/fails/cells.txt || { echo "trial-g10-fails: a failed comparison wrote its summary"; exit 1; }
endef

trial-g10-fails:
	@test -f $(TRIAL_G10_RELEASE) || { echo "trial-g10-fails: no release netlist; run make -f flow/flow.mk synth-slice"; exit 1; }
	rm -rf $(TRIAL_G10_DIR)/fails && mkdir -p $(TRIAL_G10_DIR)/fails
	$(call trial_g10_must_fail,the release netlist as both,--release $(TRIAL_G10_RELEASE) --trial $(TRIAL_G10_RELEASE),same,no gate enable differs)
	$(call trial_g10_must_fail,a missing trial netlist,--release $(TRIAL_G10_RELEASE) --trial $(TRIAL_G10_DIR)/fails/missing.v,missing,netlist .* is missing)
	$(call trial_g10_must_fail,no clock gate matched,--release $(TRIAL_G10_RELEASE) --trial $(TRIAL_G10_RELEASE) --gate 'u_skew_line.u_gate*',no_gate,.*no clock-gate enable matches)
	@echo "trial-g10-fails: the comparison failed in each case, as it must"

# Run the directed bench of the skew line on the patched copy. It needs the
# top Makefile, which holds the directed benches. Its gating table is the
# release's, so off-slot advances are expected to fail there.
trial-g10-skew-line: $(TRIAL_G10_COPY)
	@test -n '$(value skew_line_files)' || { echo "trial-g10-skew-line: run it with the top Makefile"; exit 1; }
	$(MAKE) --no-print-directory -f Makefile skew-line BUILD_DIR=$(TRIAL_G10_DIR) \
	  'skew_line_files=$(subst $$(1),$(TRIAL_G10_DIR)/rtl/slice_skew_line.sv,$(value skew_line_files))'
