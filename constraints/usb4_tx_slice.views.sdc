# usb4_tx_slice timing views

# The views leave out the forwarded clock, because a generated clock on
# phy_clk turns the pin into a clock source of its own in the model, and the
# top then can't trace phy{s}_clk back to div4. They also leave out the port
# drivers, whose delay the model would count into every arc.

# Create the clocks on their pins
create_clock -name div2 -period 1367 [get_ports clk_div2]
create_clock -name div4 -period 2734 [get_ports clk_div4]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Functional mode passes no test clock, and scan_en stays free for shift
set_case_analysis 0 [get_ports test_mode]
