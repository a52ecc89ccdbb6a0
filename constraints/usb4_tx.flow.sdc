# usb4_tx placement, clock tree and repair

# Keep the functional clocks, and leave scan_en free so that repair fixes hold
# on the shift paths too. The crossings into the slices keep their same-edge
# hold check, since capture in test mode can change them on the sampling edge.
set scan_en_free 1
source [file join [file dirname [info script]] usb4_tx.func.sdc]

# Give scan_en the shift mode's hold budget, so that repair pads it where the
# trees differ. Its setup is judged by the shift mode at 10 ns, so the flow
# asks for none beyond the clock edge.
set_input_delay {*}$tx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$tx_outside -max 0 [get_ports scan_en]
# The ring flops take scan_en too, but clk_ring has no period in common with
# clk_tx at functional speed, so their setup is left to the shift mode
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
