#!/usr/bin/env python3
# ============================================================================
# strides_figures.py : one named figure per phase of a strides run
# ============================================================================

import argparse
import re
import sys

PHASE = re.compile(r"^PHASE (?P<phase>\d+) stride (?P<stride>\d+) rows back \d+ to \d+ beats \d+ to \d+ "
                   r"nonzeros \d+ cycles \d+ throughput (?P<value>\d+\.\d+) %$")
FIGURE = re.compile(r"^FIGURE stride_(?P<stride>\d+)_(?P<length>\d+)_pct (?P<value>\d+\.\d+)$")

# The strides case measures every point first with the rows that read the
# words of the rows before them, then again with those words denied.
KINDS = ("reuse", "denied")


def fail(path, number, message):
    sys.exit(f"strides_figures: {path}:{number}: {message}")


def read_log(path):
    phases = []
    seen = set()
    waiting = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith(("PHASE", "FIGURE")):
                continue

            match = PHASE.match(line)
            if match:
                if waiting:
                    fail(path, number, f"phase {waiting['phase']} has no FIGURE line")
                if match["phase"] in seen:
                    fail(path, number, f"phase {match['phase']} appears twice")
                seen.add(match["phase"])
                waiting = match
                continue

            match = FIGURE.match(line)
            if not match:
                fail(path, number, f"line not understood: {line!r}")
            if not waiting:
                fail(path, number, "FIGURE line without its PHASE line")
            if match["stride"] != waiting["stride"] or match["value"] != waiting["value"]:
                fail(path, number, f"FIGURE line does not match phase {waiting['phase']}")
            phases.append((int(waiting["phase"]), f"stride_{match['stride']}_{match['length']}", match["value"]))
            waiting = None

    if waiting:
        fail(path, "end", f"phase {waiting['phase']} has no FIGURE line")
    if not phases:
        fail(path, "end", "no phases")
    return phases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a strides run of the testbench")
    parser.add_argument("--output", required=True, help="file for the figures, written only when the log parses")
    arguments = parser.parse_args()

    figures = []
    taken = {}
    for phase, point, value in read_log(arguments.log):
        count = taken.get(point, 0)
        if count == len(KINDS):
            sys.exit(f"strides_figures: {arguments.log}: {point} has more than one {KINDS[-1]} phase (phase {phase})")
        taken[point] = count + 1
        figures.append((phase, f"{point}_{KINDS[count]}_pct", value))

    single = [point for point, count in taken.items() if count < len(KINDS)]
    if single:
        sys.exit(f"strides_figures: {arguments.log}: no {KINDS[-1]} phase for {', '.join(single)}")

    width = max(len(name) for _, name, _ in figures)
    with open(arguments.output, "w") as handle:
        handle.write(f"# {'phase':>5}  {'figure':<{width}}  pct\n")
        for phase, name, value in figures:
            handle.write(f"{phase:>7}  {name:<{width}}  {value}\n")


if __name__ == "__main__":
    main()
