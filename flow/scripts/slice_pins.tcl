# Slice pins and the registers behind them

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / $unit}]
set ::die_height [expr {[$die yMax] / $unit}]
set centre [expr {$::die_width / 2.0}]

# Snap a position to the pin tracks of M4 and M5
proc on_track {position} {
  return [format %.3f [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]]
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Place a row of pins along an edge from a start position at a pitch. The
# flow sources this script inside a procedure, so the shared names are global.
set ::placed {}
proc place_row {names edge start pitch} {
  set die_width $::die_width
  set die_height $::die_height
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list [on_track $position] $die_height] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list [on_track $position] 0] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 [on_track $position]] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width [on_track $position]] -force_to_die_boundary }
    }
    lappend ::placed $name
    set position [expr {$position + $pitch}]
  }
  return $position
}

# North edge: beats and lane state from the slot registers above, with the
# divided clocks at the centre, where the top's trunk taps them. The beat's
# low half lies west of the clocks and its high half east, at a wide pitch
# across the slot registers' band; credit and marker go back at the east end.
set data_pitch 0.768
place_row {clk_div2 clk_div4} north [expr {$centre - 0.384}] 0.768
set west [concat rst_div [port_names lane_state*] in_valid [port_names in_kind*] \
  [lrange [port_names in_data*] 0 31]]
place_row $west north [expr {$centre - 1.536 - ([llength $west] - 1) * $data_pitch}] $data_pitch
set east [concat [lrange [port_names in_data*] 32 end] in_credit in_marker]
place_row $east north [expr {$centre + 1.536}] $data_pitch

# South edge: the PHY word over the middle of the slice with its clock and
# active flag at the centre, above the top's PHY pins. The main scan chain
# starts at the west end and ends at the east end, as it is stitched.
set phy_pitch 0.48
set word [port_names phy_word*]
set phy [concat [lrange $word 0 54] phy_active phy_clk [lrange $word 55 end]]
set phy_start [expr {$centre - ([llength $phy] - 1) * $phy_pitch / 2.0}]
set phy_end [place_row $phy south $phy_start $phy_pitch]
place_row scan_in south [expr {$phy_start - 4.0}] 0
place_row scan_out south [expr {$phy_end - $phy_pitch + 4.0}] 0

# West and east edges: the register ring passes straight through at the
# same height on both sides, so that the top's links between neighbouring
# slices cross the channel without a jog
set ring_pitch 0.384
set ring_start [expr {$::die_height / 2.0 - 16 * $ring_pitch}]
place_row [concat [port_names ring_in_data*] ring_in_valid scan_ring_in] west $ring_start $ring_pitch
place_row [concat [port_names ring_out_data*] ring_out_valid scan_ring_out] east $ring_start $ring_pitch
place_row {ring_rst clk_ring} west [expr {$ring_start - 3 * $ring_pitch}] $ring_pitch
place_row {scan_en test_mode} west [expr {$ring_start - 12.0}] $ring_pitch

# Every signal port needs a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $::placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "Pins: [llength $::placed] slice pins placed"

# Registers that a port reaches through buffers and inverters only: the
# driver of an output, the loads of an input
proc port_registers {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        if {[[$iterm getMTerm] getName] ni {CLK SE}} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [$inst findITerm [expr {$output ? "A" : "Y"}]]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Keep the registers behind the PHY pins in a band along the south edge and
# the input, credit and marker registers in a band along the north edge, so
# that their paths to the pins stay short whatever else the slice holds
set rows [expr {round(8 * 0.27 * $unit)}]
set core [$block getCoreArea]
set bands [list \
  south [list [expr {$phy_start - 1.0}] [$core yMin] [expr {$phy_end + 1.0}] [expr {[$core yMin] + $rows}] {phy_word* phy_active}] \
  north [list 4.0 [expr {[$core yMax] - $rows}] [expr {$::die_width - 4.0}] [$core yMax] {in_data* in_kind* in_valid in_credit in_marker}]]
foreach {edge spec} $bands {
  lassign $spec x0 y0 x1 y1 patterns
  set region [odb::dbRegion_create $block pins_$edge]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $unit)}] $y0 [expr {round($x1 * $unit)}] $y1
  set group [odb::dbGroup_create $region pins_$edge]
  set members {}
  foreach pattern $patterns {
    foreach name [port_names $pattern] {
      lappend members {*}[port_registers $name]
    }
  }
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts "Pins: [llength [lsort -unique $members]] registers kept along the $edge edge"
}
