# Platform settings of both levels

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# The stock flow reads the hooks from the build's content copies, so that
# their dates move only with their content
export FLOW_SCRIPTS = $(if $(BUILD_DIR),$(abspath $(BUILD_DIR))/inputs/flow/scripts,$(PROJECT_DIR)/flow/scripts)

# Cells and corners; macro views differ by corner, so each level names its own
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export ADDITIONAL_LIBS = $(SLOW_MACRO_LIBS)

# The platform's config assigns this list after the design's, so the design's
# copy must be an override. DFFHQx4 has no scan twin. SDFH cells enter by
# script and ICG cells by instantiation in the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis happens outside the stock flow
export BUILD_DIR ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SYNTH_HIERARCHICAL = 0

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Scan flops go in after the floorplan, chains after the first placement
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl

# Clock tree; repair waits for the port budgets, which count from the
# clock arrival that only the built tree gives
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)

# Spare clusters after hold repair, with every design cell locked
export SPARE_TCL = $(FLOW_SCRIPTS)/spare_insert.tcl

# Timing repair, margins in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
