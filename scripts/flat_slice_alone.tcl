# Slice timed alone for the flat comparison

source [file join [file dirname [info script]] flat_paths.tcl]
puts "flat_slice_alone: $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"

# Read the slice, its parasitics and its own constraints, as its sign-off does
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
if {![link_design -no_black_boxes usb4_tx_slice]} {
  puts "flat_slice_alone: the slice netlist does not link"
  exit 1
}
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Group the registers as the flat timing does
set registers [all_registers -cells]
set div2_registers [registers_behind [get_ports clk_div2]]
set div4_registers [registers_behind [get_ports clk_div4]]
set groups [list \
  inside [list -from $registers -to $registers] \
  div2_div4 [list -from $div2_registers -to $div4_registers] \
  div4_div2 [list -from $div4_registers -to $div2_registers] \
  all {}]

# Write the worst slack of each group
set stream [open $::env(SLICE_FIGURES) w]
foreach {group query} $groups {
  foreach {side delay} {setup max hold min} {
    set worst [worst_path $delay {*}$query]
    set line "figure $group $side [slack_text $worst]"
    puts $stream $line
    puts "$line  [lrange $worst 1 2]"
  }
}
close $stream
