# Parent clock file against the functional constraints

set clock_file $::env(CLOCKS_SDC)
set instance $::env(PARENT_INSTANCE)
set passed 0
set failed 0
puts "check_parent_clocks: $clock_file on $::env(NETLIST)"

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

# Read an SDC and fail on an error or on any name that matches nothing
proc read_constraints {label path} {
  set error ""
  with_output_to_variable log {
    catch {read_sdc $path} error
  }
  set misses {}
  foreach line [split "$log\n$error" "\n"] {
    if {[regexp -nocase {not found|matches nothing|nothing is named|does nothing|error} $line]} {
      lappend misses [string trim $line]
    }
  }
  check "names_$label" [expr {[llength $misses] == 0}] \
    [expr {[llength $misses] ? [join $misses "; "] : "every name in $path found"}]
}

# Name the net of a clock source as the block sees it. The timer may move a
# clock on a boundary pin to another pin of the same net, such as the parent's
# driver or the block's first load.
proc block_net {pin} {
  set object [get_ports -quiet $pin]
  if {![llength $object]} {
    set object [get_pins $pin]
  }
  return [get_full_name [get_nets -of_objects $object]]
}

proc parent_net {pin} {
  global instance outer_nets
  set object [get_ports -quiet $pin]
  if {![llength $object]} {
    set object [get_pins $pin]
  }
  set net [get_full_name [get_nets -of_objects $object]]
  if {[string first $instance/ $net] == 0} {
    return [list [string range $net [string length $instance/] end]]
  }
  if {[dict exists $outer_nets $net]} {
    return [dict get $outer_nets $net]
  }
  return [list $net]
}

# Period, waveform, kind and source nets of each clock
proc clock_table {naming} {
  set table {}
  foreach clock [all_clocks] {
    set sources [lsort -unique [concat {*}[lmap pin [get_property $clock sources] {$naming [get_full_name $pin]}]]]
    set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
    dict set table [get_name $clock] [dict create period [format %.3f [get_property $clock period]] \
      waveform $waveform generated [get_property $clock is_generated] sources $sources]
  }
  return $table
}

# Compare the clock file's clocks with the reference, clock by clock
proc compare {label reference table} {
  foreach name [lsort -unique [concat [dict keys $reference] [dict keys $table]]] {
    if {![dict exists $table $name]} {
      check "${label}_$name" 0 "the functional constraints create $name, the clock file does not"
      continue
    }
    if {![dict exists $reference $name]} {
      check "${label}_$name" 0 "the clock file creates $name, the functional constraints do not"
      continue
    }
    set want [dict get $reference $name]
    set got [dict get $table $name]
    set differences {}
    foreach key {period waveform generated sources} {
      if {[dict get $want $key] ne [dict get $got $key]} {
        lappend differences "$key [dict get $got $key], not [dict get $want $key]"
      }
    }
    check "${label}_$name" [expr {[llength $differences] == 0}] \
      [expr {[llength $differences] ? [join $differences "; "] : "period [dict get $got period] on net [dict get $got sources]"}]
  }
}

# The clock file holds clock definitions and the Tcl that finds their pins
set file [open $clock_file]
set others {}
foreach line [split [read $file] "\n"] {
  set word [lindex [regexp -inline {^\s*([^\s#\[\}]\S*)} $line] 1]
  if {$word ne "" && $word ni {create_clock create_generated_clock set if for proc return}} {
    lappend others [string trim $line]
  }
}
close $file
check only_clocks [expr {[llength $others] == 0}] \
  [expr {[llength $others] ? "other commands: [join $others "; "]" : "no command but clock definitions"}]

# Netlists
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
read_verilog $::env(PARENT_NETLIST)

# Take the functional clocks as the reference
link_design usb4_tx
read_constraints func $::env(FUNC_SDC)
set reference [clock_table block_net]

# Compare the clock file on the block alone
link_design usb4_tx
unset -nocomplain usb4_tx_prefix
read_constraints block $clock_file
compare block $reference [clock_table block_net]

# Record the pins and ports that each clock definition names in the parent.
# The timer may show a clock of a boundary pin on the parent's port of the
# same net, so its sources can't tell what the file named.
set recorder {
  set at [lsearch -exact $args -name]
  set clock [expr {$at >= 0 ? [lindex $args $at+1] : "unnamed"}]
  dict set ::named $clock {}
  foreach word $args {
    foreach object $word {
      if {[sta::is_object $object] && [sta::object_type $object] in {Pin Port}} {
        dict lappend ::named $clock [get_full_name $object]
      }
    }
  }
  uplevel 1 [list recorded_COMMAND {*}$args]
}
set named {}
foreach command {create_clock create_generated_clock} {
  rename $command recorded_$command
  proc $command {args} [string map [list COMMAND $command] $recorder]
}

# Compare it in the parent
link_design usb4_tx_parent
set usb4_tx_prefix $instance/
read_constraints parent $clock_file
set outer_nets {}
foreach pin [get_pins $instance/*] {
  foreach net [get_nets -quiet -of_objects $pin] {
    dict lappend outer_nets [get_full_name $net] [string range [get_full_name $pin] [string length $instance/] end]
  }
}
compare parent $reference [clock_table parent_net]

# Check that every clock of the file names pins of the block under the prefix,
# its source pin included
foreach clock [dict keys $named] {
  set pins [lsort -unique [dict get $named $clock]]
  set outside [lsearch -all -inline -not -glob $pins $instance/*]
  check "prefix_$clock" [expr {[llength $pins] && ![llength $outside]}] \
    [expr {[llength $outside] ? "names [join $outside {, }], outside $instance/" : "names [join $pins {, }]"}]
}
check prefix_count [expr {[dict size $named] == [llength [all_clocks]]}] \
  "[dict size $named] clock definitions in the parent, [llength [all_clocks]] clocks"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
