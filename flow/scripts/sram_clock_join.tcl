# SRAM clock gates onto the register tree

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

# Input net of the buffer that drives a net, or NULL
proc sram_clock_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

# Join each SRAM's clock gate to the tree next to the leaf of the nearest
# flop on the clock that it had before
set joined 0
foreach gate [$block getInsts] {
  set property [odb::dbStringProperty_find $gate sram_clock_net]
  if {$property eq "NULL"} {
    continue
  }
  set sram [$block findInst [[odb::dbStringProperty_find $gate sram_name] getValue]]
  set sram_pin [$sram findITerm clk]
  set clock_pin [$gate findITerm CLK]
  $clock_pin connect [$block findNet [$property getValue]]
  set root [scan_clock_root $clock_pin]
  $clock_pin disconnect
  set box [$sram_pin getBBox]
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
    error "SRAM clock: no leaf of $root for [$sram getName]"
  }

  # The gate takes the place of the buffer above the leaf's buffer, and a
  # buffer alike to the leaf's drives the SRAM pin from the gate, so that
  # the SRAM's clock passes as many stages as the leaf's registers
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set source [sram_clock_input $parent]
  set level "above the leaf's parent"
  if {$source eq "NULL"} {
    set source $parent
    set level "on the leaf's parent, one stage late"
  }
  $clock_pin connect $source

  # Place the gate and the buffer beside the SRAM pin, on the side away
  # from the macro
  set side [expr {$x - [[$sram getBBox] xMin] / $unit < [[$sram getBBox] xMax] / $unit - $x ? -3.0 : 3.0}]
  $gate setLocation [expr {round(($x + 2.0 * $side) * $unit)}] [expr {round($y * $unit)}]
  $gate setPlacementStatus PLACED
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$joined]
  $buffer setLocation [expr {round(($x + $side) * $unit)}] [expr {round($y * $unit)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$joined]
  $net setSigType CLOCK
  $sram_pin disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  odb::dbProperty_destroy $property
  puts [format "SRAM clock: %s gated by %s %s, beside %s, %.1f um from its flop" \
    [$sram getName] [$gate getName] $level [$best getName] $best_distance]
  incr joined
}
if {$joined > 0} {
  global_connect
  puts "SRAM clock: $joined SRAM clock gates joined to the register tree"
}
