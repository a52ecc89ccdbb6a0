# Top scan chains by clock leaf

# Top scan chains 8 and 9 stitched again by clock leaf once the tree is
# final, before hold repair. The first stitch, after global placement, set
# each chain's ports and population; this one keeps both. Chains 0 to 7 pass
# straight through their slices, and chain 10 keeps its order and its
# lockup latches between the top's clk_ring tree and the slices'.
#
# A DLLx1 lockup latch, open while its source clock is low, follows a flop
# wherever the next flop's clock arrives later by more than hold allows.
# Inside the tree that never happens; the divider's two registers take
# clk_tx at the pin, 400 ps and more ahead of the rest at SS, and so a latch
# follows them. Half a clk_tx period covers that gap in the functional mode
# too. SCAN_LOCKUP_GAP is that threshold, in ps of late arrival at the
# session's worst corner: well above the tree's own skew (76 ps at SS in
# release 1.2) and well below the divider's gap.

source [file join [file dirname [info script]] scan_order_util.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set columns [expr {[info exists ::env(SCAN_LEAF_COLUMNS)] ? $::env(SCAN_LEAF_COLUMNS) : 8}]
set gap [expr {[info exists ::env(SCAN_LOCKUP_GAP)] ? $::env(SCAN_LOCKUP_GAP) : 150}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0

foreach chain {8 9} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  set old [scan_trace $block $in_port $out_port]
  lassign [scan_port_centre $block $in_port] x y
  set order [scan_fix_segment_end [scan_leaf_order $old $columns $x $y]]

  # Lockup latches where the clock arrival rises by more than the gap
  set new {}
  set previous ""
  set widest 0.0
  foreach element $order {
    set arrival [scan_clock_arrival $element]
    if {$previous ne ""} {
      lassign $previous previous_element previous_arrival
      set rise [expr {$arrival - $previous_arrival}]
      if {$rise <= $gap} {
        set widest [expr {max($widest, $rise)}]
      } else {
        set source [lindex $previous_element 0]
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_leaf_$latches]
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        lassign [$source getLocation] lx ly
        $latch setLocation $lx $ly
        $latch setPlacementStatus PLACED
        lappend new [list $latch D Q]
        puts [format "Scan order: chain %d, lockup latch %s after %s, whose clock arrives %.1f ps before the next" \
          $chain [$latch getName] [$source getName] $rise]
        incr latches
      }
    }
    lappend new $element
    set previous [list $element $arrival]
  }
  set removed [scan_restitch $block $old $new $out_port]
  puts [format "Scan order: chain %d, %d flops on %d leaves, leaf changes %d before and %d after, widest rise without a latch %.1f ps, %d buffers of the old order removed" \
    $chain [llength $old] [llength [lsort -unique [lmap e $old {scan_leaf $e}]]] [scan_leaf_changes $old] \
    [scan_leaf_changes $order] $widest $removed]
}
puts "Scan order: $latches lockup latches in chains 8 and 9"

# Supply pins of the new latches
global_connect
