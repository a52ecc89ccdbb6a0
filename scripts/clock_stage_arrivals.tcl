# Clock arrival at each pin of a list, for the breakdown of a trial tree

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Print each pin's latest rising arrival and the step from the one before
set previous ""
foreach name $::env(CLOCK_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL clock_stage_arrivals: no pin $name"
    exit 1
  }
  set at [expr {[get_property $pin arrival_max_rise] * 1.0}]
  set step [expr {$previous eq "" ? 0.0 : $at - $previous}]
  puts [format "arrival %-44s %8.1f ps  step %7.1f ps" $name $at $step]
  set previous $at
}

# Earliest and latest register clock pin of each named clock
if {[info exists ::env(CLOCK_NAMES)]} {
  foreach clock $::env(CLOCK_NAMES) {
    set low ""
    set high ""
    set pins [all_registers -clock $clock -clock_pins]
    foreach pin $pins {
      set at [get_property $pin arrival_max_rise]
      if {$low eq "" || $at < $low} { set low $at }
      if {$high eq "" || $at > $high} { set high $at }
    }
    if {$low eq ""} {
      puts "FAIL clock_stage_arrivals: no register on $clock"
      exit 1
    }
    puts [format "clock %-8s %5d registers %8.1f to %8.1f ps" $clock [llength $pins] $low $high]
  }
}
