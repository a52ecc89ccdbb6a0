# usb4_tx_slice placement, clock tree and repair

# Keep the functional clocks, and leave scan_en free so that repair fixes hold
# on the shift paths too
set scan_en_free 1
source [file join [file dirname [info script]] usb4_tx_slice.func.sdc]

# Repair hold on the beats and rst_div for capture in test mode, where the top
# can change them on the clk_tx edge that samples them. The functional minima
# rest on the divider's phases, which test mode bypasses.
set_input_delay {*}$div2_outside -min -85 $beat_in
set_input_delay {*}$div4_outside -min -125 [get_ports rst_div]

# Give scan_en the shift mode's hold budget against both divided clocks, so
# that repair pads it where the div2 tree lands after div4. Its setup is
# judged by the shift mode at 10 ns, so the flow asks for none beyond the div2
# edge, and none at all against div4.
set_input_delay {*}$div2_outside -min 0 [get_ports scan_en]
set_input_delay {*}$div2_outside -max 0 [get_ports scan_en]
set_input_delay {*}$div4_outside -min 0 -add_delay [get_ports scan_en]
# The ring flops take scan_en too, but clk_ring has no period in common with
# div2 at functional speed, so their setup is left to the shift mode
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
