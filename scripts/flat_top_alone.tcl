# Top timed alone, with the slices as their timing views, to record where
# its port budgets count from.
#
# The top's SDC counts every port budget from at_mean_arrival, the register
# nearest the mean clock arrival. Timed alone, as its sign-off times it, the
# top sees only its own registers; a clock with no register of its own at
# the top (div2 in functional mode) counts from its generated clock's source.
# Read flat, the same call also finds the slices' registers and picks
# another reference. The flat timing counts the budgets from the references
# written here, so that both views time the ports against one contract.
#
# Writes one line for each clock: "reference CLOCK PIN MEAN", with the mean
# arrival in ps, or "-" for PIN and MEAN where the call gives no reference
# pin, since the clock reaches no register of the top.

puts "flat_top_alone: $::env(FLAT_MODE) mode at the $::env(FLAT_CORNER) corner"

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(SLICE_LIB)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes usb4_tx]} {
  puts "flat_top_alone: the top netlist does not link with the slice's timing view"
  exit 1
}
read_spef $::env(TOP_SPEF)

# Record each at_mean_arrival call of the SDC. The helper file defines the
# procedure when the SDC sources it, so the record is put around it then.
set references {}
rename source tcl_source
proc source {file args} {
  uplevel 1 [list tcl_source $file {*}$args]
  if {[info procs ::at_mean_arrival] ne "" && [info procs ::signoff_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::signoff_at_mean_arrival
    proc ::at_mean_arrival {clock} {
      set words [::signoff_at_mean_arrival $clock]
      set index [lsearch -exact $words -reference_pin]
      set pin [expr {$index < 0 ? "-" : [get_full_name [lindex $words $index+1]]}]
      dict set ::references $clock $pin
      return $words
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
rename source {}
rename tcl_source source

if {[dict size $references] == 0} {
  puts "flat_top_alone: the SDC made no at_mean_arrival call"
  exit 1
}
set stream [open $::env(TOP_REFERENCES) w]
dict for {clock pin} $references {
  set mean [expr {$pin eq "-" ? "-" : [format %.1f [mean_clock_arrival $clock]]}]
  puts $stream "reference $clock $pin $mean"
  puts "reference $clock $pin, mean arrival $mean ps"
}
close $stream
