# Top level

export DESIGN_NAME = usb4_tx
include $(dir $(DESIGN_CONFIG))../asap7.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/usb4_tx.flow.sdc

# Hardened slice and stripe buffer SRAMs; the slice's timing views of both
# corners come in through SLOW_MACRO_LIBS and FAST_MACRO_LIBS
SLICE_LEF ?= $(BUILD_DIR)/usb4_tx_slice/abstract/usb4_tx_slice.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_LEF)

# Outline of 609.12 x 152.28 um, a 4:1 rectangle over eight 69.12 um slices
# and the 84 um SRAMs
export DIE_AREA = 0 0 609.12 152.28
export CORE_AREA = 1.08 1.08 608.04 151.2

# Slices along the south edge, SRAM clusters at the port centres
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_top.tcl
export MACRO_PLACE_HALO = 2.16 2.16

# Pins and power
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Signals up to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7

# Scan chains by placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch_top.tcl

# SRAM clock pins leave the net before the tree and join its register
# leaves after it, in the common post-tree hook
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_apart.tcl
