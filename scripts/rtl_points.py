#!/usr/bin/env python3
# ============================================================================
# rtl_points.py : unproved rtl compare points by unit and group
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Items of sign-off's rtl check that a point can belong to
ITEMS = ("ports", "outputs", "registers", "clocks", "resets", "macros", "loops")
LINE = re.compile(r"^(?P<reason>[a-z_]+) (?P<item>[a-z_]+) (?P<point>\S+)$")
BITS = re.compile(r"(\[\d+\])+$")


def group_of(item, point):
    if item == "macros":
        instance, _, pin = point.rpartition("/")
        if not instance or not pin:
            raise ValueError("macro input without an instance and pin")
        return f"{instance}/{BITS.sub('', pin)}"
    return BITS.sub("", point)


def read_points(path):
    if not path.is_file():
        sys.exit(f"rtl_points: {path} missing")
    points = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match or match["item"] not in ITEMS:
                sys.exit(f"rtl_points: {path}:{number}: line not understood: {line!r}")
            try:
                group = group_of(match["item"], match["point"])
            except ValueError as error:
                sys.exit(f"rtl_points: {path}:{number}: {error}: {line!r}")
            unit = group.split("/")[0].split(".")[0]
            points[(match["reason"], match["item"], unit, group)] += 1
    return points


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if not isinstance(value, int) else str(value).rjust(width)
                 for value, width in zip(row, widths)]
        print("  ".join(cells).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=Path, help="out folder of a sign-off run that ran rtl")
    arguments = parser.parse_args()
    path = arguments.out_dir / "rtl" / "points.txt"
    points = read_points(path)

    print(f"# rtl compare points left to the random runs, {path}")
    rows = [(reason, item, unit, count, group)
            for (reason, item, unit, group), count in sorted(points.items(), key=lambda entry: entry[0][1:])]
    print_table(("reason", "item", "unit", "points", "group"), rows)

    print("# by unit")
    units = Counter()
    for (reason, item, unit, group), count in points.items():
        units[(reason, item, unit)] += count
    print_table(("reason", "item", "unit", "points"),
                [(*key, count) for key, count in sorted(units.items(), key=lambda entry: entry[0][1:])])

    print("# total")
    items = Counter()
    for (reason, item, unit, group), count in points.items():
        items[item] += count
    print_table(("item", "points"), [(item, items[item]) for item in ITEMS if item in items]
                + [("total", sum(items.values()))])


if __name__ == "__main__":
    main()
