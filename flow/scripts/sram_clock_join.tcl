# SRAM clock pins onto the register tree

source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# Leaf nets of the built tree, from every flop that they clock
set flops {}
foreach {flop root} [scan_flops $block] {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend flops [list $net $root {*}[scan_centre $flop]]
  }
}

# Join each SRAM's clock pin to the leaf of the nearest flop on the clock
# that it had before
set joined 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst sram_clock_net]
  if {$property eq "NULL"} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin connect [$block findNet [$property getValue]]
  set root [scan_clock_root $pin]
  set box [$pin getBBox]
  $pin disconnect
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set best ""
  set best_distance 1e9
  foreach flop $flops {
    lassign $flop net flop_root flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$flop_root eq $root && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "SRAM clock: no leaf of $root for [$inst getName]"
  }
  # Give the SRAM a buffer of its own beside its pin, driven from the net
  # above the leaf and alike to the leaf's buffer, so that it lands with that
  # leaf's registers. Hung on the leaf itself, its pin and wire slowed the
  # leaf's clock edges past the slew limit.
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$joined]
  set side [expr {$x - [[$inst getBBox] xMin] / $unit < [[$inst getBBox] xMax] / $unit - $x ? -3.0 : 3.0}]
  $buffer setLocation [expr {round(($x + $side) * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$joined]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  odb::dbProperty_destroy $property
  puts [format "SRAM clock: %s beside %s, %.1f um from its flop" [$inst getName] [$best getName] $best_distance]
  incr joined
}
if {$joined > 0} {
  global_connect
}
if {$joined > 0} {
  puts "SRAM clock: $joined SRAMs joined to the register tree"
}
