# Divider output stages kept

# Mark the clock cells of the divider's three output stages dont_touch before
# anything is placed. The placer's buffer removal otherwise strips the clock
# buffers of the clk_tx copy and behind the bypass muxes, and the three
# trunks no longer start from equal stages.
set root_cells [get_cells {u_clkdiv.u_*_buf.u_cell u_clkdiv.u_*_mux.u_cell u_clkdiv.u_*_mux.u_select_inv u_clkdiv.u_*_out.u_cell}]
if {[llength $root_cells] != 12} {
  error "clock root: expected 12 output stage cells in u_clkdiv, found [llength $root_cells]"
}
set_dont_touch $root_cells
puts "Clock root: [llength $root_cells] output stage cells of the divider kept"

# Keep the test clock's delay in the bypass leg whole as well
set delay_cells [get_cells u_clkdiv.u_bypass_delay.u_stage*]
if {[llength $delay_cells] != 3} {
  error "clock root: expected 3 bypass delay cells in u_clkdiv, found [llength $delay_cells]"
}
set_dont_touch $delay_cells
puts "Clock root: [llength $delay_cells] bypass delay cells kept"
