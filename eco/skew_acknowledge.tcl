# SKEW acknowledge ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_1_fill.sdc
set block [ord::get_db_block]

proc find_instance {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco: $message"
  }
}

# Find the acknowledge register and the gate in front of it. The frozen
# netlist clears it in reset as D = AND2(reset_n, request), where request is
# the synchronizer's second stage through an inverter, since the scan flop
# gives only QN.
set acknowledge [find_instance $block {u_config_sync.acknowledge_q*}]
set request_sync [find_instance $block {u_config_sync.u_request_sync.stage2_q*}]
set data_net [[$acknowledge findITerm D] getNet]
set gate [[net_driver $data_net] getInst]
require {[string match AND2* [[$gate getMaster] getName]]} \
  "[$gate getName] in front of the acknowledge is [[$gate getMaster] getName], not an AND2"
require {[llength [$data_net getITerms]] == 2} "the acknowledge's D net has other loads"

set request_n [[$request_sync findITerm QN] getNet]
set request_pin ""
foreach pin {A B} {
  set driver [net_driver [[$gate findITerm $pin] getNet]]
  set driver_inst [$driver getInst]
  if {[string match INV* [[$driver_inst getMaster] getName]] && \
      [[[$driver_inst findITerm A] getNet] getName] eq [$request_n getName]} {
    set request_pin $pin
  }
}
require {$request_pin ne ""} "no input of [$gate getName] is the inverted synchronizer output"
set reset_pin [expr {$request_pin eq "A" ? "B" : "A"}]
set request_net [[$gate findITerm $request_pin] getNet]
set reset_n [[$gate findITerm $reset_pin] getNet]
puts "eco: [$gate getName] [[$gate getMaster] getName] drives [$data_net getName] into [$acknowledge getName]"
puts "eco: request [$request_net getName] on $request_pin, reset_n [$reset_n getName] on $reset_pin"

# Global route of the routed design, so that only the changed nets are
# routed again below
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental

# Make the acknowledge leave reset high: D = NAND2(reset_n, QN of the
# synchronizer), that is reset or request. The NAND2x1 has the AND2x2's
# width, so the gate keeps its place and no filler moves.
set nand [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
require {$nand ne "NULL"} "no NAND2x1_ASAP7_75t_R in the libraries"
require {[$nand getWidth] == [[$gate getMaster] getWidth]} "NAND2x1 and [[$gate getMaster] getName] differ in width"
set changed_nets [list $data_net $reset_n $request_net $request_n]
require {[$gate swapMaster $nand]} "the swap of [$gate getName] to NAND2x1 failed"
set request_term [$gate findITerm $request_pin]
$request_term disconnect
$request_term connect $request_n
puts "eco: [$gate getName] is now [[$gate getMaster] getName] with $request_pin on [$request_n getName]"

# Route the four nets whose pins changed again
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: [$net getName] unrouted for the new pins"
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Check the wires, then hand the database to the final report
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
