# Figures of a saved stage at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(ODB_FILE)]]
scan $stage %d stage_number
set routed [expr {$stage_number >= 5 && $stage ne "5_1_grt"}]
puts "flow stage $stage"
puts "flow corner $::env(CORNER_NAME)"

# Parasitics of the stage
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
    set spef_file [file rootname $::env(ODB_FILE)]_$::env(CORNER_NAME)_stage.spef
    write_spef $spef_file
    read_spef $spef_file
  }
  default {
    read_spef $::env(PARASITICS)
  }
}

# Read the level's own constraints again, so that whatever in them matches
# nothing in the final netlist shows here
set ::clock_tree_built [expr {$stage_number >= 4}]
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|nothing is named|matches nothing} $line]} {
    puts "flow unmatched [string trim $line]"
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack by capturing clock
puts [format "%-12s %10s %10s %10s %8s" clock wns_ns tns_ns hold_ns endpoints]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set wns ""
  set tns 0.0
  set hold ""
  set count 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    incr count
  }
  foreach path [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] {
    set hold [get_property $path slack]
  }
  set fields {}
  foreach value [list $wns [expr {$count ? $tns : ""}] $hold] {
    lappend fields [expr {$value eq "" ? "-" : [format %.3f [expr {$value / 1000.0}]]}]
  }
  puts [format "%-12s %10s %10s %10s %8d" $clock {*}$fields $count]
  if {$wns ne ""} {
    puts [format "flow setup %s %.1f %.1f" $clock $wns $tns]
  }
  if {$hold ne ""} {
    puts [format "flow hold %s %.1f" $clock $hold]
  }
}

# Endpoints that no clock or budget reaches. A port that a generated clock
# starts from forwards that clock and is not a data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints
}
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint in $clock_ports} {
      puts "flow forwarded clock $endpoint"
    } else {
      puts "flow unconstrained $endpoint"
    }
  } else {
    set listing 0
  }
}
puts "flow checked timing"

# Macros: placed, inside the core, clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    puts "flow macro [$inst getName] status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "flow macro [$inst getName] outside the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$inst getName] < [$other getName] && [$box xMax] > [$second xMin] && [$second xMax] > [$box xMin] \
      && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin]} {
      puts "flow macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  puts "flow macro placement $message"
}
puts "flow checked macros [llength $macros]"

# Supplies: every supply pin on a net, and each grid whole
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "flow supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_pins > 20} {
  puts "flow supply [expr {$open_pins - 20}] more pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "flow supply $net grid: $message"
  }
}
puts "flow checked supply"

# Routed stages: nets without wires and the router's violations
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "flow unrouted [$net getName]"
      }
    }
  }
  if {$unrouted > 20} {
    puts "flow unrouted [expr {$unrouted - 20}] more nets"
  }
  set violations 0
  if {[file exists $::env(DRC_REPORT)]} {
    set report [open $::env(DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "flow drc $violations"
  } else {
    puts "flow drc_report missing $::env(DRC_REPORT)"
  }
  puts "flow checked routing"
}

# Worst paths
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
