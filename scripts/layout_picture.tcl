# Layout picture of a level
#
# Usage: openroad -gui -exit scripts/layout_picture.tcl, with the environment
# PICTURE_LEFS (technology LEF first), PICTURE_DEF and PICTURE_PNG set.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells and macros; the wires and the supply mesh would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution 0.5 $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
