# usb4_tx_slice scan shift mode whose beats and rst_div may change no
# earlier than 500 ps after the mean register arrival behind their clock
# pins, which no layout of the top delivers in test-mode capture

source constraints/usb4_tx_slice.shift.sdc

set_input_delay {*}$div2_outside -min 500 $beat_in
set_input_delay {*}$div4_outside -min 500 [get_ports rst_div]
