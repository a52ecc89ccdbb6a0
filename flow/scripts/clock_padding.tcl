# Padding of the clk_tx taps

source [file join [file dirname [info script]] clock_model.tcl]

set block [ord::get_db_block]

# Register clock pins below a net, through the buffers of the tree
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm Y]
    if {![$master isSequential] && ![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tree_sinks [$output getNet]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Time the built tree at the slow corner without derates, as the slice's
# model gives its insertion
unset_timing_derate
set slice_lib ""
foreach lib $::env(SLOW_MACRO_LIBS) {
  if {[string match *usb4_tx_slice* [file tail $lib]]} {
    set slice_lib $lib
  }
}
if {$slice_lib eq ""} {
  error "clock padding: no slow timing model of the slice in SLOW_MACRO_LIBS"
}

# Each lane's slot registers aim at div2 inside its slice, in the middle of
# the slice's own insertion, less the middle of the 0 to 115 ps window that
# the beats allow
set beat_window_middle 57.5
set targets [dict create]
foreach cell [get_cells -filter "ref_name == usb4_tx_slice" *] {
  regexp {(\d+)$} [get_full_name $cell] -> lane
  set pin [get_pins [get_full_name $cell]/clk_div2]
  set slew [get_property $pin slew_max]
  set inside [expr {([slice_clock_insertion $slice_lib clk_div2 min_clock_tree_path $slew] \
    + [slice_clock_insertion $slice_lib clk_div2 max_clock_tree_path $slew]) / 2.0}]
  dict set targets clk_tx_tap_slice$lane [expr {[get_property $pin arrival_max_rise] + $inside - $beat_window_middle}]
}

# The port trees and the centre tree aim at the mean of the slot targets,
# which keeps every clk_tx register within one band
set sum 0.0
foreach target [dict values $targets] {
  set sum [expr {$sum + $target}]
}
set band [expr {$sum / [dict size $targets]}]
foreach net {clk_tx_tree_port0 clk_tx_tree_port1 clk_tx_tree_centre} {
  dict set targets $net $band
}

# Insert buffers ahead of a tap's driver until its registers sit within half
# a buffer of the target. Ahead of the driver each buffer drives one small
# pin, so every step adds the same delay, while the tap's own strong buffer
# still drives the tree. The cells on the net are kept dont_touch, so they
# are let go for each insertion.
proc pad_tap {name target} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set net [$block findNet $name]
  set sinks [tree_sinks $net]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [expr {$x / $unit}] [expr {$y / $unit}]]
  set input [get_pins [$driver getName]/A]
  set before [mean_arrival $sinks]
  set now $before
  set step 20.0
  set count 0
  while {$target - $now > $step / 2 && $count < 32} {
    set upstream [[[$driver findITerm A] getNet] getFirstOutput]
    set held [list $driver [$upstream getInst]]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    set pad [insert_buffer -load_pins $input -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name ${name}_pad -net_name ${name}_padded]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    lappend ::clock_pad_cells $pad
    estimate_parasitics -placement
    set last $now
    set now [mean_arrival $sinks]
    set step [expr {$now - $last}]
    incr count
  }
  puts [format "Clock padding: %-22s %4d sinks %7.1f -> %7.1f ps, target %7.1f, %d buffers" \
    $name [llength $sinks] $before $now $target $count]
}

set ::clock_pad_cells {}
dict for {name target} $targets {
  pad_tap $name $target
}

# The registers that start and stop the divider belong to clk_tx, but their
# paths end at the divider registers, which take clk_tx from the pin about
# 480 ps before the band. Place them 50 ps ahead of the band: that keeps them
# within the 120 ps skew limit of the band's latest register, SRAM leaves
# and routing included, and gives back 50 ps to the paths into the divider.
# Hold from them into the phase count then needs no buffer.
set control_target [expr {$band - 50.0}]
pad_tap clk_tx_tree_control $control_target
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Keep the padding as built
if {[llength $::clock_pad_cells] > 0} {
  set_dont_touch $::clock_pad_cells
}
puts "Clock padding: [llength $::clock_pad_cells] buffers in all"
