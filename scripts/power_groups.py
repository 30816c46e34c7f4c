#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of the tile by cell class and group
# ============================================================================
#
# Reads the per-instance power table that sign-off writes with its power
# item (power/instances.tsv, in watts) and the final netlist, classes each
# instance as scripts/cell_classes.py does, and adds each macro's power
# from the specification's limits (power.macro_mw), which sign-off adds to
# the Liberty's own. The groups are those of the power figures in the run
# records: clock (tree and gates), sequential (registers), combinational
# (every other standard cell but the spares), spare cells, spares that a
# metal-only change connected, and macros.
# An instance of either file that the other lacks, a line that does not
# parse or a macro without its power stops the script with an error.

import argparse
import sys
import tomllib

sys.path.insert(0, sys.path[0])
from cell_classes import CLASSES, classify
from netlist import PHYSICAL_CELLS, read_netlist

GROUPS = [
    ("clock", ("clock_tree", "clock_gate")),
    ("sequential", ("register",)),
    ("combinational", ("polarity", "enable_mux", "repair", "scan", "tie", "logic")),
    ("spare", ("spare",)),
    ("spare_taken", ("spare_taken",)),
    ("macro", ("macro",)),
]


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: header not understood: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: line not understood")
            try:
                values = [float(value) for value in fields[2:6]]
            except ValueError:
                sys.exit(f"{path}:{number}: value not understood")
            rows[fields[0].replace("\\", "")] = (fields[1], values)
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def macro_power(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    table = limits.get("power", {}).get("macro_mw")
    if not table:
        sys.exit(f"{path}: no power.macro_mw")
    return table


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of the tile by cell class and group.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="the final netlist of the same layout")
    parser.add_argument("--limits", required=True, help="sign-off limits with power.macro_mw")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    instances = read_netlist(arguments.netlist)
    classes = classify(instances)
    macro_mw = macro_power(arguments.limits)

    missing = [name for name in classes if name not in rows]
    if missing:
        sys.exit(f"power_groups: {len(missing)} netlist instances not in {arguments.table}, "
                 f"such as {missing[0]}")
    extra = [name for name, (cell, _) in rows.items()
             if name not in classes and not PHYSICAL_CELLS.match(cell)]
    if extra:
        sys.exit(f"power_groups: {len(extra)} instances of {arguments.table} not in the netlist, "
                 f"such as {extra[0]}")

    # mW by class: dynamic, leakage, total
    by_class = {key: [0, 0.0, 0.0, 0.0] for key, _ in CLASSES}
    for name, key in classes.items():
        cell, (internal, switching, leakage, total) = rows[name]
        entry = by_class[key]
        entry[0] += 1
        entry[1] += 1e3 * (internal + switching)
        entry[2] += 1e3 * leakage
        entry[3] += 1e3 * total
        if key == "macro":
            if cell not in macro_mw:
                sys.exit(f"power_groups: macro {name} ({cell}) has no power.macro_mw")
            entry[1] += macro_mw[cell]
            entry[3] += macro_mw[cell]

    print(f"# sign-off power by class of {arguments.table} {arguments.label}".rstrip())
    print(f"{'class':<14} {'cells':>8} {'dynamic_mw':>11} {'leakage_mw':>11} {'total_mw':>9}")
    for key, _ in CLASSES:
        count, dynamic, leakage, total = by_class[key]
        print(f"{key:<14} {count:>8} {dynamic:>11.3f} {leakage:>11.3f} {total:>9.3f}")
    print(f"# groups")
    grand = [0, 0.0, 0.0, 0.0]
    for group, keys in GROUPS:
        sums = [sum(by_class[key][index] for key in keys) for index in range(4)]
        grand = [a + b for a, b in zip(grand, sums)]
        print(f"{group:<14} {sums[0]:>8} {sums[1]:>11.3f} {sums[2]:>11.3f} {sums[3]:>9.3f}")
    print(f"{'total':<14} {grand[0]:>8} {grand[1]:>11.3f} {grand[2]:>11.3f} {grand[3]:>9.3f}")


if __name__ == "__main__":
    main()
