#!/usr/bin/env python3
# ============================================================================
# unit_registers.py : cells of a unit by the register group they feed
# ============================================================================

import argparse
import collections
import re
import sys

sys.path.insert(0, sys.path[0])
from cell_classes import classify
from netlist import CLOCK_GATE_CELLS, KIT_CELL, OUTPUT_PINS, REGISTER_CELLS, read_netlist, readers
from repair_paths import split_buses

INDEX = re.compile(r"\[[0-9]+\]")


def fail(message):
    sys.exit(f"unit_registers: {message}")


def group_of(source):
    """RTL variable of a register bit: lane, bank and entry indices as [*],
    the bit and word indices at the end dropped."""
    variable = re.sub(r"(\[[0-9]+\])+$", "", source)
    if "/" not in variable or variable.endswith(("/", ".")):
        fail(f"register source {source} not understood")
    return INDEX.sub("[*]", variable)


def read_registers(path):
    groups = {}
    with open(path) as handle:
        header = None
        for number, line in enumerate(handle, start=1):
            if line.startswith("# generated-by"):
                continue
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                header = [field.lstrip("# ") for field in fields]
                continue
            if header is None or header[:3] != ["source", "fate", "instance"]:
                fail(f"{path}:{number}: no header line before the registers")
            if len(fields) < 3:
                fail(f"{path}:{number}: line not understood")
            source, fate, instance = fields[:3]
            if fate == "removed":
                continue
            if fate != "kept":
                fail(f"{path}:{number}: fate {fate} not understood")
            groups[instance] = group_of(source)
    if not groups:
        fail(f"{path}: no registers")
    return groups


def unit_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[[0-9]+\]$", "", name.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description="Cells of a unit by the register group they feed.")
    parser.add_argument("netlist")
    parser.add_argument("registers", help="registers.tsv of the synthesis that made the netlist")
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    classes = classify(instances)
    split_buses(instances)
    group_by_register = read_registers(arguments.registers)
    read_by = readers(instances)

    # Ends and their groups: registers by RTL variable, clock gates by the
    # group they gate, macro inputs by macro and pin, output ports
    end_group = {}
    for instance in instances:
        if classes.get(instance.name) in ("spare", "spare_taken"):
            continue
        if REGISTER_CELLS.match(instance.cell):
            if instance.name not in group_by_register:
                fail(f"register {instance.name} is not in {arguments.registers}")
            end_group[instance.name] = group_by_register[instance.name]
        elif CLOCK_GATE_CELLS.match(instance.cell):
            end_group[instance.name] = "clock gate enables"
        elif not KIT_CELL.search(instance.cell):
            end_group[instance.name] = f"{INDEX.sub('[*]', instance.name)} inputs"

    # Every combinational cell to the set of end groups it feeds
    fed = {}
    order = [instance for instance in instances if instance.name not in end_group
             and KIT_CELL.search(instance.cell)]

    def groups_fed(start):
        if start.name in fed:
            return fed[start.name]
        stack = [(start, False)]
        while stack:
            current, expanded = stack.pop()
            if current.name in fed:
                continue
            outputs = [net for pin, net in current.pins.items() if pin in OUTPUT_PINS and net]
            loads = [reader for net in outputs for reader, _ in read_by.get(net, [])]
            if not expanded:
                stack.append((current, True))
                for reader in loads:
                    if reader.name not in end_group and reader.name not in fed:
                        stack.append((reader, False))
                continue
            result = set()
            for reader in loads:
                if reader.name in end_group:
                    result.add(end_group[reader.name])
                else:
                    result |= fed.get(reader.name, set())
            if not loads:
                result.add("(no load)")
            fed[current.name] = frozenset(result)
        return fed[start.name]

    sys.setrecursionlimit(10000)
    for instance in order:
        groups_fed(instance)

    for unit in arguments.unit:
        members = [instance for instance in instances if unit_of(instance.name) == unit
                   and classes.get(instance.name) not in (None, "macro")]
        if not members:
            fail(f"no cells of unit {unit}")
        print(f"# cells of {unit} by register group of {arguments.netlist} {arguments.label}".rstrip())
        print(f"# a cell that feeds several groups is shared out evenly among them")

        # registers, polarity, enable muxes, logic alone, logic shared, repair
        table = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0, 0])
        totals = collections.Counter()
        for instance in members:
            kind = classes[instance.name]
            totals[kind] += 1
            if kind == "register":
                table[end_group[instance.name]][0] += 1
                continue
            if kind == "clock_gate":
                table["clock gate enables"][6] += 1
                continue
            targets = fed.get(instance.name)
            if targets is None:
                fail(f"cell {instance.name} was not traced")
            column = {"polarity": 1, "enable_mux": 2, "repair": 5}.get(kind)
            for target in targets:
                row = table[target]
                if column in (1, 2):
                    row[column] += 1.0 / len(targets)
                elif column == 5:
                    row[5] += 1.0 / len(targets)
                elif len(targets) == 1:
                    row[3] += 1
                else:
                    row[4] += 1.0 / len(targets)

        rows = sorted(table.items(), key=lambda item: -(item[1][0] + sum(item[1][1:6]) + item[1][6]))
        print(f"{'group':<58} {'total':>7} {'regs':>6} {'polar':>6} {'mux':>6} {'logic':>6} {'shared':>7} {'repair':>7}")
        shown = 0
        rest = [0.0] * 7
        for group, row in rows:
            total = row[0] + sum(row[1:6]) + row[6]
            if shown < arguments.top:
                print(f"{group[:58]:<58} {total:>7.0f} {row[0]:>6} {row[1]:>6.0f} {row[2]:>6.0f} "
                      f"{row[3]:>6} {row[4]:>7.0f} {row[5]:>7.0f}")
                shown += 1
            else:
                rest = [a + b for a, b in zip(rest, row)]
        if len(rows) > shown:
            print(f"{'other ' + str(len(rows) - shown) + ' groups':<58} {sum(rest):>7.0f} {rest[0]:>6.0f} "
                  f"{rest[1]:>6.0f} {rest[2]:>6.0f} {rest[3]:>6.0f} {rest[4]:>7.0f} {rest[5]:>7.0f}")
        counted = sum(row[0] + sum(row[1:6]) + row[6] for _, row in rows)
        print(f"{'cells of ' + unit:<58} {len(members):>7}   ({counted:.0f} in the groups; "
              + ", ".join(f"{kind} {count}" for kind, count in totals.most_common()) + ")")
        if round(counted) != len(members):
            fail(f"{unit}: {len(members)} cells but {counted:.1f} in the groups")


if __name__ == "__main__":
    main()
