# Flat timing and the latency report of the routed block

.PHONY: flat-timing flat-timing-fails report-latency

FLAT_BUILD ?= $(BUILD_DIR)/flat
FLAT_THREADS ?= 4

# Routed databases; FLAT_TOP_DIR and FLAT_SLICE_DIR can name copies of
# them elsewhere
FLAT_TOP_DIR ?= $(call results,$(TOP))
FLAT_SLICE_DIR ?= $(call results,$(SLICE))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_DIR)/6_final.v

# Parasitics of each corner as the sign-off command extracted them from each
# level's layout (SS.spef and FF.spef in its parasitics folder), so that the
# flat figures rest on the extraction that signs the levels off. The flow's
# own 6_final.spef, one file for both corners from the layout tool's
# extractor, read the top's clock tree about 40 ps slower at FF.
FLAT_TOP_PARASITICS ?= $(BUILD_DIR)/signoff/$(TOP)/parasitics
FLAT_SLICE_PARASITICS ?= $(BUILD_DIR)/signoff/$(SLICE)/parasitics
flat_spef = $(1)/$(if $(filter fast,$(2)),FF,SS).spef
FLAT_SLICE_SLOW_LIB ?= $(SLICE_SLOW_LIB)
FLAT_SLICE_FAST_LIB ?= $(SLICE_FAST_LIB)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# Setup uncertainty added for the run that must fail
FLAT_FAIL_UNCERTAINTY ?= 200

flat_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS)) $(SRAM_LIB)

flat_inputs = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SLOW_LIB) $(FLAT_SLICE_FAST_LIB) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(FLAT_TOP_PARASITICS),$(corner)) $(call flat_spef,$(FLAT_SLICE_PARASITICS),$(corner)))

define flat_check_inputs
	@for file in $(flat_inputs); do \
	  test -f $$file || { echo "flat timing: $$file is missing"; exit 1; }; \
	done
endef

flat_environment = FLAT_MODE=$(1) FLAT_CORNER=$(2) LIB_FILES="$(call flat_libs,$(2))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$(2)) TOP_SDC=constraints/$(TOP).$(1).sdc \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(call flat_spef,$(FLAT_SLICE_PARASITICS),$(2)) SLICE_SDC=constraints/$(SLICE).$(1).sdc \
  SLICE_FIGURES=$(FLAT_BUILD)/slice_$(1)_$(2).txt \
  SLICE_LIB=$(if $(filter fast,$(2)),$(FLAT_SLICE_FAST_LIB),$(FLAT_SLICE_SLOW_LIB)) \
  TOP_REFERENCES=$(FLAT_BUILD)/top_$(1)_$(2).txt

# One flat session after the slice alone: mode, corner, log tag, extra
# settings. Its status is that of the flat session.
flat_run = rm -f $(FLAT_BUILD)/slice_$(1)_$(2).txt $(FLAT_BUILD)/top_$(1)_$(2).txt; \
  $(call flat_environment,$(1),$(2)) $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_slice_alone.tcl \
    > $(FLAT_BUILD)/slice_$(1)_$(2).log 2>&1; \
  $(call flat_environment,$(1),$(2)) $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_top_alone.tcl \
    > $(FLAT_BUILD)/top_$(1)_$(2).log 2>&1; \
  $(call flat_environment,$(1),$(2)) $(4) $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
    > $(FLAT_BUILD)/flat_$(1)_$(2)$(3).log 2>&1

flat-timing:
	$(flat_check_inputs)
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "flat-timing: $(mode) mode at the $(corner) corner, log $(FLAT_BUILD)/flat_$(mode)_$(corner).log"; \
	  $(call flat_run,$(mode),$(corner),,) || failed=1; \
	  grep -E "^(FAIL|NOTE|compare|flat_timing: [0-9])" $(FLAT_BUILD)/flat_$(mode)_$(corner).log; )) \
	test $$failed -eq 0

# The report must fail once every setup uncertainty is widened, and on the
# crossings between the top and the slices, which pass without it, on a bad
# references file, and on a spare flop whose scan input is not tied
flat-timing-fails:
	$(flat_check_inputs)
	@mkdir -p $(FLAT_BUILD)
	@echo "flat-timing-fails: expecting the flat timing to fail with $(FLAT_FAIL_UNCERTAINTY) ps more setup uncertainty"
	@if $(call flat_run,func,slow,_added,FLAT_ADDED_UNCERTAINTY=$(FLAT_FAIL_UNCERTAINTY)); then \
	  echo "flat-timing-fails: the report passed with the added uncertainty"; exit 1; \
	fi; \
	grep -E "^(FAIL|flat_timing: [0-9])" $(FLAT_BUILD)/flat_func_slow_added.log; \
	if grep -q -E "^FAIL (beats|returns) setup" $(FLAT_BUILD)/flat_func_slow_added.log; then \
	  echo "flat-timing-fails: the report failed on the crossings, as it must"; \
	else \
	  echo "flat-timing-fails: the report failed, but not on the crossings"; exit 1; \
	fi
	@echo "flat-timing-fails: expecting the flat timing to fail on a references file with a line short of its mean arrival"
	@if $(call flat_environment,func,slow) TOP_REFERENCES=tests/cases/flat_references_bad.txt \
	  $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/flat_func_slow_bad_references.log 2>&1; then \
	  echo "flat-timing-fails: the report passed with a bad references file"; exit 1; \
	fi; \
	if grep -q "^FAIL top_alone" $(FLAT_BUILD)/flat_func_slow_bad_references.log; then \
	  grep "^FAIL top_alone" $(FLAT_BUILD)/flat_func_slow_bad_references.log; \
	  echo "flat-timing-fails: the report failed on the references, as it must"; \
	else \
	  echo "flat-timing-fails: the report failed, but not on the references"; exit 1; \
	fi
	@echo "flat-timing-fails: expecting the flat timing to fail on a slice whose spare flop takes its SI from a design net"
	@python3 tests/cases/spare_flop_si_moved.py $(FLAT_SLICE_NETLIST) $(FLAT_BUILD)/slice_spare_si_moved.v
	@if $(call flat_run,func,slow,_spare_si_moved,SLICE_NETLIST=$(FLAT_BUILD)/slice_spare_si_moved.v); then \
	  echo "flat-timing-fails: the report passed the spare flop on a design net"; exit 1; \
	fi; \
	if grep -q "^FAIL spare_flops" $(FLAT_BUILD)/flat_func_slow_spare_si_moved.log; then \
	  grep "^FAIL spare_flops" $(FLAT_BUILD)/flat_func_slow_spare_si_moved.log; \
	  echo "flat-timing-fails: the report failed on the spare flop, as it must"; \
	else \
	  grep -E "^(FAIL|flat_timing: [0-9])" $(FLAT_BUILD)/flat_func_slow_spare_si_moved.log; \
	  echo "flat-timing-fails: the report failed, but not on the spare flop"; exit 1; \
	fi

# Latency: the bench's latency run, in Verilator (verilator) or in the
# four-state simulator (four_state), and the routed clocks of both corners
LATENCY_BENCH ?= verilator
LATENCY_BENCH_BUILD := $(FLAT_BUILD)/bench
LATENCY_LOG ?= $(LATENCY_BENCH_BUILD)/tb/$(LATENCY_BENCH)/latency.log
LATENCY_LIMIT_NS ?= 23
LATENCY_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv) tb/tb.mk tools/sim.mk

# A failing run still leaves its log, whose verdict the report reads
$(LATENCY_BENCH_BUILD)/tb/%/latency.log: $(LATENCY_SOURCES)
	-$(MAKE) --no-print-directory -f tb/tb.mk BUILD_DIR=$(LATENCY_BENCH_BUILD) TB_RUNS=latency \
	  $(if $(filter four_state,$*),sim-four-state,sim)

latency_clocks = $(call flat_environment,func,$(1)) LATENCY_CLOCKS=$(FLAT_BUILD)/latency_clocks_$(1).txt \
  $(OPENROAD_EXE) -threads $(FLAT_THREADS) -exit scripts/latency_clocks.tcl > $(FLAT_BUILD)/latency_clocks_$(1).log 2>&1 \
  || { tail -5 $(FLAT_BUILD)/latency_clocks_$(1).log; exit 1; }

report-latency: $(LATENCY_LOG)
	$(flat_check_inputs)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/latency_clocks_slow.txt $(FLAT_BUILD)/latency_clocks_fast.txt
	@echo "report-latency: routed clock arrivals at the slow and fast corners"
	@$(call latency_clocks,slow)
	@$(call latency_clocks,fast)
	@LATENCY_LOG=$(LATENCY_LOG) LATENCY_LIMIT_NS=$(LATENCY_LIMIT_NS) \
	LATENCY_CLOCKS="$(FLAT_BUILD)/latency_clocks_slow.txt $(FLAT_BUILD)/latency_clocks_fast.txt" \
	tclsh scripts/report_latency.tcl | tee $(FLAT_BUILD)/latency.txt; exit $${PIPESTATUS[0]}

# Static IR drop at the specification's 4 mW per SRAM (scripts/report_ir.tcl).
# The sign-off command's power check adds its limits file's 4 mW to the
# 4.09 mW of the SRAM's Liberty model (tb/pending, sram_power_limit), so
# this report gives the figure that the specification counts: each level's
# routed DEF, its workload power from the sign-off command's power table
# (power/instances.tsv, which the command writes for checks of a project's
# own), each SRAM at 4 mW, each slice at its own level's workload power, and
# the bump plan's feed points at the top. Limits are each level's
# ir_drop_pct; the two levels' drops add up to at most the specification's
# 3% per rail.
.PHONY: report-ir report-ir-fails

IR_BUILD ?= $(BUILD_DIR)/ir
IR_SRAM_MW ?= 4.0
IR_TOTAL_LIMIT_PCT ?= 3.0
# Supply of the typical corner at which the power table was taken
IR_VOLTS ?= 0.7
IR_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl
IR_CMD = openroad -no_init -threads $(FLAT_THREADS) -exit scripts/report_ir.tcl

ir_limit = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$(1).limits.toml","rb"))["limits"]["ir_drop_pct"])')
ir_power = $(BUILD_DIR)/signoff/$(1)/power/instances.tsv

# Layouts and sign-off runs of each level
IR_SLICE_DEF ?= $(call results,$(SLICE))/6_final.def
IR_SLICE_LEF ?= $(SLICE_LEF)
IR_SLICE_RUN ?= $(SLICE)
IR_TOP_RUN ?= $(TOP)

ir_slice_environment = IR_LEVEL=$(SLICE) IR_DEF=$(IR_SLICE_DEF) \
  IR_LEFS="$(filter-out %/fakeram_256x128.lef,$(CELL_LEFS))" IR_RC=$(IR_RC) IR_POWER=$(call ir_power,$(IR_SLICE_RUN)) \
  IR_VOLTS=$(IR_VOLTS) IR_LIMIT_PCT=$(call ir_limit,$(SLICE)) IR_OUT=$(IR_BUILD)

ir_top_environment = IR_LEVEL=$(TOP) IR_DEF=$(call results,$(TOP))/6_final.def \
  IR_LEFS="$(CELL_LEFS) $(IR_SLICE_LEF)" IR_RC=$(IR_RC) IR_POWER=$(call ir_power,$(IR_TOP_RUN)) \
  IR_MACRO_MW="fakeram_256x128=$(IR_SRAM_MW)" IR_BLOCK_POWER="$(SLICE)=$(call ir_power,$(IR_SLICE_RUN))" \
  IR_VOLTS=$(IR_VOLTS) IR_LIMIT_PCT=$(call ir_limit,$(TOP)) IR_OUT=$(IR_BUILD) \
  IR_BELOW=$(IR_BUILD)/$(SLICE).txt IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT)

report-ir:
	@mkdir -p $(IR_BUILD)
	@rm -f $(IR_BUILD)/$(SLICE).txt $(IR_BUILD)/$(TOP).txt
	@echo "report-ir: the slice, log $(IR_BUILD)/$(SLICE).txt"
	@$(ir_slice_environment) $(IR_CMD) > $(IR_BUILD)/$(SLICE).txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|INFO power|report_ir)" $(IR_BUILD)/$(SLICE).txt; test $$status -eq 0
	@echo "report-ir: the top, log $(IR_BUILD)/$(TOP).txt"
	@$(ir_top_environment) IR_SOURCES=signoff/$(TOP).bumps.toml $(IR_CMD) > $(IR_BUILD)/$(TOP).txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|INFO (power|block|sources)|report_ir)" $(IR_BUILD)/$(TOP).txt; test $$status -eq 0

# The report must fail on the top fed from one bump of each rail
# (tests/cases/ir_one_bump.toml), after the slice's report
report-ir-fails:
	@test -f $(IR_BUILD)/$(SLICE).txt || { echo "report-ir-fails: run make report-ir first"; exit 1; }
	@echo "report-ir-fails: expecting the report to fail on the top fed from one bump of each rail"
	@if $(ir_top_environment) IR_SOURCES=tests/cases/ir_one_bump.toml $(IR_CMD) > $(IR_BUILD)/$(TOP)_one_bump.txt 2>&1; then \
	  echo "report-ir-fails: the report passed with one bump of each rail"; exit 1; \
	fi; \
	grep -E "^(PASS|FAIL|ERROR|report_ir)" $(IR_BUILD)/$(TOP)_one_bump.txt; \
	if grep -q "^FAIL ir_drop VDD" $(IR_BUILD)/$(TOP)_one_bump.txt; then \
	  echo "report-ir-fails: the report failed on the drop, as it must"; \
	else \
	  echo "report-ir-fails: the report failed, but not on the drop"; exit 1; \
	fi

# Hold path of one output whose budget counts from a register's clock pin,
# on the sign-off command's own layout, parasitics and corner, with both
# clock networks expanded and the early and late arrival at that register.
# It shows which derate the timer takes on the reference register's clock
# (runs/039_output_hold_reference.rst); it judges nothing.
.PHONY: report-output-hold

OUTPUT_HOLD_PORT ?= phy5_word[86]
OUTPUT_HOLD_REFERENCE ?= u_port1.u_lane_map.slot_data[201]$$_DFFE_PP_/CLK
OUTPUT_HOLD_LOG := $(FLAT_BUILD)/output_hold.txt

report-output-hold:
	@mkdir -p $(FLAT_BUILD)
	@for file in $(BUILD_DIR)/signoff/$(TOP)/layout/final.odb $(BUILD_DIR)/signoff/$(TOP)/parasitics/FF.spef $(SLICE_FAST_LIB); do \
	  test -f $$file || { echo "report-output-hold: $$file is missing"; exit 1; }; \
	done
	@echo "report-output-hold: $(OUTPUT_HOLD_PORT) in shift mode at FF, log $(OUTPUT_HOLD_LOG)"
	@LIB_FILES="$(FAST_LIBS) $(SRAM_LIB) $(SLICE_FAST_LIB)" ODB_FILE=$(BUILD_DIR)/signoff/$(TOP)/layout/final.odb \
	SPEF_FILE=$(BUILD_DIR)/signoff/$(TOP)/parasitics/FF.spef SDC_FILE=constraints/$(TOP).shift.sdc MODE=shift CORNER=FF \
	PORT='$(OUTPUT_HOLD_PORT)' REFERENCE_PIN='$(OUTPUT_HOLD_REFERENCE)' \
	openroad -no_splash -no_init -threads 1 -exit scripts/output_hold_path.tcl > $(OUTPUT_HOLD_LOG) 2>&1; status=$$?; \
	grep -E "^(Startpoint|Endpoint|reference)| slack |clk_tx_root_buffer|clk_tx \(in\)|data required time" $(OUTPUT_HOLD_LOG); test $$status -eq 0

# Clock insertion and skew of the flat routed block (scripts/report_clocks_flat.tcl):
# both netlists with each level's parasitics from the sign-off command, in the
# functional and the scan shift mode, one corner a session. The divider's skew
# with the rest of clk_tx passes only while tb/pending lists it
# (clocks_divider_skew), and so do the shift mode's misses under
# clocks_shift_skew and clocks_shift_phy.
.PHONY: report-clocks-flat report-clocks-flat-fails

CLOCKS_FLAT_MODES ?= func shift
CLOCKS_FLAT_CORNERS ?= slow fast
# The router's timer, as for the flat timing. OpenROAD with the hierarchy
# kept leaves the nets across each slice boundary without parasitics.
CLOCKS_FLAT_EXE ?= $(OPENROAD_EXE)
CLOCKS_FLAT_CMD = $(CLOCKS_FLAT_EXE) -threads $(FLAT_THREADS) -exit scripts/report_clocks_flat.tcl

# Mode and corner of a session. The functional logs keep their old names.
clocks_flat_environment = FLAT_MODE=$(1) FLAT_CORNER=$(2) LIB_FILES="$(call flat_libs,$(2))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$(2)) TOP_SDC=constraints/$(TOP).$(1).sdc \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(call flat_spef,$(FLAT_SLICE_PARASITICS),$(2)) \
  SLICE_SDC=constraints/$(SLICE).$(1).sdc SLICE_VIEWS_SDC=constraints/$(SLICE).views.sdc PENDING_FILE=tb/pending \
  LIMITS_FILE=signoff/$(TOP).limits.toml
clocks_flat_log = $(FLAT_BUILD)/clocks_flat_$(if $(filter func,$(1)),,$(1)_)$(2).log

clocks_flat_lines = grep -E "^(PASS|FAIL|MISS|pins|clocks_flat|report_clocks_flat: [0-9])" $(1)

report-clocks-flat:
	$(flat_check_inputs)
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	$(foreach mode,$(CLOCKS_FLAT_MODES),$(foreach corner,$(CLOCKS_FLAT_CORNERS),\
	  echo "report-clocks-flat: $(mode) mode at the $(corner) corner, log $(call clocks_flat_log,$(mode),$(corner))"; \
	  $(call clocks_flat_environment,$(mode),$(corner)) $(CLOCKS_FLAT_CMD) > $(call clocks_flat_log,$(mode),$(corner)) 2>&1 || failed=1; \
	  $(call clocks_flat_lines,$(call clocks_flat_log,$(mode),$(corner))); )) \
	test $$failed -eq 0

# One session that must fail on a given check: mode, corner, log tag,
# settings, check, and the fault in words (without commas)
clocks_flat_must_fail = echo "report-clocks-flat-fails: expecting the $(1) report at $(2) to fail on $(6)"; \
  if $(call clocks_flat_environment,$(1),$(2)) $(4) $(CLOCKS_FLAT_CMD) > $(FLAT_BUILD)/clocks_flat_$(3).log 2>&1; then \
    echo "report-clocks-flat-fails: the report passed on $(6)"; exit 1; \
  fi; \
  grep -E "^(FAIL|report_clocks_flat: [0-9])" $(FLAT_BUILD)/clocks_flat_$(3).log; \
  if grep -q -E "^FAIL $(5):" $(FLAT_BUILD)/clocks_flat_$(3).log; then \
    echo "report-clocks-flat-fails: the report failed on $(5), as it must"; \
  else \
    echo "report-clocks-flat-fails: the report failed, but not on $(5)"; exit 1; \
  fi

# The report must fail on slice constraints that leave div2 and div4 no
# window at the pins (tests/cases/slice_window_closed.sdc), on shift
# constraints that hold test_mode at 0 (tests/cases/usb4_tx_shift_no_bypass.sdc),
# on shift constraints that budget the PHY words against the mean clk_tx
# arrival at the top's registers (tests/cases/usb4_tx_shift_phy_on_clk_tx.sdc),
# on slice shift constraints whose beats may change only 500 ps after
# the slice's clock (tests/cases/slice_shift_capture_late.sdc), and on a
# slice whose spare flop takes a design flop's clock
report-clocks-flat-fails:
	$(flat_check_inputs)
	@mkdir -p $(FLAT_BUILD)
	@$(call clocks_flat_must_fail,func,slow,window_closed,SLICE_SDC=tests/cases/slice_window_closed.sdc,pin_window,slice constraints with no pin window)
	@$(call clocks_flat_must_fail,shift,fast,shift_no_bypass,TOP_SDC=tests/cases/usb4_tx_shift_no_bypass.sdc,bypass,test_mode held at 0)
	@$(call clocks_flat_must_fail,shift,fast,shift_phy_on_clk_tx,TOP_SDC=tests/cases/usb4_tx_shift_phy_on_clk_tx.sdc,phy[0-7]_clk,PHY words budgeted against clk_tx)
	@$(call clocks_flat_must_fail,shift,fast,shift_capture_late,SLICE_SDC=tests/cases/slice_shift_capture_late.sdc,capture_beats,slice beats bound 500 ps late)
	@python3 tests/cases/spare_flop_si_moved.py $(FLAT_SLICE_NETLIST) $(FLAT_BUILD)/slice_spare_clock_moved.v CLK
	@$(call clocks_flat_must_fail,func,slow,spare_clock_moved,SLICE_NETLIST=$(FLAT_BUILD)/slice_spare_clock_moved.v,spare_flops,a spare flop on a design clock)

# Power of each level by unit and by class (clock network of each clock,
# registers, SRAMs, the slices and the rest), from the sign-off command's
# TT workload run: its per-instance power and its layout
.PHONY: report-power report-power-fails

POWER_BUILD ?= $(BUILD_DIR)/power
POWER_SLICE_RUN ?= $(SLICE)
POWER_TOP_RUN ?= $(TOP)
POWER_CMD = openroad -no_init -exit scripts/power_classes.tcl

power_classes = POWER_ODB=$(BUILD_DIR)/signoff/$(1)/layout/final.odb POWER_CLASSES=$(POWER_BUILD)/$(2)_classes.tsv \
  POWER_CLOCK_PORTS="$(3)" POWER_CLOCK_CELLS="$(4)" $(POWER_CMD) > $(POWER_BUILD)/$(2)_classes.log 2>&1 \
  || { tail $(POWER_BUILD)/$(2)_classes.log; exit 1; }; grep "^power_classes" $(POWER_BUILD)/$(2)_classes.log

power_table = python3 scripts/power_breakdown.py $(BUILD_DIR)/signoff/$(1)/power/instances.tsv \
  $(POWER_BUILD)/$(2)_classes.tsv $(3) | tee $(POWER_BUILD)/$(2).txt; test $${PIPESTATUS[0]} -eq 0

report-power: SHELL := /bin/bash
report-power:
	@mkdir -p $(POWER_BUILD)
	@$(call power_classes,$(POWER_SLICE_RUN),$(SLICE),clk_div2=div2 clk_div4=div4 clk_ring=clk_ring,)
	@$(call power_table,$(POWER_SLICE_RUN),$(SLICE),1)
	@$(call power_classes,$(POWER_TOP_RUN),$(TOP),clk_tx=clk_tx clk_ring=clk_ring,u_clkdiv.u_div2_buf.u_cell=div2 u_clkdiv.u_div4_buf.u_cell=div4)
	@$(call power_table,$(POWER_TOP_RUN),$(TOP),2)

# The table must fail when an instance of the power report has no class
# (the slice's class list without its registers)
report-power-fails: SHELL := /bin/bash
report-power-fails:
	@test -f $(POWER_BUILD)/$(SLICE)_classes.tsv || { echo "report-power-fails: run make report-power first"; exit 1; }
	@grep -v "	registers$$" $(POWER_BUILD)/$(SLICE)_classes.tsv > $(POWER_BUILD)/$(SLICE)_classes_short.tsv
	@echo "report-power-fails: expecting the table to fail on a class list without the slice's registers"
	@if python3 scripts/power_breakdown.py $(BUILD_DIR)/signoff/$(POWER_SLICE_RUN)/power/instances.tsv \
	  $(POWER_BUILD)/$(SLICE)_classes_short.tsv 1 > $(POWER_BUILD)/$(SLICE)_short.txt; then \
	  echo "report-power-fails: the table passed"; exit 1; \
	fi; \
	grep "FAIL" $(POWER_BUILD)/$(SLICE)_short.txt && echo "report-power-fails: the table failed, as it must"

# Hold and padding buffers of both levels by class: mode, corner, clocks and
# the unit or port that each serves, from the worst hold path through each
# buffer in the level's flow constraints, one corner a session
.PHONY: report-hold-buffers report-hold-buffers-fails

HOLD_BUILD ?= $(BUILD_DIR)/hold
HOLD_SOURCE ?= $(BUILD_DIR)
HOLD_SLICE_DIR ?= $(HOLD_SOURCE)/$(SLICE)/results/asap7/$(SLICE)/base
HOLD_TOP_DIR ?= $(HOLD_SOURCE)/$(TOP)/results/asap7/$(TOP)/base
HOLD_SLICE_VIEWS ?= $(HOLD_SOURCE)/$(SLICE)/abstract
HOLD_SDC_DIR ?= constraints
HOLD_SLICE_COPIES ?= 8
HOLD_THREADS ?= 4
# The PHY outputs' functional -min output delay of each level, as its
# functional constraints set it. A PHY buffer on a shift path, or on a path
# that answers any other bound, counts as padding.
HOLD_SLICE_PHY_DELAY ?= $(shell sed -n 's/^ *set_output_delay -clock phy_clk -min \([-0-9.]*\) .*/\1/p' $(HOLD_SDC_DIR)/$(SLICE).func.sdc)
HOLD_TOP_PHY_DELAY ?= $(shell sed -n 's/^ *set_output_delay -clock phy$${slice}_clk -min \([-0-9.]*\) .*/\1/p' $(HOLD_SDC_DIR)/$(TOP).func.sdc)
HOLD_CMD = $(OPENROAD_EXE) -threads $(HOLD_THREADS) -exit scripts/hold_buffer_classes.tcl

hold_slice = HOLD_LEVEL=$(SLICE) HOLD_DEPTH=1 HOLD_PHY_PORTS="phy_word[*] phy_active" \
  HOLD_ODB=$(HOLD_SLICE_DIR)/6_final.odb HOLD_SPEF=$(HOLD_SLICE_DIR)/6_final.spef
hold_top = HOLD_LEVEL=$(TOP) HOLD_DEPTH=2 HOLD_PHY_PORTS="phy*_word[*] phy*_active" \
  HOLD_ODB=$(HOLD_TOP_DIR)/6_final.odb HOLD_SPEF=$(HOLD_TOP_DIR)/6_final.spef

# One session: level settings, corner, Liberty, SDC, output name
hold_run = echo "report-hold-buffers: $(5) at the $(2) corner, log $(HOLD_BUILD)/$(5).log"; \
  $(1) HOLD_CORNER=$(2) HOLD_LIBS="$(3)" HOLD_SDC=$(4) HOLD_OUT=$(HOLD_BUILD)/$(5).tsv \
  $(HOLD_CMD) > $(HOLD_BUILD)/$(5).log 2>&1; status=$$?; \
  grep -E "^(FAIL|hold_buffer_classes: [0-9]+ buffers)" $(HOLD_BUILD)/$(5).log; test $$status -eq 0

report-hold-buffers:
	@mkdir -p $(HOLD_BUILD)
	@rm -f $(HOLD_BUILD)/*.tsv $(HOLD_BUILD)/summary.txt
	@$(call hold_run,$(hold_slice),slow,$(SLOW_LIBS),$(HOLD_SDC_DIR)/$(SLICE).flow.sdc,$(SLICE)_slow)
	@$(call hold_run,$(hold_slice),fast,$(FAST_LIBS),$(HOLD_SDC_DIR)/$(SLICE).flow.sdc,$(SLICE)_fast)
	@$(call hold_run,$(hold_top),slow,$(SLOW_LIBS) $(SRAM_LIB) $(HOLD_SLICE_VIEWS)/$(SLICE)_slow.lib,$(HOLD_SDC_DIR)/$(TOP).flow.sdc,$(TOP)_slow)
	@$(call hold_run,$(hold_top),fast,$(FAST_LIBS) $(SRAM_LIB) $(HOLD_SLICE_VIEWS)/$(SLICE)_fast.lib,$(HOLD_SDC_DIR)/$(TOP).flow.sdc,$(TOP)_fast)
	@python3 scripts/hold_buffer_summary.py $(HOLD_BUILD) $(SLICE) $(TOP) $(HOLD_SLICE_COPIES) \
	  "$(HOLD_SLICE_PHY_DELAY)" "$(HOLD_TOP_PHY_DELAY)" \
	  | tee $(HOLD_BUILD)/summary.txt; exit $${PIPESTATUS[0]}

# The report must fail on slice constraints that create no clock
# (tests/cases/slice_no_clocks.sdc), where no hold buffer lies on a timed path
report-hold-buffers-fails:
	@mkdir -p $(HOLD_BUILD)
	@echo "report-hold-buffers-fails: expecting the slice's report to fail on constraints without clocks"
	@if $(call hold_run,$(hold_slice),fast,$(FAST_LIBS),tests/cases/slice_no_clocks.sdc,$(SLICE)_no_clocks); then \
	  echo "report-hold-buffers-fails: the report passed without clocks"; exit 1; \
	fi; \
	if grep -q "^FAIL no_path" $(HOLD_BUILD)/$(SLICE)_no_clocks.log; then \
	  echo "report-hold-buffers-fails: the report failed on buffers without a hold path, as it must"; \
	else \
	  echo "report-hold-buffers-fails: the report failed, but not on the buffers"; exit 1; \
	fi
