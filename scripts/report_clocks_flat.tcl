# Clock insertion and skew of the flat routed block

source [file join [file dirname [info script]] spare_flops.tcl]
set started [clock milliseconds]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner $::env(FLAT_CORNER)
set tx_insertion_limit [expr {[info exists ::env(TX_INSERTION_LIMIT)] ? $::env(TX_INSERTION_LIMIT) : 650}]
set divided_insertion_limit [expr {[info exists ::env(DIVIDED_INSERTION_LIMIT)] ? $::env(DIVIDED_INSERTION_LIMIT) : 765}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 120}]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "signoff/usb4_tx.limits.toml"}]
set divider_key clocks_divider_skew
set shift_skew_key clocks_shift_skew
set shift_phy_key clocks_shift_phy
if {$mode ni {func shift}} {
  puts "FAIL mode: $mode is neither func nor shift"
  exit 1
}
puts "report_clocks_flat: [expr {$mode eq "func" ? "functional" : "scan shift"}] mode at the $corner corner"
puts "report_clocks_flat: top $::env(TOP_NETLIST), $::env(TOP_SPEF), $::env(TOP_SDC)"
puts "report_clocks_flat: slice $::env(SLICE_NETLIST), $::env(SLICE_SPEF), $::env(SLICE_SDC), $::env(SLICE_VIEWS_SDC)"
if {$mode eq "func"} {
  puts "report_clocks_flat: limits insertion $tx_insertion_limit and $divided_insertion_limit ps, skew $skew_limit ps"
} else {
  puts "report_clocks_flat: limits skew $skew_limit ps, the PHY words' budget from $limits_file"
}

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

proc finish {} {
  global passed failed started
  puts [format "report_clocks_flat: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts "report_clocks_flat: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# Key of the pending list: listed, absent, or why the list cannot be read
proc pending {key} {
  global pending_file
  if {![file readable $pending_file]} {
    return "$pending_file cannot be read"
  }
  set stream [open $pending_file]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      return listed
    }
  }
  return absent
}

# Check whose miss passes while the pending list carries its key
proc judge {name ok detail key} {
  global pending_file
  if {$ok} {
    check $name 1 $detail
    return
  }
  set state [pending $key]
  if {$state eq "listed"} {
    puts "MISS $name: $detail, LISTED in $pending_file under $key"
  } elseif {$state eq "absent"} {
    check $name 0 "$detail, not listed in $pending_file under $key"
  } else {
    check $name 0 "$detail, and $state"
  }
}

# Read one corner and both netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)

# Link the slice module under each instance. Any cell that no Liberty file
# holds stops the link rather than becoming an empty box.
set linked [link_design -no_black_boxes usb4_tx]
check linked $linked [expr {$linked ? "every cell found in the Liberty files or the slice netlist" : "cells missing from Liberty"}]
if {!$linked} {
  finish
}

# Find the slices and their contents
set slices {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0 && [string match usb4_tx_slice* [get_property $cell ref_name]]} {
    lappend slices $name
  }
}
set slices [lsort -dictionary $slices]
set empty {}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    lappend empty $slice
  }
}
check slices [expr {[llength $slices] > 0 && [llength $empty] == 0}] \
  "[llength $slices] instances of usb4_tx_slice, [llength $empty] without contents [join $empty]"
if {[llength $slices] == 0 || $failed > 0} {
  finish
}

# Read each level's parasitics, the slice's under each instance
set spef_problems {}
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  lappend spef_problems "$::env(TOP_SPEF): $message"
}
foreach slice $slices {
  if {[catch {read_spef -path $slice $::env(SLICE_SPEF)} message]} {
    lappend spef_problems "$slice $::env(SLICE_SPEF): $message"
  }
}
check spef [expr {[llength $spef_problems] == 0}] \
  [expr {[llength $spef_problems] == 0 ? "top and [llength $slices] slice copies read" : [join $spef_problems "; "]}]
if {[llength $spef_problems] > 0} {
  finish
}

# Count drivers with loads but without parasitics. Unloaded adder carry
# outputs and tie cells have no net in the SPEF, and do not count.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
set summary [regexp {Found \d+ unannotated drivers} $annotation]
check parasitics [expr {$summary && [llength $bare] == 0}] [expr {$summary ? \
  "[llength $bare] loaded drivers without parasitics [lrange $bare 0 9]" : "no annotation summary from the timer"}]

# Take the top's exceptions on slice pins through those pins. Flat, these
# pins lie inside paths, and -from or -to on them would match nothing.
proc hierarchical_pins {objects} {
  if {[llength $objects] == 0} {
    return 0
  }
  foreach object $objects {
    if {![string match *_p_Pin $object] || ![get_property $object is_hierarchical]} {
      return 0
    }
  }
  return 1
}

proc slice_pins_through {command arguments} {
  set kept {}
  set first {}
  set last {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    set objects [lindex $arguments $index+1]
    if {$word in {-from -to} && [hierarchical_pins $objects]} {
      if {$word eq "-from"} {
        set first [list -through $objects]
      } else {
        set last [list -through $objects]
      }
      incr index
      continue
    }
    lappend kept $word
  }
  sdc_$command {*}$first {*}$kept {*}$last
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command sdc_$command
  proc $command {args} "slice_pins_through $command \$args"
}

# Read the top's constraints with the tree built. Clock arrivals are judged
# without the on-chip variation derates, as in the clock report of the top.
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_log {read_sdc $::env(TOP_SDC)}} message]} {
  check top_sdc 0 "$::env(TOP_SDC): $message"
  finish
}
set_propagated_clock [all_clocks]
unset_timing_derate
set unmatched [regexp -all -line {not found|does nothing|nothing is named|matches nothing|no path can|not a valid} $sdc_log]
set expected {clk_tx div2 div4 clk_ring}
if {$mode eq "shift"} {
  set expected {clk_tx clk_ring}
  foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    lappend expected phy${index}_clk
  }
}
set absent {}
foreach name $expected {
  if {[llength [get_clocks -quiet $name]] == 0} {
    lappend absent $name
  }
}
check top_sdc [expr {$unmatched == 0 && [llength $absent] == 0}] \
  "$::env(TOP_SDC) read, $unmatched lines that match nothing, clocks missing: [expr {[llength $absent] ? $absent : "none"}]"
if {[llength $absent] > 0} {
  finish
}

# In shift, test_mode must hold both bypass multiplexers on clk_tx, or the
# slices have no clock at all
if {$mode eq "shift"} {
  set bypassed {}
  set missing {}
  foreach name {u_div2_mux u_div4_mux} {
    set output [get_pins -quiet -of_objects [get_cells -quiet u_clkdiv.$name.u_cell] -filter "direction == output"]
    if {[llength $output] == 1 && "clk_tx" in [lmap clock [get_property $output clocks] {get_name $clock}]} {
      lappend bypassed [format "%s %.1f ps" [get_full_name $output] [get_property $output arrival_max_rise]]
    } else {
      lappend missing u_clkdiv.$name
    }
  }
  check bypass [expr {[llength $missing] == 0}] [expr {[llength $missing] == 0 ? \
    "clk_tx passes both bypass multiplexers: [join $bypassed {, }]" : "no clk_tx at the output of [join $missing { and }]"}]
  if {[llength $missing] > 0} {
    finish
  }
}

# Read the slice's constraints for the pin window. A separate interpreter
# runs only the clock commands and skips the rest.
proc read_slice_constraints {file} {
  set reader [interp create]
  $reader eval [list set sdc_file $file]
  set status [catch {$reader eval {
    set uncertainty {}
    set latency {}
    set clocks {}
    proc get_clocks {args} {
      return [lindex $args end]
    }
    foreach command {get_ports get_pins get_cells get_nets all_registers all_inputs all_outputs} {
      proc $command {args} "return \[list $command {*}\$args\]"
    }
    proc all_clocks {} {
      return $::clocks
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock]
    }
    proc create_clock {args} {
      lappend ::clocks [lindex $args [lsearch -exact $args -name]+1]
    }
    proc set_clock_uncertainty {args} {
      set side both
      set from {}
      set to {}
      set value {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -setup - -hold {
            set side [string range $word 1 end]
          }
          -from - -to {
            incr index
            set [string range $word 1 end] [lindex $args $index]
          }
          default {
            if {[string is double -strict $word]} {
              set value $word
            } else {
              set clocks $word
            }
          }
        }
      }
      if {$value eq ""} {
        error "set_clock_uncertainty without a value: $args"
      }
      set sides [expr {$side eq "both" ? {setup hold} : $side}]
      foreach side $sides {
        if {$from ne ""} {
          foreach a $from {
            foreach b $to {
              dict set ::uncertainty $side $a>$b $value
            }
          }
        } else {
          foreach clock $clocks {
            dict set ::uncertainty $side $clock $value
          }
        }
      }
    }
    proc set_clock_latency {args} {
      dict set ::latency [lindex $args end] [lindex $args end-1]
    }
    set input_min {}
    proc set_input_delay {args} {
      set index [lsearch -exact $args -min]
      if {$index < 0 || ![string is double -strict [lindex $args $index+1]]} {
        return
      }
      set ports [lindex $args end]
      if {[lindex $ports 0] ne "get_ports"} {
        return
      }
      foreach port [concat {*}[lrange $ports 1 end]] {
        dict set ::input_min $port [lindex $args $index+1]
      }
    }
    foreach command {create_generated_clock set_clock_transition set_propagated_clock set_timing_derate
      set_case_analysis set_driving_cell set_load set_output_delay set_input_transition
      set_max_transition set_max_capacitance set_max_fanout set_units set_false_path set_multicycle_path
      set_max_delay set_min_delay} {
      proc $command {args} {}
    }
    rename source tcl_source
    proc source {file args} {
      if {[file extension $file] eq ".sdc"} {
        uplevel #0 [list tcl_source $file]
      }
    }
    proc unknown {args} {
      error "the report cannot read [lindex $args 0] in a slice SDC"
    }
    tcl_source $sdc_file
  }} message]
  if {$status} {
    interp delete $reader
    error "$file: $message"
  }
  set result [list clocks [$reader eval {set clocks}] uncertainty [$reader eval {set uncertainty}] \
    latency [$reader eval {set latency}] input_min [$reader eval {set input_min}]]
  interp delete $reader
  return $result
}

# The window is the uncertainty that each div2 and div4 crossing carries
# beyond the capturing clock's own, and it must be the same each way
set window ""
set window_problem ""
if {[catch {
  set slice_constraints [read_slice_constraints $::env(SLICE_SDC)]
  set views_constraints [read_slice_constraints $::env(SLICE_VIEWS_SDC)]
} message]} {
  set window_problem $message
} else {
  set uncertainty [dict get $slice_constraints uncertainty]
  set widths {}
  set quoted {}
  foreach side {setup hold} {
    foreach {from to} {div2 div4 div4 div2} {
      if {![dict exists $uncertainty $side $from>$to] || ![dict exists $uncertainty $side $to]} {
        set window_problem "$::env(SLICE_SDC) sets no $side uncertainty from $from to $to beside that of $to"
        break
      }
      set crossing [dict get $uncertainty $side $from>$to]
      set own [dict get $uncertainty $side $to]
      lappend widths [expr {$crossing - $own}]
      lappend quoted "$side $from to $to $crossing over $own"
    }
  }
  if {$window_problem eq ""} {
    lassign [span $widths] window high
    if {$high - $window > 0.001} {
      set window_problem "$::env(SLICE_SDC) widens the crossings unequally ([join $quoted {, }])"
    }
  }
  foreach name {div2 div4} {
    if {$name ni [dict get $views_constraints clocks]} {
      set window_problem "$::env(SLICE_VIEWS_SDC) creates no clock $name"
    }
  }
  set latency [dict get $views_constraints latency]
  set centre [expr {([dict exists $latency div4] ? [dict get $latency div4] : 0) - \
    ([dict exists $latency div2] ? [dict get $latency div2] : 0)}]
}
check slice_window [expr {$window_problem eq ""}] [expr {$window_problem eq "" ? \
  [format "div4 %+.1f ps of div2 at the slice pins, plus or minus %.1f ps: %s in %s, no latency in %s" \
    $centre $window [join $quoted {, }] $::env(SLICE_SDC) $::env(SLICE_VIEWS_SDC)] : $window_problem}]

# Slice of a pin name, or an empty string at the top
proc slice_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::slices ? $first : ""}]
}

# Clock of every register pin and its arrival from the clk_tx or clk_ring
# pin. A pin whose falling arrival leads its rising one is inverted, which
# the report does not take apart.
set domains [expr {$mode eq "func" ? {clk_tx div2 div4 clk_ring} : {clk_tx clk_ring}}]
set unclocked {}
set inverted {}
set shared {}
set spare_tied 0
set spare_loose {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]

  # Leave out spare flops, which are tied and take no clock
  if {[spare_flop_of $name] ne ""} {
    if {[spare_pin_tied $name]} {
      incr spare_tied
    } else {
      lappend spare_loose $name
    }
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $domains} {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} {
    lappend shared "$name ($clocks)"
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    lappend unclocked $name
    continue
  }
  if {$fall < $rise} {
    lappend inverted $name
  }
  set at($name) $rise
  set clock_of($name) $clocks
  set cell [get_cells -of_objects $pin]
  set macro [string match fakeram* [get_property $cell ref_name]]
  dict lappend sinks $clocks [list $name [slice_of $name] $macro]
}
check register_clocks [expr {[llength $unclocked] + [llength $inverted] + [llength $shared] == 0}] \
  "[array size at] register clock pins, [llength $unclocked] without a clock [lrange $unclocked 0 4],\
  [llength $shared] with two [lrange $shared 0 2], [llength $inverted] inverted [lrange $inverted 0 4]"
check spare_flops [expr {[llength $spare_loose] == 0}] \
  "$spare_tied spare flops left out, their clock pins on their clusters' TIELO, [llength $spare_loose] not [lrange $spare_loose 0 4]"
foreach name $domains {
  if {![dict exists $sinks $name]} {
    check register_clocks 0 "no register of $name"
    finish
  }
}

# Show the root's late and early arrival, the late one being used below
set root [get_pins -quiet clk_tx_root_buffer/Y]
if {$root ne ""} {
  puts [format "report_clocks_flat: clk_tx_root_buffer/Y late %.1f ps, early %.1f ps" \
    [get_property $root arrival_max_rise] [get_property $root arrival_min_rise]]
}

# Group the sinks. The divider's own two registers take clk_tx at the pin and
# launch div2 and div4, so they are kept apart.
set groups {}
set divider {}
set divider_latches {}
foreach item [dict get $sinks clk_tx] {
  lassign $item name slice macro
  if {$slice ne ""} {
    dict lappend groups "clk_tx $slice" $name
  } elseif {[string match {u_clkdiv.div[24]_q*} $name]} {
    lappend divider $name
  } elseif {[string match scan_lockup_leaf_* $name]} {
    # The scan chain's lockup latch after the divider's registers hangs on
    # their clock net (floorplan document, "Scan chains")
    lappend divider_latches $name
  } elseif {$macro} {
    dict lappend groups "clk_tx sram" $name
  } else {
    dict lappend groups "clk_tx top" $name
  }
}
check divider [expr {[llength $divider] == 2}] "[llength $divider] divider registers [join $divider]"
foreach clock [lrange $domains 1 end] {
  foreach item [dict get $sinks $clock] {
    lassign $item name slice macro
    dict lappend groups "$clock [expr {$slice eq "" ? "top" : $slice}]" $name
  }
}

proc arrivals {names} {
  return [lmap name $names {set ::at($name)}]
}

# The scan lockup latch after the divider's registers shares their clock net
if {[llength $divider_latches] > 0} {
  lassign [span [arrivals $divider]] low high
  lassign [span [arrivals $divider_latches]] latch_low latch_high
  check divider_latch [expr {$latch_low >= $low - 10 && $latch_high <= $high + 10}] \
    [format "%d scan lockup latches at %.1f to %.1f ps, with the divider's registers at %.1f to %.1f ps" \
      [llength $divider_latches] $latch_low $latch_high $low $high]
}

puts [format "%-22s %6s %9s %9s %9s" group sinks min_ps max_ps spread_ps]
proc group_line {label names} {
  lassign [span [arrivals $names]] low high
  puts [format "%-22s %6d %9.1f %9.1f %9.1f" $label [llength $names] $low $high [expr {$high - $low}]]
}
group_line "clk_tx divider" $divider
if {[llength $divider_latches] > 0} {
  group_line "clk_tx divider latch" $divider_latches
}
foreach label [lsort -dictionary [dict keys $groups]] {
  group_line $label [dict get $groups $label]
}

# Members of a domain, optionally inside the slices only
proc domain {clock {where all}} {
  set names {}
  dict for {label members} $::groups {
    lassign $label group place
    if {$group eq $clock && ($where eq "all" || $place in $::slices)} {
      lappend names {*}$members
    }
  }
  return $names
}

# Spread of clk_tx with the divider's two registers, whose miss passes while
# the pending list carries it
proc check_divider {others} {
  global divider divider_latches skew_limit divider_key
  lassign [span [arrivals $others]] low high
  lassign [span [concat [arrivals $others] [arrivals $divider] [arrivals $divider_latches]]] all_low all_high
  lassign [span [arrivals $divider]] divider_low divider_high
  set detail [format "%.1f ps, %.1f to %.1f ps with the divider's two registers at %.1f to %.1f ps, %.1f to %.1f ps ahead of the rest" \
    [expr {$all_high - $all_low}] $all_low $all_high $divider_low $divider_high \
    [expr {$low - $divider_high}] [expr {$high - $divider_low}]]
  judge skew_clk_tx_divider [expr {$all_high - $all_low <= $skew_limit}] $detail $divider_key
}

# div4 less div2 at each slice's pins, taken at the loads of each pin's net
# inside the slice, since a hierarchical pin has no arrival of its own
proc check_pin_window {} {
  global slices window centre
  set offsets {}
  set pin_problem ""
  foreach slice $slices {
    foreach name {clk_div2 clk_div4} {
      set loads {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$name] -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} {
          lappend loads [get_property $pin arrival_max_rise]
        }
      }
      if {[llength $loads] == 0 || ![string is double -strict [lindex $loads 0]]} {
        set pin_problem "no load with an arrival behind $slice/$name"
        break
      }
      set pin_at($name) [lindex [span $loads] 1]
    }
    if {$pin_problem ne ""} {
      break
    }
    set offset [expr {$pin_at(clk_div4) - $pin_at(clk_div2)}]
    lappend offsets $offset
    puts [format "pins %-10s div2 %7.1f ps  div4 %7.1f ps  div4 less div2 %+6.1f ps" $slice $pin_at(clk_div2) \
      $pin_at(clk_div4) $offset]
  }
  if {$pin_problem ne "" || $window eq ""} {
    check pin_window 0 [expr {$pin_problem ne "" ? $pin_problem : "no window from the slice's constraints"}]
  } else {
    lassign [span $offsets] low high
    check pin_window [expr {$low >= $centre - $window && $high <= $centre + $window}] \
      [format "div4 reaches the pins %+.1f to %+.1f ps after div2 in %d slices, window %+.1f plus or minus %.1f ps" \
        $low $high [llength $offsets] $centre $window]
  }
}

# Scan shift mode, one test clock over the top and the slices
if {$mode eq "shift"} {
  set top_names [dict get $groups "clk_tx top"]
  set sram_names [expr {[dict exists $groups "clk_tx sram"] ? [dict get $groups "clk_tx sram"] : {}}]
  set slice_names [domain clk_tx slices]
  if {[llength $slice_names] == 0} {
    check skew_clk_tx 0 "no register inside the slices takes clk_tx"
    finish
  }
  group_line "clk_tx slices" $slice_names

  # Sort the slices' registers by the slice pin behind them, since in shift
  # both pins carry clk_tx
  set behind [dict create clk_div2 {} clk_div4 {}]
  foreach slice $slices {
    foreach pin_name {clk_div2 clk_div4} {
      foreach pin [get_fanout -from [get_pins $slice/$pin_name] -trace_arcs all] {
        set name [get_full_name $pin]
        if {[info exists clock_of($name)] && $clock_of($name) eq "clk_tx"} {
          dict lappend behind $pin_name $name
        }
      }
    }
  }
  foreach pin_name {clk_div2 clk_div4} {
    if {[llength [dict get $behind $pin_name]] > 0} {
      group_line "clk_tx slices $pin_name" [dict get $behind $pin_name]
    }
  }

  # Spread of clk_tx over the top, its SRAMs and every slice together. The
  # SRAMs stay in, because their gates are open in test mode and capture
  # times paths into and out of them.
  set full_rate [domain clk_tx]
  set ranked [lsort -real -index 1 [lmap name $full_rate {list $name $at($name)}]]
  lassign [lindex $ranked 0] low_name tx_low
  lassign [lindex $ranked end] high_name tx_high
  lassign [span [arrivals $top_names]] top_low top_high
  lassign [span [arrivals $slice_names]] slices_low slices_high
  set sram_range [expr {[llength $sram_names] ? [format "%.1f to %.1f ps" {*}[span [arrivals $sram_names]]] : "none"}]
  set top_mean [expr {[tcl::mathop::+ {*}[arrivals $top_names]] / [llength $top_names]}]
  set leads {}
  foreach pin_name {clk_div2 clk_div4} {
    set names [dict get $behind $pin_name]
    if {[llength $names] > 0} {
      lappend leads [format "%.1f ps behind %s (%.1f to %.1f ps, %d)" \
        [expr {$top_mean - [tcl::mathop::+ {*}[arrivals $names]] / [llength $names]}] $pin_name \
        {*}[span [arrivals $names]] [llength $names]]
    }
  }
  set sorted [expr {[llength [dict get $behind clk_div2]] + [llength [dict get $behind clk_div4]]}]
  if {$sorted != [llength $slice_names]} {
    lappend leads "[expr {[llength $slice_names] - $sorted}] registers behind neither pin or both"
  }
  judge skew_clk_tx [expr {$tx_high - $tx_low <= $skew_limit}] \
    [format "%.1f ps over %d register and SRAM clock pins, the divider's two registers aside, from %.1f ps at %s\
      to %.1f ps at %s, top registers %.1f to %.1f ps (%d), SRAMs %s (%d), slices %.1f to %.1f ps (%d),\
      the slices ahead of the top's mean of %.1f ps by %s, limit %s" \
      [expr {$tx_high - $tx_low}] [llength $full_rate] $tx_low $low_name $tx_high $high_name $top_low $top_high \
      [llength $top_names] $sram_range [llength $sram_names] $slices_low $slices_high [llength $slice_names] \
      $top_mean [join $leads " and "] $skew_limit] \
    $shift_skew_key
  set names [domain clk_ring]
  lassign [span [arrivals $names]] low high
  set skew(clk_ring) [expr {$high - $low}]
  judge skew_clk_ring [expr {$high - $low <= $skew_limit}] \
    [format "%.1f ps, %.1f to %.1f ps over %d registers" [expr {$high - $low}] $low $high [llength $names]] \
    $shift_skew_key
  check_divider $full_rate

  # Test-mode capture into the slices. The slice's shift constraints let the
  # beats and rst_div change a bound before its mean register arrival behind
  # clk_div2 and clk_div4; the slice is repaired and signed off for data no
  # earlier. The top's data must keep to it: at each slice's input buffer,
  # the earliest arrival less that mean, against the bound.
  set capture_problem ""
  if {[catch {
    set bounds [dict get $slice_constraints input_min]
  } message]} {
    set capture_problem "no -min input delays from $::env(SLICE_SDC): $message"
  }
  foreach {class patterns pin_name} {
    beats {in_data[*] in_kind[*] in_valid lane_state[*]} clk_div2
    rst_div {rst_div} clk_div4
  } {
    if {$capture_problem ne ""} {
      check capture_$class 0 $capture_problem
      continue
    }
    set bound ""
    foreach pattern $patterns {
      if {![dict exists $bounds $pattern]} {
        set bound ""
        break
      }
      set value [dict get $bounds $pattern]
      set bound [expr {$bound eq "" ? $value : min($bound, $value)}]
    }
    if {$bound eq ""} {
      check capture_$class 0 "$::env(SLICE_SDC) gives no -min input delay for each of $patterns"
      continue
    }
    set worst ""
    set worst_at ""
    set missing {}
    set counted 0
    foreach slice $slices {
      set references {}
      foreach name [dict get $behind $pin_name] {
        if {[slice_of $name] ne $slice} {
          continue
        }
        set pin [get_pins $name]
        lappend references [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      }
      if {[llength $references] == 0} {
        lappend missing "$slice: no register behind $pin_name"
        continue
      }
      set reference [expr {[tcl::mathop::+ {*}$references] / [llength $references]}]
      foreach pattern $patterns {
        set ports [get_pins -quiet $slice/$pattern]
        if {[llength $ports] == 0} {
          lappend missing "$slice/$pattern"
          continue
        }
        foreach port $ports {
          set loads {}
          foreach load [get_fanout -from $port -levels 1] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input" \
              && [slice_of [get_full_name $load]] eq $slice} {
              lappend loads $load
            }
          }
          if {[llength $loads] == 0} {
            lappend missing "[get_full_name $port] without a load"
            continue
          }
          foreach load $loads {
            foreach side {arrival_min_rise arrival_min_fall} {
              set value [get_property $load $side]
              if {![string is double -strict $value]} {
                lappend missing "[get_full_name $load] without $side"
                continue
              }
              set delay [expr {$value - $reference}]
              incr counted
              if {$worst eq "" || $delay < $worst} {
                set worst $delay
                set worst_at [get_full_name $port]
              }
            }
          }
        }
      }
    }
    if {[llength $missing] > 0 || $worst eq ""} {
      check capture_$class 0 "[llength $missing] pins or slices without a figure, as [join [lrange $missing 0 2] {, }]"
      continue
    }
    check capture_$class [expr {$worst >= $bound}] \
      [format "earliest data %+.1f ps from the mean register arrival behind %s, at %s, over %d arrivals in %d slices;\
        the slice's shift constraints allow %+.1f ps" $worst $pin_name $worst_at $counted [llength $slices] $bound]
    set capture($class) $worst
  }

  # Read the PHY words' shift budget from the top's limits
  set budget_problem ""
  if {[catch {
    set tables {}
    set kind root
    set table {}
    set stream [open $limits_file]
    set lines [split [read $stream] "\n"]
    close $stream
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> heading]} {
        lappend tables [list $kind $table]
        set kind $heading
        set table {}
      } elseif {[regexp {^(\w+)\s*=\s*\[(.*)\]$} $line -> key items]} {
        dict set table $key [lmap item [split $items ,] {string trim [string trim $item] \"}]
      } elseif {[regexp {^(\w+)\s*=\s*(\S+)$} $line -> key value]} {
        dict set table $key [string trim $value \"]
      } else {
        error "$limits_file: cannot read the line $line"
      }
    }
    lappend tables [list $kind $table]
    set clock_limits {}
    set port_limits {}
    foreach item $tables {
      lassign $item kind table
      if {![dict exists $table name] || ![dict exists $table modes] || "shift" ni [dict get $table modes]} {
        continue
      }
      if {$kind eq "timing.clock" && "phy*_clk" in [dict get $table name]} {
        lappend clock_limits $table
      } elseif {$kind eq "timing.port" && "phy*" in [dict get $table name]} {
        lappend port_limits $table
      }
    }
    if {[llength $clock_limits] != 1 || [llength $port_limits] != 1} {
      error "$limits_file holds [llength $clock_limits] shift entries for phy*_clk and [llength $port_limits] for phy*"
    }
    set clock_limits [lindex $clock_limits 0]
    set port_limits [lindex $port_limits 0]
    if {[dict get $port_limits against] ne "pin"} {
      error "$limits_file budgets phy* against [dict get $port_limits against], not the clock's pin"
    }
    set period [expr {1000.0 * [dict get $clock_limits period_ns]}]
    lassign [lmap value [dict get $clock_limits uncertainty_ns] {expr {1000.0 * $value}}] hold_uncertainty setup_uncertainty
    lassign [lmap value [dict get $port_limits output_ns] {expr {1000.0 * $value}}] output_min output_max
    foreach value [list $period $hold_uncertainty $setup_uncertainty $output_min $output_max] {
      if {![string is double -strict $value]} {
        error "$limits_file gives the phy* budget incompletely"
      }
    }
  } message]} {
    set budget_problem $message
  }
  check phy_budget [expr {$budget_problem eq ""}] [expr {$budget_problem eq "" ? \
    [format "output delay %.0f to %.0f ps against phy{s}_clk at its pin, uncertainty %.0f and %.0f ps, period %.0f ps, from %s" \
      $output_min $output_max $hold_uncertainty $setup_uncertainty $period $limits_file] : $budget_problem}]
  if {$budget_problem ne ""} {
    finish
  }

  # Judge each forwarded clock against its words. The margins come from the
  # arrivals and the limits, without credit for the clock path that the
  # words and the clock share. The timer's slack through the top's SDC gives
  # that credit, which is at most the clock's early to late difference at the
  # pin, so a slack outside that band shows an SDC that budgets the words
  # otherwise than the limits.
  set hold_worst ""
  set setup_worst ""
  foreach slice $slices {
    regexp {(\d+)$} $slice -> index
    set name phy${index}_clk
    set clock_port [get_ports -quiet $name]
    set words [get_ports -quiet "phy${index}_word[*] phy${index}_active"]
    set problem ""
    if {$clock_port eq "" || $name ni [lmap clock [get_property $clock_port clocks] {get_name $clock}]} {
      set problem "no clock $name at the port $name"
    } elseif {[llength $words] == 0} {
      set problem "no port phy${index}_word or phy${index}_active"
    }
    if {$problem eq ""} {
      set clock_late [get_property $clock_port arrival_max_rise]
      set clock_early [get_property $clock_port arrival_min_rise]
      set early {}
      set late {}
      foreach word $words {
        lappend early [get_property $word arrival_min_rise] [get_property $word arrival_min_fall]
        lappend late [get_property $word arrival_max_rise] [get_property $word arrival_max_fall]
      }
      foreach value [concat $clock_late $clock_early $early $late] {
        if {![string is double -strict $value]} {
          set problem "an arrival of $name or of its words is missing"
          break
        }
      }
    }
    if {$problem ne ""} {
      check $name 0 $problem
      continue
    }
    set word_low [lindex [span $early] 0]
    set word_high [lindex [span $late] 1]
    set margin [dict create \
      hold [expr {$word_low - $clock_late - $hold_uncertainty + $output_min}] \
      setup [expr {$period + $clock_early - $setup_uncertainty - $output_max - $word_high}]]

    # Take the timer's worst path to each word
    set timed 0
    set strangers {}
    set timer {}
    foreach {delay side} {min hold max setup} {
      set slack ""
      foreach path [find_timing_paths -to $words -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set end_clock [get_property $path endpoint_clock]
        set end_clock [expr {$end_clock eq "" ? "no clock" : [get_name $end_clock]}]
        set start [get_full_name [get_property $path startpoint]]
        if {$end_clock ne $name || [slice_of $start] ne $slice} {
          lappend strangers "[get_full_name [get_property $path endpoint]] on $end_clock from $start"
          continue
        }
        if {$side eq "hold"} {
          incr timed
        }
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      dict set timer $side $slack
    }
    set credit [expr {$clock_late - $clock_early}]
    set agrees 1
    foreach side {hold setup} {
      set slack [dict get $timer $side]
      set own [dict get $margin $side]
      if {$slack eq "" || $slack < $own - 0.5 || $slack > $own + $credit + 0.5} {
        set agrees 0
      }
    }
    set hold [dict get $margin hold]
    set setup [dict get $margin setup]
    set slacks {}
    foreach side {hold setup} {
      if {[dict get $timer $side] eq ""} {
        lappend slacks none
      } else {
        lappend slacks [format %+.1f [dict get $timer $side]]
      }
    }
    set timer_text [expr {$slacks eq "none none" ? "no timer slack against $name" : "timer slack [join $slacks { and }] ps"}]
    set detail [format "clock at the pin %.1f ps (early %.1f ps), words %.1f to %.1f ps over %d pins, hold %+.1f ps,\
      setup %+.1f ps, %s, %d of %d words timed against %s from %s" \
      $clock_late $clock_early $word_low $word_high [llength $words] $hold $setup $timer_text \
      $timed [llength $words] $name $slice]
    if {[llength $strangers] > 0} {
      check $name 0 "$detail, and [llength $strangers] paths timed otherwise, as [join [lrange $strangers 0 1] {, }]"
      continue
    }
    if {!$agrees || $timed != [llength $words]} {
      check $name 0 "$detail, so the top's SDC does not hold the budget of the limits"
      continue
    }
    judge $name [expr {$hold >= 0 && $setup >= 0}] $detail $shift_phy_key
    if {$hold_worst eq "" || $hold < $hold_worst} {
      set hold_worst $hold
    }
    if {$setup_worst eq "" || $setup < $setup_worst} {
      set setup_worst $setup
    }
  }

  check_pin_window

  # Figures for the records
  lassign [span [arrivals $divider]] divider_low divider_high
  puts [format "clocks_flat_shift %s skew_tx %.1f top %.1f %.1f slices %.1f %.1f divider %.1f %.1f skew_ring %.1f phy_hold %s phy_setup %s capture_beats %s capture_rst_div %s" \
    $corner [expr {$tx_high - $tx_low}] $top_low $top_high $slices_low $slices_high $divider_low $divider_high \
    $skew(clk_ring) [expr {$hold_worst eq "" ? "-" : [format %.1f $hold_worst]}] \
    [expr {$setup_worst eq "" ? "-" : [format %.1f $setup_worst]}] \
    [expr {[info exists capture(beats)] ? [format %.1f $capture(beats)] : "-"}] \
    [expr {[info exists capture(rst_div)] ? [format %.1f $capture(rst_div)] : "-"}]]
  finish
}
# Insertion from the clk_tx pin
set full_rate [domain clk_tx]
lassign [span [arrivals $full_rate]] tx_low tx_high
set sram_count [llength [expr {[dict exists $groups "clk_tx sram"] ? [dict get $groups "clk_tx sram"] : {}}]]
check tx_insertion [expr {$tx_high <= $tx_insertion_limit}] \
  [format "%.1f ps to the latest of %d full-rate registers and SRAM pins (%d SRAMs), limit %s" \
    $tx_high [llength $full_rate] $sram_count $tx_insertion_limit]
set divided {}
foreach clock {div2 div4} {
  lappend divided {*}[domain $clock]
}
set outside [expr {[llength $divided] - [llength [domain div2 slices]] - [llength [domain div4 slices]]}]
lassign [span [arrivals $divided]] divided_low divided_high
check divided_insertion [expr {$divided_high <= $divided_insertion_limit}] \
  [format "%.1f ps to the latest of %d div2 and div4 registers, %d of them outside the slices, limit %s" \
    $divided_high [llength $divided] $outside $divided_insertion_limit]

# Skew within each domain
check skew_clk_tx [expr {$tx_high - $tx_low <= $skew_limit}] \
  [format "%.1f ps, %.1f to %.1f ps over %d registers and SRAMs, the divider's two registers aside" \
    [expr {$tx_high - $tx_low}] $tx_low $tx_high [llength $full_rate]]
foreach clock {div2 div4 clk_ring} {
  set names [domain $clock]
  lassign [span [arrivals $names]] low high
  set skew($clock) [expr {$high - $low}]
  check skew_$clock [expr {$high - $low <= $skew_limit}] \
    [format "%.1f ps, %.1f to %.1f ps over %d registers" [expr {$high - $low}] $low $high [llength $names]]
}

# The divider's registers with the rest of clk_tx. Their miss passes only
# while the pending list carries it.
check_divider $full_rate

# Register pairs between two clocks, from the timing paths between them. An
# endpoint that fills its path count gets its starts from its fanin over the
# enabled timing arcs instead, so that no start of the launching clock is
# missed.
set path_cap 64
proc clock_pin_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  return [expr {[llength $clock_pin] == 1 ? [get_full_name $clock_pin] : ""}]
}

proc pair_kind {from to start end} {
  set start_slice [slice_of $start]
  set end_slice [slice_of $end]
  if {$start_slice eq "" && $end_slice eq ""} {
    return "top $from to $to"
  } elseif {$start_slice eq ""} {
    return "top $from to slice $to"
  } elseif {$end_slice eq ""} {
    return "slice $from to top $to"
  } elseif {$start_slice eq $end_slice} {
    return "slice $from to $to"
  }
  return "slice $from to another slice $to"
}

set pairs {}
set port_paths 0
set traced 0
set untraced {}
foreach {from to} {clk_tx div2 div2 clk_tx div2 div4 div4 div2 clk_tx div4 div4 clk_tx} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
  set per_end {}
  foreach path $paths {
    set start [clock_pin_of [get_property $path startpoint]]
    set data_end [get_property $path endpoint]
    set end [clock_pin_of $data_end]
    if {$start eq "" || $end eq "" || ![info exists at($start)] || ![info exists at($end)]} {
      incr port_paths
      continue
    }
    dict incr per_end $end
    set data_pin($end) $data_end
    dict set pairs [pair_kind $from $to $start $end] "$start $end" [expr {$at($end) - $at($start)}]
  }
  dict for {end count} $per_end {
    if {$count < $path_cap} {
      continue
    }
    incr traced
    set found 0
    foreach pin [get_fanin -to $data_pin($end) -flat -startpoints_only -trace_arcs enabled] {
      set start [clock_pin_of $pin]
      if {$start ne "" && [info exists clock_of($start)] && $clock_of($start) eq $from} {
        dict set pairs [pair_kind $from $to $start $end] "$start $end" [expr {$at($end) - $at($start)}]
        incr found
      }
    }
    if {$found == 0} {
      lappend untraced $end
    }
  }
}
check crossing_paths [expr {[llength $untraced] == 0}] \
  "$traced endpoints with $path_cap paths or more traced through their fanin, [llength $untraced] of them\
  without a start [lrange $untraced 0 2]; $port_paths paths from or to ports left out"

# Judge each kind of pair, as the capturing clock's arrival less the
# launching one's. The three kinds of the clocking plan must be present.
puts [format "%-32s %6s %9s %9s" crossing pairs min_ps max_ps]
foreach kind [lsort [dict keys $pairs]] {
  lassign [span [dict values [dict get $pairs $kind]]] low high
  puts [format "%-32s %6d %9.1f %9.1f" $kind [dict size [dict get $pairs $kind]] $low $high]
}
foreach {kind meaning} {
  "top clk_tx to slice div2" "slot registers into the slices' input registers"
  "slice div2 to top clk_tx" "in_credit and in_marker into the top's samplers"
  "slice div2 to div4" "gearbox and PHY word registers inside each slice"
} {
  if {![dict exists $pairs $kind]} {
    check "pairs $kind" 0 "no timing path found for the $meaning"
    continue
  }
  set without {}
  foreach slice $slices {
    if {[llength [dict filter [dict get $pairs $kind] script {pair difference} {string match "*$slice/*" $pair}]] == 0} {
      lappend without $slice
    }
  }
  check "slices $kind" [expr {[llength $without] == 0}] \
    "pairs found for the $meaning in [expr {[llength $slices] - [llength $without]}] of [llength $slices] slices [join $without]"
}
foreach kind [lsort [dict keys $pairs]] {
  set worst 0
  set worst_pair {}
  dict for {pair difference} [dict get $pairs $kind] {
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_pair $pair
    }
  }
  set modules {}
  foreach pair [dict keys [dict get $pairs $kind]] {
    set end [lindex [split [lindex $pair 1] /] end-1]
    dict incr modules [lindex [split $end .] 0]
  }
  puts "crossing $kind, pairs by capturing module: [join [lmap {module count} $modules {string cat $module " " $count}] {, }]"
  lassign [span [dict values [dict get $pairs $kind]]] low high
  check "pairs $kind" [expr {abs($worst) <= $skew_limit}] \
    [format "%d pairs, %.1f to %.1f ps, worst %+.1f ps at %s" [dict size [dict get $pairs $kind]] $low $high \
      $worst [join $worst_pair " -> "]]
}

check_pin_window

# Figures for the records
puts [format "clocks_flat %s insertion_tx %.1f insertion_divided %.1f skew_tx %.1f skew_div2 %.1f skew_div4 %.1f skew_ring %.1f" \
  $corner $tx_high $divided_high [expr {$tx_high - $tx_low}] $skew(div2) $skew(div4) $skew(clk_ring)]
finish
