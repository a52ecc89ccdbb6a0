# Layout picture of a routed level

import fnmatch
import os
import re
import sys

import pya


# Report a failure and stop
def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# Take an argument given with -rd name=value
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


# Colours of the layers, which are drawn in this order, each over the ones
# before it. M1 and M2 are kept dim because their rails and cell pins would
# otherwise cover every row. The power straps are split from the signal
# wires of their layer and drawn dim under them, because at this scale the
# M5 to M9 straps hide everything else.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LOWER = [("M1", "#1b2029"), ("M2", "#20262f")]
STRAPS = [("M5", "#262d38"), ("M6", "#262d38"), ("M7", "#2c3440"), ("M8", "#364050"), ("M9", "#3e4a5c")]
SIGNALS = [("M3", "#3d7fd9"), ("M4", "#37b36b"), ("M5", "#e0a03a"), ("M6", "#c45ad1"), ("M7", "#3fc7c7")]
STRAP_MIN_WIDTH = 0.1
STRAP_LAYER_OFFSET = 1000
SRAM_LAYER, SLICE_LAYER, CLOCK_LAYER = 2001, 2002, 2003
SRAM_COLOUR = "#ffffff"
SLICE_COLOUR = "#ffd23f"
CLOCK_COLOUR = "#ff2a2a"
BACKGROUND = "#0d1117"
SOLID, HOLLOW = 0, 1


# Collect the wires of a DEF net as (layer, kind, x1, y1, x2, y2) in DEF units
def route_segments(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    layer = None
    last = None
    rect = virtual = routing = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""

        # Start each routing statement and each wire in it
        if token == "+" and following in ("ROUTED", "FIXED", "COVER"):
            token = "NEW"
        elif token == "+" and routing:
            break
        if not routing and token != "NEW":
            index += 1
            continue
        if token == "NEW":
            routing = True
            layer = tokens[index + 2] if tokens[index] == "+" else following
            last = None
            index += 3 if tokens[index] == "+" else 2
            continue

        # Follow the points, patches and virtual jumps of a wire
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "RECT":
            rect = True
        elif token == "VIRTUAL":
            virtual = True
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if rect:
                if len(values) != 4 or last is None:
                    raise ValueError(f"RECT without a point or four values: {values}")
                x1, y1, x2, y2 = (int(value) for value in values)
                segments.append((layer, "rect", last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                rect = False
                continue
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise ValueError(f"unreadable point {values} on {layer}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not virtual and (x, y) != last:
                segments.append((layer, "wire", last[0], last[1], x, y))
            last = (x, y)
            virtual = False
            continue
        elif token == ";":
            break
        index += 1
    return segments


# Read the die, the placed components and the chosen clock nets of a DEF
def read_def(path, clock_pattern, clock_use):
    design = None
    die = None
    unit = None
    components = []
    clocks = {}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue

            # Take the header and find each section
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = numbers[:4]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if words[0] != "-":
                continue

            # Read one component or net up to its semicolon
            body = [line]
            while not body[-1].rstrip().endswith(";"):
                body.append(next(lines))
            if section == "COMPONENTS":
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(body))
                if placed:
                    components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif clock_pattern.search(words[1]):
                statement = " ".join(body)
                if not clock_use or re.search(rf"\+ USE {clock_use}\b", statement):
                    clocks[words[1]] = route_segments(statement)
    if design is None or die is None or unit is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    return design, unit, die, components, clocks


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


# Take the arguments given with -rd
gds = argument("gds")
def_file = argument("def")
png = argument("png")
width = int(argument("width", "1200"))
oversampling = int(argument("oversampling", "1"))
clock_width = int(argument("clock_width", "3"))
sram_master = argument("sram", "")
slice_master = argument("slice", "")
clock_pattern = re.compile(argument("clocks"))
clock_use = argument("use", "")
lefs = argument("lefs", "").split()

# Open the GDS in an editable view, so that the straps can be moved
view = pya.LayoutView(True)
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu
print(f"picture: {gds}, top cell {top.name}, {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")

# Move the power straps and the via pads on them to layers of their own
for metal, colour in STRAPS:
    source = layout.find_layer(METALS[metal], 0)
    if source is None:
        continue
    target = layout.layer(METALS[metal] + STRAP_LAYER_OFFSET, 0)
    moved = 0
    for cell in layout.each_cell():
        shapes = cell.shapes(source)
        wide = [shape for shape in shapes.each()
                if min(shape.bbox().width(), shape.bbox().height()) * dbu >= STRAP_MIN_WIDTH]
        for shape in wide:
            cell.shapes(target).insert(shape)
            shapes.erase(shape)
        moved += len(wide)
    print(f"picture: {metal} straps, {moved} shapes of {STRAP_MIN_WIDTH} um or wider")

# Read the routed DEF
design, def_unit, die, components, clocks = read_def(def_file, clock_pattern, clock_use)
if design != top.name:
    fail(f"the DEF is of {design}, the GDS of {top.name}")
scale = 1.0 / def_unit / dbu
sizes = lef_sizes(lefs)


# Place a macro outline at its DEF location
def outline(master, x, y, orientation):
    if master in sizes:
        w, h = (int(round(value / dbu)) for value in sizes[master])
    else:
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            fail(f"no size of {master} in the LEFs or the GDS")
        w, h = cell.bbox().width(), cell.bbox().height()
    if orientation in ("E", "W", "FE", "FW"):
        w, h = h, w
    left, bottom = int(round(x * scale)), int(round(y * scale))
    return pya.Box(left, bottom, left + w, bottom + h)


# Outline the macros, or the die where the level is the macro itself. A
# macro takes its size from the LEFs given, else from its cell in the GDS,
# since the SRAMs have no layout.
outlines = {}
for kind, pattern, number in (("SRAM", sram_master, SRAM_LAYER), ("slice", slice_master, SLICE_LAYER)):
    if not pattern:
        continue
    boxes = []
    if fnmatch.fnmatch(design, pattern):
        boxes.append(pya.Box(*(int(round(value * scale)) for value in die)))
    for name, master, x, y, orientation in components:
        if fnmatch.fnmatch(master, pattern):
            boxes.append(outline(master, x, y, orientation))
    print(f"picture: {kind} outlines ({pattern}): {len(boxes)}")
    if not boxes:
        fail(f"no {kind} ({pattern}) in {def_file}")
    layer = layout.layer(number, 0)
    for box in boxes:
        top.shapes(layer).insert(box)
    outlines[kind] = number

# Draw the clock wires of the routed DEF on a layer of their own
clock_layer = layout.layer(CLOCK_LAYER, 0)
routed = 0
length = 0.0
clock_metals = set()
strays = []
for name, segments in sorted(clocks.items()):
    for metal, kind, x1, y1, x2, y2 in segments:
        start = pya.Point(int(round(x1 * scale)), int(round(y1 * scale)))
        end = pya.Point(int(round(x2 * scale)), int(round(y2 * scale)))
        if kind == "rect":
            top.shapes(clock_layer).insert(pya.Box(start, end))
        else:
            top.shapes(clock_layer).insert(pya.Path([start, end], 0))
            length += (abs(x2 - x1) + abs(y2 - y1)) / def_unit
        clock_metals.add(metal)

        # Check that the middle of the wire lies on its metal in the GDS
        middle = pya.Box((start + pya.Vector(end)) * 0.5, (start + pya.Vector(end)) * 0.5)
        found = False
        if metal in METALS:
            for number in (METALS[metal], METALS[metal] + STRAP_LAYER_OFFSET):
                index = layout.find_layer(number, 0)
                if index is not None and not top.begin_shapes_rec_touching(index, middle).at_end():
                    found = True
        if not found:
            strays.append(f"{name} {metal} ({x1 / def_unit:.3f}, {y1 / def_unit:.3f})")
    if segments:
        routed += 1
wires = sum(len(segments) for segments in clocks.values())
print(f"picture: {len(clocks)} clock nets match {clock_pattern.pattern}{' of use ' + clock_use if clock_use else ''}, "
      f"{routed} of them routed, "
      f"{length:.0f} um of wire on {' '.join(sorted(clock_metals))}")
print(f"picture: {wires - len(strays)} of {wires} clock wires lie on shapes of their metal in the GDS")
if routed == 0:
    fail(f"no routed clock net matches {clock_pattern.pattern} in {def_file}")
if strays:
    fail(f"{len(strays)} clock wires of the DEF are not in the GDS, first {strays[0]}")
for name in sorted(name for name, segments in clocks.items() if not segments):
    print(f"picture: clock net {name} has no wires")


# Add a layer to the end of the list, so that it is drawn over the others
def add_layer(name, number, colour, stipple, line_width=1):
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = f"{number}/0"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = stipple
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Set the layer list, with the outlines and the clock wires on top
view.clear_layers()
drawn = []
for metal, colour, offset, name in ([(metal, colour, 0, metal) for metal, colour in LOWER]
                                    + [(metal, colour, STRAP_LAYER_OFFSET, f"{metal} straps") for metal, colour in STRAPS]
                                    + [(metal, colour, 0, metal) for metal, colour in SIGNALS]):
    number = METALS[metal] + offset
    index = layout.find_layer(number, 0)
    if index is None or top.bbox(index).empty():
        print(f"picture: {name} has no shapes")
        continue
    add_layer(name, number, colour, SOLID)
    drawn.append(name)
for kind, colour in (("slice", SLICE_COLOUR), ("SRAM", SRAM_COLOUR)):
    if kind in outlines:
        add_layer(kind, outlines[kind], colour, HOLLOW, 2)
add_layer("clock", CLOCK_LAYER, CLOCK_COLOUR, SOLID, clock_width)
print(f"picture: layers {', '.join(drawn)}, then the outlines of {' and '.join(outlines)} "
      f"and the clock wires")

# Write the picture with a small margin around the die
view.set_config("background-color", BACKGROUND)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = top.dbbox().enlarged(top.dbbox().width() * 0.005)
height = int(round(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, oversampling, 0, box, False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"failed to write {png}")
print(f"picture: wrote {png}, {width} x {height} pixels, {os.path.getsize(png) // 1024} kB")
