# ============================================================================
# picture_layers.py : routed signal wires, one panel a layer
# ============================================================================

import os
import re
import sys

import pya


# klayout -zz ends with status 0 on sys.exit with a message, so print it
# and exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


# klayout -zz -rd def_file=DEF -rd tech_dir=DIR -rd picture=PNG -r flow/picture_layers.py

# Signal layers in drawing order, M8 and M9 carry only the grid
signal_layers = [
    ("M1", "#8c564b"),
    ("M2", "#1f77b4"),
    ("M3", "#d62728"),
    ("M4", "#2ca02c"),
    ("M5", "#ff7f0e"),
    ("M6", "#9467bd"),
    ("M7", "#17becf"),
]
layer_index = dict((name, index) for index, (name, colour) in enumerate(signal_layers))

# Macro labels of the floorplan, by instance name
macro_labels = [
    (r"u_fetch\.g_lane\\?\[(\d)\\?\]", "I%s"),
    (r"u_cache\.g_bank\\?\[(\d)\\?\]", "C%s"),
    (r"u_rob\.u_store\.g_bank\\?\[(\d)\\?\]", "P%s"),
    (r"u_rob\.u_bd\.", "R0"),
    (r"u_rob\.u_fx\.", "R1"),
]


def tech_setting(text, name):
    match = re.search(r"^set %s\s+(\{[^}]*\}|\S+)" % name, text, re.MULTILINE)
    if not match:
        fail("picture_layers: %s missing from tech.tcl" % name)
    return match.group(1).strip("{}").split()


# ============================================================================
# Layer widths and macro sizes
# ============================================================================

with open(os.path.join(tech_dir, "tech.tcl")) as handle:
    tech_text = handle.read()

widths = {}
with open(tech_setting(tech_text, "tech_lef")[0]) as handle:
    layer = None
    for line in handle:
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer in layer_index and layer not in widths and len(words) >= 2 and words[0] == "WIDTH":
            widths[layer] = float(words[1])
missing = [name for name, colour in signal_layers if name not in widths]
if missing:
    fail("picture_layers: no width for %s in the technology LEF" % " ".join(missing))

macro_sizes = {}
for path in tech_setting(tech_text, "macro_lefs"):
    with open(path) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                macro_sizes[master] = (float(words[1]), float(words[3]))
                master = None

# ============================================================================
# Macros and wires from the DEF
# ============================================================================

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
wire = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)*(.*)")
points_run = re.compile(r"(?:\s*\([^)]*\))+")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
patch = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")

die = None
dbu_per_micron = 1000
macros = []
wires = [[] for name in signal_layers]
lengths = [0] * len(signal_layers)
net_count = 0
section = None
net_use = None
net_wires = []
with open(def_file) as handle:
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

        if section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = component.match(line)
            if match and match.group(2) in macro_sizes:
                name, master, x, y, orient = match.groups()
                width, height = macro_sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, (int(x), int(y), int(x) + round(width * dbu_per_micron),
                                      int(y) + round(height * dbu_per_micron))))
            continue

        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net_use = None
            net_wires = []
        match = re.search(r"\+\s+USE\s+(\w+)", text)
        if match:
            net_use = match.group(1)
        match = wire.search(text)
        if match and match.group(1) in layer_index:
            index = layer_index[match.group(1)]
            half = round(widths[match.group(1)] * dbu_per_micron / 2)
            rest = match.group(2)
            rectangle = patch.match(rest)
            if rectangle:
                x, y, left, bottom, right, top = [int(value) for value in rectangle.groups()]
                net_wires.append((index, (x + left, y + bottom, x + right, y + top), 0))
            else:
                run = points_run.match(rest)
                previous = None
                for x, y in point.findall(run.group(0)) if run else []:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous:
                        box = (min(x, previous[0]) - half, min(y, previous[1]) - half,
                               max(x, previous[0]) + half, max(y, previous[1]) + half)
                        net_wires.append((index, box, abs(x - previous[0]) + abs(y - previous[1])))
                    previous = (x, y)
        if text.endswith(";"):
            net_count += 1
            if net_use not in ("POWER", "GROUND"):
                for index, box, length in net_wires:
                    wires[index].append(box)
                    lengths[index] += length
            net_wires = []
if die is None or not macros or not any(wires):
    fail("picture_layers: no die area, macros or routed wires in %s" % def_file)

# ============================================================================
# Panels
# ============================================================================

layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("trsv_tile_layers")
wire_layers = [layout.layer(index + 1, 0) for index in range(len(signal_layers))]
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

die_width = die[2] - die[0]
die_height = die[3] - die[1]
glyphs = pya.TextGenerator.default_generator()


# Text as polygons, because the view draws its own texts at a fixed pixel
# size. The built-in font is 0.7 um high at a magnification of one.
def write_text(cell, layer, string, x, y, height):
    region = glyphs.text(string, layout.dbu, height / 0.7 / dbu_per_micron)
    cell.shapes(layer).insert(region.moved(x, y))
    return region.bbox().width()


# Die, macros and labels, shared by every panel
frame = layout.create_cell("frame")
frame.shapes(die_layer).insert(pya.Box(*die))
label_height = die_height // 40
for name, box in macros:
    frame.shapes(macro_layer).insert(pya.Box(*box))
    label = "?"
    for pattern, text in macro_labels:
        match = re.match(pattern, name)
        if match:
            label = text % match.groups() if match.groups() else text
    width = glyphs.text(label, layout.dbu, label_height / 0.7 / dbu_per_micron).bbox().width()
    write_text(frame, text_layer, label, (box[0] + box[2] - width) // 2, (box[1] + box[3] - label_height) // 2,
               label_height)

layer_cells = []
for index, (name, colour) in enumerate(signal_layers):
    cell = layout.create_cell("wires_" + name)
    shapes = cell.shapes(wire_layers[index])
    for box in wires[index]:
        shapes.insert(pya.Box(*box))
    layer_cells.append(cell)

# All layers in the first panel, then one panel a layer, four across
columns = 4
gap = die_width // 20
title_height = die_height // 22
pitch_x = die_width + gap
pitch_y = die_height + title_height * 2 + gap
for panel in range(len(signal_layers) + 1):
    x = die[0] + (panel % columns) * pitch_x
    y = die[1] - (panel // columns) * pitch_y
    shown = range(len(signal_layers)) if panel == 0 else [panel - 1]
    for index in shown:
        top.insert(pya.CellInstArray(layer_cells[index].cell_index(), pya.Trans(x - die[0], y - die[1])))
    top.insert(pya.CellInstArray(frame.cell_index(), pya.Trans(x - die[0], y - die[1])))

    title_y = y + die_height + title_height // 2
    if panel == 0:
        title_x = x
        for index, (name, colour) in enumerate(signal_layers):
            top.shapes(wire_layers[index]).insert(pya.Box(title_x, title_y, title_x + title_height, title_y + title_height))
            title_x += title_height * 3 // 2
            title_x += write_text(top, wire_layers[index], name, title_x, title_y, title_height) + title_height
    else:
        index = panel - 1
        title = "%s  %.0f um" % (signal_layers[index][0], lengths[index] / dbu_per_micron)
        write_text(top, wire_layers[index], title, x, title_y, title_height)

# ============================================================================
# Drawing
# ============================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.show_layout(layout, False)
view.active_cellview_index = cellview
view.clear_layers()


def add_layer(layer, colour, fill, width):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Later layers of the list are drawn over earlier ones
for index, (name, colour) in enumerate(signal_layers):
    add_layer(wire_layers[index], colour, True, 0)
add_layer(die_layer, "#808080", False, 1)
add_layer(macro_layer, "#000000", False, 2)
add_layer(text_layer, "#000000", True, 0)

view.max_hier()
rows = (len(signal_layers) + columns) // columns
margin = gap // 2
extent = pya.DBox(die[0] - margin, die[1] - (rows - 1) * pitch_y - margin,
                  die[0] + columns * pitch_x - gap + margin, die[3] + title_height * 2 + margin) * layout.dbu
width = 6000
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(picture, width, height)

print("picture_layers: %s, %d x %d pixels, %d nets, %d macros, %.3f um a pixel"
      % (picture, width, height, net_count, len(macros), extent.width() / width))
for index, (name, colour) in enumerate(signal_layers):
    print("%-3s %12.1f um" % (name, lengths[index] / dbu_per_micron))
