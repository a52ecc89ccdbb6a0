# Failing cases of the spare checks

.PHONY: check-floorplan-spares-fails

# Bad copies of the routed slice: one cluster moved out of reach, one spare
# input cut from its tie net
SPARE_CASES := $(BUILD_DIR)/spare_checks
SPARE_CASE_DEF ?= $(CHECK_SLICE_DEF)
SPARE_MOVED_DEF := $(SPARE_CASES)/slice_cluster_moved.def
SPARE_CUT_DEF := $(SPARE_CASES)/slice_tie_cut.def

$(SPARE_MOVED_DEF): $(SPARE_CASE_DEF) tests/cases/spare_move_cluster.tcl flow/scripts/spare_cells.tcl
	mkdir -p $(dir $@)
	IN_DEF=$< OUT_DEF=$@ LEF_FILES="$(CELL_LEFS)" openroad -no_init -exit tests/cases/spare_move_cluster.tcl \
	  > $(SPARE_CASES)/slice_cluster_moved_write.log 2>&1 || { tail $(SPARE_CASES)/slice_cluster_moved_write.log; exit 1; }
	@grep "^Moved" $(SPARE_CASES)/slice_cluster_moved_write.log

$(SPARE_CUT_DEF): $(SPARE_CASE_DEF) tests/cases/spare_cut_tie.tcl
	mkdir -p $(dir $@)
	IN_DEF=$< OUT_DEF=$@ SPARE_INSTANCE=spare_c00_nand2_0 SPARE_PIN=B LEF_FILES="$(CELL_LEFS)" \
	openroad -no_init -exit tests/cases/spare_cut_tie.tcl \
	  > $(SPARE_CASES)/slice_tie_cut_write.log 2>&1 || { tail $(SPARE_CASES)/slice_tie_cut_write.log; exit 1; }
	@grep "^Disconnected" $(SPARE_CASES)/slice_tie_cut_write.log

# Check one bad slice with no pending rows, which must fail on the named
# check: DEF, check, log
define spare_case
	@echo "check-floorplan-spares-fails: expecting $(2) to fail on $(1)"
	@CHECK_LEVEL=$(SLICE) CHECK_DEF=$(1) CHECK_CONFIG=flow/$(SLICE)/config.mk CHECK_LEFS="$(CELL_LEFS)" \
	PENDING_FILE=/dev/null $(CHECK_CMD) > $(3) 2>&1; \
	status=$$?; grep -E "^(FAIL|PASS) spare_" $(3); \
	if [ $$status -ne 0 ] && grep -q "^FAIL $(2):" $(3); then \
	  echo "check-floorplan-spares-fails: the check failed on $(2), as it must"; \
	else \
	  echo "check-floorplan-spares-fails: the check did not fail on $(2)"; exit 1; \
	fi
endef

check-floorplan-spares-fails: $(SPARE_MOVED_DEF) $(SPARE_CUT_DEF)
	$(call spare_case,$(SPARE_MOVED_DEF),spare_reach,$(SPARE_CASES)/slice_cluster_moved.log)
	$(call spare_case,$(SPARE_CUT_DEF),spare_ties,$(SPARE_CASES)/slice_tie_cut.log)
