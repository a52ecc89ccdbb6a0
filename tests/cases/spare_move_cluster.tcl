# Slice with one spare cluster moved away

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)
source [file join [file dirname [info script]] .. .. flow scripts spare_cells.tcl]

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach [dict get $::spare_reach [$block getName]]

# Centre of each cluster, from its cells
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_} [$inst getName] -> number]} {
    dict lappend clusters $number $inst
  }
}
set centres {}
dict for {number members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  }
  dict set centres $number [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
if {[dict size $centres] < 2} {
  error "spare case: [dict size $centres] clusters in $::env(IN_DEF), two or more needed"
}

# Count the cells that only one cluster reaches
set alone {}
foreach inst [$block getInsts] {
  if {[spare_exempt $inst 0]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set reaching {}
  dict for {number centre} $centres {
    if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
      lappend reaching $number
    }
  }
  if {[llength $reaching] == 1} {
    dict incr alone [lindex $reaching 0]
  }
}
if {[dict size $alone] == 0} {
  error "spare case: every cell is within reach of two clusters"
}
set chosen [lindex [lsort -integer -decreasing -stride 2 -index 1 $alone] 0]
lassign [dict get $centres $chosen] cx cy

# Move that cluster whole to the core corner farthest from it, 6 um inside
# the core, so that it stays clear of the pin bands
set core [$block getCoreArea]
set inset 6.0
set x0 [expr {[$core xMin] / $unit + $inset}]
set x1 [expr {[$core xMax] / $unit - $inset}]
set y0 [expr {[$core yMin] / $unit + $inset}]
set y1 [expr {[$core yMax] / $unit - $inset}]
set target_x [expr {abs($cx - $x0) > abs($cx - $x1) ? $x0 : $x1}]
set target_y [expr {abs($cy - $y0) > abs($cy - $y1) ? $y0 : $y1}]
set shift_x [expr {round(($target_x - $cx) * $unit)}]
set shift_y [expr {round(($target_y - $cy) * $unit)}]
foreach inst [dict get $clusters $chosen] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
}
puts [format "Moved cluster c%s, the only one within %.1f um of %d cells, from %.2f %.2f to %.2f %.2f um" \
  $chosen $reach [dict get $alone $chosen] $cx $cy $target_x $target_y]

write_def $::env(OUT_DEF)
