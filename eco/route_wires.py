#!/usr/bin/env python3
# ============================================================================
# route_wires.py : wires of the touched nets from the routed DEF
# ============================================================================
"""Read the NETS entries of the touched nets from the routing session's
DEF and write their wires as plain records for eco/finish.tcl, one per
line: 'net NAME', 'path LAYER', 'point X Y [EXT]', 'via NAME' and
'rect DX1 DY1 DX2 DY2'. Fails on a touched net that is missing or has no
wires, and on a route statement it cannot read."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def read_nets(path):
    lines = open(path).read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit(f"route_wires: no NETS section in {path}")
    nets = {}
    name = None
    text = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            return nets
        match = re.match(r"^\s*- (\S+)", line)
        if match and name is None:
            name = match.group(1)
            text = []
        if name is None:
            sys.exit(f"route_wires: {path}:{number + 1}: expected a net entry")
        text.append(line)
        if line.rstrip().endswith(";"):
            nets[name] = " ".join(text)
            name = None
    sys.exit(f"route_wires: {path}: NETS section does not end")


def records(name, text):
    out = [f"net {name}"]
    routed = re.search(r"\+ ROUTED (.*?)(?:\+ (?!ROUTED)|;\s*$)", text)
    if not routed:
        return None
    for statement in re.split(r"\s+NEW\s+", routed.group(1).strip()):
        parts = statement.split(None, 1)
        if len(parts) != 2:
            sys.exit(f"route_wires: {name}: statement not understood: {statement}")
        layer, rest = parts
        out.append(f"path {layer}")
        x = y = None
        for token in TOKEN.finditer(rest):
            if token.group(1) is not None:
                x = x if token.group(1) == "*" else token.group(1)
                y = y if token.group(2) == "*" else token.group(2)
                if x is None or y is None:
                    sys.exit(f"route_wires: {name}: a '*' without a point before it")
                out.append(f"point {x} {y}" + (f" {token.group(3)}" if token.group(3) else ""))
            elif token.group(4) is not None:
                out.append("rect " + " ".join(token.group(i) for i in range(4, 8)))
            elif re.match(r"^VIA\d\d", token.group(8)):
                out.append(f"via {token.group(8)}")
            else:
                sys.exit(f"route_wires: {name}: token not understood: {token.group(8)}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    args = parser.parse_args()

    nets = read_nets(args.routed)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    lines = []
    for name in touched:
        if name not in nets:
            sys.exit(f"route_wires: touched net {name} is not in {args.routed}")
        net_records = records(name, nets[name])
        if net_records is None:
            sys.exit(f"route_wires: touched net {name} has no wires")
        lines.extend(net_records)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"route_wires: {len(touched)} nets, {sum(1 for line in lines if line.startswith('path'))} paths")


if __name__ == "__main__":
    main()
