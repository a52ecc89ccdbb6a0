# One cell moved a site

# Move the first cell that matches the pattern one site east
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[string match $::env(MOVE_PATTERN) [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    puts "move_one_cell: [$inst getName] from $x to [expr {$x + $site}]"
    break
  }
}
write_db $::env(OUT_ODB)
