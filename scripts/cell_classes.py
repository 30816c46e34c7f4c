#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : cells of a netlist by class
# ============================================================================

import argparse
import re
import sys

sys.path.insert(0, sys.path[0])
from netlist import (CLOCK_GATE_CELLS, KIT_CELL, PHYSICAL_CELLS, REGISTER_CELLS, TIE_CELLS,
                     drivers, read_netlist, readers)

CLASSES = [
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("polarity", "polarity inverters (after a QN-only register)"),
    ("enable_mux", "enable multiplexers (D reads the register's own output)"),
    ("repair", "repair, port and hold buffers, restructured cells"),
    ("scan", "scan output gates"),
    ("spare", "spare cells"),
    ("spare_taken", "spare cells that a metal-only change connected"),
    ("tie", "tie cells"),
    ("logic", "logic"),
    ("macro", "macros"),
]

# Instance names that the layout steps give to the cells they add
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|input|output|load_slew|split|remap|wire|max_length|"
                          r"max_cap|fanout|buffer|place|repair|gate_clone|clone)[0-9_]")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_|cts_)")
SCAN_NAMES = re.compile(r"^scan_out_gate_")
SPARE_NAMES = re.compile(r"^spare_")


def classify(instances):
    driven_by = drivers(instances)
    read_by = readers(instances)
    classes = {}

    # Nets whose every reader is a clock pin
    def clock_only(net):
        pins = read_by.get(net, [])
        return bool(pins) and all(pin in ("CLK", "clk") or not KIT_CELL.search(reader.cell)
                                  and pin.lower().endswith("clk") for reader, pin in pins)

    registers = []
    for instance in instances:
        cell = instance.cell
        name = instance.name
        if PHYSICAL_CELLS.match(cell):
            continue
        if not KIT_CELL.search(cell):
            classes[name] = "macro"
        elif SPARE_NAMES.match(name):
            outputs = [net for pin, net in instance.pins.items() if pin in ("Y", "Q", "QN") and net]
            classes[name] = "spare_taken" if any(read_by.get(net) for net in outputs) else "spare"
        elif REGISTER_CELLS.match(cell):
            classes[name] = "register"
            registers.append(instance)
        elif CLOCK_GATE_CELLS.match(cell):
            classes[name] = "clock_gate"
        elif TIE_CELLS.match(cell):
            classes[name] = "tie"
        elif CLOCK_NAMES.match(name):
            classes[name] = "clock_tree"
        elif SCAN_NAMES.match(name):
            classes[name] = "scan"
        elif re.match(r"^(BUF|INV|HB)", cell) and clock_only(instance.pins.get("Y", "")):
            classes[name] = "clock_tree"
        elif REPAIR_NAMES.match(name):
            classes[name] = "repair"
        else:
            classes[name] = "logic"

    # Polarity inverters and enable multiplexers, found from each register
    for register in registers:
        own = {register.pins.get("QN"), register.pins.get("Q")} - {None, ""}
        for net in list(own):
            for reader, pin in read_by.get(net, []):
                if classes.get(reader.name) == "logic" and reader.cell.startswith("INVx") \
                        and register.pins.get("QN") == net:
                    classes[reader.name] = "polarity"
                    own.add(reader.pins.get("Y"))
        source = driven_by.get(register.pins.get("D"))
        if source is None:
            continue
        feeder, _ = source
        if classes.get(feeder.name) not in ("logic", "repair"):
            continue
        inputs = {net for pin, net in feeder.pins.items() if pin not in ("Y",)}
        if inputs & own:
            classes[feeder.name] = "enable_mux"
    return classes


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    classes = classify(instances)
    counts = {key: 0 for key, _ in CLASSES}
    for value in classes.values():
        counts[value] += 1
    physical = sum(1 for instance in instances if PHYSICAL_CELLS.match(instance.cell))

    cells = sum(counts[key] for key, _ in CLASSES if key != "macro")
    print(f"# cells by class of {arguments.netlist} {arguments.label}".rstrip())
    print(f"{'class':<12} {'cells':>8} {'share_pct':>10}  description")
    for key, description in CLASSES:
        share = 100.0 * counts[key] / cells if key != "macro" else 0.0
        print(f"{key:<12} {counts[key]:>8} {share:>10.1f}  {description}")
    print(f"{'cells':<12} {cells:>8} {100.0:>10.1f}  standard cells, without fill, taps and macros")
    print(f"{'physical':<12} {physical:>8} {'-':>10}  fill, decap and tap cells")


if __name__ == "__main__":
    main()
