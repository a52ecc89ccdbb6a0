# Hold ECO on the routed top: build the chosen chains and route them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_1_fill.sdc
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Keep the present routes as the incremental router's start
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
remove_fillers

# Build each chain beside its pin, one buffer at a time in front of it
set stream [open $::env(ECO_INSERTIONS)]
set inserted 0
while {[gets $stream line] >= 0} {
  lassign $line pin_name count
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "hold_eco: no pin $pin_name"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name hold_eco_buffer -net_name hold_eco_net
    incr inserted
  }
  puts "hold_eco: $count buffers before $pin_name"
}
close $stream

# Legalize the new cells only, fill the rows again and route the changes
foreach inst [$block getInsts] {
  if {![string match hold_eco_buffer* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the wires, then hand the database to the final report
if {![design_is_routed]} {
  error "hold_eco: the design has unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "hold_eco: $inserted buffers inserted and routed, wrote $::env(RESULTS_DIR)/6_1_fill.odb"
