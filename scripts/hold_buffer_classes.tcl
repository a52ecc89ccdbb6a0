# Hold buffers of a routed level at one corner

set level $::env(HOLD_LEVEL)
set corner $::env(HOLD_CORNER)
set depth $::env(HOLD_DEPTH)
puts "hold_buffer_classes: $level at the $corner corner, constraints $::env(HOLD_SDC)"

# Check every input first
set inputs [list {*}$::env(HOLD_LIBS) $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC)]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    puts "FAIL input $file is missing or unreadable"
    exit 1
  }
}

# Stop on an input that the tool refuses
proc read_input {command file} {
  if {[catch {$command $file} message]} {
    puts "FAIL input $file: $message"
    exit 1
  }
}

# Load the level at this corner alone
foreach lib $::env(HOLD_LIBS) {
  read_input read_liberty $lib
}
read_input read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Refuse parasitics of another design, which the timer takes with warnings only
set stream [open $::env(HOLD_SPEF)]
set head [read $stream 4096]
close $stream
if {![regexp {\*DESIGN\s+"([^"]+)"} $head -> design] || $design ne [$block getName]} {
  puts "FAIL input $::env(HOLD_SPEF) is not the parasitics of [$block getName]"
  exit 1
}
read_input read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_input read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
puts "hold_buffer_classes: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Collect the repair's hold buffers and the ECO's chains
set buffers {}
set counts [dict create hold* 0 hold_eco_buffer* 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts hold*
  } elseif {[string match hold_eco_buffer* $name]} {
    dict incr counts hold_eco_buffer*
  } else {
    continue
  }
  lappend buffers $inst
}
puts "hold_buffer_classes: [llength $buffers] buffers, [dict get $counts hold*] named hold<n> and\
  [dict get $counts hold_eco_buffer*] named hold_eco_buffer*"

# Unit of a register or macro pin, cut to the given depth
proc unit_of {pin depth} {
  set inst [get_property $pin instance]
  set parts [split [get_full_name $inst] .]
  if {[llength $parts] == 1} {
    if {[get_property $inst is_macro]} {
      return [lindex $parts 0]
    }
    return [regsub {(\[[0-9]+\])?\$.*$} [lindex $parts 0] {}]
  }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

# Scan pins: the scan ports of a level or a slice, and the scan data and
# enable of a flop. A clock gate's SE is its test enable and is left out.
proc is_scan {pin} {
  set name [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
  if {$name in {scan_in scan_en scan_ring_in}} {
    return 1
  }
  if {$name in {SI SE} && ![get_property $pin is_port]} {
    return [expr {![get_property [get_property $pin instance] is_clock_gate]}]
  }
  return 0
}

proc bus_of {name} {
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# Worst hold path through each buffer's input
set phy_ports [lmap port [get_ports $::env(HOLD_PHY_PORTS)] {get_full_name $port}]
puts "hold_buffer_classes: [llength $phy_ports] PHY outputs ($::env(HOLD_PHY_PORTS))"
set out [open $::env(HOLD_OUT) w]
puts $out [join {name cell slack launch capture mode unit phy bound start end} "\t"]
set missing {}
set done 0
foreach inst $buffers {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    puts "FAIL cell $name ($cell) has [llength $inputs] signal inputs"
    exit 1
  }
  set pin [get_pins $name/[lindex $inputs 0]]
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend missing $name
    puts $out [join [list $name $cell - - - - - - - - -] "\t"]
    continue
  }

  # Clocks, ends and mode of the path
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  set launch [get_property $worst startpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture [get_property $worst endpoint_clock]
  set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
  set mode func
  if {"clk_test" in [list $launch $capture]} {
    set mode shift
  } else {
    foreach point [get_property $worst points] {
      if {[is_scan [get_property $point pin]]} {
        set mode shift
        break
      }
    }
  }

  # Serve the output or input port, else the endpoint's unit
  set phy [expr {[get_full_name $end] in $phy_ports}]
  if {[get_property $end is_port]} {
    set unit "port [bus_of [get_full_name $end]]"
  } elseif {[get_property $start is_port]} {
    set unit "port [bus_of [get_full_name $start]]"
  } else {
    set unit [unit_of $end $depth]
  }

  # Keep the output's hold bound, the negated -min output delay, in ps
  set bound -
  if {[$worst is_output_delay]} {
    set bound [format %.1f [expr {[$worst margin] * 1e12}]]
  }
  puts $out [join [list $name $cell [format %.2f [get_property $worst slack]] $launch $capture $mode $unit $phy \
    $bound [get_full_name $start] [get_full_name $end]] "\t"]
  incr done
  if {$done % 500 == 0} {
    puts "hold_buffer_classes: $done buffers timed"
  }
}
close $out

# Every buffer must lie on a timed path
if {[llength $missing] > 0} {
  foreach name [lrange $missing 0 19] {
    puts "FAIL no_path $name: no hold path through its input at $corner"
  }
  puts "FAIL no_path [llength $missing] of [llength $buffers] buffers without a hold path, listed in $::env(HOLD_OUT)"
  exit 1
}
puts "hold_buffer_classes: $done buffers timed at $corner, wrote $::env(HOLD_OUT)"
