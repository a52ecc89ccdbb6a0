# usb4_tx scan shift mode with the PHY words on clk_tx

source /opt/signoff/sdc.tcl

# Create the test clock and the ring clock
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Forward the test clock on each PHY clock pin, as div4 is in functional
# mode. As data these pins would be held to the port budget of a register
# output, which a clock that has passed the whole tree cannot meet.
for {set slice 0} {$slice < 8} {incr slice} {
  create_generated_clock -name phy${slice}_clk -source [get_ports clk_tx] -master_clock clk_tx -divide_by 1 [get_ports phy${slice}_clk]
}

# Set uncertainty
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The stripe buffer SRAMs have a typical view only, so they get twice the
# derate of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Test mode holds the bypass muxes on clk_tx, so both divided-clock nets carry
# the test clock. scan_en stays free, so capture paths are timed beside shift.
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the test clock's ports
set tx_outside [at_mean_arrival clk_tx]
set tx_inputs [get_ports {tp0_valid tp0_data[*] tp1_valid tp1_data[*] rst_tx_n scan_en}]
lappend tx_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set tx_outputs [get_ports {tp0_credit tp1_credit phy*_word[*] phy*_active}]
lappend tx_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$tx_outside -max 3000 $tx_inputs
set_input_delay {*}$tx_outside -min 0 $tx_inputs
set_output_delay {*}$tx_outside -max 3000 $tx_outputs
set_output_delay {*}$tx_outside -min 0 $tx_outputs

# Budget the ring clock's ports
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 3000 [get_ports {rst_ring_n scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {rst_ring_n scan_in[10]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[10]}]

# Time scan_en against the ring chain too
set_input_delay {*}$ring_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Collect each clock's registers, the slices aside
set ring_registers {}
set tx_registers {}
foreach {list clock} {ring_registers clk_ring tx_registers clk_tx} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend $list $pin
    }
  }
}

# The configuration handshake keeps its functional bound in shift, since the
# same wires carry it. Hold has no fixed edge between asynchronous clocks.
set_max_delay -ignore_clock_latency -from $ring_registers -to [get_clocks clk_tx] 683.5
set_max_delay -ignore_clock_latency -from $tx_registers -to [get_clocks clk_ring] 683.5
# Hold across the asynchronous pair has no fixed edge to check against
set_false_path -hold -from $ring_registers -to [get_clocks clk_tx]
set_false_path -hold -from $tx_registers -to [get_clocks clk_ring]
