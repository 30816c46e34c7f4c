#!/usr/bin/env python3
# ============================================================================
# two_lanes_figures.py : strides phases as shares of the two-lane peak
# ============================================================================

import argparse
import re
import sys

LANES = re.compile(r"^LANES (?P<lanes>\d+)$")
PHASE = re.compile(r"^PHASE (?P<phase>\d+) stride (?P<stride>\d+) rows back \d+ to \d+ beats \d+ to \d+ "
                   r"nonzeros (?P<nonzeros>\d+) cycles (?P<cycles>\d+) throughput \d+\.\d+ %$")
FIGURE = re.compile(r"^FIGURE stride_(?P<stride>\d+)_(?P<length>\d+)_pct \d+\.\d+$")

# The case measures every point with reuse first and with the kept words
# denied second.
KINDS = ("reuse", "denied")


def fail(message):
    sys.exit(f"two_lanes_figures: {message}")


def read_log(path):
    lanes = None
    phases = []
    waiting = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = LANES.match(line)
            if match:
                lanes = int(match["lanes"])
                continue

            match = PHASE.match(line)
            if match:
                if waiting:
                    fail(f"phase {waiting['phase']} has no FIGURE line")
                waiting = match
                continue

            match = FIGURE.match(line)
            if match:
                if not waiting or match["stride"] != waiting["stride"]:
                    fail(f"FIGURE line without its PHASE line: {line!r}")
                share = 100.0 * int(waiting["nonzeros"]) / (2 * int(waiting["cycles"]))
                phases.append((int(match["stride"]), int(match["length"]), share))
                waiting = None

    # The testbench reports shares of a four-lane peak, which are only
    # doubled here when the tile really had two lanes.
    if lanes != 2:
        fail(f"{path} was not run with the tile at two lanes (LANES {lanes})")
    if waiting:
        fail(f"phase {waiting['phase']} has no FIGURE line")
    if not phases:
        fail(f"{path} has no phases")
    return phases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a strides run of two_lanes_tb")
    parser.add_argument("--output", required=True, help="file for the figures")
    arguments = parser.parse_args()

    figures = {}
    for stride, length, share in read_log(arguments.log):
        figures.setdefault((stride, length), []).append(share)
    for point, shares in figures.items():
        if len(shares) != len(KINDS):
            fail(f"stride {point[0]} at {point[1]} has {len(shares)} phases")

    with open(arguments.output, "w") as handle:
        handle.write(f"# {'stride':>6}  {'rows of':>7}  {'reuse':>7}  {'denied':>7}\n")
        for (stride, length), shares in figures.items():
            handle.write(f"{stride:>8}  {length:>7}  {shares[0]:>6.2f}%  {shares[1]:>6.2f}%\n")


if __name__ == "__main__":
    main()
