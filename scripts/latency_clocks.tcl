# Routed clock arrivals for the latency report

puts "latency_clocks: functional mode at the $::env(FLAT_CORNER) corner"

# Read the flat design of one corner with its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {![link_design -no_black_boxes usb4_tx]} {
  puts "latency_clocks: the netlists do not link"
  exit 1
}
read_spef $::env(TOP_SPEF)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == usb4_tx_slice" *] {get_full_name $cell}]]
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Time with the functional constraints and the tree built. The derates stay,
# so that early and late arrivals bound the latency and the spread.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(LATENCY_CLOCKS) w]
puts $stream "corner $::env(FLAT_CORNER)"
puts $stream "div4_period [get_property [get_clocks div4] period]"
puts $stream "clk_tx_period [get_property [get_clocks clk_tx] period]"

# Registers that sample each port's transport word, and clk_tx at them
set port 0
while {[llength [get_ports -quiet "tp${port}_data[*]"]] > 0} {
  set early {}
  set late {}
  foreach end [get_fanout -from [get_ports "tp${port}_data[*]"] -endpoints_only] {
    set clock_pin [get_pins -of_objects [get_property $end instance] -filter "is_register_clock == 1"]
    lappend early [get_property $clock_pin arrival_min_rise]
    lappend late [get_property $clock_pin arrival_max_rise]
  }
  set line [format "transport %d registers %d clock_early %.1f clock_late %.1f" $port [llength $early] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  puts $stream $line
  puts "latency_clocks: $line"
  incr port
}

# PHY word of each lane: div4 at its registers, and the word at the pins
set lane 0
while {[llength [get_ports -quiet "phy${lane}_word[*]"]] > 0} {
  set outputs [get_ports "phy${lane}_word[*] phy${lane}_active"]
  set clock_early {}
  set clock_late {}
  set registers {}
  foreach delay {max min} {
    foreach path [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      set clock_pin [get_pins -of_objects [get_property [get_property $path startpoint] instance] \
        -filter "is_register_clock == 1"]
      lappend registers [get_full_name $clock_pin]
      set arrival [get_property $path arrival]
      if {$delay eq "max"} {
        lappend clock_late [get_property $clock_pin arrival_max_rise]
        if {![info exists present_late] || $arrival > $present_late} {
          set present_late $arrival
          set output_late [expr {$arrival - [lindex $clock_late end]}]
        }
      } else {
        lappend clock_early [get_property $clock_pin arrival_min_rise]
        if {![info exists present_early] || $arrival < $present_early} {
          set present_early $arrival
        }
      }
    }
  }
  set line [format "lane %d registers %d clock_early %.1f clock_late %.1f output_late %.1f present_early %.1f present_late %.1f" \
    $lane [llength [lsort -unique $registers]] [tcl::mathfunc::min {*}$clock_early] [tcl::mathfunc::max {*}$clock_late] \
    $output_late $present_early $present_late]
  puts $stream $line
  puts "latency_clocks: $line"
  unset present_late present_early
  incr lane
}
close $stream
