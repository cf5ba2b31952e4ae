#!/usr/bin/env python3
"""Splits the sign-off's per-instance power by cell class and by unit, as RST tables for a run record."""

import argparse
import collections
import math
import os
import re
import sys
import time
import tomllib
from pathlib import Path

from block_names import BlockNames

RULES = """\
classes:
  flops              sequential kit cells (DFF*, SDF*, ASYNC_DFF*, DHL*, DLL*)
  clock tree         buffers and inverters reached from a clock port of the
                     limits through buffers, inverters and clock gates
  clock gates        ICG* cells
  SRAM macros        cells outside the kit, with the power that Liberty gives.
                     The adder per macro (power.macro_mw in the limits) is a
                     separate line and is added as the sign-off adds it.
  buffers, inverters BUF*, HB*, INV*, CKINV* off the clock tree (hold and repair
                     buffers included)
  combinational      every other kit cell
  fill, tap, decap   FILLER*, TAPCELL*, DECAP* (fillers are not in the netlist)
  spare cells        every instance named spare_*, tie cells included, whatever
                     its kind

units (first rule that applies):
  clock tree         clock tree cells, as above
  spare cells        spare cells, as above
  name               the first component of a hierarchical instance name in the
                     block's own terms (the derivative's u_core. left out, its
                     g_deep_lane[N] read as g_lane[N]), with g_lane[N] shown as
                     "lane N" (every flop, clock gate and SRAM has such a name)
  ports              buffers and inverters joined to a top-level port through
                     buffers and inverters only
  output cone        a cell whose fan-out, followed through combinational cells,
                     reaches registers (flops, clock gates, SRAMs) of one unit
  input cone         failing that, a cell whose fan-in, followed back through
                     combinational cells, starts at registers of one unit
  unattributed       the rest (both cones span several units, or none), which
                     is printed as its own row

enable flops (third table):
  A flop loads under an enable by structure when its D pin, followed back
  through buffers and inverters, is driven by an AND-OR gate (AO*, OA*,
  A2O1A1*, O2A1O1*, MUX*) one of whose inputs, again through buffers and
  inverters only, is the flop's own Q or QN. No mux cell is in use, so the
  enable mux shows up as such a gate. One two-input AND, OR, NAND or NOR gate
  that does not take Q itself may stand between that gate and D, as a
  synchronous reset or set does. A flop is clocked every cycle when its clock
  pin is reached from the clock port without passing a clock gate. The same
  flops are also counted by the synthesis cell type kept in the register name
  ($_DFFE_, $_SDFFE_, $_SDFFCE_, $_DFFSRE_, $_ALDFFE_ hold an enable), and the
  flops on which the two disagree are counted and named.
"""

# CELL FAMILIES OF THE KIT
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
AND_OR = re.compile(r"^(AO|OA|A2O1A1|O2A1O1|MUX)")
RESET_GATE = re.compile(r"^(AND2|OR2|NAND2|NOR2)x")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
SYNTHESIS_TYPE = re.compile(r"\$_([A-Z0-9]+)_[A-Z0-9]*_?$")
SYNTHESIS_ENABLE = {"DFFE", "SDFFE", "SDFFCE", "DFFSRE", "ALDFFE"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_W = 1e-9

CLASSES = [
    ("flop", "flops"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("macro", "SRAM macros (Liberty)"),
    ("buffer", "buffers and inverters off the clock tree"),
    ("logic", "combinational"),
    ("fill", "fill, tap and decap"),
    ("spare", "spare cells and their ties"),
]

UNIT_RULES = [
    ("clock", "clock tree (traced)"),
    ("name", "hierarchical name"),
    ("port", "port buffers"),
    ("output", "output cone, one unit"),
    ("input", "input cone, one unit"),
    ("none", "unattributed"),
    ("fill", "fill, tap and decap"),
    ("spare", "spare cells"),
]

FLOP_KINDS = ["SDFHx1", "Vt L", "Vt SL", "Vt R"]
UNIT_COLUMNS = ["flop", "clock_gate", "macro", "other", "total"]

CLOCK_TREE = "clock tree"
PORTS = "ports"
UNATTRIBUTED = "unattributed"
FILL_ROW = "fill, tap and decap"
SPARE_ROW = "spare cells"
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def count(number):
    return f"{number:,}"


# INPUTS
def read_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: power is not a number in {fields[2:]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power is not finite in {fields[2:]}")
            internal, switching, leakage, total = values
            # The sign-off rounds each part to single precision, so allow one part in a million.
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            if name in rows:
                fail(f"{path}:{number}: {name} appears twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_macro_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as source:
        try:
            limits = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{path} has no power.macro_mw table")
    clocks = [clock.get("name") for clock in limits.get("timing", {}).get("clock", [])]
    if not clocks or None in clocks:
        fail(f"{path} names no clock under timing.clock")
    return macro_mw, sorted(set(clocks))


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    for escaped, word, number, symbol in TOKEN.findall(text):
        if escaped:
            yield "name", escaped
        elif word:
            yield "name", word
        elif number:
            yield "number", number
        else:
            yield "symbol", symbol


class Tokens:
    def __init__(self, text, path):
        self.items = list(tokenize(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            fail(f"{self.path}: ends inside a statement")
        return self.items[self.position]

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            fail(f"{self.path}: expected {value or kind} near token {self.position}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def at(self, value):
        return self.position < len(self.items) and self.items[self.position][1] == value


def read_net(tokens):
    """One net reference, or None for a constant or an empty connection."""
    kind, value = tokens.peek()
    if kind == "number":
        tokens.take()
        return [None]
    if value == "{":
        tokens.take()
        nets = []
        while not tokens.at("}"):
            nets += read_net(tokens)
            if tokens.at(","):
                tokens.take()
        tokens.take(value="}")
        return nets
    if value == ")":
        return []
    name = tokens.take("name")
    if tokens.at("["):
        tokens.take()
        index = tokens.take("number")
        if tokens.at(":"):
            fail(f"{tokens.path}: part select of {name} is not supported")
        tokens.take(value="]")
        name = f"{name}[{index}]"
    return [name]


def read_range(tokens):
    if not tokens.at("["):
        return None
    tokens.take()
    high = int(tokens.take("number"))
    tokens.take(value=":")
    low = int(tokens.take("number"))
    tokens.take(value="]")
    return range(min(high, low), max(high, low) + 1)


def is_output(cell, pin):
    if KIT_CELL.search(cell):
        return pin in OUTPUT_PINS
    return pin.endswith("_out")


def read_netlist(path):
    if not path.is_file():
        fail(f"{path} is missing")
    tokens = Tokens(path.read_text(), path)
    cells = {}
    connections = {}
    inputs = set()
    outputs = set()
    aliases = {}
    modules = 0

    while tokens.position < len(tokens.items):
        word = tokens.take()
        if word == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, so it is not flat")
            while not tokens.at(";"):
                tokens.take()
            tokens.take()
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            bits = read_range(tokens)
            while True:
                name = tokens.take("name")
                names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                if word in ("input", "inout"):
                    inputs.update(names)
                if word in ("output", "inout"):
                    outputs.update(names)
                if not tokens.at(","):
                    break
                tokens.take()
            tokens.take(value=";")
        elif word == "assign":
            target = read_net(tokens)
            tokens.take(value="=")
            source = read_net(tokens)
            tokens.take(value=";")
            if len(target) != 1 or len(source) != 1 or target[0] is None:
                fail(f"{path}: only single-bit assign statements are supported")
            aliases[target[0]] = source[0]
        else:
            name = tokens.take("name")
            if name in cells:
                fail(f"{path}: instance {name} appears twice")
            cells[name] = word
            pins = []
            tokens.take(value="(")
            while not tokens.at(")"):
                tokens.take(value=".")
                pin = tokens.take("name")
                tokens.take(value="(")
                for net in read_net(tokens):
                    pins.append((pin, net))
                tokens.take(value=")")
                if tokens.at(","):
                    tokens.take()
            tokens.take(value=")")
            tokens.take(value=";")
            connections[name] = pins
    if modules != 1:
        fail(f"{path} holds no module")

    # Assign statements join two nets, so follow them to the one name kept.
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    driver = {}
    loads = collections.defaultdict(list)
    outputs_of = {}
    inputs_of = {}
    for name, pins in connections.items():
        cell = cells[name]
        outputs_of[name] = []
        inputs_of[name] = []
        for pin, net in pins:
            net = resolve(net) if net is not None else None
            if net is None:
                continue
            if is_output(cell, pin):
                if net in driver:
                    fail(f"{path}: net {net} has two drivers, {driver[net][0]} and {name}")
                driver[net] = (name, pin)
                outputs_of[name].append(net)
            else:
                loads[net].append((name, pin))
                inputs_of[name].append((pin, net))
    typed = collections.defaultdict(bool)
    for name, nets in outputs_of.items():
        typed[cells[name]] |= bool(nets) or not connections[name]
    unknown = sorted(cell for cell, known in typed.items() if not known)
    if unknown:
        fail(f"{path}: no output pin is known for {', '.join(unknown)}")
    for net in inputs:
        if net in driver:
            fail(f"{path}: input port {net} is also driven by {driver[net][0]}")
    return {
        "cells": cells,
        "driver": driver,
        "loads": loads,
        "outputs_of": outputs_of,
        "inputs_of": inputs_of,
        "input_ports": {resolve(net) for net in inputs},
        "output_ports": {resolve(net) for net in outputs},
    }


def match_power(power, netlist, instances_path, netlist_path):
    cells = netlist["cells"]
    missing = [name for name, row in power.items() if name not in cells and not FILL.match(row[0])]
    if missing:
        fail(f"{len(missing)} instances of {instances_path} are not in {netlist_path}, "
             f"for example {', '.join(missing[:3])}")
    unpowered = [name for name, cell in cells.items() if name not in power and not FILL.match(cell)]
    if unpowered:
        fail(f"{len(unpowered)} instances of {netlist_path} are not in {instances_path}, "
             f"for example {', '.join(unpowered[:3])}")
    differ = [name for name, row in power.items() if name in cells and cells[name] != row[0]]
    if differ:
        fail(f"{len(differ)} instances have another cell in {netlist_path}, for example {differ[0]}")


# CLOCK TREE
def trace_clock(netlist, clocks):
    """Follows each clock port through buffers, inverters and clock gates to the clock pins."""
    cells = netlist["cells"]
    tree = set()
    gates = set()
    gated = {}
    data_loads = set()
    for clock in clocks:
        if clock not in netlist["input_ports"]:
            fail(f"clock {clock} of the limits is not an input port of the netlist")
        stack = [(clock, False)]
        seen = set()
        while stack:
            net, behind_gate = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist["loads"].get(net, []):
                cell = cells[name]
                if BUFFER.match(cell):
                    tree.add(name)
                    stack += [(out, behind_gate) for out in netlist["outputs_of"][name]]
                elif CLOCK_GATE.match(cell) and pin in CLOCK_PINS:
                    gates.add(name)
                    stack += [(out, True) for out in netlist["outputs_of"][name]]
                elif pin in CLOCK_PINS:
                    gated[name] = behind_gate
                else:
                    data_loads.add(name)
    return tree, gates, gated, data_loads


# CLASSES
def classify(cell, name, tree):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    if FILL.match(cell):
        return "fill"
    if not KIT_CELL.search(cell):
        return "macro"
    if SEQUENTIAL.match(cell):
        return "flop"
    if CLOCK_GATE.match(cell):
        return "clock_gate"
    if BUFFER.match(cell):
        return "clock_tree" if name in tree else "buffer"
    return "logic"


# UNITS
# Names are read in the block's own terms (scripts/block_names.py). The long-baseline
# derivative's names map to those of the release, and the release's stay as they are,
# so --derivative deep serves a comparison of the two builds as well.
NAMES = None


def unit_from_name(name):
    if NAMES is not None:
        name = NAMES.core(name)
    if "." not in name:
        return "top level"
    head = name.split(".", 1)[0]
    lane = re.fullmatch(r"g_lane\[(\d+)\]", head)
    return f"lane {lane.group(1)}" if lane else head


def cone_masks(roots, own_bits, next_nets):
    """Bit mask of units for each net, from its own bits and those of the nets it leads to."""
    memo = {}
    for root in roots:
        stack = [root]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in visiting:
                visiting.add(net)
                stack += [other for other in next_nets(net) if other not in memo and other not in visiting]
                continue
            # A net still being visited further down is a loop, which adds nothing.
            mask = own_bits(net)
            for other in next_nets(net):
                mask |= memo.get(other, 0)
            memo[net] = mask
            visiting.discard(net)
            stack.pop()
    return memo


def port_buffers(netlist, candidates):
    """Buffers and inverters joined to a top-level port through buffers and inverters only."""
    cells = netlist["cells"]
    found = set()
    stack = [(net, "in") for net in netlist["input_ports"]]
    stack += [(net, "out") for net in netlist["output_ports"]]
    seen = set()
    while stack:
        net, direction = stack.pop()
        if (net, direction) in seen:
            continue
        seen.add((net, direction))
        if direction == "in":
            neighbours = [name for name, _ in netlist["loads"].get(net, [])]
        else:
            neighbours = [netlist["driver"][net][0]] if net in netlist["driver"] else []
        for name in neighbours:
            if name not in candidates or not BUFFER.match(cells[name]):
                continue
            found.add(name)
            if direction == "in":
                stack += [(out, "in") for out in netlist["outputs_of"][name]]
            else:
                stack += [(net_in, "out") for _, net_in in netlist["inputs_of"][name]]
    return found


def attribute_units(netlist, classes, tree):
    units = {}
    rules = {}
    for name, kind in classes.items():
        if kind == "fill":
            units[name], rules[name] = FILL_ROW, "fill"
        elif kind == "spare":
            units[name], rules[name] = SPARE_ROW, "spare"
        elif kind == "clock_tree":
            units[name], rules[name] = CLOCK_TREE, "clock"
        elif kind in ("flop", "clock_gate", "macro") or "." in name:
            units[name], rules[name] = unit_from_name(name), "name"

    # Registers end both cones. Clock tree cells end them too, with no unit.
    registers = {name for name, kind in classes.items() if kind in ("flop", "clock_gate", "macro")}
    stops = registers | tree
    unit_names = sorted({units[name] for name in registers})
    bit = {unit: 1 << index for index, unit in enumerate(unit_names)}
    loose = {name for name in classes if name not in units}
    for name in port_buffers(netlist, loose):
        units[name], rules[name] = PORTS, "port"
    loose = [name for name in classes if name not in units]

    def forward_bits(net):
        return sum({bit[units[name]] for name, _ in netlist["loads"].get(net, []) if name in registers})

    def forward_nets(net):
        return [out for name, _ in netlist["loads"].get(net, []) if name not in stops
                for out in netlist["outputs_of"][name]]

    def backward_bits(net):
        source = netlist["driver"].get(net)
        return bit[units[source[0]]] if source and source[0] in registers else 0

    def backward_nets(net):
        source = netlist["driver"].get(net)
        if not source or source[0] in stops:
            return []
        return [net_in for _, net_in in netlist["inputs_of"][source[0]]]

    forward = cone_masks([out for name in loose for out in netlist["outputs_of"][name]],
                         forward_bits, forward_nets)
    backward = cone_masks([net for name in loose for _, net in netlist["inputs_of"][name]],
                          backward_bits, backward_nets)
    single = {mask: unit for unit, mask in bit.items()}
    for name in loose:
        reached = 0
        for out in netlist["outputs_of"][name]:
            reached |= forward[out]
        started = 0
        for _, net in netlist["inputs_of"][name]:
            started |= backward[net]
        if reached in single:
            units[name], rules[name] = single[reached], "output"
        elif started in single:
            units[name], rules[name] = single[started], "input"
        else:
            units[name], rules[name] = UNATTRIBUTED, "none"
    return units, rules


# ENABLE FLOPS
def through_buffers(netlist, net, tree):
    """Driver of a net once buffers and inverters are passed, or None."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist["driver"].get(net)
        if not source:
            return None
        name = source[0]
        if not BUFFER.match(netlist["cells"][name]) or name in tree:
            return name
        inputs = netlist["inputs_of"][name]
        if len(inputs) != 1:
            return name
        net = inputs[0][1]
    return None


def takes_own_value(netlist, flop, gate, tree):
    return any(through_buffers(netlist, net, tree) == flop for _, net in netlist["inputs_of"][gate])


def holds_own_value(netlist, flop, tree):
    data = [net for pin, net in netlist["inputs_of"][flop] if pin == "D"]
    if len(data) != 1:
        return False
    gate = through_buffers(netlist, data[0], tree)
    if gate is None:
        return False
    cell = netlist["cells"][gate]
    if AND_OR.match(cell):
        return takes_own_value(netlist, flop, gate, tree)

    # A synchronous reset or set often lands as one more gate after the mux.
    if not RESET_GATE.match(cell) or takes_own_value(netlist, flop, gate, tree):
        return False
    for _, net in netlist["inputs_of"][gate]:
        mux = through_buffers(netlist, net, tree)
        if mux and AND_OR.match(netlist["cells"][mux]) and takes_own_value(netlist, flop, mux, tree):
            return True
    return False


def synthesis_enable(name):
    match = SYNTHESIS_TYPE.search(name)
    if not match:
        return None
    return match.group(1) in SYNTHESIS_ENABLE


# BREAKDOWN
def sum_classes(power, classes):
    sums = collections.defaultdict(lambda: [0, [], [], [], []])
    flop_kinds = collections.defaultdict(lambda: [0, []])
    for name, (cell, *values) in power.items():
        kind = classes[name]
        sums[kind][0] += 1
        for column, value in zip(sums[kind][1:], values):
            column.append(value)
        if kind == "flop":
            keys = [f"Vt {KIT_CELL.search(cell).group(1)}"] + (["SDFHx1"] if cell.startswith("SDFHx1_") else [])
            for key in keys:
                flop_kinds[key][0] += 1
                flop_kinds[key][1].append(values[3])
    class_sums = {kind: [entry[0]] + [math.fsum(column) for column in entry[1:]] for kind, entry in sums.items()}
    kind_sums = {key: (entry[0], math.fsum(entry[1])) for key, entry in flop_kinds.items()}
    return class_sums, kind_sums


def sum_units(power, classes, units):
    columns = ("flop", "clock_gate", "macro", "other")
    sums = collections.defaultdict(lambda: {"flops": 0, **{column: [] for column in columns}})
    for name, kind in classes.items():
        entry = sums[units[name]]
        entry[kind if kind in columns else "other"].append(power[name][4])
        entry["flops"] += kind == "flop"
    unit_sums = {}
    for unit, entry in sums.items():
        unit_sums[unit] = {"flops": entry["flops"], **{column: math.fsum(entry[column]) for column in columns}}
        unit_sums[unit]["total"] = math.fsum(unit_sums[unit][column] for column in columns)
    return unit_sums


def enable_census(netlist, power, classes, units, tree, gated):
    census = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "structure": [], "named": []})
    agreement = collections.Counter()
    examples = collections.defaultdict(list)
    for name in (name for name, kind in classes.items() if kind == "flop"):
        entry = census[units[name]]
        entry["flops"] += 1
        by_structure = holds_own_value(netlist, name, tree)
        by_name = synthesis_enable(name)
        if gated.get(name):
            entry["gated"] += 1
        elif name in gated:
            if by_structure:
                entry["structure"].append(power[name][4])
            if by_name:
                entry["named"].append(power[name][4])
        key = ("no type" if by_name is None else
               "both" if by_name and by_structure else
               "structure only" if by_structure else
               "name only" if by_name else "neither")
        agreement[key] += 1
        if key in ("structure only", "name only") and len(examples[key]) < 3:
            examples[key].append(name)
    for entry in census.values():
        for column in ("structure", "named"):
            entry[column] = (len(entry[column]), math.fsum(entry[column]))
    return census, agreement, examples


def breakdown(instances_path, netlist_path, macro_mw, clocks):
    start = time.monotonic()
    power = read_power(instances_path)
    netlist = read_netlist(netlist_path)
    match_power(power, netlist, instances_path, netlist_path)
    tree, gates, gated, data_loads = trace_clock(netlist, clocks)
    classes = {name: classify(row[0], name, tree) for name, row in power.items()}
    units, rules = attribute_units(netlist, classes, tree)

    # Totals
    class_sums, flop_kinds = sum_classes(power, classes)
    unit_sums = sum_units(power, classes, units)
    file_total = math.fsum(row[4] for row in power.values())
    class_total = math.fsum(entry[4] for entry in class_sums.values())
    unit_total = math.fsum(entry["total"] for entry in unit_sums.values())
    for label, total in (("classes", class_total), ("units", unit_total)):
        if abs(total - file_total) > TOLERANCE_W:
            fail(f"the {label} add up to {total} W, the file to {file_total} W")

    # Macro adder
    macro_cells = collections.Counter(power[name][0] for name, kind in classes.items() if kind == "macro")
    absent = sorted(cell for cell in macro_cells if cell not in macro_mw)
    if absent:
        fail(f"power.macro_mw of the limits has no figure for {', '.join(absent)}")
    adder_w = math.fsum(macro_mw[cell] * number for cell, number in macro_cells.items()) * 1e-3

    rule_sums = collections.defaultdict(list)
    for name, rule in rules.items():
        rule_sums[rule].append(power[name][4])
    census, agreement, examples = enable_census(netlist, power, classes, units, tree, gated)
    named_clock_buffers = [name for name in netlist["cells"] if name.startswith("clkbuf")]
    return {
        "instances": instances_path,
        "netlist": netlist_path,
        "file_total": file_total,
        "class_total": class_total,
        "unit_total": unit_total,
        "classes": class_sums,
        "flop_kinds": flop_kinds,
        "macro_cells": macro_cells,
        "adder_w": adder_w,
        "units": unit_sums,
        "rules": {rule: (len(values), math.fsum(values)) for rule, values in rule_sums.items()},
        "census": census,
        "agreement": agreement,
        "examples": examples,
        "clock": {
            "tree": len(tree),
            "gates_on_tree": len(gates),
            "gates": sum(kind == "clock_gate" for kind in classes.values()),
            "named": len(named_clock_buffers),
            "named_traced": sum(name in tree for name in named_clock_buffers),
            "data_loads": sorted(data_loads),
            "flops_untraced": sum(kind == "flop" and name not in gated for name, kind in classes.items()),
        },
        "seconds": time.monotonic() - start,
    }


# TABLES
def table(header, rows):
    text = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(text[0]), border] + [line(row) for row in text[1:]] + [border])


def unit_order(names):
    special = [PORTS, CLOCK_TREE, UNATTRIBUTED, FILL_ROW, SPARE_ROW]

    def key(unit):
        lane = re.fullmatch(r"lane (\d+)", unit)
        if lane:
            return (0, int(lane.group(1)), "")
        if unit in special:
            return (2, special.index(unit), "")
        return (1, 0, unit)

    return sorted(names, key=key)


def adder_text(result, macro_mw):
    values = collections.Counter()
    for cell, number in result["macro_cells"].items():
        values[macro_mw[cell]] += number
    return " + ".join(f"{number} x {value:g} mW" for value, number in sorted(values.items()))


def class_rows(result, macro_mw):
    """Label, cells, internal, switching, leakage and total watts, None where a figure does not apply."""
    rows = []
    for kind, label in CLASSES:
        rows.append([label] + result["classes"].get(kind, [0, 0.0, 0.0, 0.0, 0.0]))
        if kind == "flop":
            for key in FLOP_KINDS:
                number, watts = result["flop_kinds"].get(key, (0, 0.0))
                rows.append([f"flops, {key}", number, None, None, None, watts])
    sums = [math.fsum(entry[index] for entry in result["classes"].values()) for index in range(1, 4)]
    cells = sum(entry[0] for entry in result["classes"].values())
    rows.append(["total (instances.tsv)", cells, *sums, result["file_total"]])
    rows.append([f"SRAM adder of the limits ({adder_text(result, macro_mw)})", sum(result["macro_cells"].values()),
                 None, None, None, result["adder_w"]])
    rows.append(["total with the adder (sign-off)", None, None, None, None, result["file_total"] + result["adder_w"]])
    return rows


def unit_rows(result):
    """Unit, flops and the watts of flops, clock gates, SRAMs, other cells and all."""
    rows = []
    units = result["units"]
    for unit in unit_order(units):
        entry = units[unit]
        rows.append([unit, entry["flops"], *[entry[column] for column in UNIT_COLUMNS]])
    sums = [math.fsum(entry[column] for entry in units.values()) for column in UNIT_COLUMNS]
    rows.append(["total", sum(entry["flops"] for entry in units.values()), *sums])
    return rows


def census_rows(result):
    """Unit, flops, flops on a gated clock, and count and watts of enables by structure and by name."""
    census = result["census"]
    rows = []
    for unit in unit_order(census):
        entry = census[unit]
        rows.append([unit, entry["flops"], entry["gated"], *entry["structure"], *entry["named"]])
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, 7)])
    return rows


def blank_or(text, value):
    return "" if value is None else text(value)


def class_table(result, macro_mw):
    total = result["file_total"]
    rows = []
    for label, cells, *watts in class_rows(result, macro_mw):
        share = "" if cells is None or label.startswith("SRAM adder") else f"{100 * watts[3] / total:.1f}"
        rows.append([label, blank_or(count, cells), *[blank_or(milliwatts, value) for value in watts], share])
    header = ["Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"]
    return table(header, rows)


def unit_table(result):
    rows = [[unit, count(flops), *[milliwatts(value) for value in watts]] for unit, flops, *watts in unit_rows(result)]
    header = ["Unit", "Flops", "Flops mW", "Clock gates mW", "SRAM mW", "Other cells mW", "Total mW"]
    return table(header, rows)


def rule_table(result):
    rows = []
    for rule, label in UNIT_RULES:
        number, watts = result["rules"].get(rule, (0, 0.0))
        rows.append([label, count(number), milliwatts(watts)])
    return table(["Rule", "Cells", "mW"], rows)


def census_table(result):
    rows = []
    for unit, flops, gated, structure, structure_w, named, named_w in census_rows(result):
        rows.append([unit, count(flops), count(gated), count(structure), milliwatts(structure_w),
                     count(named), milliwatts(named_w)])
    header = ["Unit", "Flops", "Gated clock", "Enable by structure", "mW", "Enable by synthesis type", "mW"]
    return table(header, rows)


def notes(result):
    clock = result["clock"]
    lines = [
        f"Power {result['instances']}, netlist {result['netlist']} ({result['seconds']:.1f} s).",
        f"The classes add up to {result['class_total'] * 1e3:.6f} mW and the units to "
        f"{result['unit_total'] * 1e3:.6f} mW, against {result['file_total'] * 1e3:.6f} mW in the file "
        f"(differences {result['class_total'] - result['file_total']:.1e} W and "
        f"{result['unit_total'] - result['file_total']:.1e} W).",
        f"The clock tree holds {count(clock['tree'])} buffers and inverters and passes {clock['gates_on_tree']} "
        f"of the {clock['gates']} clock gates. {clock['named_traced']} of the {clock['named']} cells named "
        f"clkbuf* are on it.",
    ]
    if clock["data_loads"]:
        lines.append(f"{len(clock['data_loads'])} cells take a clock net on a data pin, "
                     f"for example {clock['data_loads'][0]}.")
    if clock["flops_untraced"]:
        lines.append(f"{count(clock['flops_untraced'])} flops are not reached from the clock port "
                     f"and are left out of the third table's clock columns.")
    return lines


def census_notes(result):
    agreement = result["agreement"]
    examples = result["examples"]
    lines = [
        f"Over all {count(sum(agreement.values()))} flops, whatever their clock, the structure and the synthesis "
        f"type agree on {count(agreement['both'])} enables and {count(agreement['neither'])} plain loads. "
        f"{count(agreement['structure only'])} are enables by the structure only, {count(agreement['name only'])} "
        f"by the synthesis type only, and {count(agreement['no type'])} names carry no synthesis type.",
    ]
    for key in ("structure only", "name only"):
        if examples[key]:
            lines.append(f"By the {'structure' if key == 'structure only' else 'synthesis type'} only, "
                         f"for example {', '.join(examples[key])}.")
    if agreement["structure only"] or agreement["name only"]:
        lines.append("The structure misses an enable whose mux was reduced to a plain gate on D (a register that is "
                     "only cleared, D = Q and not clear) or spread over more logic, and it counts a counter bit whose "
                     "increment was built from AND-OR gates that take Q. Neither count is exact, so both are shown.")
    return lines


def print_single(result, macro_mw):
    print("Power by class\n")
    print(class_table(result, macro_mw) + "\n")
    print("Power by unit\n")
    print(unit_table(result) + "\n")
    print(rule_table(result) + "\n")
    print("Flops with an enable on a free-running clock\n")
    print(census_table(result) + "\n")
    print("\n".join(census_notes(result) + notes(result)))


def side_by_side(before_rows, after_rows):
    """Joins rows of label, count and watts on their label, a missing row counting as zero."""
    after = {row[0]: row for row in after_rows}
    labels = [row[0] for row in before_rows]
    labels += [row[0] for row in after_rows if row[0] not in labels]
    before = {row[0]: row for row in before_rows}
    rows = []
    for label in labels:
        left = before.get(label, [label, 0, 0.0])
        right = after.get(label, [label, 0, 0.0])
        rows.append([label, blank_or(count, left[1]), blank_or(count, right[1]),
                     milliwatts(left[2]), milliwatts(right[2]), f"{(right[2] - left[2]) * 1e3:+.3f}"])
    return rows


def print_compare(before, after, macro_mw):
    def classes(result):
        rows = class_rows(result, macro_mw)
        # The adder's label names its figures, which may differ between builds.
        return [[label.split(" (")[0] if label.startswith("SRAM adder") else label, cells, watts[3]]
                for label, cells, *watts in rows]

    def units(result):
        return [[unit, flops, watts[-1]] for unit, flops, *watts in unit_rows(result)]

    def census(result):
        return [[unit, structure, structure_w] for unit, _, _, structure, structure_w, _, _ in census_rows(result)]

    watts = ["mW before", "mW after", "Change mW"]
    print("Power by class, before and after\n")
    print(table(["Class", "Cells before", "Cells after"] + watts,
                side_by_side(classes(before), classes(after))) + "\n")
    print("Power by unit, before and after\n")
    print(table(["Unit", "Flops before", "Flops after"] + watts,
                side_by_side(units(before), units(after))) + "\n")
    print("Flops with an enable by structure on a free-running clock, before and after\n")
    print(table(["Unit", "Flops before", "Flops after"] + watts,
                side_by_side(census(before), census(after))) + "\n")
    for name, result in (("Before", before), ("After", after)):
        print(f"{name}, attribution to units\n")
        print(rule_table(result) + "\n")
        print("\n".join(census_notes(result) + notes(result)) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", type=Path, required=True, help="instances.tsv of the sign-off's power step")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the same build")
    parser.add_argument("--limits", type=Path, required=True, help="the specification's limits (TOML)")
    parser.add_argument("--compare", type=Path, nargs=2, metavar=("INSTANCES", "NETLIST"),
                        help="a second build, printed beside the first")
    parser.add_argument("--derivative", default=os.environ.get("DERIVATIVE", "release"),
                        help="the derivative whose instance names the netlists have (default DERIVATIVE or release)")
    arguments = parser.parse_args()
    global NAMES
    try:
        NAMES = BlockNames(arguments.derivative)
    except (OSError, ValueError) as error:
        sys.exit(f"power_breakdown: cannot read the instance names of the settings: {error}")

    macro_mw, clocks = read_macro_power(arguments.limits)
    builds = [(arguments.instances, arguments.netlist)]
    if arguments.compare:
        builds.append(tuple(arguments.compare))
    results = [breakdown(instances_path, netlist_path, macro_mw, clocks) for instances_path, netlist_path in builds]

    if len(results) == 1:
        print_single(results[0], macro_mw)
    else:
        print_compare(results[0], results[1], macro_mw)


if __name__ == "__main__":
    main()
