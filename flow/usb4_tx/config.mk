# Top level

export DESIGN_NAME = usb4_tx
include $(dir $(DESIGN_CONFIG))../asap7.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/usb4_tx.flow.sdc

# Hardened slice and stripe buffer SRAMs; the slice's timing views of both
# corners come in through SLOW_MACRO_LIBS and FAST_MACRO_LIBS
SLICE_LEF ?= $(BUILD_DIR)/usb4_tx_slice/abstract/usb4_tx_slice.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SLICE_LEF)

# The routed slice's layout goes into the top's GDS; the SRAMs have none
SLICE_GDS ?= $(BUILD_DIR)/usb4_tx_slice/results/asap7/usb4_tx_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# Outline of 609.12 x 152.28 um, a 4:1 rectangle over eight 69.12 um slices
# and the 84 um SRAMs
export DIE_AREA = 0 0 609.12 152.28
export CORE_AREA = 1.08 1.08 608.04 151.2

# Keep the divider's output stages whole through placement
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/clock_root_keep.tcl

# Slices along the south edge, SRAM clusters at the port centres
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_top.tcl
export MACRO_PLACE_HALO = 2.16 2.16

# Rows stop two rows short of a macro's upper and lower edges, so that the
# strip under each slice keeps two rows for the buffers of its south ports.
# With the platform's 2.16 um it kept none, the buffers went to the channels,
# and every PHY bit ran to its buffer and back along the 1 um under its
# slice, which needed 274% of the tracks there at global routing. With one
# row the buffers' via stacks stood so close under the slice pins that the
# router could not clear the M4 end-of-line rules at four pin pairs.
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell_top.tcl

# Pins and power
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Signals up to M7; M8 and M9 carry power
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/power_mesh_rc.tcl

# Scan chains by placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch_top.tcl

# Clock trunks from the divider to every slice tap, built before the tree.
# The tree builder then works only on the clk_tx taps and on clk_ring, and
# the clk_tx taps are padded after it. The SRAM clock pins leave the net
# before the tree and join its register leaves after it.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts_top.tcl

# Repair setup with 20 ps to spare: the transport inputs' hold buffers left
# setup 7 ps short after routing, against the placement estimates
export SETUP_SLACK_MARGIN = 20
CLOCK_TAP_NETS = clk_ring clk_tx_tree_centre clk_tx_tree_control clk_tx_tree_port0 clk_tx_tree_port1 \
  $(foreach lane,0 1 2 3 4 5 6 7,clk_tx_tap_slice$(lane))
export CTS_ARGS = -clk_nets {$(CLOCK_TAP_NETS)} -max_skew 30

# Chains 8 and 9 stitched again by clock leaf once the tree is final, before
# hold repair, with a lockup latch after the divider's two registers
export SCAN_RESTITCH_TCL = $(FLOW_SCRIPTS)/scan_restitch_top.tcl
