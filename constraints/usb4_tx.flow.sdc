# usb4_tx placement, clock tree and repair

# Keep the functional clocks, and leave scan_en free so that repair fixes hold
# on the shift paths too. The crossings into the slices keep their same-edge
# hold check, since capture in test mode can change them on the sampling edge.
set scan_en_free 1
set test_mode_free 1
source [file join [file dirname [info script]] usb4_tx.func.sdc]

# test_mode is left free here for the bypass multiplexers only. The stripe
# buffer's clock gates take it as a constant test enable, 0 in func, so that
# their enable pins are no open ends. The test clock still passes them, since
# the timer carries a clock through a gate whatever its enables.
set_case_analysis 0 [get_pins -hierarchical *.u_clock_gate.u_cell/SE]

# With test_mode free, keep clk_tx off the bypass inputs of the divided
# clocks' multiplexers, so that the functional clocks stay as in the
# functional mode
set bypass_inputs [get_pins {u_clkdiv.u_div2_mux.u_cell/B1 u_clkdiv.u_div4_mux.u_cell/B1}]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_tx] $bypass_inputs

# Once the tree is built, add the test clock on the clk_tx pin. It reaches
# every register, through the bypass multiplexers where the divided clocks
# run, as in scan shift and capture, so that repair fixes the test mode's
# hold too. Its setup belongs to the shift mode at 10 ns.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name clk_test -period 10000 -add [get_ports clk_tx]
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] \
    [get_pins {u_clkdiv.u_div2_mux.u_cell/A1 u_clkdiv.u_div4_mux.u_cell/A1}]
  set_clock_groups -logically_exclusive -group [get_clocks clk_test] \
    -group [get_clocks {clk_tx div2 div4 phy*_clk}]
  set_clock_uncertainty -hold 8 [get_clocks clk_test]
  set_false_path -setup -from [get_clocks clk_test] -to [get_clocks clk_test]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_test]
  set_false_path -hold -from [get_clocks clk_test] -to [get_clocks clk_ring]

  # Give the transport and scan outputs the shift mode's hold budget against
  # the test clock, as constraints/usb4_tx.shift.sdc sets it, so that repair
  # pads them. Their setup belongs to the shift mode, where it has 3 ns. The
  # PHY words are left out: in shift they are timed against phy{s}_clk at the
  # pin over the same arcs as in the functional mode, whose bound this file
  # already holds.
  set test_outputs [get_ports {tp0_credit tp1_credit}]
  lappend test_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
  set_output_delay {*}[at_mean_arrival clk_test] -min 0 -add_delay $test_outputs
}

# Give scan_en the shift mode's hold budget, so that repair pads it where the
# trees differ. Its setup belongs to the shift mode at 10 ns: across the die at
# the functional clk_tx period it would only drive needless repair here.
set_input_delay {*}$tx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$tx_outside -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The shift mode also times scan_en against clk_ring, whose registers sit
# about 150 ps ahead of clk_tx's, so that budget sets its hold
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -max 0 -add_delay [get_ports scan_en]
