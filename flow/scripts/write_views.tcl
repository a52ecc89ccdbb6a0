# Timing view of the routed slice at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Clocks on the pins and test_mode held, with no port drivers, derates or
# uncertainty, because the top applies its own to every arc of the view
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The top's tree supplies the source latency, so the view keeps only the
# slice's own insertion
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_OUT)

# Insertion of each clock at the registers, for the log
foreach clock [all_clocks] {
  report_clock_latency -clock $clock
}
