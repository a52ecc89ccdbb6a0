# Timing model of the routed top at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Port budgets count from the routed tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The divided clocks keep the source latency that they gather from clk_tx
# through the divider, so no source latency is set here.
write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)
puts "views: wrote $::env(LIB_OUT)"

# Report insertion of each clock, into the slices' registers too
foreach clock [all_clocks] {
  report_clock_latency -include_internal_latency -clock $clock
}

# Report arrival of div4 at each forwarded clock pin, which has no arc in the model
foreach port [get_ports phy*_clk] {
  puts "forwarded [get_full_name $port]"
  report_arrival $port
}
