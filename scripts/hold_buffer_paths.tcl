# Paths that the hold buffers of a routed level serve

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# Unit of an instance: its name up to the given depth, or the kind of a cell
proc unit_of {inst depth} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "[$inst getName] ([$master getName])"
  }
  set parts [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $parts] <= 1} {
    return "(top level [regsub {[0-9_]+$} [lindex $parts 0] {}])"
  }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

proc is_buffer {inst} {
  return [regexp {^(hold|rebuffer|split|input|output|wire)} [$inst getName]]
}

# Walk from each chain of hold buffers back to its driver and on to its loads
set depth $::env(HOLD_DEPTH)
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set driver [$inst findITerm A]
  set from "(none)"
  for {set step 0} {$step < 64} {incr step} {
    set net [$driver getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      set bterms [$net getBTerms]
      set from [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "(none)"}]
      break
    }
    set previous [$source getInst]
    if {![is_buffer $previous]} {
      set from [unit_of $previous $depth]
      break
    }
    set driver [$previous findITerm A]
  }
  set to {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0 && [llength $to] < 8} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend to "port [regsub {\[[0-9]+\]} [$bterm getName] {[*]}]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend to [unit_of $load $depth]
      }
    }
  }
  foreach target [lsort -unique $to] {
    dict incr counts "$from -> $target"
  }
}

# Print the pairs with the most buffers first
puts "hold_buffer_paths: $total hold buffers"
set pairs {}
dict for {pair count} $counts {
  lappend pairs [list $count $pair]
}
foreach item [lrange [lsort -integer -decreasing -index 0 $pairs] 0 39] {
  puts [format "%6d  %s" {*}$item]
}
