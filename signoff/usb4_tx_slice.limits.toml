# USB4 v2 transmit block, lane-slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks in functional mode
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
optional = true

[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 0.6835
uncertainty_ns = [0.008, 0.0205]
optional = true

# Clocks in both modes
[[timing.clock]]
name = ["clk_ring"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Clocks in scan shift, divider bypassed in the top
[[timing.clock]]
name = ["div2", "div4"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 69.12 x 50.76 um, 70% utilization
[[goal]]
figure = "die_area_um2"
max = 3509.0
