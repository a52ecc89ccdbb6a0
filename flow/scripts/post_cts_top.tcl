# Top repair after the clock tree

# Pad the clk_tx taps before the SRAMs join the tree and timing is repaired
source [file join [file dirname [info script]] clock_padding.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
