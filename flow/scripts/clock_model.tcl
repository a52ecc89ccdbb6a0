# Slice clock insertion from its timing model

# Delay of a min_clock_tree_path or max_clock_tree_path arc of a slice clock
# pin, read from the slice's Liberty model and interpolated at the pin's slew
proc slice_clock_insertion {lib_file pin_name type slew} {
  if {![info exists ::slice_models($lib_file)]} {
    set file [open $lib_file]
    set ::slice_models($lib_file) [read $file]
    close $file
  }
  set model $::slice_models($lib_file)
  set start [string first "pin(\"$pin_name\")" $model]
  set at [string first "timing_type : $type;" $model $start]
  set next [string first "pin(" $model [expr {$start + 1}]]
  if {$start < 0 || $at < 0 || ($next >= 0 && $at > $next)} {
    error "slice model: no $type on $pin_name in $lib_file"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $model -> template values
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $model -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
