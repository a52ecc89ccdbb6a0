# Path queries of the flat timing

# Worst path of a query as {slack startpoint endpoint}, empty where none
proc worst_path {delay args} {
  set worst {}
  if {[catch {find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args} paths]} {
    puts "NOTE no paths searched: $paths"
    return {}
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Registers whose clock pin lies behind a clock pin or port, walking through
# buffers, inverters, gates and muxes
proc registers_behind {source} {
  set found {}
  foreach pin [get_fanout -from $source -trace_arcs all] {
    if {[get_property $pin is_register_clock]} {
      lappend found [get_property $pin instance]
    }
  }
  return $found
}

# Slack in ps, or a dash
proc slack_text {worst} {
  if {$worst eq ""} {
    return "-"
  }
  return [format %.1f [lindex $worst 0]]
}
