# Hold path of an output counted against a register, as the sign-off timer reads it

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) fast
set SIGNOFF_MODE $::env(MODE)
set SIGNOFF_CORNER $::env(CORNER)
set SIGNOFF_ROLE fast
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF_FILE)

# Print the path with both clock networks expanded
report_checks -path_delay min -to [get_ports $::env(PORT)] -format full_clock_expanded -digits 4

# Early and late arrival at the reference register's clock pin
set reference [get_pins $::env(REFERENCE_PIN)]
puts [format "reference %s early %.4f late %.4f ps" $::env(REFERENCE_PIN) \
  [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
