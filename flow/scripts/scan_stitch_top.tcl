# Top scan chains

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die_centre [expr {[[$block getDieArea] xMax] / $unit / 2}]

# Slices in lane order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "usb4_tx_slice"} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap item [lsort -dictionary -index 0 $slices] {lindex $item 1}]

# Chains 0 to 7 run from the south pins straight through their slice
set lane 0
foreach slice $slices {
  set input [$slice findITerm scan_in]
  scan_detach $input
  $input connect [scan_port_net $block "scan_in\[$lane\]"]
  set output [scan_output_net $block [$slice findITerm scan_out] scan_slice_$lane]
  scan_drive_port $block "scan_out\[$lane\]" $output
  puts "Scan: chain $lane through [$slice getName]"
  incr lane
}

# Top flops by chain: each port's own, and every clk_ring flop in chain 10
set port_flops {{} {}}
set ring_flops {}
foreach {inst root} [scan_flops $block] {
  if {$root eq "clk_ring"} {
    lappend ring_flops $inst
  } elseif {[regexp {^u_port([01])[./]} [$inst getName] -> port]} {
    lset port_flops $port [concat [lindex $port_flops $port] [list $inst]]
  } else {
    set port [expr {[lindex [scan_centre $inst] 0] < $die_centre ? 0 : 1}]
    lset port_flops $port [concat [lindex $port_flops $port] [list $inst]]
  }
}

# Chains 8 and 9 over each port's flops, starting and ending at the port's
# pins on the north edge, over the middle of its SRAM cluster
set die_top [expr {[[$block getDieArea] yMax] / $unit}]
foreach port {0 1} {
  set chain [expr {8 + $port}]
  set pin_x [expr {$die_centre * (2 * $port + 1) / 2}]
  set order [scan_ends_near [scan_order [lindex $port_flops $port] 8] $pin_x $die_top]
  set last [scan_link $block [scan_port_net $block "scan_in\[$chain\]"] [scan_elements $order] scan_top_$chain]
  scan_drive_port $block "scan_out\[$chain\]" $last
  puts "Scan: chain $chain, [llength $order] flops"
}

# Chain 10 from west to east through the top's clk_ring flops and every
# slice's ring segment, in order of position
set elements {}
foreach flop $ring_flops {
  lappend elements [list [lindex [scan_centre $flop] 0] [list $flop SI QN] [$flop findITerm CLK]]
}
foreach slice $slices {
  lappend elements [list [lindex [scan_centre $slice] 0] [list $slice scan_ring_in scan_ring_out] \
    [$slice findITerm clk_ring]]
}
set elements [lsort -real -index 0 $elements]

# A synchronizer flop must hand over to a flop of its own clock, never to a
# lockup latch or to the chain's output. Each one goes just ahead of the
# nearest top flop that may end a chain.
set kept {}
set moved {}
foreach item $elements {
  set inst [lindex $item 1 0]
  if {![[$inst getMaster] isBlock] && ![scan_may_end $inst]} {
    lappend moved $item
  } else {
    lappend kept $item
  }
}
foreach item $moved {
  set best -1
  for {set k 0} {$k < [llength $kept]} {incr k} {
    set other [lindex $kept $k]
    if {[[[lindex $other 1 0] getMaster] isBlock] || ![scan_may_end [lindex $other 1 0]]} {
      continue
    }
    set distance [expr {abs([lindex $other 0] - [lindex $item 0])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  set kept [linsert $kept $best $item]
}
set elements $kept
puts "Scan: [llength $moved] synchronizer flops of the ring chain each placed ahead of a flop that may end it"

# A DLLx1 lockup latch, open while the source clock is low, stands at every
# change between the top's clock tree and a slice's, where the two trees'
# insertion delays differ by more than hold allows
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_elements {}
set previous ""
set latches 0
foreach item $elements {
  lassign $item x element clock_pin
  set inst [lindex $element 0]
  set is_slice [[$inst getMaster] isBlock]
  if {$previous ne ""} {
    lassign $previous previous_slice previous_clock
    if {$is_slice || $previous_slice} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$latches]
      [$latch findITerm CLK] connect [$previous_clock getNet]
      lappend chain_elements [list $latch D Q]
      incr latches
    }
  }
  lappend chain_elements $element
  set previous [list $is_slice $clock_pin]
}
set last [scan_link $block [scan_port_net $block "scan_in\[10\]"] $chain_elements scan_top_10]
scan_drive_port $block "scan_out\[10\]" $last
puts "Scan: chain 10, [llength $ring_flops] flops, [llength $slices] slices, $latches lockup latches"

# Supply pins of the new latches
global_connect
