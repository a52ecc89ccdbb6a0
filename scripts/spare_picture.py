# Placement picture with the spare clusters

import os
import re
import sys

import pya


# Report a failure and stop
def fail(message):
    print(f"spare_picture: {message}")
    sys.exit(1)


# Take an argument given with -rd name=value
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


CELL_LAYER, MACRO_LAYER, SPARE_LAYER, REACH_LAYER = 1, 2, 3, 4
COLOURS = {CELL_LAYER: "#4a5568", MACRO_LAYER: "#ffffff", SPARE_LAYER: "#ff3030", REACH_LAYER: "#ffd23f"}
BACKGROUND = "#0d1117"


# Read the die and the placed components of a DEF
def read_def(path):
    design = die = unit = None
    components = []
    in_components = False
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                body = [line]
                while not body[-1].rstrip().endswith(";"):
                    body.append(next(lines))
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(body))
                if placed:
                    components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    if design is None or die is None or unit is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    return design, unit, die, components


# Read the macro sizes of LEF files
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def_file = argument("def")
png = argument("png")
width = int(argument("width", "1200"))
reach = float(argument("reach"))
design, unit, die, components = read_def(def_file)
sizes = lef_sizes(argument("lefs").split())
print(f"spare_picture: {design} from {def_file}, {len(components)} placed components")

# Draw every cell, the macros and the spares on layers of their own
layout = pya.Layout()
layout.dbu = 1.0 / unit
top = layout.create_cell(design)
layers = {number: layout.layer(number, 0) for number in COLOURS}
clusters = {}
for name, master, x, y, orientation in components:
    if master not in sizes:
        fail(f"no LEF size of {master}")
    w, h = (int(round(value * unit)) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.Box(x, y, x + w, y + h)
    found = re.match(r"spare_c(\d+)_", name)
    if found:
        top.shapes(layers[SPARE_LAYER]).insert(box)
        clusters.setdefault(found.group(1), []).append(box.center())
    elif h > 0.27 * unit * 2:
        top.shapes(layers[MACRO_LAYER]).insert(box)
    else:
        top.shapes(layers[CELL_LAYER]).insert(box)
if not clusters:
    fail(f"no spare cluster in {def_file}")

# Outline the reach of each cluster, a diamond around its centre
radius = int(round(reach * unit))
for number, centres in sorted(clusters.items()):
    cx = sum(point.x for point in centres) // len(centres)
    cy = sum(point.y for point in centres) // len(centres)
    diamond = pya.Polygon([pya.Point(cx - radius, cy), pya.Point(cx, cy + radius),
                           pya.Point(cx + radius, cy), pya.Point(cx, cy - radius)])
    clipped = pya.Region(diamond) & pya.Region(pya.Box(*die))
    top.shapes(layers[REACH_LAYER]).insert(clipped)
    top.shapes(layers[SPARE_LAYER]).insert(pya.Box(cx - unit, cy - unit, cx + unit, cy + unit))
print(f"spare_picture: {len(clusters)} clusters, reach {reach} um")

# Write the picture, cells first and the reach outlines last
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, hollow in ((CELL_LAYER, 0), (MACRO_LAYER, 1), (SPARE_LAYER, 0), (REACH_LAYER, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = node.frame_color = int(COLOURS[number][1:], 16)
    node.dither_pattern = hollow
    node.width = 2 if number == REACH_LAYER else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
box = pya.DBox(*(value / unit for value in die)).enlarged(die[2] / unit * 0.005)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"failed to write {png}")
print(f"spare_picture: wrote {png}, {width} x {height} pixels")
