# Spare cell clusters after hold repair

# Every design cell is locked first, so that the tree, the chains and the
# repaired layout stay as they are and only the spares are legalized. The
# cluster points come from the placed cells: each point is the legal place
# that has the most cells not yet within reach of a cluster, until every
# register and logic cell is. Registers of the units named in
# spare_cells.tcl are covered first, at their own, shorter reach.

source [file join [file dirname [info script]] spare_cells.tcl]

# The flow sources this script inside a procedure, so the names that the
# procedures below read are global
global spare_core_x0 spare_core_y0 spare_bin spare_columns spare_bin_rows spare_legal spare_span spare_cover_bins

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set spare_core_x0 [expr {[$core xMin] / $unit}]
set spare_core_y0 [expr {[$core yMin] / $unit}]
set core_x1 [expr {[$core xMax] / $unit}]
set core_y1 [expr {[$core yMax] / $unit}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $unit}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $unit}]
set reach [dict get $::spare_reach $level]
set units [dict get $::spare_units $level]
set margin 1.5
set spare_bin 1.0

foreach inst [$block getInsts] {
  if {[string match $::spare_pattern [$inst getName]]} {
    error "spares: $level already holds [$inst getName]"
  }
}

# Keep-outs: macros with their halo, a band inside each core edge that holds
# pins, and at the top the rows of the clock trunks
set halo $::spare_macro_halo
set keep_outs {}
set slice_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] / $unit - $halo}] [expr {[$box yMin] / $unit - $halo}] \
      [expr {[$box xMax] / $unit + $halo}] [expr {[$box yMax] / $unit + $halo}]]
    if {[[$inst getMaster] getName] eq "usb4_tx_slice"} {
      set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
    }
  }
}
set strip_top [expr {$slice_bottom < 1e9 ? $slice_bottom : 0}]

set pin_band [expr {4 * $row_height}]
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  if {$y < $spare_core_y0} {
    dict set edges south 1
  } elseif {$y > $core_y1} {
    dict set edges north 1
  } elseif {$x < $spare_core_x0} {
    dict set edges west 1
  } elseif {$x > $core_x1} {
    dict set edges east 1
  }
}
dict for {edge present} $edges {
  switch $edge {
    south { lappend keep_outs [list $spare_core_x0 $spare_core_y0 $core_x1 [expr {$spare_core_y0 + $pin_band}]] }
    north { lappend keep_outs [list $spare_core_x0 [expr {$core_y1 - $pin_band}] $core_x1 $core_y1] }
    west { lappend keep_outs [list $spare_core_x0 $spare_core_y0 [expr {$spare_core_x0 + $pin_band}] $core_y1] }
    east { lappend keep_outs [list [expr {$core_x1 - $pin_band}] $spare_core_y0 $core_x1 $core_y1] }
  }
}

set trunk_low 1e9
set trunk_high -1e9
foreach inst [$block getInsts] {
  if {[regexp {_trunk_.*buffer} [$inst getName]]} {
    set box [$inst getBBox]
    set trunk_low [expr {min($trunk_low, [$box yMin] / $unit)}]
    set trunk_high [expr {max($trunk_high, [$box yMax] / $unit)}]
  }
}
if {$trunk_low < $trunk_high} {
  lappend keep_outs [list $spare_core_x0 $trunk_low $core_x1 $trunk_high]
}
puts [format "spares: %s, reach %.1f um, %d keep-outs, macro halo %.2f um" $level $reach [llength $keep_outs] $halo]

# Cells that need a cluster within reach, and the unit registers within
# their own reach
set targets {}
set exempt 0
foreach inst [$block getInsts] {
  if {[spare_exempt $inst $strip_top]} {
    incr exempt
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  set limit $reach
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
    dict for {name spec} $units {
      lassign $spec unit_reach patterns
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set limit [expr {min($limit, $unit_reach)}]
        }
      }
    }
  }
  lappend targets [list $x $y $limit]
}
puts "spares: [llength $targets] cells within the rule, $exempt left out (taps, clock tree, port strip)"

# Bins of the core and the legal cluster points among their centres,
# clear of every keep-out
set spare_columns [expr {int(ceil(($core_x1 - $spare_core_x0) / $spare_bin))}]
set spare_bin_rows [expr {int(ceil(($core_y1 - $spare_core_y0) / $spare_bin))}]
set clearance 0.2
set spare_legal {}
for {set i 0} {$i < $spare_columns} {incr i} {
  set x [expr {$spare_core_x0 + ($i + 0.5) * $spare_bin}]
  for {set j 0} {$j < $spare_bin_rows} {incr j} {
    set y [expr {$spare_core_y0 + ($j + 0.5) * $spare_bin}]
    set ok [expr {$x - $clearance > $spare_core_x0 && $x + $clearance < $core_x1 \
      && $y - $clearance > $spare_core_y0 && $y + $clearance < $core_y1}]
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x + $clearance > $x0 && $x - $clearance < $x1 && $y + $clearance > $y0 && $y - $clearance < $y1} {
        set ok 0
        break
      }
    }
    lappend spare_legal $ok
  }
}

# Count of uncovered cells in a rotated square of each bin, which is the
# Manhattan diamond around it: u = i + j, v = i - j
set spare_span [expr {$spare_columns + $spare_bin_rows}]
proc prefix_of {weights} {
  global spare_span
  set width [expr {$spare_span + 1}]
  set prefix [lrepeat [expr {$width * $width}] 0]
  for {set u 0} {$u < $spare_span} {incr u} {
    set running 0
    for {set v 0} {$v < $spare_span} {incr v} {
      set running [expr {$running + [lindex $weights [expr {$u * $spare_span + $v}]]}]
      lset prefix [expr {($u + 1) * $width + $v + 1}] [expr {$running + [lindex $prefix [expr {$u * $width + $v + 1}]]}]
    }
  }
  return $prefix
}
proc diamond_count {prefix i j radius} {
  global spare_span spare_bin_rows
  set width [expr {$spare_span + 1}]
  set u [expr {$i + $j}]
  set v [expr {$i - $j + $spare_bin_rows - 1}]
  set u0 [expr {max(0, $u - $radius)}]
  set u1 [expr {min($spare_span - 1, $u + $radius) + 1}]
  set v0 [expr {max(0, $v - $radius)}]
  set v1 [expr {min($spare_span - 1, $v + $radius) + 1}]
  return [expr {[lindex $prefix [expr {$u1 * $width + $v1}]] - [lindex $prefix [expr {$u0 * $width + $v1}]] \
    - [lindex $prefix [expr {$u1 * $width + $v0}]] + [lindex $prefix [expr {$u0 * $width + $v0}]]}]
}

# Choose points greedily, the shorter reach first. Each round serves the
# uncovered cell with the fewest legal points within its reach, at the one
# of those points whose diamond holds the most uncovered cells, so that
# isolated cells share their cluster with as many others as they can.
proc bin_of {x y} {
  global spare_core_x0 spare_core_y0 spare_bin spare_columns spare_bin_rows
  return [list [expr {min($spare_columns - 1, max(0, int(($x - $spare_core_x0) / $spare_bin)))}] \
    [expr {min($spare_bin_rows - 1, max(0, int(($y - $spare_core_y0) / $spare_bin)))}]]
}
set legal_weights [lrepeat [expr {$spare_span * $spare_span}] 0]
for {set i 0} {$i < $spare_columns} {incr i} {
  for {set j 0} {$j < $spare_bin_rows} {incr j} {
    if {[lindex $spare_legal [expr {$i * $spare_bin_rows + $j}]]} {
      lset legal_weights [expr {($i + $j) * $spare_span + $i - $j + $spare_bin_rows - 1}] 1
    }
  }
}
set legal_prefix [prefix_of $legal_weights]

set points {}
set uncovered [lsort -unique -real [lmap target $targets {lindex $target 2}]]
foreach limit $uncovered {
  set wanted [expr {$limit - $margin}]
  set radius [expr {int(floor(($wanted - $spare_bin) / $spare_bin))}]
  set open {}
  foreach target $targets {
    lassign $target x y target_limit
    if {$target_limit != $limit} {
      continue
    }
    set covered 0
    foreach point $points {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $wanted} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lassign [bin_of $x $y] i j
      lappend open [list $x $y [diamond_count $legal_prefix $i $j $radius]]
    }
  }
  set open [lsort -integer -index 2 $open]
  while {[llength $open] > 0} {
    set weights [lrepeat [expr {$spare_span * $spare_span}] 0]
    foreach cell $open {
      lassign [bin_of {*}[lrange $cell 0 1]] i j
      set index [expr {($i + $j) * $spare_span + $i - $j + $spare_bin_rows - 1}]
      lset weights $index [expr {[lindex $weights $index] + 1}]
    }
    set prefix [prefix_of $weights]
    lassign [lindex $open 0] x y
    lassign [bin_of $x $y] ci cj
    set best ""
    set best_count 0
    for {set i [expr {max(0, $ci - $radius)}]} {$i <= min($spare_columns - 1, $ci + $radius)} {incr i} {
      set rest [expr {$radius - abs($i - $ci)}]
      for {set j [expr {max(0, $cj - $rest)}]} {$j <= min($spare_bin_rows - 1, $cj + $rest)} {incr j} {
        if {![lindex $spare_legal [expr {$i * $spare_bin_rows + $j}]]} {
          continue
        }
        set count [diamond_count $prefix $i $j $radius]
        if {$count > $best_count} {
          set best_count $count
          set best [list $i $j]
        }
      }
    }
    # A cell that no legal bin's diamond reaches takes the nearest legal bin
    if {$best eq ""} {
      set nearest 1e9
      for {set i 0} {$i < $spare_columns} {incr i} {
        for {set j 0} {$j < $spare_bin_rows} {incr j} {
          if {[lindex $spare_legal [expr {$i * $spare_bin_rows + $j}]]} {
            set distance [expr {abs($spare_core_x0 + ($i + 0.5) * $spare_bin - $x) + abs($spare_core_y0 + ($j + 0.5) * $spare_bin - $y)}]
            if {$distance < $nearest} {
              set nearest $distance
              set best [list $i $j]
            }
          }
        }
      }
    }
    lassign $best i j
    set px [expr {$spare_core_x0 + ($i + 0.5) * $spare_bin}]
    set py [expr {$spare_core_y0 + ($j + 0.5) * $spare_bin}]
    lappend points [list $px $py]
    set before [llength $open]
    set open [lmap cell $open {
      lassign $cell x y
      expr {abs($x - $px) + abs($y - $py) <= $wanted ? [continue] : $cell}
    }]
    if {[llength $open] == $before} {
      error [format "spares: no legal point within %.1f um of the cell at %.2f %.2f" $wanted $x $y]
    }
    puts [format "spares: point %d at %.2f %.2f takes %d cells of reach %.0f um, %d left" \
      [llength $points] $px $py [expr {$before - [llength $open]}] $limit [llength $open]]
  }
}

# Bins of the targets for the refinement, in rotated coordinates
# (u = x + y, v = x - y), where a Manhattan distance is the larger of the
# two differences: the extremes of the bin's cells, their sums, count and
# reach less the margin
set bin_targets [dict create]
foreach target $targets {
  lassign $target x y limit
  set i [expr {min($spare_columns - 1, max(0, int(($x - $spare_core_x0) / $spare_bin)))}]
  set j [expr {min($spare_bin_rows - 1, max(0, int(($y - $spare_core_y0) / $spare_bin)))}]
  set key [list $i $j $limit]
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  if {[dict exists $bin_targets $key]} {
    lassign [dict get $bin_targets $key] u0 u1 v0 v1 sum_u sum_v count
    dict set bin_targets $key [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] \
      [expr {max($v1, $v)}] [expr {$sum_u + $u}] [expr {$sum_v + $v}] [expr {$count + 1}]]
  } else {
    dict set bin_targets $key [list $u $u $v $v $u $v 1]
  }
}
set spare_cover_bins {}
dict for {key extremes} $bin_targets {
  lassign $key i j limit
  lappend spare_cover_bins [concat $extremes [expr {$limit - $margin}]]
}

# Distance from a point to the farthest cell of a bin
proc bin_distance {target px py} {
  lassign $target u0 u1 v0 v1
  set u [expr {$px + $py}]
  set v [expr {$px - $py}]
  return [expr {max(abs($u0 - $u), abs($u1 - $u), abs($v0 - $v), abs($v1 - $v))}]
}

# Legal bin nearest to a point, searched in rings of bins around it
proc nearest_legal {x y} {
  global spare_core_x0 spare_core_y0 spare_bin spare_columns spare_bin_rows spare_legal
  set ci [expr {int(floor(($x - $spare_core_x0) / $spare_bin))}]
  set cj [expr {int(floor(($y - $spare_core_y0) / $spare_bin))}]
  for {set ring 0} {$ring < 12} {incr ring} {
    set best ""
    set best_distance 1e9
    for {set i [expr {$ci - $ring}]} {$i <= $ci + $ring} {incr i} {
      for {set j [expr {$cj - $ring}]} {$j <= $cj + $ring} {incr j} {
        if {max(abs($i - $ci), abs($j - $cj)) != $ring || $i < 0 || $j < 0 || $i >= $spare_columns || $j >= $spare_bin_rows} {
          continue
        }
        if {[lindex $spare_legal [expr {$i * $spare_bin_rows + $j}]]} {
          set px [expr {$spare_core_x0 + ($i + 0.5) * $spare_bin}]
          set py [expr {$spare_core_y0 + ($j + 0.5) * $spare_bin}]
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Point nearest to the mean of a bin's cells, by its share of the reach
proc nearest_point {target points} {
  lassign $target u0 u1 v0 v1 sum_u sum_v count radius
  set u [expr {$sum_u / $count}]
  set v [expr {$sum_v / $count}]
  set nearest 0
  set nearest_distance 1e9
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {max(abs($u - $px - $py), abs($v - $px + $py)) / $radius}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $index
    }
    incr index
  }
  return $nearest
}

# Move each point to the mean of the cells nearest to it, kept inside the
# area from which all of them stay within reach, then snapped to a legal
# bin. Returns the points and whether every bin is covered.
proc relocate {points} {
  global spare_cover_bins
  for {set round 0} {$round < 15} {incr round} {
    set members [lrepeat [llength $points] {}]
    foreach target $spare_cover_bins {
      set nearest [nearest_point $target $points]
      lset members $nearest [concat [lindex $members $nearest] [list $target]]
    }
    set moved {}
    set index 0
    foreach point $points group $members {
      if {[llength $group] == 0} {
        lappend moved $point
        incr index
        continue
      }
      set u0 -1e9
      set u1 1e9
      set v0 -1e9
      set v1 1e9
      set sum_u 0.0
      set sum_v 0.0
      set total 0
      foreach target $group {
        lassign $target low_u high_u low_v high_v target_u target_v count radius
        set u0 [expr {max($u0, $high_u - $radius)}]
        set u1 [expr {min($u1, $low_u + $radius)}]
        set v0 [expr {max($v0, $high_v - $radius)}]
        set v1 [expr {min($v1, $low_v + $radius)}]
        set sum_u [expr {$sum_u + $target_u}]
        set sum_v [expr {$sum_v + $target_v}]
        incr total $count
      }
      if {$u0 > $u1 || $v0 > $v1} {
        set mean_u [expr {($u0 + $u1) / 2.0}]
        set mean_v [expr {($v0 + $v1) / 2.0}]
      } else {
        set mean_u [expr {min($u1, max($u0, $sum_u / $total))}]
        set mean_v [expr {min($v1, max($v0, $sum_v / $total))}]
      }
      set snapped [nearest_legal [expr {($mean_u + $mean_v) / 2.0}] [expr {($mean_u - $mean_v) / 2.0}]]
      lappend moved [expr {$snapped eq "" ? $point : $snapped}]
      incr index
    }
    if {$moved eq $points} {
      break
    }
    set points $moved
  }
  foreach target $spare_cover_bins {
    set covered 0
    foreach point $points {
      if {[bin_distance $target {*}$point] <= [lindex $target 7]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return [list $points 0]
    }
  }
  return [list $points 1]
}

# Drop a point while the others, moved, still cover every cell. The points
# with the fewest cells are tried first.
lassign [relocate $points] moved covered
if {$covered} {
  set points $moved
}
set dropped 1
while {$dropped && [llength $points] > 1} {
  set counts [lrepeat [llength $points] 0]
  foreach target $spare_cover_bins {
    set nearest [nearest_point $target $points]
    lset counts $nearest [expr {[lindex $counts $nearest] + [lindex $target 6]}]
  }
  set order {}
  foreach count $counts {
    lappend order [list [llength $order] $count]
  }
  set dropped 0
  foreach item [lsort -integer -index 1 $order] {
    set index [lindex $item 0]
    lassign [relocate [lreplace $points $index $index]] moved covered
    if {$covered} {
      set points $moved
      set dropped 1
      puts "spares: [llength $points] points cover every cell"
      break
    }
  }
}

# Keep the first clusters only for a trial of the sign-off checks
if {[info exists ::env(SPARE_CLUSTER_LIMIT)] && $::env(SPARE_CLUSTER_LIMIT) ne ""} {
  set points [lrange $points 0 [expr {$::env(SPARE_CLUSTER_LIMIT) - 1}]]
  puts "spares: [llength $points] clusters kept for a trial"
}

# Name the clusters from south-west to north-east
set points [lsort -real -index 0 [lsort -real -index 1 $points]]
set points [lsort -command {apply {{a b} {
  set row_a [expr {int([lindex $a 1] / 10.0)}]
  set row_b [expr {int([lindex $b 1] / 10.0)}]
  expr {$row_a != $row_b ? $row_a - $row_b : ([lindex $a 0] < [lindex $b 0] ? -1 : 1)}
}}} $points]

# Lock every design cell
set statuses [dict create]
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  dict set statuses [$inst getName] $status
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Create each cluster at its point, three rows of cells, and tie its inputs
set cluster 0
set created 0
foreach point $points {
  lassign $point px py
  set ties [dict create]
  set cells {}
  dict for {value spec} $::spare_ties {
    lassign $spec master_name pin
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [spare_name $cluster tie$value 0]]
    set net [odb::dbNet_create $block [spare_tie_net $cluster $value]]
    [$inst findITerm $pin] connect $net
    dict set ties $value $net
    lappend cells $inst
  }
  foreach {kind master_name count pins} $::spare_cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $index]]
      foreach {pin value} $pins {
        [$inst findITerm $pin] connect [dict get $ties $value]
      }
      lappend cells $inst
    }
  }
  dict for {value net} $ties {
    $net setDoNotTouch 1
  }
  set width 0.0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth] / $unit}]
  }
  set x [expr {$px - $width / 6.0}]
  set row [expr {round(($py - $row_height / 2.0 - $spare_core_y0) / $row_height)}]
  set start_x $x
  foreach inst $cells {
    set cell_width [expr {[[$inst getMaster] getWidth] / $unit}]
    if {$x + $cell_width > $start_x + $width / 3.0 + 0.6} {
      set x $start_x
      incr row
    }
    set site_x [expr {round(($x - $spare_core_x0) / $site_width) * $site_width + $spare_core_x0}]
    $inst setLocation [expr {round($site_x * $unit)}] [expr {round(($spare_core_y0 + $row * $row_height) * $unit)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + $cell_width}]
    incr created
  }
  incr cluster
}
global_connect
puts "spares: $created cells in $cluster clusters"

# Legalize the spares alone, with the keep-outs blocked, then free the
# design cells and the keep-outs again
set blockages {}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [expr {round(max($x0, $spare_core_x0) * $unit)}] \
    [expr {round(max($y0, $spare_core_y0) * $unit)}] [expr {round(min($x1, $core_x1) * $unit)}] [expr {round(min($y1, $core_y1) * $unit)}]]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst [$block getInsts] {
  if {[string match $::spare_pattern [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
    error "spares: [$inst getName] is [$inst getPlacementStatus] after legalization"
  }
}
check_placement -verbose

# Centre and spread of each cluster once legalized
set centres {}
for {set index 0} {$index < $cluster} {incr index} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match [format "spare_c%02d_*" $index] [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread 0.0
  foreach x $xs y $ys {
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$spread > $::spare_spread} {
    error [format "spares: cluster %02d spreads %.2f um, more than %.1f" $index $spread $::spare_spread]
  }
  lappend centres [list $cx $cy]
  puts [format "spares: cluster c%02d at %.2f %.2f, %d cells within %.2f um" $index $cx $cy [llength $xs] $spread]
}

# Hold every cell to its reach from the legalized centres
set worst 0.0
set misses 0
foreach target $targets {
  lassign $target x y limit
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  set worst [expr {max($worst, $nearest / $limit)}]
  if {$nearest > $limit} {
    incr misses
  }
}
if {$misses > 0 && [info exists ::env(SPARE_CLUSTER_LIMIT)] && $::env(SPARE_CLUSTER_LIMIT) ne ""} {
  puts "spares: $misses cells beyond their reach, as a trial of $cluster clusters leaves them"
} elseif {$misses > 0} {
  error "spares: $misses cells beyond their reach of the nearest cluster"
} else {
  puts [format "spares: every cell within reach, the farthest at %.0f%% of its reach" [expr {100 * $worst}]]
}
