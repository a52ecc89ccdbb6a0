# usb4_tx placement, clock tree and repair

# Keep the functional clocks, and leave scan_en free so that repair fixes hold
# on the shift paths too. scan_en gets no budget here, because it only
# switches at the shift clock, where the shift mode's SDC times it.
set scan_en_free 1
source [file join [file dirname [info script]] usb4_tx.func.sdc]
