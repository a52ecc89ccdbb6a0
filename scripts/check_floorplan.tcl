# Floorplan and scan check of a placed level

set level $::env(CHECK_LEVEL)
set passed 0
set failed 0
set listed 0

# Rows of the pending list for this level, keyed floorplan:LEVEL:CHECK. A
# listed miss does not fail the check, and a listed check that passes does,
# so that its row is removed.
set pending {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "tb/pending"}]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp "^floorplan:$level:(\\S+)\\s" $line -> name]} {
      lappend pending $name
    }
  }
  close $stream
}

proc check {name ok detail} {
  global passed failed listed pending
  set is_listed [expr {[lsearch -exact $pending $name] >= 0}]
  if {$ok && $is_listed} {
    incr failed
    puts "FAIL $name: $detail, but the pending list still holds floorplan:$::level:$name"
  } elseif {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } elseif {$is_listed} {
    incr listed
    puts "LISTED $name: $detail (pending list, floorplan:$::level:$name)"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Flow settings of the level, with the shared platform file it includes
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*include\s+.*\.\./(\S+\.mk)\s*$} $line -> name]} {
      set settings [dict merge [read_settings [file join [file dirname $path] .. $name]] $settings]
    } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG)]

proc setting {key} {
  global settings
  if {[dict exists $settings $key]} {
    return [dict get $settings $key]
  }
  return ""
}

# Layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global unit
  return [expr {$value / $unit}]
}
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
puts "Checking $level in $::env(CHECK_DEF), die $die_width x $die_height um"

# Routing layers and cells of the flow
set top_layer [dict get {usb4_tx_slice M6 usb4_tx M7} $level]
check layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] \
  "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], limit $top_layer"
set signal_high 0
set supply_high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set supply_high [expr {max($supply_high, $level_number)}]
      } else {
        set signal_high [expr {max($signal_high, $level_number)}]
      }
    }
  }
}
set limit [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set supply_limit [dict get {usb4_tx_slice 6 usb4_tx 9} $level]
check signal_pins [expr {$signal_high > 0 && $signal_high <= $limit}] \
  "highest signal pin M$signal_high, limit $top_layer"
check supply_pins [expr {$supply_high == $supply_limit}] \
  "supply pins on M$supply_high, planned on M$supply_limit"
# Highest layer of the signal wiring, read from the DEF's regular nets
set wire_high 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $line] {
      set wire_high [expr {max($wire_high, $layer)}]
    }
  }
}
close $def_file
check signal_wires [expr {$wire_high <= $limit}] "highest signal wire M$wire_high, limit $top_layer"
check dont_use [expr {[string match *DFFHQx4* [setting DONT_USE_CELLS]]}] \
  "DONT_USE_CELLS bars DFFHQx4, which has no scan twin"

# Utilization of the core by cells, taps and macros
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller]} {
    continue
  } else {
    lappend cells $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
# The slice is judged after routing, when the tree and the repairs are in.
# Two points either way cover the spread between routes of one netlist.
if {$level eq "usb4_tx_slice"} {
  set target 70.0
  set tolerance 2.0
  check utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" $utilization $core_area $target $tolerance]
} else {
  puts [format "INFO utilization: %.1f%% of %.0f um2" $utilization $core_area]
}

# Keep-outs: no standard cell within the row halo of a macro
set halo [expr {min([setting MACRO_ROWS_HALO_X], [setting MACRO_ROWS_HALO_Y]) - 0.1}]
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[um [$box xMin]] - $halo}]
  set y0 [expr {[um [$box yMin]] - $halo}]
  set x1 [expr {[um [$box xMax]] + $halo}]
  set y1 [expr {[um [$box yMax]] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
      incr intruders
      set example "[$inst getName] by [$macro getName]"
    }
  }
}
check keep_outs [expr {$intruders == 0}] \
  "$intruders cells within [format %.2f $halo] um of a macro $example"

# Edge of a port's pin
proc pin_edge {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y < 0.5} {
    return [list bottom $x]
  } elseif {$y > $die_height - 0.5} {
    return [list top $x]
  } elseif {$x < 0.5} {
    return [list left $y]
  } elseif {$x > $die_width - 0.5} {
    return [list right $y]
  }
  return [list inside $x]
}

# Hold ports matching a pattern to an edge and a span along it
proc check_side {name patterns edge {from -1e9} {to 1e9}} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    lassign [pin_edge $bterm] side position
    if {$side ne $edge || $position < $from || $position > $to} {
      lappend wrong "[$bterm getName] ($side [format %.2f $position])"
    }
  }
  check pins_$name [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports on $edge [format %.1f-%.1f [expr {max($from, 0)}] [expr {min($to, 1e4)}]] [lrange $wrong 0 3]"
}

# Macros by master, in name order
proc macros_of {master} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

if {$level eq "usb4_tx_slice"} {
  check_side north {clk_div2 clk_div4 rst_div in_data* in_kind* in_valid lane_state* in_credit in_marker} top
  check_side south {phy_word* phy_clk phy_active scan_in scan_out} bottom
  check_side west {clk_ring ring_rst ring_in_* scan_ring_in scan_en test_mode} left
  check_side east {ring_out_* scan_ring_out} right
  check macros [expr {[llength $macros] == 0}] "[llength $macros] macros in the slice"
} else {
  # Outline
  set aspect [expr {$die_width / $die_height}]
  check outline [expr {abs($aspect - 4.0) <= 0.5}] [format "aspect ratio %.2f, plan 4:1" $aspect]

  # Slices in lane order along the south edge, at an even pitch
  set slices [macros_of usb4_tx_slice]
  check slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"
  set lefts {}
  set rights {}
  set bottoms {}
  set orientations {}
  foreach slice $slices {
    set box [$slice getBBox]
    lappend lefts [um [$box xMin]]
    lappend rights [um [$box xMax]]
    lappend bottoms [um [$box yMin]]
    lappend orientations [$slice getOrient]
  }
  check slice_order [expr {$lefts eq [lsort -real $lefts]}] "x of u_slice0 to u_slice7: $lefts"
  check slice_row [expr {[tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms] < 0.01 && \
    [tcl::mathfunc::max {*}$bottoms] - [um [$core yMin]] < 5.0}] "bottoms at $bottoms, core from [um [$core yMin]]"
  check slice_orientation [expr {[lsort -unique $orientations] eq "R0"}] "orientations [lsort -unique $orientations]"
  set channels {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    lappend channels [format %.3f [expr {[lindex $lefts $i] - [lindex $rights [expr {$i - 1}]]}]]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  set narrowest [tcl::mathfunc::min {*}$channels]
  check channels [expr {$widest <= 10.0 && $narrowest > 0 && $widest - $narrowest < 0.01}] \
    "channels $channels um, at most 10 and all equal"

  # SRAMs: per port two facing east west of the logic, two facing west east of it,
  # with the pins on the side that faces the logic
  set sram_master [[ord::get_db] findMaster fakeram_256x128]
  set pin_box [[lindex [[$sram_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
  set pins_west [expr {[$pin_box xMin] < [$sram_master getWidth] / 2}]
  foreach port {0 1} {
    set banks {}
    foreach sram [macros_of fakeram_256x128] {
      if {[regexp "^u_port$port\[./\]" [$sram getName]]} {
        lappend banks [list [um [[$sram getBBox] xMin]] $sram]
      }
    }
    set banks [lsort -real -index 0 $banks]
    set faces {}
    foreach item $banks {
      set sram [lindex $item 1]
      set orient [$sram getOrient]
      set mirrored [expr {$orient in {MY R180}}]
      lappend faces [expr {$pins_west != $mirrored ? "west" : "east"}]
      lappend orients $orient
    }
    check sram_port$port [expr {$faces eq {east east west west}}] \
      "[llength $banks] SRAMs facing $faces from west to east"
    set centre [expr {$die_width * (2 * $port + 1) / 4}]
    set middle [expr {([lindex $banks 1 0] + [lindex $banks 2 0]) / 2}]
    check sram_centre$port [expr {abs($middle - $centre) < 20.0}] \
      [format "cluster at %.1f um, port centre %.1f um" $middle $centre]
    check_side transport$port [list tp${port}_*] top [expr {$port * $die_width / 2}] [expr {($port + 1) * $die_width / 2}]
    check_side scan[expr {8 + $port}] [list "scan_in\\\[[expr {8 + $port}]\\\]" "scan_out\\\[[expr {8 + $port}]\\\]"] top \
      [expr {$port * $die_width / 2}] [expr {($port + 1) * $die_width / 2}]
  }

  # South pins under their slices, clk_tx in the centre channel
  set lane 0
  foreach slice $slices {
    check_side lane$lane [list phy${lane}_* "scan_in\\\[$lane\\\]" "scan_out\\\[$lane\\\]"] bottom \
      [lindex $lefts $lane] [lindex $rights $lane]
    incr lane
  }
  check_side clk_tx clk_tx bottom [lindex $rights 3] [lindex $lefts 4]
  check_side west {clk_ring rst_tx_n rst_ring_n test_mode scan_en ring_in_* {scan_in\[10\]}} left
  check_side east {ring_out_* {scan_out\[10\]}} right
}

# Scan chains from each scan input port to its output

# Nets that a net reaches through buffers and inverters, which placement
# adds at ports and on long chain wires
proc buffered_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0 && [llength $found] < 64} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [lsearch -exact $found [$pin getNet]] < 0} {
            lappend found [$pin getNet]
            lappend queue [$pin getNet]
          }
        }
      }
    }
  }
  return $found
}

proc chain_step {net} {
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return [list $inst [$inst findITerm QN] flop]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        return [list $inst [$inst findITerm Q] latch]
      } elseif {[$master isBlock] && $pin in {scan_in scan_ring_in}} {
        set out [expr {$pin eq "scan_in" ? "scan_out" : "scan_ring_out"}]
        return [list $inst [$inst findITerm $out] block]
      }
    }
  }
  return {}
}

proc reaches_port {net port} {
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
  }
  return 0
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan(_ring)?_in(\[\d+\])?$} [$bterm getName]]} {
    lappend chains [$bterm getName]
  }
}
set expected [dict get {usb4_tx_slice 2 usb4_tx 11} $level]
check chain_ports [expr {[llength $chains] == $expected}] "[llength $chains] scan inputs, $expected chains planned"
set on_chain {}
foreach input [lsort -dictionary $chains] {
  set output [string map {_in _out} $input]
  set net [[$block findBTerm $input] getNet]
  set flops 0
  set latches 0
  set blocks 0
  set last ""
  set reached 0
  while {$net ne "NULL" && $flops + $latches + $blocks < 100000} {
    if {$flops + $latches + $blocks > 0 && [reaches_port $net $output]} {
      set reached 1
      break
    }
    set step [chain_step $net]
    if {$step eq ""} {
      break
    }
    lassign $step inst output_pin kind
    if {$kind eq "flop"} {
      incr flops
      dict set on_chain [$inst getName] 1
      set last [$inst getName]
    } elseif {$kind eq "latch"} {
      incr latches
    } else {
      incr blocks
      set last ""
    }
    set net [$output_pin getNet]
  }
  set ends_ok [expr {![string match -nocase *sync* $last] && ![string match *stage1_q* $last]}]
  check chain_$input [expr {$reached && $ends_ok}] \
    "to $output through $flops flops, $latches lockup latches, $blocks slices; last flop [expr {$last eq {} ? {none} : $last}]"
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
check chain_cover [expr {$loose == 0}] "$loose scan flops on no chain"

puts "$passed passed, $listed listed, $failed failed"
if {$failed > 0} {
  exit 1
}
