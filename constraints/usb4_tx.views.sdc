# usb4_tx timing views

# The views leave out the forwarded clocks, because a generated clock on
# phy{s}_clk makes the pin a clock source in the model with no arc to clk_tx.
# They also leave out the port drivers, whose delay the model would count into
# every arc, and the loads, derates and uncertainty, which the parent sets
# itself.

source /opt/signoff/sdc.tcl

# Create the full-rate clock
create_clock -name clk_tx -period 683.5 [get_ports clk_tx]

# Create the divided clocks behind the divider registers
set div2_root [get_pins -of_objects [get_cells u_clkdiv.u_div2_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div2 -source [get_ports clk_tx] -divide_by 2 $div2_root
set div4_root [get_pins -of_objects [get_cells u_clkdiv.u_div4_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div4 -source [get_ports clk_tx] -divide_by 4 $div4_root

# Create the ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Functional mode passes no test clock, and scan_en stays free for shift
set_case_analysis 0 [get_ports test_mode]

# Budget the transport interface
set tx_outside [at_mean_arrival clk_tx]
set transport_in [get_ports {tp0_valid tp0_data[*] tp1_valid tp1_data[*]}]
set_input_delay {*}$tx_outside -max 300 $transport_in
set_input_delay {*}$tx_outside -min 0 $transport_in
set_output_delay {*}$tx_outside -max 300 [get_ports {tp0_credit tp1_credit}]
set_output_delay {*}$tx_outside -min 0 [get_ports {tp0_credit tp1_credit}]

# The PHY words have no budget here, since their clocks are left out

# Budget the register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Budget the reset pins
set_input_delay {*}$tx_outside -max 341.75 [get_ports rst_tx_n]
set_input_delay {*}$tx_outside -min 0 [get_ports rst_tx_n]
set_input_delay {*}$ring_outside -max 5000 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]

# Budget the scan ports by chain clock
set div2_outside [at_mean_arrival div2]
set slice_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set slice_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$div2_outside -max 683.5 $slice_scan_in
set_input_delay {*}$div2_outside -min 0 $slice_scan_in
set_output_delay {*}$div2_outside -max 683.5 $slice_scan_out
set_output_delay {*}$div2_outside -min 0 $slice_scan_out
set_input_delay {*}$tx_outside -max 341.75 [get_ports {scan_in[8] scan_in[9]}]
set_input_delay {*}$tx_outside -min 0 [get_ports {scan_in[8] scan_in[9]}]
set_output_delay {*}$tx_outside -max 341.75 [get_ports {scan_out[8] scan_out[9]}]
set_output_delay {*}$tx_outside -min 0 [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[10]}]
