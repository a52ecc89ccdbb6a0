# Layout picture of a level
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG

import os
import sys

import pya

# Open the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Show the routing of M3 to M6 only: the rails, wells and fill below cover
# the cells at this scale, and the mesh above M6 covers everything
shown = (30, 40, 50, 60)
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layer.next()

# Write the picture at 1600 pixels across
view.set_config("background-color", "#000000")
box = view.cellview(0).layout().top_cell().dbbox()
height = int(1600 * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image(png, 1600, height)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    print(f"picture: failed to write {png}")
    sys.exit(1)
print(f"picture: wrote {png}, 1600 x {height} pixels")
