# Top repair after the clock tree

# Drop the placement regions of the divider and the slot bands once their
# registers are placed. Legalization after the tree and repair moved some
# members and their new buffers outside them, which a legality check of the
# final layout counts as a fault.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Pad the clk_tx taps before the SRAMs join the tree and timing is repaired
source [file join [file dirname [info script]] clock_padding.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
