# ============================================================================
# picture_units.py : routed tile with cells coloured by unit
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


# klayout -zz -rd def_file=DEF -rd tech_dir=DIR -rd picture=PNG -r flow/picture_units.py

# Units by the first part of the instance name, in legend order. Cells
# whose names keep no hierarchy (repair, hold and port buffers) form a
# group of their own, and fill, decap and tap cells are not drawn.
units = [
    ("ingress",            ["u_ingress"],                                   "#1f77b4"),
    ("fetch, arbiter",     ["u_fetch"],                                     "#17becf"),
    ("multipliers",        ["g_four_lanes"],                                "#2ca02c"),
    ("adder tree",         ["u_tree"],                                      "#bcbd22"),
    ("accumulate",         ["u_accum"],                                     "#ff7f0e"),
    ("finish",             ["u_finish"],                                    "#d62728"),
    ("reorder buffer",     ["u_rob"],                                       "#9467bd"),
    ("cache",              ["u_cache"],                                     "#e377c2"),
    ("miss port",          ["u_miss"],                                      "#8c564b"),
    ("ring, registers",    ["u_ring", "u_csr", "u_cdc", "u_core_reset", "u_ring_reset"], "#000000"),
    ("clock tree",         ["clkbuf", "macro_clock_buffer"],                "#ffd700"),
    ("buffers, top logic", [],                                              "#a0a0a0"),
]
skipped = ("FILLER", "TAP", "PHY")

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
        fail("picture_units: %s missing from tech.tcl" % name)
    return match.group(1).strip("{}").split()


def unit_of(name):
    head = re.split(r"[.\\/\[]", name, maxsplit=1)[0]
    for index, (label, prefixes, colour) in enumerate(units):
        for prefix in prefixes:
            if head == prefix or (not prefix.startswith(("u_", "g_")) and head.startswith(prefix)):
                return index
    return len(units) - 1


# ============================================================================
# Cell sizes and placements
# ============================================================================

with open(os.path.join(tech_dir, "tech.tcl")) as handle:
    tech_text = handle.read()
macro_lefs = tech_setting(tech_text, "macro_lefs")
sizes = {}
for path in tech_setting(tech_text, "cell_lefs") + macro_lefs:
    with open(path) as handle:
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
macro_masters = set(os.path.splitext(os.path.basename(path))[0] for path in macro_lefs)

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
die = None
dbu_per_micron = 1000
cells = []
macros = []
with open(def_file) as handle:
    inside = False
    for line in handle:
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu_per_micron = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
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
            macros.append((name, box))
        else:
            cells.append((unit_of(name), box))
if die is None or not macros:
    fail("picture_units: no die area or no macros in %s" % def_file)

# ============================================================================
# Drawing
# ============================================================================

layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("trsv_tile_units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

for unit, box in cells:
    top.shapes(unit_layers[unit]).insert(pya.Box(*box))
top.shapes(die_layer).insert(pya.Box(*die))

counts = [0] * len(units)
for unit, box in cells:
    counts[unit] += 1

for name, box in macros:
    top.shapes(macro_layer).insert(pya.Box(*box))
    label = "?"
    for pattern, text in macro_labels:
        match = re.match(pattern, name)
        if match:
            label = text % match.groups() if match.groups() else text
    centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    text = pya.Text(label, pya.Trans(pya.Point(*centre)))
    text.halign = 1
    text.valign = 1
    top.shapes(text_layer).insert(text)

# Legend to the right of the die, one swatch and label a unit
die_width = die[2] - die[0]
die_height = die[3] - die[1]
step = die_height // (len(units) + 1)
swatch = step * 6 // 10
legend_x = die[2] + die_width // 25
for index, (label, prefixes, colour) in enumerate(units):
    y = die[3] - (index + 1) * step
    top.shapes(unit_layers[index]).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    text = pya.Text("%s (%d)" % (label, counts[index]), pya.Trans(pya.Point(legend_x + swatch * 3 // 2, y + swatch // 2)))
    text.valign = 1
    top.shapes(text_layer).insert(text)
y = die[3] - (len(units) + 1) * step
top.shapes(macro_layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
text = pya.Text("SRAM macro", pya.Trans(pya.Point(legend_x + swatch * 3 // 2, y + swatch // 2)))
text.valign = 1
top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.active_cellview_index = index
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


for index, (label, prefixes, colour) in enumerate(units):
    add_layer(unit_layers[index], colour, True, 0)
add_layer(die_layer, "#000000", False, 1)
add_layer(macro_layer, "#000000", False, 2)
add_layer(text_layer, "#000000", False, 1)

view.max_hier()
legend_width = die_width * 11 // 20
margin = die_width // 50
frame = pya.DBox(die[0] - margin, die[1] - margin, die[2] + legend_width, die[3] + margin) * layout.dbu
width = 800
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(picture, width, height)
print("picture_units: %s, %d x %d pixels, %d cells, %d macros"
      % (picture, width, height, len(cells), len(macros)))
