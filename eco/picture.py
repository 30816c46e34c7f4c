# ============================================================================
# picture.py : rerouted nets and taken spares of revision 1.3
# ============================================================================

import os
import re
import sys

import pya

# klayout -zz -rd def_file=DEF -rd tech_dir=DIR -rd nets_file=TXT
#         -rd spares_file=TXT -rd picture=PNG -r eco/picture.py

layer_colours = [
    ("M1", "#606060"),
    ("M2", "#1f77b4"),
    ("M3", "#2ca02c"),
    ("M4", "#ff7f0e"),
    ("M5", "#d62728"),
    ("M6", "#9467bd"),
    ("M7", "#17becf"),
]
# Fill, decap and tap cells are left out because they would shade the
# whole core evenly.
skipped = ("FILLER", "TAP", "PHY")

# Wires are drawn far wider than drawn metal (18 nm on M2), so that a net
# of a few microns still shows at about five pixels per micron.
wire_width = 1.0
marker_radius = 2.2
picture_width = 1600


# KLayout 0.30 ends with status 0 on sys.exit with a message, so the message
# is written here and the status given as a number.
def fail(message):
    sys.stderr.write("eco_picture: %s\n" % message)
    sys.stderr.flush()
    sys.exit(1)


def tech_setting(text, name):
    match = re.search(r"^set %s\s+(\{[^}]*\}|\S+)" % name, text, re.MULTILINE)
    if not match:
        fail("%s missing from tech.tcl" % name)
    return match.group(1).strip("{}").split()


def open_input(path):
    if not os.path.isfile(path):
        fail("file not found: %s" % path)
    return open(path)


# ============================================================================
# Inputs
# ============================================================================

for setting in ("def_file", "tech_dir", "nets_file", "spares_file", "picture"):
    if setting not in globals():
        fail("-rd %s=... not given" % setting)

with open_input(nets_file) as handle:
    net_names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
if not net_names:
    fail("no nets listed in %s" % nets_file)

# Spares table: instance, kind, use, distance, cell. A row of kind 'freed'
# is a cell of the base netlist that the change released, not a spare.
spares = []
freed = []
with open_input(spares_file) as handle:
    for line in handle:
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "instance":
            continue
        if len(words) < 2:
            fail("row not understood in %s: %s" % (spares_file, line.strip()))
        (freed if words[1] == "freed" else spares).append(words[0])
if not spares:
    fail("no spares listed in %s" % spares_file)

# ============================================================================
# Cell sizes
# ============================================================================

with open_input(os.path.join(tech_dir, "tech.tcl")) as handle:
    tech_text = handle.read()
macro_lefs = tech_setting(tech_text, "macro_lefs")
sizes = {}
for path in tech_setting(tech_text, "cell_lefs") + macro_lefs:
    with open_input(path) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
macro_masters = set(os.path.splitext(os.path.basename(path))[0] for path in macro_lefs)

# ============================================================================
# DEF components and nets
# ============================================================================

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
net_start = re.compile(r"^\s*-\s+(\S+)")
point = re.compile(r"\(\s*([-\d]+|\*)\s+([-\d]+|\*)(?:\s+-?\d+)?\s*\)")
wanted_nets = set(net_names)
marked = set(spares + freed)
die = None
dbu_per_micron = 1000
cells = []
macros = []
marked_boxes = {}
net_text = {}
section = None
current = None

with open_input(def_file) as handle:
    for line in handle:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            continue

        if line.startswith("END "):
            section = None
            continue

        if section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if name.startswith(skipped) or master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + round(width * dbu_per_micron), int(y) + round(height * dbu_per_micron))
            if master in macro_masters:
                macros.append(box)
            else:
                cells.append(box)
            if name in marked:
                marked_boxes[name] = box
            continue

        if current is None:
            match = net_start.match(line)
            if match and match.group(1) in wanted_nets:
                current = match.group(1)
                net_text[current] = []
        if current is not None:
            net_text[current].append(line)
            if line.rstrip().endswith(";"):
                current = None

if die is None:
    fail("no DIEAREA in %s" % def_file)
if len(macros) != 18:
    fail("%d SRAM macros found in %s, 18 expected" % (len(macros), def_file))
missing = [name for name in net_names if name not in net_text]
if missing:
    fail("%d listed nets not in %s, first %s" % (len(missing), def_file, missing[0]))
missing = [name for name in spares + freed if name not in marked_boxes]
if missing:
    fail("%d listed spares not placed in %s, first %s" % (len(missing), def_file, missing[0]))

# ============================================================================
# Wire segments
# ============================================================================

# Each ROUTED or NEW statement is one layer and a run of points. Vias and
# RECT patches add no length and are left out of the picture.
segments = {name: [] for name, colour in layer_colours}
lengths = {name: 0.0 for name, colour in layer_colours}
for name in net_names:
    text = " ".join(line.strip() for line in net_text[name])
    routed = re.search(r"\+ ROUTED (.*?)(?:\+ (?!ROUTED)|;\s*$)", text)
    if not routed:
        fail("net %s has no routed wires" % name)
    for statement in re.split(r"\s+NEW\s+", routed.group(1).strip()):
        layer = statement.split(None, 1)[0]
        points = []
        x = y = None
        for match in point.finditer(statement):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None:
                fail("net %s: '*' with no point before it" % name)
            points.append((x, y))
        if len(points) < 2:
            continue
        if layer not in segments:
            fail("net %s: wire on %s, outside M1 to M7" % (name, layer))
        segments[layer].append(points)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / dbu_per_micron

# ============================================================================
# Drawing
# ============================================================================

layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("trsv_tile_eco")
cell_layer = layout.layer(1, 0)
die_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
freed_layer = layout.layer(5, 0)
text_layer = layout.layer(6, 0)
wire_layers = {name: layout.layer(10 + index, 0) for index, (name, colour) in enumerate(layer_colours)}

for box in cells:
    top.shapes(cell_layer).insert(pya.Box(*box))
top.shapes(die_layer).insert(pya.Box(*die))
for box in macros:
    top.shapes(macro_layer).insert(pya.Box(*box))

path_width = round(wire_width * dbu_per_micron)
for name, colour in layer_colours:
    for points in segments[name]:
        path = pya.Path([pya.Point(x, y) for x, y in points], path_width, path_width // 2, path_width // 2)
        top.shapes(wire_layers[name]).insert(path)

radius = round(marker_radius * dbu_per_micron)
for name, box in marked_boxes.items():
    x = (box[0] + box[2]) // 2
    y = (box[1] + box[3]) // 2
    if name in freed:
        top.shapes(freed_layer).insert(pya.Box(x - radius, y - radius, x + radius, y + radius))
    else:
        ring = pya.Polygon.ellipse(pya.Box(x - radius, y - radius, x + radius, y + radius), 32)
        top.shapes(spare_layer).insert(ring)

# Text is drawn as polygons so that it scales with the picture
generator = pya.TextGenerator.default_generator()


def write(string, x, y, height):
    region = generator.text(string, layout.dbu, height * layout.dbu / (generator.height() * generator.dbu()))
    top.shapes(text_layer).insert(region.moved(x, y))


die_width = die[2] - die[0]
die_height = die[3] - die[1]
text_height = die_height // 45
title = "trsv_tile revision 1.3: %d rerouted nets and %d spares taken" % (len(net_names), len(spares))
write(title, die[0], die[3] + text_height, text_height * 3 // 2)

# Legend right of the die
used_layers = [(name, colour) for name, colour in layer_colours if segments[name]]
step = text_height * 2
swatch = text_height
legend_x = die[2] + die_width // 30
y = die[3] - step
for name, colour in used_layers:
    top.shapes(wire_layers[name]).insert(pya.Box(legend_x, y, legend_x + swatch * 2, y + swatch))
    write("%s  %.1f um" % (name, lengths[name]), legend_x + swatch * 3, y, text_height)
    y -= step

y -= step // 2
centre = (legend_x + swatch, y + swatch // 2)
ring = pya.Polygon.ellipse(pya.Box(centre[0] - swatch // 2, centre[1] - swatch // 2, centre[0] + swatch // 2, centre[1] + swatch // 2), 32)
top.shapes(spare_layer).insert(ring)
write("spare taken (%d)" % len(spares), legend_x + swatch * 3, y, text_height)
if freed:
    y -= step
    top.shapes(freed_layer).insert(pya.Box(centre[0] - swatch // 2, y, centre[0] + swatch // 2, y + swatch))
    write("cell freed (%d)" % len(freed), legend_x + swatch * 3, y, text_height)
y -= step
top.shapes(macro_layer).insert(pya.Box(legend_x, y, legend_x + swatch * 2, y + swatch))
write("SRAM macro", legend_x + swatch * 3, y, text_height)
y -= step
top.shapes(cell_layer).insert(pya.Box(legend_x, y, legend_x + swatch * 2, y + swatch))
write("standard cell", legend_x + swatch * 3, y, text_height)

# ============================================================================
# Picture
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()


def add_layer(layer, colour, fill, line_width):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


add_layer(cell_layer, "#e4e4e4", True, 0)
add_layer(die_layer, "#000000", False, 1)
add_layer(macro_layer, "#000000", False, 2)
for name, colour in layer_colours:
    add_layer(wire_layers[name], colour, True, 0)
add_layer(freed_layer, "#000000", False, 3)
add_layer(spare_layer, "#e6007e", False, 3)
add_layer(text_layer, "#000000", True, 0)

view.max_hier()
legend_width = die_width * 9 // 20
margin = die_width // 50
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + text_height * 4) * layout.dbu
height = round(picture_width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(picture, picture_width, height)

summary = ", ".join("%s %.1f um" % (name, lengths[name]) for name, colour in used_layers)
print("eco_picture: %d nets drawn, %s, %d spares marked, %d freed %s marked"
      % (len(net_names), summary, len(spares), len(freed), "cell" if len(freed) == 1 else "cells"))
