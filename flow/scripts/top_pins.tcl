# Top pin placement

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $unit}]
set placed {}

proc box_um {box} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Ports on the south edge sit under the slice pin that they feed or read,
# so that each wire drops straight down on M5
set slices [macros_of $block usb4_tx_slice]
set lane 0
foreach slice $slices {
  lassign [box_um [$slice getBBox]] slice_left slice_bottom slice_right
  set outside {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
    if {$y0 > $slice_bottom + 0.5} {
      continue
    }
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {($x0 + $x1) / 2}] 0] \
        -force_to_die_boundary
      lappend placed [$bterm getName]
    }
  }

  # Any south port of this lane that reaches the slice through logic
  set names {}
  foreach pattern [list phy${lane}_* "scan_in\\\[$lane\\\]" "scan_out\\\[$lane\\\]"] {
    foreach port [get_ports -quiet $pattern] {
      if {[lsearch -exact $placed [get_name $port]] < 0} {
        lappend names [get_name $port]
      }
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region bottom:$slice_left-$slice_right
    lappend placed {*}$names
  }
  incr lane
}

# clk_tx enters in the channel between slices 3 and 4, under the divider
set centre [expr {([lindex [box_um [[lindex $slices 3] getBBox]] 2] + \
  [lindex [box_um [[lindex $slices 4] getBBox]] 0]) / 2}]
place_pin -pin_name clk_tx -layer M5 -location [list $centre 0] -force_to_die_boundary
lappend placed clk_tx

# Transport pins and the port's own scan chain on the north edge, over the
# logic between the port's SRAM pairs
set srams [macros_of $block fakeram_256x128]
foreach port {0 1} {
  set edges {}
  foreach sram $srams {
    if {[regexp "^u_port$port\[./\]" [$sram getName]]} {
      lassign [box_um [$sram getBBox]] x0 y0 x1 y1
      lappend edges [list $x0 $x1]
    }
  }
  set edges [lsort -real -index 0 $edges]
  set from [lindex $edges 1 1]
  set to [lindex $edges 2 0]
  set names {}
  foreach port_object [get_ports -quiet [list tp${port}_* "scan_in\\\[[expr {8 + $port}]\\\]" "scan_out\\\[[expr {8 + $port}]\\\]"]] {
    lappend names [get_name $port_object]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region top:$from-$to -group -order
  lappend placed {*}$names
}

# Register ring, resets and test pins on the west edge, ring output on the east
set sides [list \
  left [list clk_ring rst_tx_n rst_ring_n test_mode scan_en ring_in_* "scan_in\\\[10\\\]"] \
  right [list ring_out_* "scan_out\\\[10\\\]"]]
foreach {edge patterns} $sides {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $edge:* -group -order
  lappend placed {*}$names
}

# Every signal port needs a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
