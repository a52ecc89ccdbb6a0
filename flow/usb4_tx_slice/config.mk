# Lane-slice partition

export DESIGN_NAME = usb4_tx_slice
include $(dir $(DESIGN_CONFIG))../asap7.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/usb4_tx_slice.func.sdc

# Outline of the plan: 76 x 74 um at 70% utilization
export DIE_AREA = 0 0 76.032 74.25
export CORE_AREA = 0.864 1.08 75.168 73.17

# Pins and power
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_slice.tcl

# Routing stays below the top's M7
export MAX_ROUTING_LAYER = M6

# Scan chains by placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch_slice.tcl
