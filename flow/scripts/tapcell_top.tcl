# Top tap and end cells

# Cut the rows with no vertical halo, then drop the rows that come closer to
# a macro's upper or lower edge than MACRO_ROWS_HALO_Y. Cut with that halo
# directly, the tool also drops the three rows under each slice, which hold
# the buffers of the slice's south ports.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y 0

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set gap [expr {round($::env(MACRO_ROWS_HALO_Y) * $unit)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Rows within the vertical keep-out of a macro that they overlap in x
set dropped {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] \
      && [$box yMax] > [$macro yMin] - $gap && [$box yMin] < [$macro yMax] + $gap} {
      lappend dropped $row
      break
    }
  }
}

# Remove their tap and end cells, then the rows
set cells 0
foreach row $dropped {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  odb::dbRow_destroy $row
}
puts "Tap cells: [llength $dropped] rows within [expr {$gap / $unit}] um of a macro dropped, with $cells tap and end cells"
