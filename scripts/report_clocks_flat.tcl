# Clock insertion and skew of the flat routed block

set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set tx_insertion_limit [expr {[info exists ::env(TX_INSERTION_LIMIT)] ? $::env(TX_INSERTION_LIMIT) : 650}]
set divided_insertion_limit [expr {[info exists ::env(DIVIDED_INSERTION_LIMIT)] ? $::env(DIVIDED_INSERTION_LIMIT) : 765}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 120}]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
set divider_key clocks_divider_skew
puts "report_clocks_flat: functional mode at the $corner corner"
puts "report_clocks_flat: top $::env(TOP_NETLIST), $::env(TOP_SPEF), $::env(TOP_SDC)"
puts "report_clocks_flat: slice $::env(SLICE_NETLIST), $::env(SLICE_SPEF), $::env(SLICE_SDC), $::env(SLICE_VIEWS_SDC)"
puts "report_clocks_flat: limits insertion $tx_insertion_limit and $divided_insertion_limit ps, skew $skew_limit ps"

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
set absent {}
foreach name {clk_tx div2 div4 clk_ring} {
  if {[llength [get_clocks -quiet $name]] == 0} {
    lappend absent $name
  }
}
check top_sdc [expr {$unmatched == 0 && [llength $absent] == 0}] \
  "$::env(TOP_SDC) read, $unmatched lines that match nothing, clocks missing: [expr {[llength $absent] ? $absent : "none"}]"
if {[llength $absent] > 0} {
  finish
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
    foreach command {create_generated_clock set_clock_transition set_propagated_clock set_timing_derate
      set_case_analysis set_driving_cell set_load set_input_delay set_output_delay set_input_transition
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
    latency [$reader eval {set latency}]]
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
set domains {clk_tx div2 div4 clk_ring}
set unclocked {}
set inverted {}
set shared {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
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
foreach item [dict get $sinks clk_tx] {
  lassign $item name slice macro
  if {$slice ne ""} {
    dict lappend groups "clk_tx $slice" $name
  } elseif {[string match {u_clkdiv.div[24]_q*} $name]} {
    lappend divider $name
  } elseif {$macro} {
    dict lappend groups "clk_tx sram" $name
  } else {
    dict lappend groups "clk_tx top" $name
  }
}
check divider [expr {[llength $divider] == 2}] "[llength $divider] divider registers [join $divider]"
foreach clock {div2 div4 clk_ring} {
  foreach item [dict get $sinks $clock] {
    lassign $item name slice macro
    dict lappend groups "$clock [expr {$slice eq "" ? "top" : $slice}]" $name
  }
}

proc arrivals {names} {
  return [lmap name $names {set ::at($name)}]
}

puts [format "%-22s %6s %9s %9s %9s" group sinks min_ps max_ps spread_ps]
proc group_line {label names} {
  lassign [span [arrivals $names]] low high
  puts [format "%-22s %6d %9.1f %9.1f %9.1f" $label [llength $names] $low $high [expr {$high - $low}]]
}
group_line "clk_tx divider" $divider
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
set listed 0
set pending_problem ""
if {![file readable $pending_file]} {
  set pending_problem "$pending_file cannot be read"
} else {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq $divider_key} {
      set listed 1
    }
  }
  close $stream
}
lassign [span [concat [arrivals $full_rate] [arrivals $divider]]] all_low all_high
lassign [span [arrivals $divider]] divider_low divider_high
set detail [format "%.1f ps, %.1f to %.1f ps with the divider's two registers at %.1f to %.1f ps, %.1f to %.1f ps ahead of the rest" \
  [expr {$all_high - $all_low}] $all_low $all_high $divider_low $divider_high \
  [expr {$tx_low - $divider_high}] [expr {$tx_high - $divider_low}]]
if {$all_high - $all_low <= $skew_limit} {
  check skew_clk_tx_divider 1 $detail
} elseif {$pending_problem ne ""} {
  check skew_clk_tx_divider 0 "$detail, and $pending_problem"
} elseif {$listed} {
  puts "MISS skew_clk_tx_divider: $detail, LISTED in $pending_file under $divider_key"
} else {
  check skew_clk_tx_divider 0 "$detail, not listed in $pending_file under $divider_key"
}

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

# div4 less div2 at each slice's pins, taken at the loads of each pin's net
# inside the slice, since a hierarchical pin has no arrival of its own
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

# Figures for the records
puts [format "clocks_flat %s insertion_tx %.1f insertion_divided %.1f skew_tx %.1f skew_div2 %.1f skew_div4 %.1f skew_ring %.1f" \
  $corner $tx_high $divided_high [expr {$tx_high - $tx_low}] $skew(div2) $skew(div4) $skew(clk_ring)]
finish
