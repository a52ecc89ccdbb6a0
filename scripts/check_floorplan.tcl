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

# Spare cell table, reach and the cells that the rule leaves out
source [file join [file dirname [info script]] .. flow scripts spare_cells.tcl]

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
set spare_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    # Spare flops are tied inactive, with no clock, and are on no chain
    if {[string match $::spare_pattern [$inst getName]]} {
      incr spare_flops
      continue
    }
    incr loose
  }
}
check chain_cover [expr {$loose == 0}] "$loose scan flops on no chain, $spare_flops spare flops exempt"

# Spare clusters

# Centre of a cell in um
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
}

# Nearest cluster centre to a point: its number and Manhattan distance
proc nearest_cluster {x y} {
  global centres
  set nearest ""
  set distance 1e9
  dict for {cluster centre} $centres {
    lassign $centre cx cy
    set here [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$here < $distance} {
      set distance $here
      set nearest $cluster
    }
  }
  return [list $nearest $distance]
}

# Count of faults and the first few
proc fault_list {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  set count [llength $faults]
  return ", $count [expr {$count == 1 ? {fault} : {faults}}]: [join [lrange $faults 0 2] {; }]"
}

# Spare check, which fails on a level without clusters
proc spare_check {name ok detail} {
  global cluster_count level
  if {$cluster_count == 0} {
    check $name 0 "no spare cluster in $level"
  } else {
    check $name $ok $detail
  }
}

# Sort the spare cells into clusters by the number in their names
set clusters {}
set spare_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::spare_pattern $name]} {
    continue
  }
  if {[regexp {^spare_c(\d+)_} $name -> number]} {
    dict lappend clusters [scan $number %d] $inst
  } else {
    lappend spare_faults "$name has no cluster number"
  }
}
set clusters [dict create {*}[lsort -integer -stride 2 -index 0 $clusters]]
set cluster_count [dict size $clusters]

# Hold the clusters to the table: numbered from 00 without gaps, each with
# exactly the table's cells
set table_cells {}
dict for {value spec} $::spare_ties {
  lappend table_cells tie$value 0 [lindex $spec 0]
}
foreach {kind master count pins} $::spare_cluster_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend table_cells $kind $index $master
  }
}
set cluster_size [expr {[llength $table_cells] / 3}]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  if {![dict exists $clusters $cluster]} {
    lappend spare_faults [format "cluster c%02d missing" $cluster]
  }
}
dict for {cluster members} $clusters {
  set found {}
  foreach inst $members {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  foreach {kind index master} $table_cells {
    set name [spare_name $cluster $kind $index]
    if {![dict exists $found $name]} {
      lappend spare_faults "$name missing"
    } elseif {[dict get $found $name] ne $master} {
      lappend spare_faults "$name is [dict get $found $name], not $master"
    }
    dict unset found $name
  }
  foreach name [dict keys $found] {
    lappend spare_faults "$name is not a cell of the table"
  }
}
spare_check spare_table [expr {[llength $spare_faults] == 0}] [format "%d clusters c%02d to c%02d of %d cells each%s" \
  $cluster_count [lindex [dict keys $clusters] 0] [lindex [dict keys $clusters] end] $cluster_size [fault_list $spare_faults]]

# Check the ties: every spare input on its own cluster's tie net of the
# table's value, each tie net driven by its own tie cell and loading only
# those inputs
set tie_pins {}
foreach {kind master count pins} $::spare_cluster_cells {
  dict set tie_pins $kind $pins
}
set tie_faults {}
set tied 0
set loads {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || ![dict exists $tie_pins $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $tie_pins $kind $pin]} {
        lappend tie_faults "[$inst getName]/$pin has no tie in the table"
        continue
      }
      set wanted [spare_tie_net $cluster [dict get $tie_pins $kind $pin]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend tie_faults "[$inst getName]/$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not $wanted"
        continue
      }
      incr tied
      dict set loads "[$inst getName]/$pin" 1
    }
  }
}
set tie_nets 0
dict for {cluster members} $clusters {
  dict for {value spec} $::spare_ties {
    lassign $spec master pin
    set net_name [spare_tie_net $cluster $value]
    set tie_name [spare_name $cluster tie$value 0]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend tie_faults "no net $net_name"
      continue
    }
    incr tie_nets
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set here "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        lappend drivers $here
        if {$here ne "$tie_name/$pin" || [[$inst getMaster] getName] ne $master} {
          lappend tie_faults "$net_name driven by $here ([[$inst getMaster] getName])"
        }
      } elseif {![dict exists $loads $here]} {
        lappend tie_faults "$net_name loads $here"
      }
    }
    if {[llength $drivers] != 1} {
      lappend tie_faults "$net_name has [llength $drivers] drivers"
    }
    foreach bterm [$net getBTerms] {
      lappend tie_faults "$net_name reaches port [$bterm getName]"
    }
  }
}
spare_check spare_ties [expr {[llength $tie_faults] == 0}] \
  "$tied spare inputs on $tie_nets tie nets[fault_list $tie_faults]"

# Check that every spare output is left open
set open_outputs 0
set output_faults {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || ![dict exists $tie_pins $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open_outputs
      } else {
        lappend output_faults "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
      }
    }
  }
}
spare_check spare_outputs [expr {[llength $output_faults] == 0}] \
  "$open_outputs spare outputs open[fault_list $output_faults]"

# Centre of each cluster, the mean of its cells' centres, and its spread
set centres {}
set spread_worst 0.0
set spread_cluster ""
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  dict set centres $cluster [list $cx $cy]
  foreach inst $members {
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance > $spread_worst} {
      set spread_worst $distance
      set spread_cluster [format c%02d $cluster]
    }
  }
}
spare_check spare_spread [expr {$spread_worst <= $::spare_spread}] \
  [format "widest cluster %s, a cell %.2f um from its centre, limit %.1f um" $spread_cluster $spread_worst $::spare_spread]

# Hold every register and logic cell to the level's reach of a cluster
# centre. At the top the port buffers under the slices are left out.
set strip_top 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "usb4_tx_slice"} {
    set bottom [[$inst getBBox] yMin]
    set strip_top [expr {$strip_top == 0 ? $bottom : min($strip_top, $bottom)}]
  }
}
set reach [dict get $::spare_reach $level]
set targets 0
set exempt 0
set reach_worst 0.0
set reach_cell none
set reach_cluster none
set beyond 0
foreach inst [$block getInsts] {
  if {[spare_exempt $inst $strip_top]} {
    incr exempt
    continue
  }
  incr targets
  lassign [centre_of $inst] x y
  lassign [nearest_cluster $x $y] cluster distance
  if {$distance > $reach} {
    incr beyond
  }
  if {$distance > $reach_worst} {
    set reach_worst $distance
    set reach_cell [$inst getName]
    set reach_cluster [expr {$cluster eq "" ? "none" : [format c%02d $cluster]}]
  }
}
spare_check spare_reach [expr {$beyond == 0}] \
  [format "%d cells, %d beyond %.1f um of a cluster, worst %.2f um at %s (%s); %d left out" \
    $targets $beyond $reach $reach_worst $reach_cell $reach_cluster $exempt]

# Hold each named unit's registers to its own, shorter reach
set units [dict get $::spare_units $level]
if {[dict size $units] > 0} {
  set unit_faults {}
  dict for {name spec} $units {
    lassign $spec unit_reach patterns
    set registers 0
    set unit_worst 0.0
    set unit_cell none
    set unit_cluster none
    foreach inst $cells {
      if {![[$inst getMaster] isSequential] || [spare_exempt $inst $strip_top]} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
          break
        }
      }
      if {!$matched} {
        continue
      }
      incr registers
      lassign [centre_of $inst] x y
      lassign [nearest_cluster $x $y] cluster distance
      if {$distance > $unit_worst} {
        set unit_worst $distance
        set unit_cell [$inst getName]
        set unit_cluster [expr {$cluster eq "" ? "none" : [format c%02d $cluster]}]
      }
    }
    puts [format "INFO spare_units: %s, %d registers, worst %.2f um at %s (%s), reach %.1f um" \
      $name $registers $unit_worst $unit_cell $unit_cluster $unit_reach]
    if {$registers == 0} {
      lappend unit_faults "$name holds no register"
    } elseif {$unit_worst > $unit_reach} {
      lappend unit_faults [format "%s at %.2f um" $name $unit_worst]
    }
  }
  spare_check spare_units [expr {[llength $unit_faults] == 0}] \
    "[dict size $units] units[expr {[llength $unit_faults] ? [fault_list $unit_faults] : {, each within its reach}}]"
}

# Find the keep-outs by query: macros with their halo, the pin band inside
# each core edge that holds signal pins, and at the top the clock trunk rows
set spare_halo 0.0
foreach key {MACRO_PLACE_HALO MACRO_ROWS_HALO_X} {
  if {[setting $key] ne ""} {
    set spare_halo [expr {max($spare_halo, [lindex [setting $key] 0])}]
  }
}
set spare_keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend spare_keep_outs [list "[$macro getName] halo" [expr {[um [$box xMin]] - $spare_halo}] \
    [expr {[um [$box yMin]] - $spare_halo}] [expr {[um [$box xMax]] + $spare_halo}] [expr {[um [$box yMax]] + $spare_halo}]]
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_band [expr {4 * $row_height}]
set pin_edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y < $core_y0} {
    dict set pin_edges south [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $pin_band}]]
  } elseif {$y > $core_y1} {
    dict set pin_edges north [list $core_x0 [expr {$core_y1 - $pin_band}] $core_x1 $core_y1]
  } elseif {$x < $core_x0} {
    dict set pin_edges west [list $core_x0 $core_y0 [expr {$core_x0 + $pin_band}] $core_y1]
  } elseif {$x > $core_x1} {
    dict set pin_edges east [list [expr {$core_x1 - $pin_band}] $core_y0 $core_x1 $core_y1]
  }
}
dict for {edge box} $pin_edges {
  lappend spare_keep_outs [concat [list "$edge pin band"] $box]
}
set trunk_low 1e9
set trunk_high -1e9
foreach inst $cells {
  if {[regexp {_trunk_.*buffer} [$inst getName]]} {
    set box [$inst getBBox]
    set trunk_low [expr {min($trunk_low, [um [$box yMin]])}]
    set trunk_high [expr {max($trunk_high, [um [$box yMax]])}]
  }
}
if {$trunk_low < $trunk_high} {
  lappend spare_keep_outs [list "trunk rows" $core_x0 $trunk_low $core_x1 $trunk_high]
}
# Count the spare cells that overlap a keep-out by more than a rounding error
set intruders {}
set tolerance 0.001
dict for {cluster members} $clusters {
  foreach inst $members {
    set box [$inst getBBox]
    foreach keep_out $spare_keep_outs {
      lassign $keep_out what x0 y0 x1 y1
      if {[um [$box xMax]] > $x0 + $tolerance && [um [$box xMin]] < $x1 - $tolerance \
        && [um [$box yMax]] > $y0 + $tolerance && [um [$box yMin]] < $y1 - $tolerance} {
        lappend intruders "[$inst getName] in $what"
      }
    }
  }
}
set trunk_span [expr {$trunk_low < $trunk_high ? [format "trunk rows %.2f-%.2f um" $trunk_low $trunk_high] : "no trunk rows"}]
spare_check spare_keep_outs [expr {[llength $intruders] == 0}] \
  [format "%d macros with a %.2f um halo, pin bands %s, %s%s" [llength $macros] $spare_halo \
    [join [lsort [dict keys $pin_edges]] {, }] $trunk_span [fault_list $intruders]]

puts "$passed passed, $listed listed, $failed failed"
if {$failed > 0} {
  exit 1
}
