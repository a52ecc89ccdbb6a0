# usb4_tx_slice functional mode

source /opt/signoff/sdc.tcl

# Create the divided clocks on their pins
create_clock -name div2 -period 1367 [get_ports clk_div2]
create_clock -name div4 -period 2734 [get_ports clk_div4]

# Forward div4 with the PHY word
create_generated_clock -name phy_clk -source [get_ports clk_div4] -divide_by 1 [get_ports phy_clk]

# Create the ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Set uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 41 [get_clocks div2]
set_clock_uncertainty -setup 82 [get_clocks {div4 phy_clk}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# div2 and div4 reach the pins up to 40 ps apart either way, which the top's
# trunks guarantee to the farthest slice. Widen the gearbox crossing by that.
set_clock_uncertainty -setup 122 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -setup 81 -from [get_clocks div4] -to [get_clocks div2]
set_clock_uncertainty -hold 48 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -hold 48 -from [get_clocks div4] -to [get_clocks div2]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Keep the clock gates' test enables low
set_case_analysis 0 [get_ports test_mode]

# Functional mode keeps every scan flop on its data input. The flow SDC leaves
# scan_en free so that shift paths are repaired for hold.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the beats. The top's slot registers change only on the clk_tx edges
# one cycle after a div2 edge, and the next div2 edge samples them. div2 lands
# 0 to 115 ps after clk_tx, and the top takes 30 to 100 ps to the pin.
set div2_outside [at_mean_arrival div2]
set beat_in [get_ports {in_data[*] in_kind[*] in_valid lane_state[*]}]
set_input_delay {*}$div2_outside -max 783.5 $beat_in
set_input_delay {*}$div2_outside -min 598.5 $beat_in

# Budget the credits and markers, which the top samples on clk_tx one clk_tx
# cycle after the div2 edge
set_output_delay {*}$div2_outside -max 868.5 [get_ports {in_credit in_marker}]
set_output_delay {*}$div2_outside -min -10 [get_ports {in_credit in_marker}]

# Budget the datapath reset. The top's sequencer changes it only on the clk_tx
# edge one cycle after a div4 edge, three cycles before the next. div4 lands
# 40 ps before to 155 ps after clk_tx, and the top takes 30 to 300 ps to the pin.
set div4_outside [at_mean_arrival div4]
set_input_delay {*}$div4_outside -max 1023.5 [get_ports rst_div]
set_input_delay {*}$div4_outside -min 558.5 [get_ports rst_div]

# Budget the PHY word against the forwarded clock at its pin
set_output_delay -clock phy_clk -max 1030 [get_ports {phy_word[*] phy_active}]
set_output_delay -clock phy_clk -min -30 [get_ports {phy_word[*] phy_active}]

# Budget the ring and its reset, half the period on each side of a pin
set ring_outside [at_mean_arrival clk_ring]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_rst scan_ring_in}]
set_input_delay {*}$ring_outside -max 5000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_ring_out}]
set_output_delay {*}$ring_outside -max 5000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Budget the datapath chain's ends, half a div2 period
set_input_delay {*}$div2_outside -max 683.5 [get_ports scan_in]
set_input_delay {*}$div2_outside -min 0 [get_ports scan_in]
set_output_delay {*}$div2_outside -max 683.5 [get_ports scan_out]
set_output_delay {*}$div2_outside -min 0 [get_ports scan_out]

# The SKEW transfer and the status bits cross between clk_ring and div2
# through sync_2ff. The held value is taken two div2 cycles after its request
# at the earliest, so one div2 period bounds each path and its skew against
# the request.
set ring_registers [all_registers -clock clk_ring -clock_pins]
set div2_registers [all_registers -clock div2 -clock_pins]
set_max_delay -ignore_clock_latency -from $ring_registers -to [get_clocks div2] 1367
set_max_delay -ignore_clock_latency -from $div2_registers -to [get_clocks clk_ring] 1367
# Hold across the asynchronous pair has no fixed edge to check against
set_false_path -hold -from $ring_registers -to [get_clocks div2]
set_false_path -hold -from $div2_registers -to [get_clocks clk_ring]
