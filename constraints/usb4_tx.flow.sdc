# usb4_tx placement, clock tree and repair

# Keep the functional clocks, and leave scan_en free so that repair fixes hold
# on the shift paths too. The crossings into the slices keep their same-edge
# hold check, since capture in test mode can change them on the sampling edge.
set scan_en_free 1
source [file join [file dirname [info script]] usb4_tx.func.sdc]

# Give scan_en the shift mode's hold budget, so that repair pads it where the
# trees differ. Its setup belongs to the shift mode at 10 ns: across the die at
# the functional clk_tx period it would only drive needless repair here.
set_input_delay {*}$tx_outside -min 0 [get_ports scan_en]
set_input_delay {*}$tx_outside -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
