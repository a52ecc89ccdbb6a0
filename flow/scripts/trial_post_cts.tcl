# Trial tree: SRAMs onto the tree, no padding and no repair

source [file join [file dirname [info script]] sram_clock_join.tcl]
