# USB4 v2 transmit block, top level
include = ["signoff/usb4_tx.limits.toml", "signoff/usb4_tx.bumps.toml", "signoff/usb4_tx.coverage.toml"]
design = "design.json"
related_clocks = [["clk_tx", "div2", "div4"]]

# Folder of the slice's abstract and timing views, which -D slice_views=FOLDER can point elsewhere
[vars]
slice_views = "build/usb4_tx_slice/abstract"

[files]
synth = "build/usb4_tx/synth/usb4_tx.v"
def = "build/usb4_tx/results/asap7/usb4_tx/base/6_final.def"
gds = "build/usb4_tx/results/asap7/usb4_tx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usb4_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usb4_tx.shift.sdc"]

# Stripe buffer SRAMs, with the project's own model
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["model/fakeram_256x128.sv"]

# The hardened lane slice, as the slice's flow writes it
[[macro]]
name = "usb4_tx_slice"
lef = "$slice_views/usb4_tx_slice.lef"
gds = "build/usb4_tx_slice/results/asap7/usb4_tx_slice/base/6_final.gds"
lib = { slow = "$slice_views/usb4_tx_slice_slow.lib", typical = "$slice_views/usb4_tx_slice_typical.lib", fast = "$slice_views/usb4_tx_slice_fast.lib" }

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous pins, each synchronized once in the top by sync_2ff and then distributed as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_ring_n"]
modes = ["shift"]
reason = "the same synchronizers in scan shift, where the scan flops keep their mux inside the cell and no bypass passes the raw reset on"

# LANE_CFG handshake between the ring and each port
[[crossing]]
scheme = "synchroniser"
from = ["u_port*.*cfg_request"]
reason = "request of the four-phase handshake, taken by sync_2ff on clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.*cfg_ack"]
reason = "acknowledge of the four-phase handshake, taken by sync_2ff on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_port*.*cfg_three_lanes", "u_port*.*cfg_reversed"]
reason = "held from request to acknowledge, and taken on clk_tx only after the synchronized request rises"

# Port status into the ring, one synchronizer a bit
[[crossing]]
scheme = "synchroniser"
from = ["u_port*", "u_reset_seq.*"]
to = ["u_port*.*u_status_sync.stage1_q*"]
reason = "status bits, each a single clk_tx register (the port's enable comes from the reset sequencer), taken by sync_2ff on clk_ring, and read as a field only while no change is in progress"

# Scan and test inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_ring_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each slice's scan_ring_in is reached by the ring chain through top flops and lockup latches that the RTL lacks, and it feeds only the slice's scan inputs, which the slice's own equivalence proves unused with scan_en at 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where the ring chain passes between the top's clock tree and a slice's"

# Power of release 1.1 at TT on the workload run, with the [power] settings
# of release 1.0, slices and SRAMs included, and the top's own share
# (spec, "Power")
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
