# usb4_tx clocks for a parent level

# Set usb4_tx_prefix to the block's instance path and a slash (u_tx/) before
# sourcing this file. Left unset, the names are those of the block alone. The
# parent must also hold test_mode low, or the bypass muxes put clk_tx on the
# divided clocks' nets.
if {![info exists usb4_tx_prefix]} {
  set usb4_tx_prefix ""
}

# Find a pin on the block's boundary
proc usb4_tx_boundary {name} {
  if {$::usb4_tx_prefix eq ""} {
    return [get_ports $name]
  }
  return [get_pins $::usb4_tx_prefix$name]
}

# Create the full-rate clock at the block's pin
create_clock -name clk_tx -period 683.5 [usb4_tx_boundary clk_tx]

# The divided clocks start at the clock buffer behind each divider register,
# ahead of the test bypass mux. The divider's first clk_tx edge raises both.
set usb4_tx_div2_root [get_pins -of_objects [get_cells ${usb4_tx_prefix}u_clkdiv.u_div2_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div2 -source [usb4_tx_boundary clk_tx] -divide_by 2 $usb4_tx_div2_root
set usb4_tx_div4_root [get_pins -of_objects [get_cells ${usb4_tx_prefix}u_clkdiv.u_div4_buf.u_cell] -filter "direction == output"]
create_generated_clock -name div4 -source [usb4_tx_boundary clk_tx] -divide_by 4 $usb4_tx_div4_root

# Forward div4 on each PHY clock pin
for {set slice 0} {$slice < 8} {incr slice} {
  create_generated_clock -name phy${slice}_clk -source $usb4_tx_div4_root -master_clock div4 -divide_by 1 \
    [usb4_tx_boundary phy${slice}_clk]
}

# Create the ring clock
create_clock -name clk_ring -period 10000 [usb4_tx_boundary clk_ring]
