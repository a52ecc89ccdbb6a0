# Top with one slice moved

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# Shift the slice east, which widens the channel to its west past 10 um
set block [ord::get_db_block]
set inst [$block findInst $::env(MOVE_INSTANCE)]
set shift [expr {round($::env(MOVE_X_UM) * [$block getDbUnitsPerMicron])}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y
puts "Moved $::env(MOVE_INSTANCE) by $::env(MOVE_X_UM) um east"

write_def $::env(OUT_DEF)
