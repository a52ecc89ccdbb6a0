# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_paths.tcl]
source [file join [file dirname [info script]] spare_flops.tcl]
set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set added [expr {[info exists ::env(FLAT_ADDED_UNCERTAINTY)] ? $::env(FLAT_ADDED_UNCERTAINTY) : 0}]
puts "flat_timing: $mode mode at the $corner corner"
puts "flat_timing: top $::env(TOP_NETLIST), $::env(TOP_SPEF), $::env(TOP_SDC)"
puts "flat_timing: slice $::env(SLICE_NETLIST), $::env(SLICE_SPEF), $::env(SLICE_SDC)"
if {$added != 0} {
  puts "flat_timing: $added ps added to every setup uncertainty of the top's SDC"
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
  set memory "-"
  set status [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $status] -> memory
  close $status
  puts [format "flat_timing: %.1f s, peak memory %.2f GB" [expr {([clock milliseconds] - $started) / 1000.0}] \
    [expr {$memory / 1048576.0}]]
  puts "flat_timing: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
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
foreach cell [get_cells -filter "ref_name == usb4_tx_slice" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
set empty {}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical] || [llength [get_cells -quiet $slice/*]] == 0} {
    lappend empty $slice
  }
}
check slices [expr {[llength $slices] > 0 && [llength $empty] == 0}] \
  "[llength $slices] instances of usb4_tx_slice, [llength $empty] without contents [join $empty]"
if {[llength $slices] == 0} {
  finish
}

# Read the top's parasitics and the slice's under each instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Count drivers without parasitics that have loads. Unloaded adder carry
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
check parasitics [expr {[llength $bare] == 0}] \
  "[llength $bare] loaded drivers without parasitics [lrange $bare 0 9]"

# Take the top's exceptions on slice pins through those pins. With the slices
# as timing models these pins end paths, but flat they lie inside paths, and
# -from or -to on them would match nothing.
set moved {}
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
  global moved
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
      lappend moved "$command $word [llength $objects] slice pins"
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

# Add the seen-to-fail margin to each setup uncertainty as the SDC sets it
if {$added != 0} {
  rename set_clock_uncertainty sdc_set_clock_uncertainty
  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} {
      set index [lsearch -regexp $args {^-?[0-9.]+$}]
      lset args $index [expr {[lindex $args $index] + $::added}]
    }
    sdc_set_clock_uncertainty {*}$args
  }
}

# Where the port budgets count from: the references that the top's SDC
# picks with the top timed alone (scripts/flat_top_alone.tcl), as its
# sign-off picks them. Read flat, at_mean_arrival would also find the slices'
# registers and move the budgets, so the flat timing takes the recorded
# reference for each call and notes the flat one beside it.
set references_file [expr {[info exists ::env(TOP_REFERENCES)] ? $::env(TOP_REFERENCES) : ""}]
set top_references {}
set references_problem ""
if {$references_file eq "" || ![file readable $references_file]} {
  set references_problem "no references of the top timed alone ($references_file)"
} else {
  set stream [open $references_file]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "reference"} {
      set references_problem "unparsed line in $references_file: $line"
      break
    }
    dict set top_references [lindex $line 1] [lindex $line 2]
  }
  close $stream
  if {$references_problem eq "" && [dict size $top_references] == 0} {
    set references_problem "$references_file names no reference"
  }
}
check top_alone [expr {$references_problem eq ""}] \
  [expr {$references_problem eq "" ? "port budget references of the top timed alone read from $references_file" : $references_problem}]
if {$references_problem ne ""} {
  finish
}

set reference_notes {}
set references_missing {}
rename source tcl_source
proc source {file args} {
  uplevel 1 [list tcl_source $file {*}$args]
  if {[info procs ::at_mean_arrival] ne "" && [info procs ::signoff_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::signoff_at_mean_arrival
    proc ::at_mean_arrival {clock} {
      set flat [::signoff_at_mean_arrival $clock]
      set index [lsearch -exact $flat -reference_pin]
      set flat_pin [expr {$index < 0 ? "-" : [get_full_name [lindex $flat $index+1]]}]
      if {![dict exists $::top_references $clock]} {
        lappend ::references_missing $clock
        return $flat
      }
      set pin [dict get $::top_references $clock]
      lappend ::reference_notes [list $clock $pin $flat_pin]
      if {$pin eq "-"} {
        return [list -clock $clock]
      }
      return [list -clock $clock -reference_pin [get_pins $pin]]
    }
  }
}

# Read the top's constraints with the clock tree built, as sign-off does.
# Clocks, derates and uncertainty come from this file alone.
set ::clock_tree_built 1
with_output_to_variable sdc_log {
  read_sdc $::env(TOP_SDC)
}
puts -nonewline $sdc_log
rename source {}
rename tcl_source source
check top_references [expr {[llength $references_missing] == 0 && [llength $reference_notes] > 0}] \
  "[llength $reference_notes] budget references taken from the top timed alone, none recorded for [lsort -unique $references_missing]"
set_propagated_clock [all_clocks]
set alone_means {}
set stream [open $references_file]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 4} {
    dict set alone_means [lindex $line 1] [lindex $line 3]
  }
}
close $stream
foreach note [lsort -unique $reference_notes] {
  lassign $note clock pin flat_pin
  set alone [expr {$pin eq "-" ? "the clock's source, as the top alone has no register of it" : \
    "$pin as the top alone picks (mean arrival [dict get $alone_means $clock] ps)"}]
  set flat [expr {$flat_pin eq "-" ? "the clock's source" : \
    [format "%s (mean arrival %.1f ps)" $flat_pin [mean_clock_arrival $clock]]}]
  puts "NOTE budgets on $clock count from $alone; read flat, the SDC would count from $flat"
}
foreach item $moved {
  puts "flat_timing: top exception $item, taken as -through"
}
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|nothing is named|matches nothing|no path can} $line]} {
    lappend unmatched [string trim $line]
  }
}
check top_sdc [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] constraints of the top that match nothing flat [lrange $unmatched 0 2]"

# Read the slice's SDC in a separate interpreter that runs none of it, and
# keep its exceptions. Clocks, budgets, derates and uncertainty stay with the
# top. The slice's own div2 to div4 uncertainty stands for the pin window,
# which propagated clocks show here as it is.
set reader [interp create]
$reader eval [list set sdc_file $::env(SLICE_SDC)]
set reading [catch {$reader eval {
  set objects {}
  set clocks {}
  set exceptions {}
  set skipped {}

  proc query {kind arguments} {
    global objects
    set token @slice[dict size $objects]
    dict set objects $token [list $kind $arguments]
    return $token
  }
  foreach kind {get_ports get_pins get_cells get_nets get_clocks all_registers all_clocks all_inputs all_outputs} {
    proc $kind {args} "query $kind \$args"
  }
  proc at_mean_arrival {clock} {
    return [list -clock [get_clocks $clock]]
  }

  proc record_clock {command arguments} {
    global clocks skipped
    set index [lsearch -exact $arguments -name]
    if {$index < 0} {
      error "$command without -name"
    }
    dict set clocks [lindex $arguments $index+1] [lindex $arguments end]
    dict incr skipped $command
  }
  proc create_clock {args} {
    record_clock create_clock $args
  }
  proc create_generated_clock {args} {
    record_clock create_generated_clock $args
  }

  foreach command {set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_timing_derate set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
    set_input_transition set_max_transition set_max_capacitance set_max_fanout set_units} {
    proc $command {args} [list dict incr ::skipped $command]
  }
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "lappend ::exceptions \[list $command {*}\$args\]"
  }

  # Helper files run nothing here, other SDC files are read in turn
  rename source tcl_source
  proc source {file args} {
    if {[file extension $file] eq ".sdc"} {
      uplevel #0 [list tcl_source $file]
    }
  }
  proc unknown {args} {
    error "the slice SDC uses [lindex $args 0], which the flat timing cannot place"
  }

  tcl_source $sdc_file
}} message]
check slice_sdc [expr {!$reading}] [expr {$reading ? $message : "$::env(SLICE_SDC) read for its exceptions"}]
if {$reading} {
  finish
}
set slice_objects [$reader eval {set objects}]
set slice_clocks [$reader eval {set clocks}]
set slice_exceptions [$reader eval {set exceptions}]
set skipped [$reader eval {set skipped}]
interp delete $reader
puts "flat_timing: slice SDC left to the top: [join [lmap {command count} $skipped {list $command $count}] {, }]"

# Token of the slice SDC as text
proc token_text {token} {
  lassign [dict get $::slice_objects $token] kind arguments
  set words {}
  foreach word $arguments {
    lappend words [expr {[is_token $word] ? [token_text $word] : $word}]
  }
  return "\[$kind [join $words]\]"
}

proc is_token {word} {
  return [regexp {^@slice\d+$} $word]
}

# Top clocks at a slice clock's source pins
proc top_clocks {slice name} {
  set found {}
  foreach pin [resolve $slice [dict get $::slice_clocks $name]] {
    foreach clock [get_property $pin clocks] {
      lappend found [get_name $clock]
    }
  }
  return [lsort -unique $found]
}

# Register clock pins inside a slice behind a slice clock's source pins
proc slice_clock_pins {slice name} {
  global clock_pin_cache
  if {![info exists clock_pin_cache($slice,$name)]} {
    set found {}
    foreach source [resolve $slice [dict get $::slice_clocks $name]] {
      foreach pin [get_fanout -from $source -trace_arcs all] {
        if {[get_property $pin is_register_clock] && [string match $slice/* [get_full_name $pin]]} {
          lappend found $pin
        }
      }
    }
    set clock_pin_cache($slice,$name) $found
  }
  return $clock_pin_cache($slice,$name)
}

# Slice clock names that a clock argument of the slice SDC names
proc slice_clock_names {word} {
  if {[is_token $word]} {
    lassign [dict get $::slice_objects $word] kind arguments
    if {$kind eq "all_clocks"} {
      return [dict keys $::slice_clocks]
    }
    set word [join $arguments]
  }
  set names {}
  foreach pattern $word {
    foreach name [dict keys $::slice_clocks] {
      if {[string match $pattern $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

# Objects of the flat design that a token of the slice SDC stands for in one
# slice
proc resolve {slice word} {
  if {![is_token $word]} {
    return $word
  }
  lassign [dict get $::slice_objects $word] kind arguments
  switch -- $kind {
    get_ports -
    get_pins {
      return [get_pins [lmap pattern [join $arguments] {string cat $slice/ $pattern}]]
    }
    get_cells {
      return [get_cells [lmap pattern [join $arguments] {string cat $slice/ $pattern}]]
    }
    get_nets {
      return [get_nets [lmap pattern [join $arguments] {string cat $slice/ $pattern}]]
    }
    get_clocks -
    all_clocks {
      set names {}
      foreach name [slice_clock_names $word] {
        lappend names {*}[top_clocks $slice $name]
      }
      if {[llength $names] == 0} {
        error "[token_text $word] reaches $slice from no clock of the top"
      }
      return [get_clocks [lsort -unique $names]]
    }
    all_registers {
      return [slice_registers $slice $arguments]
    }
    all_inputs {
      return [get_pins -filter "direction == input" $slice/*]
    }
    all_outputs {
      return [get_pins -filter "direction == output" $slice/*]
    }
  }
  error "cannot place [token_text $word]"
}

# all_registers of the slice SDC, taken inside one slice
proc slice_registers {slice arguments} {
  set names {}
  set kind -cells
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock -
      -rise_clock -
      -fall_clock {
        incr index
        lappend names {*}[slice_clock_names [lindex $arguments $index]]
      }
      -cells -
      -clock_pins -
      -data_pins -
      -output_pins {
        set kind $word
      }
      -edge_triggered {}
      default {
        error "all_registers $word in the slice SDC"
      }
    }
  }
  if {[llength $names] == 0} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
      if {[string match $slice/* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  } else {
    set pins {}
    foreach name $names {
      lappend pins {*}[slice_clock_pins $slice $name]
    }
  }
  if {$kind eq "-clock_pins"} {
    return $pins
  }
  set cells [lsort -unique [lmap pin $pins {get_property $pin instance}]]
  if {$kind eq "-cells"} {
    return $cells
  }
  set wanted [dict create]
  foreach cell $cells {
    dict set wanted [get_full_name $cell] 1
  }
  set found {}
  foreach pin [all_registers $kind] {
    if {[dict exists $wanted [get_full_name [get_property $pin instance]]]} {
      lappend found $pin
    }
  }
  return $found
}

# Show how the slice clocks land on the top's clocks
set merged {}
foreach name [dict keys $slice_clocks] {
  set landing [top_clocks [lindex $slices 0] $name]
  puts "flat_timing: slice clock $name is $landing at [lindex $slices 0]"
  if {[llength $landing] > 0} {
    dict lappend merged $landing $name
  }
}
dict for {landing names} $merged {
  if {[llength $names] > 1} {
    puts "NOTE slice clocks [join $names {, }] carry $landing together in this mode, so their register lists merge"
  }
}

# Apply each exception of the slice once per instance
set placed 0
set exception_log ""
set refused {}
foreach slice $slices {
  foreach exception $slice_exceptions {
    if {[catch {
      set arguments {}
      foreach word [lrange $exception 1 end] {
        lappend arguments [resolve $slice $word]
      }
      with_output_to_variable log {
        [lindex $exception 0] {*}$arguments
      }
      append exception_log $log
      incr placed
    } message]} {
      lappend refused "$slice: $message"
    }
  }
}
foreach exception $slice_exceptions {
  puts "flat_timing: slice exception [lindex $exception 0] [join [lmap word [lrange $exception 1 end] \
    {expr {[is_token $word] ? [token_text $word] : $word}}]]"
}
puts -nonewline $exception_log
set unmatched [regexp -all -line {not found|does nothing|nothing is named|matches nothing|no path can} $exception_log]
check slice_exceptions [expr {$unmatched == 0 && [llength $refused] == 0}] \
  "[llength $slice_exceptions] exceptions of the slice placed in [llength $slices] instances ($placed in all),\
  $unmatched match nothing, [llength $refused] cannot be placed [lrange $refused 0 1]"

# Endpoints that no clock or budget reaches. A port that a generated clock
# starts from forwards that clock and is not a data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
set open_ends {}
set spare_ends 0
set spare_loose {}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint|unclocked|no clock} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    # Leave out the pins of spare flops, which stand on their ties
    if {[spare_flop_of $endpoint] ne ""} {
      if {[spare_pin_tied $endpoint]} {
        incr spare_ends
      } else {
        lappend spare_loose $endpoint
      }
    } elseif {$endpoint ni $clock_ports} {
      lappend open_ends $endpoint
    }
  } else {
    set listing 0
  }
}
check constrained [expr {[llength $open_ends] == 0}] \
  "[llength $open_ends] unconstrained endpoints or unclocked registers [lrange $open_ends 0 9]"
check spare_flops [expr {[llength $spare_loose] == 0}] \
  "$spare_ends pins of spare flops left out, each on its cluster's TIELO, [llength $spare_loose] not [lrange $spare_loose 0 4]"

# Worst slack by capturing clock. Paths under set_max_delay form a group of
# their own, which is judged beside the clocks.
puts [format "%-12s %12s %12s" group setup_ps hold_ps]
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[info commands ::sta::path_group_names] ne ""} {
  foreach name [lsort [::sta::path_group_names]] {
    if {$name ni $clock_names} {
      lappend clock_names $name
    }
  }
}
foreach name $clock_names {
  set setup [worst_path max -path_group [list $name]]
  set hold [worst_path min -path_group [list $name]]
  puts [format "%-12s %12s %12s" $name [slack_text $setup] [slack_text $hold]]
  dict set clock_slack $name [list $setup $hold]
}
set everything_setup [worst_path max]
set everything_hold [worst_path min]
puts [format "%-12s %12s %12s" "all paths" [slack_text $everything_setup] [slack_text $everything_hold]]

# Registers of each slice, and those behind each of its clock pins
set slot_registers [get_cells -quiet {u_port*.u_lane_map.slot_data* u_port*.u_lane_map.slot_kind*
  u_port*.u_lane_map.slot_valid* u_port*.u_lane_map.lane_state*}]
set div_released [get_cells -quiet u_reset_seq.div_released*]
set inside {}
foreach cell [all_registers -cells] {
  set top_name [lindex [split [get_full_name $cell] /] 0]
  if {$top_name in $slices} {
    dict lappend inside $top_name $cell
  }
}
foreach slice $slices {
  foreach pin_name {clk_div2 clk_div4} {
    dict set behind $slice $pin_name [registers_behind [get_pins $slice/$pin_name]]
  }
}

# Named groups across the boundary and inside each slice
set groups {
  beats      "slot registers through the beat pins into the slice"
  rst_div    "div_released to the slice reset registers"
  returns    "in_credit and in_marker to the top samplers"
  div2_div4  "gearbox crossing from div2 to div4 inside the slice"
  div4_div2  "div4 registers to div2 logic inside the slice"
  inside     "every path from a slice register to a slice register"
}
proc group_query {group slice} {
  global slot_registers div_released behind inside
  switch -- $group {
    beats {
      return [list -from $slot_registers -through [get_pins "$slice/in_data[*] $slice/in_kind[*] $slice/in_valid $slice/lane_state[*]"]]
    }
    rst_div {
      return [list -from $div_released -through [get_pins $slice/rst_div]]
    }
    returns {
      return [list -through [get_pins "$slice/in_credit $slice/in_marker"]]
    }
    div2_div4 {
      return [list -from [dict get $behind $slice clk_div2] -to [dict get $behind $slice clk_div4]]
    }
    div4_div2 {
      return [list -from [dict get $behind $slice clk_div4] -to [dict get $behind $slice clk_div2]]
    }
    inside {
      return [list -from [dict get $inside $slice] -to [dict get $inside $slice]]
    }
  }
}

puts [format "%-10s %-10s %12s %12s  %s" group slice setup_ps hold_ps "worst setup path"]
foreach {group description} $groups {
  foreach slice $slices {
    set query [group_query $group $slice]
    set setup [worst_path max {*}$query]
    set hold [worst_path min {*}$query]
    dict set group_slack $group $slice [list $setup $hold]
    puts [format "%-10s %-10s %12s %12s  %s" $group $slice [slack_text $setup] [slack_text $hold] \
      [expr {$setup eq "" ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]]
  }
}

# Judge each path group, and any path that no group holds
set clock_worst {setup {} hold {}}
foreach name $clock_names {
  lassign [dict get $clock_slack $name] setup hold
  foreach {side worst} [list setup $setup hold $hold] {
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack start end
    check "group $name $side" [expr {$slack >= 0}] [format "%+.1f ps, %s -> %s" $slack $start $end]
    if {[dict get $clock_worst $side] eq "" || $slack < [dict get $clock_worst $side]} {
      dict set clock_worst $side $slack
    }
    if {$slack < 0} {
      report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -path_group [list $name] \
        -format full_clock_expanded -digits 1
    }
  }
}
foreach {side worst} [list setup $everything_setup hold $everything_hold] {
  set grouped [dict get $clock_worst $side]
  if {$worst ne "" && ($grouped eq "" || [lindex $worst 0] < $grouped - 0.05)} {
    lassign $worst slack start end
    check "other paths $side" [expr {$slack >= 0}] [format "%+.1f ps outside the path groups, %s -> %s" $slack $start $end]
  }
}

# Judge each named group over the slices. A group with no path at all fails,
# since it cannot be timed, except div4 to div2, which may be empty.
proc worst_over_slices {group side} {
  set index [expr {$side eq "setup" ? 0 : 1}]
  set worst {}
  dict for {slice pair} [dict get $::group_slack $group] {
    set path [lindex $pair $index]
    if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
      set worst [concat $path $slice]
    }
  }
  return $worst
}

foreach {group description} $groups {
  foreach side {setup hold} {
    set worst [worst_over_slices $group $side]
    if {$worst eq ""} {
      if {$group eq "div4_div2"} {
        puts "NOTE $group $side: no path in any slice"
      } else {
        check "$group $side" 0 "no path found for $description"
      }
      continue
    }
    lassign $worst slack start end slice
    check "$group $side" [expr {$slack >= 0}] [format "%+.1f ps in %s, %s, %s -> %s" $slack $slice $description $start $end]
    if {$slack < 0} {
      report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] {*}[group_query $group $slice] \
        -format full_clock_expanded -digits 1
    }
  }
}

# Compare the paths inside each slice with the slice timed alone
set figures_file [expr {[info exists ::env(SLICE_FIGURES)] ? $::env(SLICE_FIGURES) : ""}]
if {$figures_file eq "" || ![file exists $figures_file]} {
  check slice_alone 0 "no figures of the slice timed alone ($figures_file)"
} else {
  set stream [open $figures_file]
  set alone {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^figure (\S+) (\S+) (\S+)} $line -> group side value]} {
      dict set alone $group $side $value
    }
  }
  close $stream
  puts [format "%-10s %-10s %10s %10s %10s %10s %10s %10s" group slice flat_setup alone_setup difference \
    flat_hold alone_hold difference]
  set complete 1
  foreach group {inside div2_div4 div4_div2} {
    if {![dict exists $alone $group]} {
      set complete 0
      continue
    }
    foreach slice $slices {
      lassign [dict get $group_slack $group $slice] setup hold
      set row [list $group $slice]
      foreach {side path} [list setup $setup hold $hold] {
        set mine [expr {$path eq "" ? "-" : [lindex $path 0]}]
        set theirs [dict get $alone $group $side]
        lappend row [expr {$mine eq "-" ? "-" : [format %.1f $mine]}] $theirs \
          [expr {$mine eq "-" || $theirs eq "-" ? "-" : [format %+.1f [expr {$mine - $theirs}]]}]
      }
      puts [format "%-10s %-10s %10s %10s %10s %10s %10s %10s" {*}$row]
    }
  }
  foreach group {inside div2_div4 div4_div2} {
    foreach side {setup hold} {
      set worst [worst_over_slices $group $side]
      if {$worst eq "" || ![dict exists $alone $group $side] || [dict get $alone $group $side] eq "-"} {
        continue
      }
      set theirs [dict get $alone $group $side]
      puts [format "compare %s %s: flat %+.1f ps in %s, alone %+.1f ps, flat less alone %+.1f ps" $group $side \
        [lindex $worst 0] [lindex $worst 3] $theirs [expr {[lindex $worst 0] - $theirs}]]
    }
  }
  if {[dict exists $alone all]} {
    puts [format "compare slice alone with its ports: setup %s ps, hold %s ps" [dict get $alone all setup] \
      [dict get $alone all hold]]
  }
  check slice_alone $complete "figures of the slice timed alone read from $figures_file"
}

finish
