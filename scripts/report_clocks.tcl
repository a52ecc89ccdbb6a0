# Clock insertion and skew of the top

set corner $::env(CORNER_NAME)
set tx_insertion_limit [expr {[info exists ::env(TX_INSERTION_LIMIT)] ? $::env(TX_INSERTION_LIMIT) : 650}]
set divided_insertion_limit [expr {[info exists ::env(DIVIDED_INSERTION_LIMIT)] ? $::env(DIVIDED_INSERTION_LIMIT) : 765}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 120}]
set pin_window [expr {[info exists ::env(PIN_WINDOW_LIMIT)] ? $::env(PIN_WINDOW_LIMIT) : 40}]
set beat_window [expr {[info exists ::env(BEAT_WINDOW)] ? $::env(BEAT_WINDOW) : {0 115}}]
puts "report_clocks: $::env(ODB_FILE) at the $corner corner"
puts "report_clocks: limits insertion $tx_insertion_limit and $divided_insertion_limit ps, skew $skew_limit ps,\
  pin window $pin_window ps, beat window $beat_window ps"

# Design, parasitics and constraints with propagated clocks
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)
switch -- $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extract {
    # Pass the extraction through a SPEF file, which every timer reads
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef_file [file rootname $::env(ODB_FILE)]_$::env(CORNER_NAME)_clocks.spef
    write_spef $spef_file
    read_spef $spef_file
  }
  default {
    read_spef $::env(PARASITICS)
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Clock arrivals are judged without the on-chip variation derates, which the
# timing checks carry
unset_timing_derate

set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Internal insertion of a slice clock pin from the slice's timing model
source [file join [file dirname [info script]] .. flow scripts clock_model.tcl]

# Earliest and latest register arrival behind a slice clock pin
proc slice_arrivals {slice pin_name} {
  set pin [get_pins $slice/$pin_name]
  set at [arrival $pin]
  set slew [get_property $pin slew_max]
  return [list [expr {$at + [slice_clock_insertion $::env(SLICE_LIB) $pin_name min_clock_tree_path $slew]}] \
    [expr {$at + [slice_clock_insertion $::env(SLICE_LIB) $pin_name max_clock_tree_path $slew]}] $at]
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Slices in lane order
set slices {}
foreach cell [get_cells -filter "ref_name == usb4_tx_slice" *] {
  regexp {(\d+)$} [get_full_name $cell] -> lane
  lappend slices [list $lane [get_full_name $cell]]
}
set slices [lsort -integer -index 0 $slices]

# clk_tx sinks by group. The divider's own two registers take clk_tx from the
# pin and launch div2 and div4, so they are the source of the divided clocks
# and are listed apart. The registers that start and stop them are clk_tx
# registers like the rest.
set slot_widths {slot_data 64 slot_kind 2 slot_valid 1 lane_state 2 credit_sample 1 marker_seen 1}
set divider {}
set divider_latches {}
set tx_all {}
foreach pin [all_registers -clock clk_tx -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "usb4_tx_slice"} {
    continue
  }
  set at [arrival $pin]
  if {[string match {u_clkdiv.div[24]_q*} $name]} {
    lappend divider $at
    continue
  }
  # The scan chain's lockup latch after the divider's registers hangs on
  # their clock net (doc/floorplan.rst, "Scan chains"), so it is listed with them
  if {[string match scan_lockup_leaf_* $name]} {
    lappend divider_latches $at
    continue
  }
  lappend tx_all $at
  if {[regexp {^u_port([01])\.u_lane_map\.(\w+)\\?\[(\d+)\\?\]} $name -> port register bit] \
    && [dict exists $slot_widths $register]} {
    set lane [expr {4 * $port + $bit / [dict get $slot_widths $register]}]
    set kind [expr {$register in {credit_sample marker_seen} ? "samplers" : "slots"}]
    dict lappend tx_groups $kind$lane $at
  } elseif {$master eq "fakeram_256x128"} {
    dict lappend tx_groups sram $at
  } elseif {[regexp {^u_port([01])\.} $name -> port]} {
    dict lappend tx_groups port$port $at
  } else {
    dict lappend tx_groups centre $at
  }
}

# Insertion of each group
puts [format "%-22s %6s %9s %9s %9s" group sinks min_ps max_ps spread_ps]
proc group_line {name values} {
  lassign [span $values] low high
  puts [format "%-22s %6d %9.1f %9.1f %9.1f" $name [llength $values] $low $high [expr {$high - $low}]]
}
group_line "clk_tx divider" $divider
if {[llength $divider_latches] > 0} {
  group_line "clk_tx divider latch" $divider_latches
}
foreach group [lsort -dictionary [dict keys $tx_groups]] {
  group_line "clk_tx $group" [dict get $tx_groups $group]
}
foreach clock {div2 div4 clk_ring} {
  set pin_name [dict get {div2 clk_div2 div4 clk_div4 clk_ring clk_ring} $clock]
  foreach item $slices {
    lassign $item lane slice
    lassign [slice_arrivals $slice $pin_name] low high at
    dict set slice_clock $clock $lane [list $low $high $at]
    puts [format "%-22s %6s %9.1f %9.1f %9.1f   pin %.1f" "$clock slice$lane" model $low $high [expr {$high - $low}] $at]
  }
}
set ring_top {}
foreach pin [all_registers -clock clk_ring -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "usb4_tx_slice"} {
    lappend ring_top [arrival $pin]
  }
}
group_line "clk_ring top" $ring_top

# Insertion from the clk_tx pin
lassign [span $tx_all] tx_low tx_high
check tx_insertion [expr {$tx_high <= $tx_insertion_limit}] \
  [format "%.1f ps to the latest full-rate register, limit %s" $tx_high $tx_insertion_limit]
set divided {}
foreach clock {div2 div4} {
  foreach item [dict values [dict get $slice_clock $clock]] {
    lappend divided {*}[lrange $item 0 1]
  }
}
lassign [span $divided] divided_low divided_high
check divided_insertion [expr {$divided_high <= $divided_insertion_limit}] \
  [format "%.1f ps to the latest divided-clock register inside a slice, limit %s" $divided_high $divided_insertion_limit]

# Skew within each domain
check skew_clk_tx [expr {$tx_high - $tx_low <= $skew_limit}] \
  [format "%.1f to %.1f ps over %d registers and SRAMs, the divider's two registers aside" $tx_low $tx_high [llength $tx_all]]
foreach clock {div2 div4} {
  set values {}
  foreach item [dict values [dict get $slice_clock $clock]] {
    lappend values {*}[lrange $item 0 1]
  }
  lassign [span $values] low high
  check skew_$clock [expr {$high - $low <= $skew_limit}] [format "%.1f to %.1f ps over the eight slices" $low $high]
}
set values $ring_top
foreach item [dict values [dict get $slice_clock clk_ring]] {
  lappend values {*}[lrange $item 0 1]
}
lassign [span $values] low high
check skew_clk_ring [expr {$high - $low <= $skew_limit}] [format "%.1f to %.1f ps, top and slices" $low $high]

# Crossings, as the capturing clock's arrival less the launching one's
lassign $beat_window window_low window_high
set beats {}
set credits {}
foreach item $slices {
  set lane [lindex $item 0]
  lassign [dict get $slice_clock div2 $lane] div2_low div2_high
  lassign [span [dict get $tx_groups slots$lane]] slot_low slot_high
  lappend beats [expr {$div2_low - $slot_high}] [expr {$div2_high - $slot_low}]
  if {[dict exists $tx_groups samplers$lane]} {
    lassign [span [dict get $tx_groups samplers$lane]] sample_low sample_high
    lappend credits [expr {$sample_low - $div2_high}] [expr {$sample_high - $div2_low}]
  }
}
lassign [span $beats] low high
check beats [expr {$low >= $window_low && $high <= $window_high && max(abs($low), abs($high)) <= $skew_limit}] \
  [format "div2 lands %.1f to %.1f ps after clk_tx at the slot register pairs, window %s to %s" $low $high $window_low $window_high]
lassign [span $credits] low high
check credits [expr {max(abs($low), abs($high)) <= $skew_limit}] \
  [format "clk_tx samples %.1f to %.1f ps after div2 at the credit and marker pairs" $low $high]
set released [arrival [get_pins -of_objects [get_cells u_reset_seq.div_released*] -filter "direction == input && is_clock"]]
set resets {}
foreach item [dict values [dict get $slice_clock div4]] {
  lappend resets [expr {[lindex $item 0] - $released}] [expr {[lindex $item 1] - $released}]
}
lassign [span $resets] low high
check rst_div [expr {max(abs($low), abs($high)) <= $skew_limit}] \
  [format "div4 lands %.1f to %.1f ps after clk_tx at div_released" $low $high]
set windows {}
foreach item $slices {
  set lane [lindex $item 0]
  lappend windows [expr {[lindex [dict get $slice_clock div4 $lane] 2] - [lindex [dict get $slice_clock div2 $lane] 2]}]
}
lassign [span $windows] low high
check pin_window [expr {$low >= -$pin_window && $high <= $pin_window}] \
  [format "div4 reaches the slice pins %.1f to %.1f ps after div2, window %s ps" $low $high $pin_window]

# The divider registers stand ahead of the band by the plan's clock
# structure, and their paths are timed by setup and hold
lassign [span $divider] divider_low divider_high
puts [format "NOTE divider: its two registers at %.1f to %.1f ps, %.1f to %.1f ps ahead of the rest of clk_tx" \
  $divider_low $divider_high [expr {$tx_low - $divider_high}] [expr {$tx_high - $divider_low}]]
if {[llength $divider_latches] > 0} {
  lassign [span $divider_latches] latch_low latch_high
  puts [format "NOTE divider latch: %d scan lockup latches on the divider's clock net at %.1f to %.1f ps" \
    [llength $divider_latches] $latch_low $latch_high]
}

# Figures for the records
puts [format "clocks %s insertion_tx %.1f insertion_divided %.1f skew_tx %.1f" $corner $tx_high $divided_high [expr {$tx_high - $tx_low}]]
puts "report_clocks: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
