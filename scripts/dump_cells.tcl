# Cells and connections of a layout

# Write every cell but the spares, sorted by name: master, place,
# orientation and placement status, then each signal pin with its net
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
set names {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set count 0
foreach name [lsort $names] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out "$name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out "  [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  incr count
}
close $out
puts "dump_cells: $count cells of [$block getName] from $::env(ODB_FILE), spares aside, in $::env(DUMP_FILE)"
