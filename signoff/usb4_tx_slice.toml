# USB4 v2 transmit block, lane slice
include = ["signoff/usb4_tx_slice.limits.toml", "signoff/usb4_tx_slice.coverage.toml"]
design = "designs/usb4_tx_slice.json"
related_clocks = [["div2", "div4"]]

[files]
synth = "build/usb4_tx_slice/synth/usb4_tx_slice.v"
def = "build/usb4_tx_slice/results/asap7/usb4_tx_slice/base/6_final.def"
gds = "build/usb4_tx_slice/results/asap7/usb4_tx_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usb4_tx_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usb4_tx_slice.shift.sdc"]

# The top's bench runs the SRAM model around the slice
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Port budgets of the slice, derived from the top's in the constraints guide
[[timing.port]]
name = ["in_data*", "in_kind*", "in_valid", "lane_state*"]
modes = ["func"]
input_ns = [0.5985, 0.7835]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_credit", "in_marker"]
modes = ["func"]
output_ns = [-0.01, 0.8685]
load_ff = 5.0

[[timing.port]]
name = ["rst_div"]
modes = ["func"]
input_ns = [0.5585, 1.0235]
driver = "BUFx4_ASAP7_75t_R"

# The same inputs in scan shift, where capture can change them on the sampling edge
[[timing.port]]
name = ["in_data*", "in_kind*", "in_valid", "lane_state*"]
modes = ["shift"]
input_ns = [-0.085, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_div"]
modes = ["shift"]
input_ns = [-0.125, 3.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["phy_word*", "phy_active"]
modes = ["func"]
output_ns = [-0.03, 1.03]
against = "pin"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SKEW handshake between the ring node and the datapath
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q"]
reason = "request of the four-phase handshake, taken by sync_2ff on div2"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge_q"]
reason = "acknowledge of the four-phase handshake, taken by sync_2ff on clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_skew_q"]
reason = "held from request to acknowledge, and taken on div2 only after the synchronized request rises"

# Datapath status into the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_marker_gen.state_q", "u_config_sync.running_q"]
reason = "applied slot state and the running flag, each bit a single div2 register, taken by sync_2ff on clk_ring"

# Scan and test inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Power of release 1.1 at TT on the workload run, with the [power] settings
# of release 1.0 (spec, "Power")
[[goal]]
figure = "power_mw"
max = 4.5
