# Spare cluster map of a level

package require csv

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source [file join [file dirname [info script]] .. flow scripts spare_cells.tcl]

set block [ord::get_db_block]
set level [$block getName]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach [dict get $::spare_reach $level]
puts "spare_map: $level from $::env(DEF_FILE)"

# Centre of a cell in um
proc centre_of {inst} {
  global unit
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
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

# Gather each cluster's cells by the number in their names
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> number kind]} {
    dict lappend clusters [scan $number %d] [list $inst $kind]
  }
}
set clusters [dict create {*}[lsort -integer -stride 2 -index 0 $clusters]]
if {[dict size $clusters] == 0} {
  puts "spare_map: no spare cluster in $level"
  exit 1
}

# Write one row per cluster: centre, cell count and kinds in table order
set kind_order [lmap {kind master count pins} $::spare_cluster_cells {set kind}]
lappend kind_order {*}[lmap value [dict keys $::spare_ties] {string cat tie $value}]
set rows {}
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set kinds {}
  foreach member $members {
    lassign $member inst kind
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr kinds $kind
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  dict set centres $cluster [list $cx $cy]
  set contents {}
  foreach kind [concat $kind_order [dict keys $kinds]] {
    if {[dict exists $kinds $kind]} {
      lappend contents "$kind [dict get $kinds $kind]"
      dict unset kinds $kind
    }
  }
  lappend rows [list cluster [format c%02d $cluster] [format %.2f $cx] [format %.2f $cy] [llength $members] \
    "" "" "" "" [join $contents ", "]]
}
puts "spare_map: [dict size $clusters] clusters"

# Port strip at the top, under the slices, which the reach rule leaves out
set strip_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "usb4_tx_slice"} {
    set bottom [[$inst getBBox] yMin]
    set strip_top [expr {$strip_top == 0 ? $bottom : min($strip_top, $bottom)}]
  }
}

# Units: the named units of the table at their own reach, then the module
# instances at the level's reach
set units {}
set registers {}
dict for {name spec} [dict get $::spare_units $level] {
  lassign $spec unit_reach patterns
  dict set units $name [list $unit_reach $patterns {}]
}
set module_patterns [dict get {
  usb4_tx_slice {{^(u_[^.]+)\.}}
  usb4_tx {{^(u_port\d+\.u_[^.]+)\.} {^(u_reset_seq)\.} {^(u_clkdiv)\.}}
} $level]
set modules {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [spare_exempt $inst $strip_top]} {
    continue
  }
  set name [$inst getName]
  dict for {unit_name spec} $units {
    foreach pattern [lindex $spec 1] {
      if {[string match $pattern $name]} {
        dict lappend registers $unit_name $inst
        break
      }
    }
  }
  foreach pattern $module_patterns {
    if {[regexp $pattern $name -> module]} {
      dict lappend modules $module $inst
      break
    }
  }
}
foreach module [lsort -dictionary [dict keys $modules]] {
  dict set units $module [list $reach {} {}]
  dict set registers $module [dict get $modules $module]
}

# Write one row per unit: register centroid, its nearest cluster, and the
# worst distance from a register to its own nearest cluster
dict for {name spec} $units {
  set unit_reach [lindex $spec 0]
  if {![dict exists $registers $name]} {
    puts "spare_map: $name holds no register"
    lappend rows [list unit $name "" "" 0 "" "" "" [format %.1f $unit_reach] registers]
    continue
  }
  set members [dict get $registers $name]
  set sum_x 0.0
  set sum_y 0.0
  set worst 0.0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set worst [expr {max($worst, [lindex [nearest_cluster $x $y] 1])}]
  }
  set cx [expr {$sum_x / [llength $members]}]
  set cy [expr {$sum_y / [llength $members]}]
  lassign [nearest_cluster $cx $cy] nearest distance
  lappend rows [list unit $name [format %.2f $cx] [format %.2f $cy] [llength $members] [format c%02d $nearest] \
    [format %.2f $distance] [format %.2f $worst] [format %.1f $unit_reach] registers]
  puts [format "spare_map: %s, %d registers, nearest c%02d, worst %.2f um of %.1f" \
    $name [llength $members] $nearest $worst $unit_reach]
}

# Write the table with its header
set stream [open $::env(MAP_FILE) w]
puts $stream [csv::join {Entry Name {X (um)} {Y (um)} Cells {Nearest cluster} {Distance (um)} {Worst (um)} {Reach (um)} Contents}]
foreach row $rows {
  puts $stream [csv::join $row]
}
close $stream
puts "spare_map: [llength $rows] rows written to $::env(MAP_FILE)"
