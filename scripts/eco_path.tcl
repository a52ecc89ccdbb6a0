# Paths into the SKEW acknowledge register at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set SIGNOFF_MODE func
set SIGNOFF_CORNER $::env(CORNER)
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(SPEF_FILE)

# Report the worst path of each check into the register
set pins [get_pins -hierarchical {u_config_sync.acknowledge_q*/D}]
if {[llength $pins] != 1} {
  puts "eco_path: [llength $pins] acknowledge D pins, not one"
  exit 1
}
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -to $pins -fields {input_pin slew} -digits 4
  set path [lindex [find_timing_paths -path_delay $delay -to $pins] 0]
  if {$path eq ""} {
    puts "eco_path: no $check path to the acknowledge"
    exit 1
  }
  puts [format "eco_path %s %s slack %.2f ps" $::env(CORNER) $check [expr {[get_property $path slack] * 1.0}]]
}
