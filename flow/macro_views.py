#!/usr/bin/env python3
# ============================================================================
# macro_views.py : macro Liberty without its power groups
# ============================================================================

# The specification takes each macro's power as a fixed figure (power.macro_mw
# in the limits), which sign-off adds to whatever the macro's Liberty gives.
# The kit's fake macro views carry placeholder clock energies of their own,
# so the copies for sign-off drop every internal_power group and the cell
# leakage, and keep the timing and pins as they are.

import os
import re
import sys

output_dir = sys.argv[1]
os.makedirs(output_dir, exist_ok=True)

for source in sys.argv[2:]:
    text = open(source).read()
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    text = "".join(kept)
    text, leakage = re.subn(r"\n\s*cell_leakage_power\s*:[^;]*;", "", text)
    if removed == 0 or leakage != 1:
        raise SystemExit(f"macro_views: {source}: {removed} power groups, {leakage} leakage lines")
    name = os.path.basename(source)
    with open(os.path.join(output_dir, name), "w") as output:
        output.write(text)
    print(f"macro_views: {name}: {removed} internal_power groups and the leakage removed")
