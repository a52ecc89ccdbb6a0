# Repair after the clock tree

# Drop the placement regions once their members are placed, so that
# legalization after repair may move a member or its new buffers out
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Hang the SRAMs that were taken off before the tree on its leaves
source [file join [file dirname [info script]] sram_clock_join.tcl]

# Read the constraints again now that the tree is built, because the port
# budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the scan chains again by clock leaf now that the tree is final, so
# that consecutive flops share a leaf and their hops need no hold buffers
if {[info exists ::env(SCAN_RESTITCH_TCL)] && $::env(SCAN_RESTITCH_TCL) ne ""} {
  source $::env(SCAN_RESTITCH_TCL)
  estimate_parasitics -placement
}

# Repair setup and hold against the real budgets, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Add the spare clusters to the repaired layout
if {[info exists ::env(SPARE_TCL)] && $::env(SPARE_TCL) ne ""} {
  source $::env(SPARE_TCL)
}
