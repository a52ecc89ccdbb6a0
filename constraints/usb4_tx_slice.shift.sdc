# usb4_tx_slice scan shift mode

source /opt/signoff/sdc.tcl

# Create the bypassed clocks, both carrying the test clock
create_clock -name div2 -period 10000 [get_ports clk_div2]
create_clock -name div4 -period 10000 [get_ports clk_div4]

# Create the ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Set uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two trunks still bring their edges up to 40 ps apart, so the crossings
# between div2 and div4 flops, scan paths among them, get that much more.
set_clock_uncertainty -setup 340 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -setup 340 -from [get_clocks div4] -to [get_clocks div2]
set_clock_uncertainty -hold 48 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -hold 48 -from [get_clocks div4] -to [get_clocks div2]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold test mode and leave scan_en free, so capture is timed beside shift
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the div2 ports. In capture the top's slot registers can change on
# the clk_tx edge that samples them, so the beats keep the same-edge minimum.
# Release 1.3 derived -70 ps for the beats and rst_div from the test clock's
# window in shift and tried it; the minima stand (constraints guide, "Slice
# port budgets"). make report-clocks-flat checks the top's earliest data at
# each slice against them (capture_beats, capture_rst_div).
set div2_outside [at_mean_arrival div2]
set beat_in [get_ports {in_data[*] in_kind[*] in_valid lane_state[*]}]
set_input_delay {*}$div2_outside -max 3000 $beat_in
set_input_delay {*}$div2_outside -min -85 $beat_in
set_input_delay {*}$div2_outside -max 3000 [get_ports {scan_in scan_en}]
set_input_delay {*}$div2_outside -min 0 [get_ports {scan_in scan_en}]
set_output_delay {*}$div2_outside -max 3000 [get_ports {in_credit in_marker scan_out}]
set_output_delay {*}$div2_outside -min 0 [get_ports {in_credit in_marker scan_out}]

# Budget the div4 ports, rst_div with its same-edge minimum as above
set div4_outside [at_mean_arrival div4]
set_input_delay {*}$div4_outside -max 3000 [get_ports rst_div]
set_input_delay {*}$div4_outside -min -125 [get_ports rst_div]
set_output_delay {*}$div4_outside -max 3000 [get_ports {phy_word[*] phy_active phy_clk}]
set_output_delay {*}$div4_outside -min 0 [get_ports {phy_word[*] phy_active phy_clk}]

# Budget the ring ports
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_rst}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 3000 [get_ports scan_ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_outside -max 3000 [get_ports scan_ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_ring_out]

# Time scan_en against the other two clocks too
set_input_delay {*}$div4_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$div4_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# The SKEW transfer and the status bits keep their functional bound in shift,
# since the same wires carry them.
set ring_registers [all_registers -clock clk_ring -clock_pins]
set div2_registers [all_registers -clock div2 -clock_pins]
set_max_delay -ignore_clock_latency -from $ring_registers -to [get_clocks div2] 1367
set_max_delay -ignore_clock_latency -from $div2_registers -to [get_clocks clk_ring] 1367
# Hold across the asynchronous pair has no fixed edge to check against
set_false_path -hold -from $ring_registers -to [get_clocks div2]
set_false_path -hold -from $div2_registers -to [get_clocks clk_ring]
