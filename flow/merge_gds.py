# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the cell layouts
# ============================================================================

import glob
import os
import re
import sys

import pya


# klayout -zz ends with status 0 on sys.exit with a message, so print it
# and exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)


# klayout -zz -rd def_file=DEF -rd gds_file=GDS -rd tech_dir=DIR -r flow/merge_gds.py
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
layer_file = os.path.join(platform, "KLayout", "asap7.lyt")


def tech_setting(text, name):
    match = re.search(r"^set %s\s+(\{[^}]*\}|\S+)" % name, text, re.MULTILINE)
    if not match:
        fail("merge_gds: %s missing from tech.tcl" % name)
    return match.group(1).strip("{}").split()


with open(os.path.join(tech_dir, "tech.tcl")) as handle:
    tech_text = handle.read()
lef_files = tech_setting(tech_text, "tech_lef") + tech_setting(tech_text, "cell_lefs") \
    + tech_setting(tech_text, "macro_lefs")

# ============================================================================
# DEF with empty cells
# ============================================================================

# The layer map comes from the platform's technology file. The LEF paths
# are given in full, because the file's own paths count from the DEF's
# folder and the vias would otherwise be lost without an error.
technology = pya.Technology()
technology.load(layer_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
# Every cell is read as an empty shell, to be filled from its GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

flavours = [re.search(r"_28_(L|R|SL)_", path).group(1) for path in tech_setting(tech_text, "cell_lefs")]
gds_files = []
for flavour in flavours:
    gds_files += glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_*.gds" % flavour))
for path in gds_files:
    layout.read(path)

# The kit ships no layout for the SRAM macros. Their cells stay empty, and
# sign-off treats them as black boxes checked against their LEF views.
macro_names = set()
for path in tech_setting(tech_text, "macro_lefs"):
    macro_names.add(os.path.splitext(os.path.basename(path))[0])

empty = []
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if cell.name in macro_names:
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    fail("merge_gds: no layout for %s" % ", ".join(sorted(missing)))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print("merge_gds: %s written, %d cells, empty macro cells: %s"
      % (gds_file, len(list(top.called_cells())), ", ".join(sorted(empty)) or "none"))
