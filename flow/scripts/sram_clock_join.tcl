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
  $pin connect $best
  odb::dbProperty_destroy $property
  puts [format "SRAM clock: %s on %s, %.1f um from its flop" [$inst getName] [$best getName] $best_distance]
  incr joined
}
if {$joined > 0} {
  puts "SRAM clock: $joined SRAMs joined to the register tree"
}
