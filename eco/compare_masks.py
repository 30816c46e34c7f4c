# ============================================================================
# compare_masks.py : mask layers changed between two GDS files
# ============================================================================

# Run as: klayout -zz -rd base=BASE.gds -rd changed=ECO.gds -rd lyp=LAYERS.lyp
#         -rd allowed="M2 M3 ... V6" [-rd add_m1=1] -r eco/compare_masks.py
# Every layer and datatype of either file is flattened from the top cell
# and compared by XOR. A layer outside the allowed list that differs fails
# the check. add_m1 adds one M1 box to the changed layout, so that the
# check can be seen to fail.

import re
import sys

import klayout.db as db


# klayout -zz ends with status 0 on sys.exit with a message, so print it
# and exit with 1.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)

names = {}
for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", open(lyp).read()):
    names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
allowed_layers = set(allowed.split())


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


base_layout = load(base)
changed_layout = load(changed)
if base_layout.dbu != changed_layout.dbu:
    fail("compare_masks: the two files have different database units")

if "add_m1" in globals() and add_m1 == "1":
    top = changed_layout.top_cell()
    box = top.bbox()
    m1 = changed_layout.layer(19, 0)
    top.shapes(m1).insert(db.Box(box.center().x, box.center().y,
                                 box.center().x + 100, box.center().y + 100))

keys = set()
for layout in (base_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

changed_masks = []
failures = []
for key in sorted(keys):
    regions = []
    for layout in (base_layout, changed_layout):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index)))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        continue
    name = names.get(key, f"{key[0]}/{key[1]}")
    area = difference.area() * base_layout.dbu * base_layout.dbu
    layer_name = name.split()[0]
    verdict = "allowed" if layer_name in allowed_layers else "FAIL"
    changed_masks.append(f"{key[0]:>4}/{key[1]:<4} {name:<18} {area:12.4f} um2  {verdict}")
    if verdict == "FAIL":
        failures.append(name)

print(f"compare_masks: {len(keys)} layers compared, {len(changed_masks)} differ")
for line in changed_masks:
    print(line)
if failures:
    print(f"compare_masks: FAIL, changed outside {allowed}: {', '.join(failures)}")
    sys.exit(1)
print("compare_masks: PASS")
