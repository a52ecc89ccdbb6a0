# Timing model against its routed level

set level $::env(VIEW_LEVEL)
set model_file $::env(MODEL_FILE)
set tolerance_ps $::env(TOLERANCE_PS)
set tolerance_pct $::env(TOLERANCE_PCT)
set passed 0
set failed 0
puts "compare_views: $model_file against $::env(ODB_FILE) at $::env(CORNER_NAME)"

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

# Ports compared on each interface
set interfaces [dict get {
  usb4_tx {
    transport {tp0_valid tp0_data[0] tp1_data[127] tp0_credit tp1_credit}
    phy {phy0_word[0] phy7_word[109] phy0_active phy7_active}
    ring {ring_in_valid ring_in_data[31] ring_out_valid ring_out_data[0]}
    reset {rst_tx_n rst_ring_n}
    scan {scan_en scan_in[0] scan_in[8] scan_in[10] scan_out[0] scan_out[9] scan_out[10]}
  }
  usb4_tx_slice {
    beat {in_valid in_data[63] in_kind[0] lane_state[1] in_credit in_marker}
    phy {phy_word[0] phy_word[109] phy_active}
    ring {ring_in_valid ring_in_data[0] ring_out_valid ring_out_data[31]}
    reset {rst_div ring_rst}
    scan {scan_en scan_in scan_ring_in scan_out scan_ring_out}
  }
} $level]

# Read the model: first value of each table in each timing group of a pin,
# which is the entry at zero slew and at the pin's own load. The model keeps
# its early clock-to-output times in the groups that carry an sdf_cond.
proc read_model {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set model {}
  set depth 0
  set pin ""
  set group {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      dict set model cell $name
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set pin_depth $depth
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [dict create related "" type "" early 0]
      set group_depth $depth
    } elseif {[dict size $group] && [regexp {related_pin : "([^"]+)"} $line -> related]} {
      dict set group related $related
    } elseif {[dict size $group] && [regexp {timing_type : (\w+)} $line -> type]} {
      dict set group type $type
    } elseif {[dict size $group] && [regexp {sdf_cond :} $line]} {
      dict set group early 1
    } elseif {[dict size $group] && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
      dict set group $table $value
      set table ""
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[dict size $group] && $depth <= $group_depth} {
      dict lappend model pin,$pin $group
      set group {}
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  return $model
}

puts "compare_views: reading $model_file"
set model [read_model $model_file]
check model_cell [expr {[dict exists $model cell] && [dict get $model cell] eq $level}] \
  "cell [expr {[dict exists $model cell] ? [dict get $model cell] : {none}}] in $model_file"

# Load the level at the corner, as the views were written
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
if {$level eq "usb4_tx"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$level eq "usb4_tx_slice"} {
  set_clock_latency -source 0 [all_clocks]
}

# Check that the views SDC leaves every input undriven. The model would carry
# a driving cell's delay into every arc, and the parent would count it again.
set driven {}
foreach port [all_inputs] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew > 0} {
    lappend driven "[get_full_name $port] [format %.2f $slew] ps"
  }
}
check undriven_inputs [expr {[llength $driven] == 0}] \
  [expr {[llength $driven] ? "slew at [join [lrange $driven 0 4] {, }]" : "no slew at any input"}]

# Group the clocks by the input port that they come from. A generated clock
# is traced back through its divider register, by the driver of the register's
# clock net, to that port.
set port_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach pin [get_property $clock sources] {
      dict set port_clocks [get_full_name $pin] [get_name $clock]
    }
  }
}
set family {}
foreach clock [all_clocks] {
  set frontier [get_property $clock sources]
  set roots {}
  for {set step 0} {$step < 8 && [llength $frontier]} {incr step} {
    set next {}
    foreach pin [get_fanin -to $frontier -startpoints_only -flat] {
      if {[$pin is_top_level_port]} {
        lappend roots [get_full_name $pin]
      } else {
        lappend next {*}[get_nets -of_objects $pin]
      }
    }
    set frontier $next
  }
  foreach root [lsort -unique $roots] {
    if {[dict exists $port_clocks $root]} {
      dict lappend family $root [get_name $clock]
    }
  }
}
foreach root [dict keys $family] {
  dict set family $root [lsort -unique [dict get $family $root]]
  puts "compare_views: clocks from $root: [dict get $family $root]"
}

proc clocks_of {related} {
  global family
  if {[dict exists $family $related]} {
    return [dict get $family $related]
  }
  return {}
}

# Compare one figure against the tolerance
set compared 0

proc compare {name model routed} {
  global tolerance_ps tolerance_pct compared
  incr compared
  if {$model eq "" || $routed eq ""} {
    check $name 0 "model [expr {$model eq {} ? {none} : $model}], routed [expr {$routed eq {} ? {none} : $routed}]"
    return
  }
  set difference [expr {$model - $routed}]
  set limit [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($routed))}]
  check $name [expr {abs($difference) <= $limit}] \
    [format "model %.2f routed %.2f difference %+.2f limit %.2f" $model $routed $difference $limit]
}

proc extreme {side values} {
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Routed clock-to-output of an output port: arrivals from the rising edges of
# the clocks behind the related pin, as rise and fall, early and late
proc output_arrivals {port clocks} {
  with_output_to_variable text {
    report_arrival -digits 3 [get_ports $port]
  }
  set found [dict create rise_early {} rise_late {} fall_early {} fall_late {}]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$clock ni $clocks} {
      continue
    }
    foreach key {rise_early rise_late fall_early fall_late} {
      if {[string is double -strict [set $key]]} {
        dict lappend found $key [set $key]
      }
    }
  }
  return $found
}

# Routed setup or hold constraint of an input port: over the paths from the
# port into registers of the clocks behind the related pin, data delay plus
# setup less clock insertion, or clock insertion plus hold less data delay
proc input_constraint {port edge check clocks} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
    -group_path_count 1000000 -endpoint_path_count 1]
  set values {}
  foreach end $ends {
    if {[get_name [$end target_clk]] ni $clocks || [get_name [get_property $end startpoint_clock]] ni $clocks} {
      continue
    }
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set margin [sta::time_sta_ui [$end margin]]
    set insertion [sta::time_sta_ui [$end target_clk_delay]]
    if {$check eq "setup"} {
      lappend values [expr {$data + $margin - $insertion}]
    } else {
      lappend values [expr {$insertion + $margin - $data}]
    }
  }
  return [extreme max $values]
}

# Routed clock tree of a clock pin: least and greatest insertion of the
# clocks behind it, as the latency report gives them
proc clock_tree {clocks} {
  set found [dict create rise_min {} rise_max {} fall_min {} fall_max {}]
  foreach clock $clocks {
    with_output_to_variable text {
      report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3
    }
    set edge ""
    foreach line [split $text "\n"] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
      }
      if {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> least greatest]} {
        dict lappend found ${edge}_min $least
        dict lappend found ${edge}_max $greatest
      }
    }
  }
  return $found
}

# Give an input that has no input delay on the related clock a delay of 0 on
# it, so that its paths are timed. The data delay does not depend on it. A
# port that the views SDC leaves without any delay gets one clock at a time,
# since paths from several clocks hide each other at an endpoint.
set budgeted {}

proc clock_input {port root} {
  global port_clocks budgeted
  with_output_to_variable text {
    report_arrival [get_ports $port]
  }
  if {![dict exists $budgeted $port]} {
    dict set budgeted $port [regexp {^\(} [string trim $text]]
  }
  foreach clock [clocks_of $root] {
    if {[string first "($clock " $text] >= 0} {
      return
    }
  }
  set clock [dict get $port_clocks $root]
  puts "compare_views: $port has no input delay on $clock; setting 0"
  if {[dict get $budgeted $port]} {
    set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $port]
  } else {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
}

# Ports of each interface
dict for {interface ports} $interfaces {
  foreach port $ports {
    if {![dict exists $model pin,$port]} {
      check "${interface}_$port" 0 "no pin $port in the model"
      continue
    }
    set groups [dict get $model pin,$port]
    set related [lsort -unique [lmap group $groups {dict get $group related}]]
    foreach root $related {
      if {![llength [clocks_of $root]]} {
        check "${interface}_$port" 0 "related pin $root has no clock in the session"
      }
    }
    set before $compared
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "output"} {
      foreach root $related {
        set routed [output_arrivals $port [clocks_of $root]]
        foreach edge {rise fall} {
          set late {}
          set early {}
          foreach group $groups {
            if {[dict get $group related] ne $root || [dict get $group type] ne "rising_edge"} {
              continue
            }
            if {![dict exists $group cell_$edge]} {
              continue
            }
            if {[dict get $group early]} {
              lappend early [dict get $group cell_$edge]
            } else {
              lappend late [dict get $group cell_$edge]
            }
          }
          compare "${interface} $port $root $edge late" [extreme max $late] [extreme max [dict get $routed ${edge}_late]]
          compare "${interface} $port $root $edge early" [extreme min $early] [extreme min [dict get $routed ${edge}_early]]
        }
      }
    } else {
      foreach group $groups {
        if {![regexp {^(setup|hold)_rising$} [dict get $group type] -> check_name]} {
          continue
        }
        set root [dict get $group related]
        if {![dict exists $port_clocks $root]} {
          continue
        }
        clock_input $port $root
        foreach edge {rise fall} {
          set value [expr {[dict exists $group ${edge}_constraint] ? [dict get $group ${edge}_constraint] : ""}]
          compare "${interface} $port $root $check_name $edge" $value \
            [input_constraint $port $edge $check_name [clocks_of $root]]
        }
      }
    }
    if {$compared == $before} {
      check "${interface}_$port" 0 "no arc of $port compared"
    }
  }
}

# Clock tree tables of each clock pin
set clock_pins 0
dict for {key groups} $model {
  if {![string match pin,* $key]} {
    continue
  }
  set port [string range $key 4 end]
  set tables [dict create]
  foreach group $groups {
    if {[regexp {^(min|max)_clock_tree_path$} [dict get $group type] -> side]} {
      foreach edge {rise fall} {
        if {[dict exists $group cell_$edge]} {
          dict set tables ${edge}_$side [dict get $group cell_$edge]
        }
      }
    }
  }
  if {![dict size $tables]} {
    continue
  }
  incr clock_pins
  set routed [clock_tree [clocks_of $port]]
  foreach edge {rise fall} {
    foreach side {min max} {
      set value [expr {[dict exists $tables ${edge}_$side] ? [dict get $tables ${edge}_$side] : ""}]
      compare "clock $port ${side}_clock_tree_path $edge" $value [extreme $side [dict get $routed ${edge}_$side]]
    }
  }
}
check clock_pins [expr {$clock_pins > 0}] "$clock_pins clock pins with clock tree tables"

puts "compare_views: tolerance $tolerance_ps ps or $tolerance_pct% of the routed figure, whichever is larger"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
