# usb4_tx functional mode

source /opt/signoff/sdc.tcl

# Create the full-rate clock
create_clock -name clk_tx -period 683.5 [get_ports clk_tx]

# The divided clocks start at the clock buffer behind each divider register,
# ahead of the test bypass mux, because a generated clock on the register's own
# output stops the tree builder. The divider's first clk_tx edge raises both.
set div2_root [get_pins -of_objects [get_cells u_clkdiv.u_div2_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div2 -source [get_ports clk_tx] -master_clock clk_tx -divide_by 2 $div2_root
# Same stage for div4, which clocks the PHY words
set div4_root [get_pins -of_objects [get_cells u_clkdiv.u_div4_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div4 -source [get_ports clk_tx] -master_clock clk_tx -divide_by 4 $div4_root

# Forward div4 on each PHY clock pin
for {set slice 0} {$slice < 8} {incr slice} {
  create_generated_clock -name phy${slice}_clk -source $div4_root -master_clock div4 -divide_by 1 [get_ports phy${slice}_clk]
}

# Create the ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Set uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 20.5 [get_clocks clk_tx]
set_clock_uncertainty -setup 41 [get_clocks div2]
set_clock_uncertainty -setup 82 [get_clocks {div4 phy*_clk}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The stripe buffer SRAMs have a typical view only, so they get twice the
# derate of the kit's cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Select the divider outputs over the test bypass. The flow SDC leaves
# test_mode free, so that repair sees the bypass too.
if {![info exists test_mode_free]} {
  set_case_analysis 0 [get_ports test_mode]
}

# Functional mode keeps every scan flop on its data input. The flow SDC leaves
# scan_en free so that shift paths are repaired for hold.
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budget the transport interface
set tx_outside [at_mean_arrival clk_tx]
set transport_in [get_ports {tp0_valid tp0_data[*] tp1_valid tp1_data[*]}]
set_input_delay {*}$tx_outside -max 300 $transport_in
set_input_delay {*}$tx_outside -min 0 $transport_in
set_output_delay {*}$tx_outside -max 300 [get_ports {tp0_credit tp1_credit}]
set_output_delay {*}$tx_outside -min 0 [get_ports {tp0_credit tp1_credit}]

# Budget the PHY words against each forwarded clock at its pin
for {set slice 0} {$slice < 8} {incr slice} {
  set phy_out [get_ports "phy${slice}_word[*] phy${slice}_active"]
  set_output_delay -clock phy${slice}_clk -max 1000 $phy_out
  set_output_delay -clock phy${slice}_clk -min 0 $phy_out
}

# Budget the register ring
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Budget the reset pins, half a period of their synchronizers' clock
set_input_delay {*}$tx_outside -max 341.75 [get_ports rst_tx_n]
set_input_delay {*}$tx_outside -min 0 [get_ports rst_tx_n]
set_input_delay {*}$ring_outside -max 5000 [get_ports rst_ring_n]
set_input_delay {*}$ring_outside -min 0 [get_ports rst_ring_n]

# Budget the scan ports, half a period of each chain's clock. Chains 0 to 7
# run through the slices, 8 and 9 through the ports and 10 along the ring.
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

# Crossings into the slices
set slot_registers [get_cells {u_port*.u_lane_map.slot_data* u_port*.u_lane_map.slot_kind* u_port*.u_lane_map.slot_valid* u_port*.u_lane_map.lane_state*}]
set beat_pins [get_pins {u_slice*/in_data[*] u_slice*/in_kind[*] u_slice*/in_valid u_slice*/lane_state[*]}]
set div_released [get_cells u_reset_seq.div_released*]
set rst_div_pins [get_pins u_slice*/rst_div]

# Check hold on the beats one clk_tx launch cycle later, against the div2 edge
# one cycle before the load. The slot registers load only while slot_step, the
# registered phase_odd, is high, so they change on the clk_tx edges into phases
# 1 and 3, which the assertion phase[0] == !div2_q in tx_clock_div puts on
# falling div2 edges. Setup keeps its one clk_tx cycle. The flow keeps the
# same-edge hold, because capture in test mode launches and samples on one edge.
if {![info exists scan_en_free]} {
  set_multicycle_path -hold -start 1 -from $slot_registers -to $beat_pins
}

# Give rst_div three clk_tx cycles for setup. div_released changes only on the
# clk_tx edge that ends a phase-0 cycle, one cycle after a div4 edge and three
# before the next. The sequencer raises rst_div on phase_zero, the assertion
# rst_div || !$past(rst_div) || $past(phase_zero) in tx_reset_seq checks the
# release, and phase[0] == !div2_q in tx_clock_div checks the phase count.
set_multicycle_path -setup -start 3 -from $div_released -to $rst_div_pins

# Move hold with it to the div4 edge one clk_tx cycle before the change, for the
# reason above. The flow checks hold on the same edge (-start 2) for test mode.
if {[info exists scan_en_free]} {
  set_multicycle_path -hold -start 2 -from $div_released -to $rst_div_pins
} else {
  set_multicycle_path -hold -start 3 -from $div_released -to $rst_div_pins
}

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

# Configuration handshake between the ring and the ports. Requests and
# acknowledges pass sync_2ff, and the held data is taken two clk_tx cycles
# after its request at the earliest, so one clk_tx period bounds each path and
# its skew against the request. Hold is meaningless across asynchronous clocks.
set_max_delay -ignore_clock_latency -from $ring_registers -to [get_clocks clk_tx] 683.5
set_max_delay -ignore_clock_latency -from $tx_registers -to [get_clocks clk_ring] 683.5
# Hold across the asynchronous pair has no fixed edge to check against
set_false_path -hold -from $ring_registers -to [get_clocks clk_tx]
set_false_path -hold -from $tx_registers -to [get_clocks clk_ring]
