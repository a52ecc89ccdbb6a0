# Slice scan chains

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]

# Split flops by clock root
set main {}
set ring {}
foreach {inst root} [scan_flops $block] {
  if {$root eq "clk_ring"} {
    lappend ring $inst
  } else {
    lappend main $inst
  }
}

# Main chain over the div2 and div4 flops; an even column count ends it
# at the south edge, beside its input
set order [scan_fix_end [scan_order $main 8]]
set last [scan_link $block [scan_port_net $block scan_in] [scan_elements $order] scan_main]
scan_drive_port $block scan_out $last
puts "Scan: chain scan_in to scan_out, [llength $order] flops"

# Ring chain from the west edge to the east
set order [scan_fix_end [scan_order $ring 8]]
set last [scan_link $block [scan_port_net $block scan_ring_in] [scan_elements $order] scan_ring]
scan_drive_port $block scan_ring_out $last
puts "Scan: chain scan_ring_in to scan_ring_out, [llength $order] flops"
