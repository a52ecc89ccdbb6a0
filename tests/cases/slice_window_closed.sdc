# usb4_tx_slice functional mode with no div2 to div4 window

source constraints/usb4_tx_slice.func.sdc

# Give the crossings no more uncertainty than each capturing clock's own
set_clock_uncertainty -setup 82 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -setup 41 -from [get_clocks div4] -to [get_clocks div2]
set_clock_uncertainty -hold 8 -from [get_clocks div2] -to [get_clocks div4]
set_clock_uncertainty -hold 8 -from [get_clocks div4] -to [get_clocks div2]
