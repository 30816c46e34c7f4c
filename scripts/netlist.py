# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================

import re
import sys

# ============================================================================
# Kit cells
# ============================================================================

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

STATEMENT_SKIP = re.compile(r"^(module|endmodule|input|output|inout|wire|reg|assign|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances of the first module of a flat netlist. Any statement that is
    neither a declaration nor an instance stops the reader."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    instances = []
    modules = 0
    ended = False
    # Escaped names may hold ';' only in theory; the kit and the flow use none.
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            ended = True
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            modules += 1
            if modules > 1:
                sys.exit(f"{path}: more than one module, the netlist must be flat")
            continue
        if STATEMENT_SKIP.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"{path}: statement not understood: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            pins[pin] = clean_name(net)
        if body.strip() and not pins and "." in body:
            sys.exit(f"{path}: connections not understood: {statement[:120]}")
        instances.append(Instance(cell, clean_name(name), pins))
    if modules != 1 or not instances:
        sys.exit(f"{path}: no module with instances")
    if not ended:
        sys.exit(f"{path}: no endmodule, the netlist is cut short")
    return instances


def drivers(instances):
    """Net to (instance, pin) of its kit-cell driver."""
    table = {}
    for instance in instances:
        if not KIT_CELL.search(instance.cell):
            continue
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net:
                table[net] = (instance, pin)
    return table


def readers(instances):
    """Net to list of (instance, pin) of kit-cell inputs and macro pins."""
    table = {}
    for instance in instances:
        kit = KIT_CELL.search(instance.cell)
        for pin, net in instance.pins.items():
            if kit and pin in OUTPUT_PINS:
                continue
            if net:
                table.setdefault(net, []).append((instance, pin))
    return table
