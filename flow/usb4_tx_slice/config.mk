# Lane-slice partition

export DESIGN_NAME = usb4_tx_slice
include $(dir $(DESIGN_CONFIG))../asap7.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/usb4_tx_slice.flow.sdc

# Outline for 70% routed utilization at SKEW_DEPTH 31, wider than tall so
# that eight slices and the SRAM band make a 4:1 die
export DIE_AREA = 0 0 69.12 50.76
export CORE_AREA = 0.864 1.08 68.256 49.68
export PLACE_DENSITY = 0.72

# Pins and power
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_slice.tcl

# Routing stays below the top's M7
export MAX_ROUTING_LAYER = M6

# Scan chains by placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch_slice.tcl

# Scan chains stitched again by clock leaf once the tree is final, before
# hold repair; the main chain's div2 and div4 segments in this order
export SCAN_RESTITCH_TCL = $(FLOW_SCRIPTS)/scan_restitch_slice.tcl
export SCAN_SEGMENTS ?= clk_div4 clk_div2
