# Trial trees for the divider registers' skew (runs/038_divider_skew_trials.rst)

.PHONY: trial-divider-band trial-slice-tree trial-divider-band-here trial-slice-tree-here

# Each trial builds in a folder of its own and keeps its figures in records/
TRIAL_TOP_BUILD ?= build/trial_top
TRIAL_SLICE_BUILD ?= build/trial_slice
TRIAL_RECORD = $(BUILD_DIR)/records
TRIAL_DIVIDER_MASTERS_FAST := u_clkdiv.div2_q$$_DFFE_PP_=SDFHx4_ASAP7_75t_SL u_clkdiv.div4_q$$_DFFE_PP_=SDFHx4_ASAP7_75t_SL \
  div2_clock_inverter=INVx6_ASAP7_75t_SL div4_clock_inverter=INVx6_ASAP7_75t_SL \
  u_clkdiv.u_div2_buf.u_cell=BUFx12f_ASAP7_75t_SL u_clkdiv.u_div4_buf.u_cell=BUFx12f_ASAP7_75t_SL \
  u_clkdiv.u_div2_mux.u_cell=AO22x2_ASAP7_75t_SL u_clkdiv.u_div4_mux.u_cell=AO22x2_ASAP7_75t_SL \
  u_clkdiv.u_div2_out.u_cell=BUFx24_ASAP7_75t_SL u_clkdiv.u_div4_out.u_cell=BUFx24_ASAP7_75t_SL
TRIAL_SLICE_BUFFERS := BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Pins of the div2 path from the clk_tx root to two slices
TRIAL_PINS := clk_tx_root_buffer/Y u_clkdiv.div2_q$$_DFFE_PP_/CLK div2_clock_inverter/A div2_clock_inverter/Y \
  u_clkdiv.u_div2_buf.u_cell/Y u_clkdiv.u_div2_mux.u_cell/Y u_clkdiv.u_div2_out.u_cell/Y \
  div2_trunk_root_buffer/Y div2_trunk_port0_buffer/Y u_slice0/clk_div2 u_slice3/clk_div2

# Clock arrivals at a saved stage without derates: level, stage, SDC,
# Liberty, pins, clocks
define stage_arrivals
	ODB_FILE=$(call results,$(1))/$(2).odb FLOW_SDC=$(3) RC_FILE=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	LIB_FILES="$(4)" CLOCK_PINS='$(5)' CLOCK_NAMES='$(6)' \
	$(OPENROAD_EXE) -threads $(NUM_CORES) -exit scripts/clock_stage_arrivals.tcl
endef

# One trial of the top's tree from the placed top: variant (1: divided
# trunks of the fewest stages, 2: with slice taps and the divider's output
# stage in the strongest cells), taps, divider masters
define divider_band_trial
	rm -f $(call results,$(TOP))/4_* $(call results,$(TOP))/5_* $(call results,$(TOP))/6_*
	TRIAL_TAPS=$(2) TRIAL_TRUNK_MASTER=BUFx24_ASAP7_75t_SL TRIAL_DIVIDER_MASTERS='$(3)' \
	$(MAKE) --no-print-directory -f flow/flow.mk cts-top BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) \
	  PRE_CTS_TCL=$(CURDIR)/flow/scripts/trial_divider_band.tcl POST_CTS_TCL=$(CURDIR)/flow/scripts/trial_post_cts.tcl
	mkdir -p $(TRIAL_RECORD)
	cp $(BUILD_DIR)/$(TOP)/clocks_4_cts_slow.txt $(TRIAL_RECORD)/divider_band_$(1)_clocks_slow.txt
	$(call stage_arrivals,$(TOP),4_cts,constraints/$(TOP).flow.sdc,$(TOP_SLOW_LIBS),$(TRIAL_PINS),) \
	  > $(TRIAL_RECORD)/divider_band_$(1)_arrivals_slow.txt 2>&1
	grep -E "^(arrival|FAIL)" $(TRIAL_RECORD)/divider_band_$(1)_arrivals_slow.txt
endef

trial-divider-band:
	$(MAKE) --no-print-directory -f flow/flow.mk trial-divider-band-here BUILD_DIR=$(TRIAL_TOP_BUILD) NUM_CORES=$(NUM_CORES)

trial-divider-band-here:
	$(MAKE) --no-print-directory -f flow/flow.mk place-top BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
	$(call divider_band_trial,1,0,)
	$(call divider_band_trial,2,1,$(TRIAL_DIVIDER_MASTERS_FAST))

# The slice's own tree from the placed slice, as built and with the
# strongest clock buffers of the low threshold flavour
define slice_tree_trial
	rm -f $(call results,$(SLICE))/4_* $(call results,$(SLICE))/5_* $(call results,$(SLICE))/6_*
	$(call orfs,$(SLICE)) $(2) cts
	mkdir -p $(TRIAL_RECORD)
	$(call stage_arrivals,$(SLICE),4_cts,constraints/$(SLICE).flow.sdc,$(SLOW_LIBS),,div2 div4 clk_ring) \
	  > $(TRIAL_RECORD)/slice_tree_$(1)_slow.txt 2>&1
	grep -E "^(clock|FAIL)" $(TRIAL_RECORD)/slice_tree_$(1)_slow.txt
endef

trial-slice-tree:
	$(MAKE) --no-print-directory -f flow/flow.mk trial-slice-tree-here BUILD_DIR=$(TRIAL_SLICE_BUILD) NUM_CORES=$(NUM_CORES)

trial-slice-tree-here:
	$(MAKE) --no-print-directory -f flow/flow.mk place-slice BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
	$(call slice_tree_trial,stock,)
	$(call slice_tree_trial,strongest,CTS_BUF_LIST="$(TRIAL_SLICE_BUFFERS)")

# The slice's tree stage alone, from a placed slice already in BUILD_DIR:
# the scan order after the tree and the hold buffers that repair then needs
.PHONY: trial-slice-cts
trial-slice-cts:
	rm -f $(call results,$(SLICE))/4_* $(call results,$(SLICE))/5_* $(call results,$(SLICE))/6_*
	$(call orfs,$(SLICE)) cts
	grep -E "^Scan order|Inserted [0-9]+ hold buffers|RSZ-0046" $(call logs,$(SLICE))/4_1_cts.log

# The rest of the slice's flow in BUILD_DIR after trial-slice-cts, to GDS
.PHONY: trial-slice-route
trial-slice-route:
	$(call orfs,$(SLICE)) finish
	$(call report_stage,$(SLICE),6_final,slow,$(SLOW_LIBS),$(call results,$(SLICE))/6_final.spef)
	$(call report_stage,$(SLICE),6_final,fast,$(FAST_LIBS),$(call results,$(SLICE))/6_final.spef)

# The top's tree stage alone, from a placed top and the slice's views already
# in BUILD_DIR: the scan order after the tree and the hold buffers that
# repair then needs
.PHONY: trial-top-cts
trial-top-cts:
	rm -f $(call results,$(TOP))/4_* $(call results,$(TOP))/5_* $(call results,$(TOP))/6_*
	$(call orfs,$(TOP)) $(TOP_MACRO_LIBS) $(TOP_TOOL_SETTINGS) cts
	grep -E "^Scan order|Inserted [0-9]+ hold buffers|RSZ-0046" $(call logs,$(TOP))/4_1_cts.log

include flow/trial_g10.mk
