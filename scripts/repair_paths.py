#!/usr/bin/env python3
# ============================================================================
# repair_paths.py : repair cells by the paths and nets they serve
# ============================================================================

import argparse
import collections
import re
import statistics
import sys

sys.path.insert(0, sys.path[0])
from cell_classes import classify
from netlist import CLOCK_GATE_CELLS, KIT_CELL, OUTPUT_PINS, REGISTER_CELLS, drivers, read_netlist, readers

# Repair kinds by instance name, as the layout steps name the cells they add
REPAIR_KINDS = ("rebuffer", "hold", "remap", "input", "output", "load_slew", "max_cap")
REPAIR_KIND = re.compile(r"^(rebuffer|hold|remap|input|output|load_slew|max_cap)(?=[0-9_])")

# Buffers of design repair (slew and capacitance) join the trees of setup
# repair, since both part a net's loads.
TREE_KINDS = ("rebuffer", "remap", "load_slew", "max_cap")

HOLD_CLASSES = ("macro", "port", "functional", "scan")

# Functional mode holds test_mode and scan_en at 0, and test_mode then
# keeps each reset synchronizer's bypass on its last stage, so these ports
# start no functional path even where a cone reaches them.
QUIET_PORTS = {"test_mode", "scan_en", "core_rst_n", "ring_rst_n"}
CONE_LIMIT = 20000


def fail(message):
    sys.exit(f"repair_paths: {message}")


def repair_kind(instance, classes):
    if classes.get(instance.name) != "repair":
        return None
    match = REPAIR_KIND.match(instance.name)
    if not match:
        fail(f"repair cell of unknown kind: {instance.name} ({instance.cell})")
    return match.group(1)


def unit_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[[0-9]+\]$", "", name.split(".")[0])


def read_ports(path):
    """Input and output port bits of the netlist's module."""
    ports = {"input": set(), "output": set()}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    with open(path) as handle:
        text = handle.read()
    for direction, high, low, names in declaration.findall(text):
        if direction == "inout":
            fail(f"{path}: inout port {names.strip()} not expected")
        for name in names.split(","):
            name = name.strip()
            if high == "":
                ports[direction].add(name)
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[direction].add(f"{name}[{bit}]")
    aliases = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        if port not in ports["output"]:
            fail(f"{path}: assign to {port}, which is no output port")
        aliases[net.lstrip("\\")] = port
    if not ports["input"] or not ports["output"]:
        fail(f"{path}: no port declarations")
    return ports, aliases


def read_stage_cells(path):
    """Instance names of the COMPONENTS section of a stage DEF."""
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if inside or not names:
        fail(f"{path}: no complete COMPONENTS section")
    return names


def split_buses(instances):
    """Bus pins of macros, connected by concatenation, one bit a pin."""
    for instance in instances:
        for pin, net in list(instance.pins.items()):
            if not net.startswith("{"):
                continue
            if not net.endswith("}"):
                fail(f"{instance.name}/{pin}: connection not understood: {net[:60]}")
            bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
            del instance.pins[pin]
            for index, bit in enumerate(bits):
                if bit and not bit.startswith("1'b"):
                    instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit


def read_stages(arguments):
    stages = []
    for item in arguments.stage_def or []:
        stage, _, path = item.partition("=")
        if not path:
            fail(f"--stage-def {item}: give STAGE=DEF")
        stages.append((stage, read_stage_cells(path)))
    return stages


def first_stage(stages, name):
    return next((stage for stage, names in stages if name in names), "-")


class Design:
    def __init__(self, path):
        self.instances = read_netlist(path)
        split_buses(self.instances)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.classes = classify(self.instances)
        self.driven_by = drivers(self.instances)
        self.read_by = readers(self.instances)

        # Macro pins by name: *_out drive, *_in and the clocks read
        for instance in self.instances:
            if KIT_CELL.search(instance.cell):
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base.endswith("_out"):
                    self.driven_by[net] = (instance, pin)
                    self.read_by[net] = [entry for entry in self.read_by.get(net, []) if entry[0] is not instance]
                elif not (base.endswith("_in") or base in ("clk", "rclk", "wclk")):
                    fail(f"macro pin {instance.name}/{pin} of unknown direction")
        self.ports, self.aliases = read_ports(path)
        self.kind = {}
        for instance in self.instances:
            kind = repair_kind(instance, self.classes)
            if kind:
                self.kind[instance.name] = kind
        missing = [kind for kind in REPAIR_KINDS if kind not in self.kind.values()]
        if missing:
            fail(f"{path}: no repair cells of kind {', '.join(missing)}")

    def buffer_like(self, instance):
        """Repair cells with one input, which pass their net on."""
        if instance.name not in self.kind:
            return False
        inputs = [pin for pin in instance.pins if pin not in OUTPUT_PINS]
        return inputs == ["A"]

    def output_port(self, net):
        if net in self.ports["output"]:
            return net
        return self.aliases.get(net)

    def source(self, net):
        """First driver back from a net that is not a one-input repair cell:
        (name, pin, net), the name a port's for a port."""
        for _ in range(1000):
            found = self.driven_by.get(net)
            if found is None:
                if net in self.ports["input"]:
                    return (net, "port", net)
                fail(f"net {net} has no driver and is no input port")
            instance, pin = found
            if not self.buffer_like(instance):
                return (instance.name, pin, net)
            net = instance.pins["A"]
        fail(f"loop of repair cells behind net {net}")

    def loads(self, net, through=None):
        """Loads forward from a net through one-input repair cells: list of
        (instance or None, pin or port name), and the repair cells passed."""
        through = self.buffer_like if through is None else through
        ends = []
        passed = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            port = self.output_port(current)
            if port:
                ends.append((None, port))
            for reader, pin in self.read_by.get(current, []):
                if through(reader):
                    passed.append(reader)
                    pending.append(reader.pins.get("Y"))
                else:
                    ends.append((reader, pin))
        return ends, passed


# ============================================================================
# Path ends and starts behind logic
# ============================================================================

def is_sequential(instance):
    cell = instance.cell
    return (not KIT_CELL.search(cell) or REGISTER_CELLS.match(cell) or CLOCK_GATE_CELLS.match(cell))


def end_points(design, instance, pin):
    """Timing ends reached from one load pin, through logic."""
    if instance is None:
        return {("port", pin)}
    if is_sequential(instance):
        return {(instance.name, pin)}
    found = set()
    pending = [instance]
    seen = set()
    while pending:
        current = pending.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        if len(seen) > CONE_LIMIT:
            fail(f"cone after {instance.name}/{pin} passes {CONE_LIMIT} cells")
        for out_pin, net in current.pins.items():
            if out_pin not in OUTPUT_PINS or not net:
                continue
            port = design.output_port(net)
            if port:
                found.add(("port", port))
            for reader, reader_pin in design.read_by.get(net, []):
                if is_sequential(reader):
                    found.add((reader.name, reader_pin))
                else:
                    pending.append(reader)
    return found


def start_points(design, name, pin, net):
    """Timing starts behind one driver, through logic."""
    if pin == "port":
        return {("port", name)}
    instance = design.driven_by[net][0]
    if is_sequential(instance):
        return {(name, pin)}
    found = set()
    pending = [instance]
    seen = set()
    while pending:
        current = pending.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        if len(seen) > CONE_LIMIT:
            fail(f"cone before {name}/{pin} passes {CONE_LIMIT} cells")
        for in_pin, in_net in current.pins.items():
            if in_pin in OUTPUT_PINS or not in_net:
                continue
            found_driver = design.driven_by.get(in_net)
            if found_driver is None:
                if in_net in design.ports["input"]:
                    found.add(("port", in_net))
                continue
            driver, driver_pin = found_driver
            if is_sequential(driver):
                found.add((driver.name, driver_pin))
            else:
                pending.append(driver)
    return found


def path_class(design, starts, end):
    name, pin = end
    instance = None if name == "port" else design.by_name[name]
    if instance is not None and not KIT_CELL.search(instance.cell):
        return "macro"
    if name == "port" or any(start[0] == "port" and start[1] not in QUIET_PORTS for start in starts):
        return "port"
    if instance is not None and REGISTER_CELLS.match(instance.cell) and pin == "SI":
        return "scan"
    if instance is not None and (REGISTER_CELLS.match(instance.cell) or CLOCK_GATE_CELLS.match(instance.cell)):
        return "functional"
    fail(f"path end {name}/{pin} of no known class")


# ============================================================================
# Hold buffers by path class
# ============================================================================

def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                fail(f"{path}:{number}: line not understood")
            try:
                value = float(fields[1])
            except ValueError:
                if fields[1] != "unconstrained":
                    fail(f"{path}:{number}: slack not understood")
                value = None
            slack[fields[0]] = value
    if not slack:
        fail(f"{path}: no slack lines")
    return slack


def end_pin_name(end):
    name, pin = end
    return pin if name == "port" else f"{name}/{pin}"


def hold_report(design, arguments):
    stages = read_stages(arguments)
    holds = [instance for instance in design.instances if design.kind.get(instance.name) == "hold"]
    is_hold = lambda instance: design.kind.get(instance.name) == "hold"

    # Chains: hold cells joined net to net, rooted where the driver is no hold cell
    roots = []
    for instance in holds:
        found = design.driven_by.get(instance.pins["A"])
        if found is None or not is_hold(found[0]):
            roots.append(instance)

    chain_rows = []
    paths = collections.defaultdict(set)
    counted = 0
    for root in roots:
        _, members = design.loads(root.pins["Y"], through=is_hold)
        members = [root] + members
        counted += len(members)
        source = design.source(root.pins["A"])
        starts = start_points(design, *source)
        ends_after, _ = design.loads(root.pins["Y"])
        ends = set()
        for instance, pin in ends_after:
            ends |= end_points(design, instance, pin)
        if not ends:
            fail(f"hold chain at {root.name} reaches no path end")
        served = collections.defaultdict(set)
        for end in ends:
            kind = path_class(design, starts, end)
            served[kind].add(end)
            paths[kind].add((source[0], source[1], end))
        chain_class = next(kind for kind in HOLD_CLASSES if kind in served)
        chain_rows.append((root.name, len(members), chain_class, served, source, ends,
                           first_stage(stages, root.name)))
    if counted != len(holds):
        fail(f"{len(holds)} hold cells, but {counted} found in chains")

    slack = read_slack(arguments.slack) if arguments.slack else None

    print(f"# hold buffers by path class of {arguments.netlist} {arguments.label}".rstrip())
    print(f"# a chain counts under the first class it serves in the order {', '.join(HOLD_CLASSES)},")
    print(f"# so that it counts as scan shift only when every path it serves is a scan path")
    header = f"{'class':<11} {'mode':<6} {'buffers':>8} {'chains':>7} {'mixed':>6} {'paths':>7} {'ends':>6}"
    if slack:
        header += f" {'timed':>6} {'neg':>5} {'below_10':>8} {'worst_ps':>9} {'median_ps':>9}"
    print(header)
    total = [0, 0, 0]
    all_ends = set()
    for kind in HOLD_CLASSES:
        rows = [row for row in chain_rows if row[2] == kind]
        buffers = sum(row[1] for row in rows)
        mixed = sum(1 for row in rows if len(row[3]) > 1)
        ends = {path[2] for path in paths[kind]}
        all_ends |= ends
        total = [total[0] + buffers, total[1] + len(rows), total[2] + mixed]
        line = (f"{kind:<11} {'shift' if kind == 'scan' else 'func':<6} {buffers:>8} {len(rows):>7} {mixed:>6} "
                f"{len(paths[kind]):>7} {len(ends):>6}")
        if slack:
            line += slack_columns(slack, ends)
        print(line)
    distinct = set().union(*paths.values())
    line = f"{'total':<11} {'':<6} {total[0]:>8} {total[1]:>7} {total[2]:>6} {len(distinct):>7} {len(all_ends):>6}"
    if slack:
        line += slack_columns(slack, all_ends)
    print(line)

    if stages:
        print("# by the first stage DEF that holds the chain's first buffer")
        print(f"{'stage':<6} {'class':<11} {'buffers':>8} {'chains':>7} {'ends':>6}" +
              (f" {'timed':>6} {'neg':>5} {'below_10':>8} {'worst_ps':>9} {'median_ps':>9}" if slack else ""))
        for stage in [stage for stage, _ in stages] + ["-"]:
            for kind in HOLD_CLASSES:
                rows = [row for row in chain_rows if row[6] == stage and row[2] == kind]
                if not rows:
                    continue
                ends = set().union(*(row[3][kind] for row in rows))
                line = f"{stage:<6} {kind:<11} {sum(row[1] for row in rows):>8} {len(rows):>7} {len(ends):>6}"
                print(line + (slack_columns(slack, ends) if slack else ""))

    print("# chain length, buffers in the chain")
    lengths = collections.Counter(row[1] for row in chain_rows)
    for length in sorted(lengths):
        print(f"length {length:>3} {lengths[length]:>6} chains")

    print("# hold buffers by unit of their ends (a chain split evenly over its ends)")
    by_unit = collections.Counter()
    for row in chain_rows:
        for end in row[5]:
            by_unit[unit_of(end[0]) if end[0] != "port" else "(port)"] += row[1] / len(row[5])
    for unit, count in by_unit.most_common():
        print(f"{unit:<16} {count:>8.0f}")
    if slack:
        print("# worst ends before repair")
        timed = sorted((value, end) for end in all_ends
                       if (value := slack.get(end_pin_name(end))) is not None)
        for value, end in timed[:10]:
            print(f"{value:>8.1f} ps  {end_pin_name(end)}")


def slack_columns(slack, ends):
    values = []
    for end in ends:
        name = end_pin_name(end)
        if name not in slack:
            fail(f"end {name} missing from the slack file")
        if slack[name] is not None:
            values.append(slack[name])
    negative = sum(1 for value in values if value < 0)
    below = sum(1 for value in values if value < 10)
    worst = min(values) if values else float("nan")
    median = statistics.median(values) if values else float("nan")
    return f" {len(values):>6} {negative:>5} {below:>8} {worst:>9.1f} {median:>9.1f}"


# ============================================================================
# Rebuffers and remapped gates by the net they serve
# ============================================================================

def variable_of(name):
    name = name.split("$")[0]
    name = re.sub(r"(\[[0-9]+\])+$", "", name)
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def source_variable(design, row):
    """Register variable or port bus behind a tree, else the driver's kind
    and unit."""
    name, pin, driver_class, follows = row[2], row[3], row[5], row[6]
    if pin == "port":
        return "port " + variable_of(name)
    if driver_class == "register":
        return variable_of(name)
    if follows:
        return variable_of(follows)
    kind = "remapped gate" if name in design.kind else driver_class
    if row[10]:
        return f"({kind} to {row[10].most_common(1)[0][0]})"
    ends = [(count, unit) for unit, count in row[8].items() if not unit.startswith("(")]
    return f"({kind} to {max(ends)[1] if ends else 'other ends'})"


def tree_report(design, arguments):
    stages = read_stages(arguments)

    # Each repair cell to its source: one-input cells through one-input
    # repair cells, a remapped gate of several inputs to the net it drives
    trees = collections.defaultdict(list)
    for instance in design.instances:
        if design.kind.get(instance.name) not in TREE_KINDS:
            continue
        if design.buffer_like(instance):
            key = design.source(instance.pins["A"])
        else:
            key = (instance.name, "Y", instance.pins["Y"])
        trees[key].append(instance)

    rows = []
    for key, members in trees.items():
        name, pin, net = key
        ends, passed = design.loads(net)
        kinds = collections.Counter(design.kind[instance.name] for instance in passed)
        kinds.update(design.kind[instance.name] for instance in members
                     if not design.buffer_like(instance))
        targets = collections.Counter(variable_of(instance.name) for instance, _ in ends
                                      if instance is not None and design.classes.get(instance.name) == "register")
        units = collections.Counter("(port)" if instance is None else
                                    ("(repair)" if instance.name in design.kind else unit_of(instance.name))
                                    for instance, _ in ends)
        cells = sum(kinds.values())
        if cells == 0:
            fail(f"tree of {name}/{pin} holds no repair cell")
        driver_class = "port" if pin == "port" else design.classes.get(name, "?")
        follows = ""
        if driver_class == "polarity":
            register = design.driven_by.get(design.by_name[name].pins.get("A"))
            follows = register[0].name if register else ""
        stage_of = collections.Counter()
        for instance in passed + [m for m in members if not design.buffer_like(m)]:
            stage_of[first_stage(stages, instance.name)] += 1
        rows.append((cells, len(ends), name, pin, net, driver_class, follows, kinds, units, stage_of, targets))
    rows.sort(key=lambda row: (-row[0], -row[1], row[2]))

    rebuffers = sum(1 for kind in design.kind.values() if kind == "rebuffer")
    remaps = sum(1 for kind in design.kind.values() if kind == "remap")
    slew_buffers = sum(1 for kind in design.kind.values() if kind in ("load_slew", "max_cap"))
    covered = collections.Counter()
    for row in rows:
        covered.update({kind: count for kind, count in row[7].items() if kind in TREE_KINDS})
    for kind in TREE_KINDS:
        total = sum(1 for other in design.kind.values() if other == kind)
        if covered[kind] != total:
            fail(f"trees hold {covered[kind]} cells of kind {kind} of {total}")

    print(f"# rebuffers and remapped gates by source net of {arguments.netlist} {arguments.label}".rstrip())
    print(f"{'trees':<28} {len(rows):>7}")
    print(f"{'rebuffers':<28} {rebuffers:>7}")
    print(f"{'remapped gates':<28} {remaps:>7}")
    print(f"{'slew and load buffers':<28} {slew_buffers:>7}")
    if stages:
        print("# repair cells of the trees by the first stage DEF that holds them")
        first = collections.Counter()
        for row in rows:
            first.update(row[9])
        for stage, _ in stages + [("-", None)]:
            print(f"{stage:<28} {first[stage]:>7}")

    print("# trees by fan-out (end loads after the repair cells)")
    print(f"{'fanout':<12} {'trees':>7} {'rebuffers':>10} {'remapped':>9}")
    buckets = [(1, 1), (2, 4), (5, 16), (17, 64), (65, 256), (257, 10 ** 9)]
    for low, high in buckets:
        selected = [row for row in rows if low <= row[1] <= high]
        label = f"{low}" if low == high else (f"{low}-{high}" if high < 10 ** 9 else f"{low}+")
        print(f"{label:<12} {len(selected):>7} {sum(row[7]['rebuffer'] for row in selected):>10} "
              f"{sum(row[7]['remap'] for row in selected):>9}")

    print("# repair cells by the RTL variable of the source (register or port bus), 25 largest")
    print(f"{'variable':<56} {'trees':>6} {'cells':>6} {'rebuf':>6} {'remap':>6} {'fanout':>7}")
    by_variable = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for row in rows:
        entry = by_variable[source_variable(design, row)]
        entry[0] += 1
        entry[1] += row[0]
        entry[2] += row[7]["rebuffer"]
        entry[3] += row[7]["remap"]
        entry[4] += row[1]
    for variable, entry in sorted(by_variable.items(), key=lambda item: -item[1][1])[:25]:
        print(f"{variable[:56]:<56} {entry[0]:>6} {entry[1]:>6} {entry[2]:>6} {entry[3]:>6} {entry[4]:>7}")

    print(f"# the {arguments.top} largest trees")
    print(f"{'cells':>5} {'rebuf':>5} {'remap':>5} {'hold':>4} {'fanout':>6}  {'driver':<9} source net, driver, units at the ends")
    for row in rows[:arguments.top]:
        cells, fanout, name, pin, net, driver_class, follows, kinds, units, _, targets = row
        unit_text = ", ".join(f"{unit} {count}" for unit, count in units.most_common(6))
        print(f"{cells:>5} {kinds['rebuffer']:>5} {kinds['remap']:>5} {kinds['hold']:>4} {fanout:>6}  "
              f"{driver_class:<9} {net}")
        print(f"{'':>36}driver {name}/{pin}" + (f", after {follows}" if follows else ""))
        print(f"{'':>36}ends {unit_text}")
        if targets:
            print(f"{'':>36}registers " + ", ".join(f"{variable} {count}" for variable, count in targets.most_common(3)))


def main():
    parser = argparse.ArgumentParser(description="Repair cells by the paths and nets they serve.")
    parser.add_argument("report", choices=("hold", "trees"))
    parser.add_argument("netlist")
    parser.add_argument("--slack", help="hold: FF hold slack of the ends before repair (pin, ps)")
    parser.add_argument("--stage-def", action="append", help="STAGE=DEF, earliest first")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    design = Design(arguments.netlist)
    if arguments.report == "hold":
        hold_report(design, arguments)
    else:
        tree_report(design, arguments)


if __name__ == "__main__":
    main()
