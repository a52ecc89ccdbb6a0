# Slice scan chains by clock leaf

# Slice scan chains stitched again by clock leaf once the tree is final,
# before hold repair. The first stitch, after global placement, set each
# chain's ports and population; this one keeps both.
#
# The main chain holds two segments, the div2 flops and the div4 flops,
# joined once without a lockup latch: in the functional mode a latch on div4
# would launch on a div4 falling edge that div2 also samples. SCAN_SEGMENTS
# names their order, chosen from the hold of the junction and of scan_out in
# both modes (doc/floorplan.rst, section "Scan chains").

source [file join [file dirname [info script]] scan_order_util.tcl]

set block [ord::get_db_block]
set columns [expr {[info exists ::env(SCAN_LEAF_COLUMNS)] ? $::env(SCAN_LEAF_COLUMNS) : 6}]
set segments [expr {[info exists ::env(SCAN_SEGMENTS)] ? $::env(SCAN_SEGMENTS) : "clk_div4 clk_div2"}]

# Main chain
set old [scan_trace $block scan_in scan_out]
set by_root [dict create]
foreach element $old {
  set root [scan_clock_root [[lindex $element 0] findITerm CLK]]
  if {$root ni $segments} {
    error "scan order: [[lindex $element 0] getName] on $root, outside the segments $segments"
  }
  dict lappend by_root $root $element
}
# The first segment starts at scan_in. The last one is ordered from
# scan_out and walked backwards, so that the chain ends beside its output
# pin: the top budgets scan_out against its own div2 mean, earlier than the
# slice's clock, and a flop across the slice from the pin missed that
# budget by 63.5 ps at SS on the first layout of release 1.3.
set present [lmap root $segments {expr {[dict exists $by_root $root] ? $root : [continue]}}]
lassign [scan_port_centre $block scan_in] x y
set new {}
foreach root $present {
  if {$root eq [lindex $present end]} {
    lassign [scan_port_centre $block scan_out] out_x out_y
    set part [scan_fix_segment_end [lreverse [scan_leaf_order [dict get $by_root $root] $columns $out_x $out_y]]]
  } else {
    set part [scan_fix_segment_end [scan_leaf_order [dict get $by_root $root] $columns $x $y]]
  }
  puts "Scan order: segment $root, [llength $part] flops on [llength [lsort -unique [lmap e $part {scan_leaf $e}]]] leaves,\
    from [[lindex $part 0 0] getName] to [[lindex $part end 0] getName]"
  lappend new {*}$part
  lassign [scan_centre [lindex $part end 0]] x y
}
set removed [scan_restitch $block $old $new scan_out]
puts "Scan order: chain scan_in to scan_out, [llength $new] flops, leaf changes [scan_leaf_changes $old] before and\
  [scan_leaf_changes $new] after, $removed buffers of the old order removed"

# Ring chain
set old [scan_trace $block scan_ring_in scan_ring_out]
lassign [scan_port_centre $block scan_ring_in] x y
set new [scan_fix_segment_end [scan_leaf_order $old $columns $x $y]]
set removed [scan_restitch $block $old $new scan_ring_out]
puts "Scan order: chain scan_ring_in to scan_ring_out, [llength $new] flops, leaf changes [scan_leaf_changes $old]\
  before and [scan_leaf_changes $new] after, $removed buffers of the old order removed"
