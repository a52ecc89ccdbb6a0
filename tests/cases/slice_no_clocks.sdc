# usb4_tx_slice flow constraints that create no clock

set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the ports as the flow constraints do, against no clock
set_input_delay -min -85 [get_ports {in_data[*] in_kind[*] in_valid lane_state[*]}]
set_input_delay -min -125 [get_ports rst_div]
set_input_delay -min 0 [get_ports {scan_en scan_in ring_in_valid ring_in_data[*] ring_rst scan_ring_in}]
set_output_delay -min -30 [get_ports {in_credit in_marker scan_out ring_out_valid ring_out_data[*] scan_ring_out}]
set_output_delay -min -105 [get_ports {phy_word[*] phy_active}]
