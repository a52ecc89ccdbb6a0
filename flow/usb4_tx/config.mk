# Top level

export DESIGN_NAME = usb4_tx
include $(dir $(DESIGN_CONFIG))../asap7.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/usb4_tx.func.sdc

# Hardened slice and stripe buffer SRAMs. The slice has no timing view yet,
# so paths through its pins are not timed.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(BUILD_DIR)/usb4_tx_slice/abstract/usb4_tx_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Outline of the plan: 660 x 170 um, a 4:1 rectangle
export DIE_AREA = 0 0 660.096 170.1
export CORE_AREA = 1.08 1.08 659.016 169.02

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
