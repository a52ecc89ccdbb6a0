# Clock-tree stage against the previous release

# The spares go in after hold repair with every design cell locked, so the
# design cells of the slice's clock-tree stage must equal the previous
# release's: masters, places, orientations and connections. The top is
# placed and repaired against the slice's timing views, which the spares
# move by a few picoseconds through the slice's routing, so its own
# comparison builds the top's tree against the previous release's slice
# views in a folder of its own. That release's stages are built once from
# its commit in a worktree (about 10 minutes on 8 threads).
.PHONY: compare-release-cts compare-release-cts-top compare-release-cts-fails release-cts

CTS_RELEASE ?= 1.3
CTS_RELEASE_COMMIT ?= 768e01b
CTS_RELEASE_BUILD ?= $(abspath $(BUILD_DIR))/release_cts_$(CTS_RELEASE)
CTS_COMPARE_DIR := $(BUILD_DIR)/compare_cts
CTS_TOP_TRIAL := $(BUILD_DIR)/cts_top_release_views
DUMP_CELLS = $(OPENROAD_EXE) -threads 1 -exit scripts/dump_cells.tcl
cts_release_odb = $(CTS_RELEASE_BUILD)/build/$(1)/results/asap7/$(1)/base/4_1_cts.odb

release-cts: $(call cts_release_odb,$(TOP))

$(call cts_release_odb,$(TOP)):
	rm -rf $(CTS_RELEASE_BUILD) && mkdir -p $(CTS_RELEASE_BUILD)
	git worktree prune
	git worktree add --detach $(CTS_RELEASE_BUILD)/source $(CTS_RELEASE_COMMIT)
	$(MAKE) -C $(CTS_RELEASE_BUILD)/source -f flow/flow.mk cts-top BUILD_DIR=$(CTS_RELEASE_BUILD)/build NUM_CORES=$(NUM_CORES)

# Dump both stages of a level and compare them: level, this build's stage
define compare_cts
	ODB_FILE=$(2) DUMP_FILE=$(CTS_COMPARE_DIR)/$(1)_build.txt $(DUMP_CELLS) | grep "^dump_cells"
	ODB_FILE=$(call cts_release_odb,$(1)) DUMP_FILE=$(CTS_COMPARE_DIR)/$(1)_release.txt $(DUMP_CELLS) | grep "^dump_cells"
	@if cmp -s $(CTS_COMPARE_DIR)/$(1)_build.txt $(CTS_COMPARE_DIR)/$(1)_release.txt; then \
	  echo "compare-release-cts: $(1) design cells equal release $(CTS_RELEASE)'s"; \
	else \
	  diff $(CTS_COMPARE_DIR)/$(1)_release.txt $(CTS_COMPARE_DIR)/$(1)_build.txt | head -20; \
	  echo "compare-release-cts: $(1) has $$(diff $(CTS_COMPARE_DIR)/$(1)_release.txt $(CTS_COMPARE_DIR)/$(1)_build.txt | grep -c '^[<>]') lines unlike release $(CTS_RELEASE)'s"; \
	  exit 1; \
	fi
endef

compare-release-cts: $(call cts_release_odb,$(TOP))
	@mkdir -p $(CTS_COMPARE_DIR)
	$(call compare_cts,$(SLICE),$(call results,$(SLICE))/4_1_cts.odb)

# The top's tree with this checkout's scripts and the release's slice views
compare-release-cts-top: $(call cts_release_odb,$(TOP))
	@mkdir -p $(CTS_COMPARE_DIR)
	rm -rf $(CTS_TOP_TRIAL) && mkdir -p $(CTS_TOP_TRIAL)
	cp -a $(CTS_RELEASE_BUILD)/build/$(SLICE) $(CTS_TOP_TRIAL)/
	$(MAKE) --no-print-directory -f flow/flow.mk cts-top BUILD_DIR=$(CTS_TOP_TRIAL) NUM_CORES=$(NUM_CORES) > $(CTS_COMPARE_DIR)/top_trial.log 2>&1 \
	  || { tail -20 $(CTS_COMPARE_DIR)/top_trial.log; exit 1; }
	grep "^spares: [0-9]* cells\|^spares: every" $(CTS_TOP_TRIAL)/$(TOP)/logs/asap7/$(TOP)/base/4_1_cts.log
	$(call compare_cts,$(TOP),$(abspath $(CTS_TOP_TRIAL))/$(TOP)/results/asap7/$(TOP)/base/4_1_cts.odb)

# The comparison must fail on the slice's stage with one cell moved a site
compare-release-cts-fails: $(call cts_release_odb,$(TOP))
	@mkdir -p $(CTS_COMPARE_DIR)
	IN_ODB=$(call results,$(SLICE))/4_1_cts.odb OUT_ODB=$(CTS_COMPARE_DIR)/moved.odb MOVE_PATTERN='u_skew_line.*' \
	  $(OPENROAD_EXE) -threads 1 -exit tests/cases/move_one_cell.tcl | grep "^move_one_cell"
	@echo "compare-release-cts-fails: expecting the comparison to fail on the moved cell"
	@if $(MAKE) --no-print-directory -f flow/flow.mk BUILD_DIR=$(BUILD_DIR) compare-cts-moved > $(CTS_COMPARE_DIR)/moved.log 2>&1; then \
	  cat $(CTS_COMPARE_DIR)/moved.log; echo "compare-release-cts-fails: the comparison passed a moved cell"; exit 1; \
	fi; \
	grep -q "lines unlike" $(CTS_COMPARE_DIR)/moved.log || { cat $(CTS_COMPARE_DIR)/moved.log; echo "compare-release-cts-fails: the comparison failed, but not on the cells"; exit 1; }; \
	grep "^[<>]\|lines unlike" $(CTS_COMPARE_DIR)/moved.log; \
	echo "compare-release-cts-fails: the comparison failed on the moved cell, as it must"

.PHONY: compare-cts-moved
compare-cts-moved:
	$(call compare_cts,$(SLICE),$(CTS_COMPARE_DIR)/moved.odb)
