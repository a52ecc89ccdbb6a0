# USB4 v2 transmit block, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 0.6835
uncertainty_ns = [0.008, 0.0205]

[[timing.clock]]
name = ["div2"]
modes = ["func"]
period_ns = 1.367
uncertainty_ns = [0.008, 0.041]

[[timing.clock]]
name = ["div4"]
modes = ["func"]
period_ns = 2.734
uncertainty_ns = [0.008, 0.082]

[[timing.clock]]
name = ["phy*_clk"]
modes = ["func"]
period_ns = 2.734
uncertainty_ns = [0.008, 0.082]

# Clocks in both modes
[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clocks in scan shift, divider bypassed
[[timing.clock]]
name = ["clk_tx"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["phy*_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Transport interface, north edge
[[timing.port]]
name = ["tp*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PHY interface, south edge, against the forwarded clock in both modes,
# since the PHY takes the words on phy*_clk in scan shift too
[[timing.port]]
name = ["phy*"]
modes = ["func", "shift"]
output_ns = [0.0, 1.0]
against = "pin"
load_ff = 5.0

# Register ring, in on the west edge and out on the east
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Bench figures
[[goal]]
figure = "bench_port_gbps"
min = 120.0

[[goal]]
figure = "bench_latency_ns"
max = 23.0

[[goal]]
figure = "bench_lane_align_words"
max = 1.0

# Outline at RTL freeze: 609.12 x 152.28 um
[[goal]]
figure = "die_area_um2"
max = 92757.0
