# usb4_tx scan shift mode with test_mode held at 0

source constraints/usb4_tx.shift.sdc

# Select the divider outputs, so that the slices get no test clock
set_case_analysis 0 [get_ports test_mode]
