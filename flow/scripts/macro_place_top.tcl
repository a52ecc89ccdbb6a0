# Top macro placement

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $unit}]
set core_bottom [expr {[$core yMin] / $unit}]
set core_top [expr {[$core yMax] / $unit}]
set die_width [expr {[[$block getDieArea] xMax] / $unit}]

# Macros go on a grid that keeps their pins on the M4 and M5 tracks and
# their edges on whole rows
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set x_step 0.432
set y_step 2.16

proc instances_of {block master} {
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

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro: %-32s %-3s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# Slices in lane order along the south edge at an even pitch
set slices [instances_of $block usb4_tx_slice]
if {[llength $slices] != 8} {
  error "macros: expected 8 slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / $unit}]
set channel [snap 6.0 $x_step]
set pitch [expr {$slice_width + $channel}]
set row_width [expr {8 * $slice_width + 7 * $channel}]
set slice_left [snap [expr {($die_width - $row_width) / 2}] $x_step]
set slice_bottom [expr {ceil(($core_bottom + 1.0) / $y_step) * $y_step}]
set lane 0
foreach slice $slices {
  place_fixed $slice [expr {$slice_left + $lane * $pitch}] $slice_bottom R0
  incr lane
}

# Side of the SRAM that holds its pins, from the LEF
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set pin_box [[lindex [[$sram_master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pins_west [expr {[$pin_box xMin] < [$sram_master getWidth] / 2}]
set face_east [expr {$pins_west ? "MY" : "R0"}]
set face_west [expr {$pins_west ? "R0" : "MY"}]

# Four SRAMs upright at each port's centre: two facing east, then the buffer
# control and striper, then two facing west
set sram_width [expr {[$sram_master getWidth] / $unit}]
set sram_height [expr {[$sram_master getHeight] / $unit}]
set pair_gap [snap 12.96 $x_step]
set logic_gap [snap 43.2 $x_step]
set cluster_width [expr {4 * $sram_width + 2 * $pair_gap + $logic_gap}]
set sram_bottom [expr {floor(($core_top - 1.0 - $sram_height) / $y_step) * $y_step}]
foreach port {0 1} {
  set banks {}
  foreach sram [instances_of $block fakeram_256x128] {
    if {[regexp "^u_port$port\[./\]" [$sram getName]]} {
      lappend banks $sram
    }
  }
  if {[llength $banks] != 4} {
    error "macros: expected 4 SRAMs in port $port, found [llength $banks]"
  }
  set centre [expr {$die_width * (2 * $port + 1) / 4}]
  set left [snap [expr {$centre - $cluster_width / 2}] $x_step]
  set offsets [list 0 [expr {$sram_width + $pair_gap}] \
    [expr {2 * $sram_width + $pair_gap + $logic_gap}] \
    [expr {3 * $sram_width + 2 * $pair_gap + $logic_gap}]]
  foreach bank $banks offset $offsets orientation [list $face_east $face_east $face_west $face_west] {
    place_fixed $bank [snap [expr {$left + $offset}] $x_step] $sram_bottom $orientation
  }
}

# Divider and the reset sequencer's state and phase count in a region 12 um
# wide above the channel between slices 3 and 4, where clk_tx comes in from the south. Left free,
# the phase count drifted toward port 0 and stretched its own next-state
# loop across the die. The sequencer's other registers drive one port or
# the slice row, and are placed by their loads.
set root_x [expr {([[[lindex $slices 3] getBBox] xMax] + [[[lindex $slices 4] getBBox] xMin]) / 2}]
set root_y [expr {[[[lindex $slices 3] getBBox] yMax] + round(2.16 * $unit)}]
set half_width [expr {round(6.0 * $unit)}]
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$root_x - $half_width}] $root_y \
  [expr {$root_x + $half_width}] [expr {$root_y + round(8.64 * $unit)}]
set group [odb::dbGroup_create $region clock_root]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clkdiv.* $name] || [string match u_reset_seq.quarters* $name] || [string match u_reset_seq.state* $name]} {
    $group addInst $inst
    incr members
  }
}
puts "Clock root: $members cells of the divider and the reset sequencer kept above the centre channel"

# Slot registers of each lane in a band just above its slice, clear of the
# slice's and the SRAMs' halos and of the clock root. These registers launch
# the beats into the slice and sample its credits and markers, and the
# crossing budgets allow them only a short wire to the slice pins.
set halo [expr {round(2.16 * $unit)}]
set inset [expr {round(4.32 * $unit)}]
set band_bottom [expr {[[[lindex $slices 0] getBBox] yMax] + $halo}]
set band_top [expr {round($sram_bottom * $unit) - $halo}]
set lane 0
foreach slice $slices {
  set box [$slice getBBox]
  set region [odb::dbRegion_create $block slot_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] + $inset}] $band_bottom [expr {[$box xMax] - $inset}] $band_top
  set bands($lane) [odb::dbGroup_create $region slot_$lane]
  set counts($lane) 0
  incr lane
}
set widths {slot_data 64 slot_kind 2 slot_valid 1 lane_state 2}
foreach inst [$block getInsts] {
  if {![regexp {^u_port([01])\.u_lane_map\.(\w+)\\?\[(\d+)\\?\]} [$inst getName] -> port register bit]} {
    continue
  }
  if {![dict exists $widths $register]} {
    continue
  }
  set lane [expr {4 * $port + $bit / [dict get $widths $register]}]
  $bands($lane) addInst $inst
  incr counts($lane)
}
for {set lane 0} {$lane < 8} {incr lane} {
  puts "Slot band: $counts($lane) slot registers above [[lindex $slices $lane] getName]"
}
