#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from check_spares import SPARE_KINDS, GROUP_NAME, def_statements, default_lefs, plain, read_lefs, read_settings

SPARE_MASTERS = {master: kind for kind, master, count, level, short in SPARE_KINDS}
PORT_ATTRIBUTES = {"driver": "input", "net_of": "input", "clock": "input", "load": "output"}
CELL_ATTRIBUTES = {"register", "group", "near"}
CONSTANTS = {"1'b0": "lo", "1'b1": "hi"}
FLOP_CLOCK_PIN = "CLK"
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
CLOCK_PASS_MASTER = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
NEW_NET_PREFIX = "eco_"
MAX_CLOCK_DEPTH = 64


class PatchError(Exception):
    pass


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean_point(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def tcl_word(text):
    if not text or re.search(r"[{}\s]", text):
        raise PatchError("name '%s' cannot be written to Tcl" % text)
    return "{%s}" % text


# PATCH READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bB][01xXzZ]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]:;,.=#])
""", re.S | re.X)
ATTRIBUTE_LIST = re.compile(r'^\(\*\s*\w+\s*=\s*"[^"]*"\s*(,\s*\w+\s*=\s*"[^"]*"\s*)*\*\)$', re.S)
ATTRIBUTE_PAIR = re.compile(r'(\w+)\s*=\s*"([^"]*)"')
DIRECTIONS = ("input", "output")
KEYWORDS = {"assign", "reg", "logic", "inout", "tri", "supply0", "supply1", "parameter", "localparam", "always",
            "initial", "generate", "module", "function", "task", "defparam", "specify"}


class Tokens:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.items = []
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise PatchError("%s:%d: unparsed text '%s'" % (path, line, text[position:].split("\n")[0][:40]))
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                self.items.append((kind, match.group(), line))
            line += match.group().count("\n")
            position = match.end()
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "", self.items[-1][2] if self.items else 1)

    def take(self, text=None, kind=None):
        item = self.peek()
        if (text is not None and item[1] != text) or (kind is not None and item[0] != kind) or item[0] == "end":
            wanted = "'%s'" % text if text else kind
            raise PatchError("%s:%d: expected %s, found '%s'" % (self.path, item[2], wanted, item[1]))
        self.index += 1
        return item

    def fail(self, message):
        raise PatchError("%s:%d: %s" % (self.path, self.peek()[2], message))


def identifier(tokens):
    kind, text, line = tokens.peek()
    if kind == "name":
        tokens.index += 1
        return text
    if kind == "escaped":
        tokens.index += 1
        return text[1:]
    tokens.fail("expected a name, found '%s'" % text)


def read_attributes(tokens, known):
    attributes = {}
    while tokens.peek()[0] == "attribute":
        kind, text, line = tokens.take(kind="attribute")
        if not ATTRIBUTE_LIST.match(text):
            raise PatchError("%s:%d: unparsed attribute %s" % (tokens.path, line, text))
        for name, value in ATTRIBUTE_PAIR.findall(text):
            if name not in known:
                raise PatchError("%s:%d: unknown attribute '%s' here; expected %s"
                                 % (tokens.path, line, name, ", ".join(sorted(known))))
            if name in attributes:
                raise PatchError("%s:%d: attribute %s is given twice" % (tokens.path, line, name))
            if not value.strip():
                raise PatchError("%s:%d: attribute %s is empty" % (tokens.path, line, name))
            attributes[name] = value.strip()
    return attributes


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take("[")
    high = int(tokens.take(kind="number")[1])
    tokens.take(":")
    low = int(tokens.take(kind="number")[1])
    tokens.take("]")
    return range(min(low, high), max(low, high) + 1)


def read_patch(path):
    tokens = Tokens(path)
    patch = {"path": path, "ports": {}, "wires": {}, "cells": {}, "order": []}

    def add_port(name, direction, attribute, line):
        if name in patch["ports"] and patch["ports"][name]["direction"] is not None:
            raise PatchError("%s:%d: port %s is declared twice" % (path, line, name))
        if attribute is None:
            raise PatchError("%s:%d: port %s has no attribute saying how it joins the base" % (path, line, name))
        if PORT_ATTRIBUTES[attribute[0]] != direction:
            raise PatchError("%s:%d: attribute %s needs an %s port, and %s is an %s"
                             % (path, line, attribute[0], PORT_ATTRIBUTES[attribute[0]], name, direction))
        patch["ports"][name] = {"direction": direction, "attribute": attribute[0], "value": attribute[1], "line": line}

    def declaration(ansi):
        attribute = None
        attributes = read_attributes(tokens, PORT_ATTRIBUTES)
        if len(attributes) > 1:
            tokens.fail("a port takes one attribute, found %s" % ", ".join(sorted(attributes)))
        if attributes:
            attribute = next(iter(attributes.items()))
        direction = tokens.take(kind="name")[1]
        if direction not in DIRECTIONS:
            tokens.fail("'%s' is no port direction" % direction)
        if tokens.peek()[1] == "wire":
            tokens.take("wire")
        if read_range(tokens) is not None:
            tokens.fail("vector ports are not supported, since each port joins one base pin")
        names = [identifier(tokens)]
        while not ansi and tokens.peek()[1] == ",":
            tokens.take(",")
            names.append(identifier(tokens))
        for name in names:
            if not ansi and name not in patch["ports"]:
                tokens.fail("%s is not in the port list" % name)
            add_port(name, direction, attribute, tokens.peek()[2])

    tokens.take("module")
    patch["module"] = identifier(tokens)
    if tokens.peek()[1] == "(":
        tokens.take("(")
        ansi = tokens.peek()[0] == "attribute" or tokens.peek()[1] in DIRECTIONS
        while tokens.peek()[1] != ")":
            if ansi:
                declaration(True)
            else:
                name = identifier(tokens)
                patch["ports"][name] = {"direction": None, "line": tokens.peek()[2]}
            if tokens.peek()[1] != ")":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while tokens.peek()[1] != "endmodule":
        kind, text, line = tokens.peek()
        if kind == "end":
            tokens.fail("no endmodule")
        after = 0
        while tokens.peek(after)[0] == "attribute":
            after += 1
        if kind == "attribute" and tokens.peek(after)[1] not in DIRECTIONS:
            read_cell(tokens, patch, read_attributes(tokens, CELL_ATTRIBUTES))
        elif kind == "attribute" or text in DIRECTIONS:
            declaration(False)
            tokens.take(";")
        elif text == "wire":
            tokens.take("wire")
            bits = read_range(tokens)
            while True:
                name = identifier(tokens)
                if name in patch["wires"] or name in patch["ports"]:
                    tokens.fail("%s is declared twice" % name)
                patch["wires"][name] = {"bits": bits, "line": line}
                if tokens.peek()[1] != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif kind == "name" and text in KEYWORDS:
            tokens.fail("unparsed statement '%s'; a patch holds ports, wires and cells only" % text)
        elif kind in ("name", "escaped"):
            read_cell(tokens, patch, {})
        else:
            tokens.fail("unparsed statement at '%s'" % text)
    tokens.take("endmodule")
    if tokens.peek()[0] != "end":
        tokens.fail("text after endmodule")
    for name, port in patch["ports"].items():
        if port["direction"] is None:
            raise PatchError("%s:%d: port %s has no declaration" % (path, port["line"], name))
    if not patch["cells"]:
        raise PatchError("%s: no cell instances" % path)
    return patch


def read_cell(tokens, patch, attributes):
    line = tokens.peek()[2]
    master = identifier(tokens)
    if tokens.peek()[1] == "#":
        tokens.fail("parameters are not supported")
    name = identifier(tokens)
    if name in patch["cells"]:
        tokens.fail("instance %s appears twice" % name)
    pins = {}
    tokens.take("(")
    while tokens.peek()[1] != ")":
        tokens.take(".")
        pin = identifier(tokens)
        if pin in pins:
            tokens.fail("pin %s of %s is connected twice" % (pin, name))
        tokens.take("(")
        kind, text, pin_line = tokens.peek()
        if text == ")":
            pins[pin] = None
        elif kind == "constant":
            tokens.take(kind="constant")
            if text not in CONSTANTS:
                tokens.fail("constant %s on %s/%s; only 1'b0 and 1'b1 are tied" % (text, name, pin))
            pins[pin] = ("constant", text)
        else:
            signal = identifier(tokens)
            if tokens.peek()[1] == "[":
                tokens.take("[")
                signal = "%s[%s]" % (signal, tokens.take(kind="number")[1])
                tokens.take("]")
            pins[pin] = ("signal", signal)
        tokens.take(")")
        if tokens.peek()[1] != ")":
            tokens.take(",")
    tokens.take(")")
    tokens.take(";")
    patch["cells"][name] = {"master": master, "pins": pins, "line": line, "register": attributes.get("register", ""),
                            "group": attributes.get("group", ""), "near": attributes.get("near", "")}
    patch["order"].append(name)


# PATCH CHECKS
def build_signals(patch, masters):
    signals = {}
    for name, port in patch["ports"].items():
        signals[name] = {"kind": "port", "port": port, "driver": None, "loads": [], "line": port["line"]}
    for name, wire in patch["wires"].items():
        bits = [name] if wire["bits"] is None else ["%s[%d]" % (name, bit) for bit in wire["bits"]]
        for bit in bits:
            signals[bit] = {"kind": "wire", "driver": None, "loads": [], "line": wire["line"]}
    registers = {}

    for name in patch["order"]:
        cell = patch["cells"][name]
        where = "%s:%d" % (patch["path"], cell["line"])
        if cell["master"] not in SPARE_MASTERS:
            raise PatchError("%s: %s is of master %s, which no spare kind has (spares: %s)"
                             % (where, name, cell["master"], ", ".join(sorted(SPARE_MASTERS))))
        lef = masters.get(cell["master"])
        if lef is None:
            raise PatchError("%s: no LEF for %s" % (where, cell["master"]))
        for pin in cell["pins"]:
            if pin not in lef["inputs"] and pin not in lef["outputs"]:
                raise PatchError("%s: %s has no pin %s" % (where, cell["master"], pin))
        for pin in sorted(lef["inputs"]):
            connection = cell["pins"].get(pin)
            if connection is None:
                raise PatchError("%s: input %s of %s is not connected" % (where, pin, name))
            if connection[0] == "signal":
                signal = signals.get(connection[1])
                if signal is None:
                    raise PatchError("%s: %s/%s is on %s, which is not declared" % (where, name, pin, connection[1]))
                signal["loads"].append((name, pin))
        if cell["register"]:
            if SPARE_MASTERS[cell["master"]] != "flop":
                raise PatchError("%s: %s names register %s and is no flop" % (where, name, cell["register"]))
            if cell["register"] in registers:
                raise PatchError("%s: register %s is named by %s and %s" % (where, cell["register"], registers[cell["register"]], name))
            registers[cell["register"]] = name
        outputs = 0
        for pin in sorted(lef["outputs"]):
            connection = cell["pins"].get(pin)
            if connection is None:
                continue
            if connection[0] == "constant":
                raise PatchError("%s: output %s/%s is tied to a constant" % (where, name, pin))
            signal = signals.get(connection[1])
            if signal is None:
                raise PatchError("%s: %s/%s drives %s, which is not declared" % (where, name, pin, connection[1]))
            if signal["driver"] is not None:
                raise PatchError("%s: %s is driven by %s/%s and by %s/%s"
                                 % (where, connection[1], signal["driver"][0], signal["driver"][1], name, pin))
            signal["driver"] = (name, pin)
            outputs += 1
        if outputs == 0:
            raise PatchError("%s: %s drives nothing" % (where, name))

    for name, signal in sorted(signals.items()):
        where = "%s:%d" % (patch["path"], signal["line"])
        if signal["kind"] == "port" and signal["port"]["direction"] == "input":
            if signal["driver"] is not None:
                raise PatchError("%s: input port %s is driven by %s/%s" % (where, name, *signal["driver"]))
            if not signal["loads"]:
                raise PatchError("%s: input port %s has no load in the patch" % (where, name))
            if signal["port"]["attribute"] == "clock":
                for cell, pin in signal["loads"]:
                    if pin != FLOP_CLOCK_PIN or SPARE_MASTERS[patch["cells"][cell]["master"]] != "flop":
                        raise PatchError("%s: clock port %s reaches %s/%s, which is no flop clock pin" % (where, name, cell, pin))
        else:
            if signal["driver"] is None:
                raise PatchError("%s: %s has no driver in the patch" % (where, name))
            if signal["kind"] == "wire" and not signal["loads"]:
                raise PatchError("%s: wire %s has no load" % (where, name))
    return signals


# BASE LAYOUT
def read_base(path, masters):
    base = {"scale": None, "components": {}, "nets": {}, "pin_net": {}}
    finished = set()
    for section, words in def_statements(path, True):
        if words == ["END"]:
            finished.add(section)
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                base["scale"] = float(words[3])
        elif words[0] == section:
            continue
        elif section == "COMPONENTS":
            read_component(base, words, path)
        elif section == "NETS":
            read_net(base, words, path)
    for section in ("COMPONENTS", "NETS"):
        if section not in finished:
            raise PatchError("%s has no complete %s section" % (path, section))
    if base["scale"] is None:
        raise PatchError("%s has no UNITS" % path)
    for name, component in base["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise PatchError("%s: no LEF for %s of %s" % (path, component["master"], name))
        if component["x"] is None:
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / base["scale"]
        y = component["y"] / base["scale"]
        component["centre"] = (x + width / 2, y + height / 2)
    return base


def read_component(base, words, path):
    if words[0] != "-" or len(words) < 3:
        raise PatchError("%s: unparsed component '%s'" % (path, " ".join(words)[:80]))
    component = {"raw": words[1], "master": words[2], "status": "UNPLACED", "x": None, "y": None,
                 "orient": None, "centre": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise PatchError("%s: unparsed placement of %s" % (path, words[1]))
            component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    base["components"][plain(words[1])] = component


def read_net(base, words, path):
    if words[0] != "-" or len(words) < 2 or (len(words) - 2) % 4:
        raise PatchError("%s: unparsed net '%s'" % (path, " ".join(words)[:80]))
    name = plain(words[1])
    pins = []
    for index in range(2, len(words), 4):
        if words[index] != "(" or words[index + 3] != ")":
            raise PatchError("%s: unparsed connection in net %s" % (path, words[1]))
        pin = (plain(words[index + 1]), plain(words[index + 2]))
        if pin in base["pin_net"]:
            raise PatchError("%s: %s/%s is on nets %s and %s" % (path, pin[0], pin[1], base["pin_net"][pin], name))
        base["pin_net"][pin] = name
        pins.append(pin)
    base["nets"][name] = {"raw": words[1], "pins": pins}


def base_pin(base, masters, reference, direction, where):
    if "/" not in reference:
        raise PatchError("%s: '%s' is not INSTANCE/PIN" % (where, reference))
    instance, pin = reference.rsplit("/", 1)
    component = base["components"].get(instance)
    if component is None:
        raise PatchError("%s: instance %s is not in the base" % (where, instance))
    if component["centre"] is None:
        raise PatchError("%s: instance %s is not placed" % (where, instance))
    lef = masters[component["master"]]
    if pin not in lef[direction]:
        raise PatchError("%s: %s (%s) has no %s pin %s" % (where, instance, component["master"], direction[:-1], pin))
    net = base["pin_net"].get((instance, pin))
    if net is None:
        raise PatchError("%s: %s/%s is on no net in the base" % (where, instance, pin))
    return instance, pin, net


# SPARES
def free_spares(base, masters):
    spares = {}
    for name, component in sorted(base["components"].items()):
        match = GROUP_NAME.match(name)
        if not match or component["master"] not in SPARE_MASTERS:
            continue
        ties = ("spare_g%s_lo" % match.group(1), "spare_g%s_hi" % match.group(1))
        lef = masters[component["master"]]
        tied = all(base["pin_net"].get((name, pin)) in ties for pin in lef["inputs"])
        unloaded = all((name, pin) not in base["pin_net"] for pin in lef["outputs"])
        if tied and unloaded and component["centre"] is not None:
            spares.setdefault(component["master"], []).append(
                {"name": name, "group": match.group(1), "centre": component["centre"], "ties": ties})
    if not spares:
        raise PatchError("no free spare cell in the base")
    return spares


# CLOCK LEAVES
def net_driver(base, masters, net):
    for instance, pin in base["nets"][net]["pins"]:
        if instance == "PIN":
            continue
        if pin in masters[base["components"][instance]["master"]]["outputs"]:
            return instance, pin
    for instance, pin in base["nets"][net]["pins"]:
        if instance == "PIN":
            return instance, pin
    return None


def clock_source(base, masters, net, memo):
    chain = []
    inversions = 0
    current = net
    for depth in range(MAX_CLOCK_DEPTH):
        if current in memo:
            kind, name, parity = memo[current]
            source = (kind, name, inversions + parity)
            break
        chain.append((current, inversions))
        driver = net_driver(base, masters, current)
        if driver is None:
            source = ("undriven", current, inversions)
            break
        instance, pin = driver
        if instance == "PIN":
            source = ("port", pin, inversions)
            break
        master = base["components"][instance]["master"]
        lef = masters[master]
        if CLOCK_GATE_MASTER.match(master):
            source = ("gate", instance, inversions)
            break
        if not CLOCK_PASS_MASTER.match(master) or len(lef["inputs"]) != 1:
            source = ("logic", instance, inversions)
            break
        if INVERTER_MASTER.match(master):
            inversions += 1
        current = base["pin_net"].get((instance, next(iter(lef["inputs"]))))
        if current is None:
            source = ("undriven", instance, inversions)
            break
    else:
        raise PatchError("the clock above net %s is deeper than %d cells" % (net, MAX_CLOCK_DEPTH))
    for chained, seen in chain:
        memo[chained] = (source[0], source[1], source[2] - seen)
    kind, name, parity = memo[net]
    return kind, name, parity % 2


def clock_domains(patch, base, masters):
    wanted = sorted(set(port["value"] for port in patch["ports"].values() if port["attribute"] == "clock"))
    if not wanted:
        return {}
    gates = sorted(name for name, c in base["components"].items() if CLOCK_GATE_MASTER.match(c["master"]))
    ports = set(pin for instance, pin in base["pin_net"] if instance == "PIN")
    memo = {}
    registers = []
    for name, component in base["components"].items():
        if name.startswith("spare_") or not REGISTER_MASTER.match(component["master"]):
            continue
        net = base["pin_net"].get((name, FLOP_CLOCK_PIN))
        if net is None or component["centre"] is None:
            continue
        registers.append((name, net, clock_source(base, masters, net, memo)))

    domains = {}
    for value in wanted:
        if value in ports:
            source = ("port", value)
            title = "free-running clock %s" % value
        else:
            matched = [gate for gate in gates if gate == value or gate.startswith(value + ".")]
            if not matched:
                matched = [gate for gate in gates if gate.startswith(value)]
            if not matched:
                raise PatchError("clock '%s' is neither a port nor the prefix of a clock gate" % value)
            if len(matched) > 1:
                raise PatchError("clock '%s' matches %d clock gates: %s" % (value, len(matched), ", ".join(matched[:4])))
            source = ("gate", matched[0])
            title = "clock below %s" % matched[0]
        # A leaf reached through an odd number of inverters clocks on the falling edge.
        leaves = sorted((name, net) for name, net, found in registers if found == (source[0], source[1], 0))
        if not leaves:
            raise PatchError("%s has no leaf that drives register clock pins" % title)
        domains[value] = {"title": title,
                          "registers": [(name, base["components"][name]["centre"], net) for name, net in leaves],
                          "leaves": sorted(set(net for name, net in leaves))}
    return domains


def nearest_register(domain, point):
    return min(domain["registers"], key=lambda r: (manhattan(point, r[1]), r[0]))


# CONNECTIONS
def resolve(patch, signals, base, masters):
    fixed = {name: [] for name in patch["cells"]}
    clocks = {name: [] for name in patch["cells"]}
    neighbours = {name: [] for name in patch["cells"]}
    taps = {}
    moved = []
    claimed = {}
    for name, signal in sorted(signals.items()):
        if signal["kind"] == "port":
            port = signal["port"]
            where = "%s:%d: port %s" % (patch["path"], port["line"], name)
            if port["attribute"] in ("driver", "net_of"):
                direction = "outputs" if port["attribute"] == "driver" else "inputs"
                instance, pin, net = base_pin(base, masters, port["value"], direction, where)
                if net.startswith("spare_") or instance.startswith("spare_"):
                    raise PatchError("%s: %s/%s belongs to a spare group" % (where, instance, pin))
                taps[name] = net
                for cell, cell_pin in signal["loads"]:
                    fixed[cell].append((base["components"][instance]["centre"], instance, name))
            elif port["attribute"] == "clock":
                for cell, cell_pin in signal["loads"]:
                    clocks[cell].append(port["value"])
            else:
                references = port["value"].split()
                if not references:
                    raise PatchError("%s: empty load" % where)
                for reference in references:
                    instance, pin, net = base_pin(base, masters, reference, "inputs", where)
                    if instance.startswith("spare_"):
                        raise PatchError("%s: load %s is a spare cell" % (where, reference))
                    if (instance, pin) in claimed:
                        raise PatchError("%s: load %s is also claimed by port %s" % (where, reference, claimed[(instance, pin)]))
                    claimed[(instance, pin)] = name
                    moved.append({"instance": instance, "pin": pin, "old_net": net, "signal": name})
                    fixed[signal["driver"][0]].append((base["components"][instance]["centre"], instance, name))
        driver = signal["driver"]
        if driver is not None:
            for cell, pin in signal["loads"]:
                neighbours[driver[0]].append(cell)
                neighbours[cell].append(driver[0])
    return fixed, clocks, neighbours, taps, moved


# GROUPS AND NEAR CELLS
def placement_units(patch, base, fixed):
    units = {}
    for name in patch["order"]:
        cell = patch["cells"][name]
        where = "%s:%d" % (patch["path"], cell["line"])
        if cell["near"]:
            component = base["components"].get(cell["near"])
            if component is None:
                raise PatchError("%s: near instance %s of %s is not in the base" % (where, cell["near"], name))
            if component["centre"] is None:
                raise PatchError("%s: near instance %s of %s is not placed" % (where, cell["near"], name))
        if not cell["group"] and not cell["near"]:
            continue
        key = ("group", cell["group"]) if cell["group"] else ("cell", name)
        unit = units.setdefault(key, {"title": "%s %s" % key, "cells": [], "near": "", "near_cell": ""})
        unit["cells"].append(name)
        if cell["near"]:
            if unit["near"] and unit["near"] != cell["near"]:
                raise PatchError("%s: %s is near %s and %s of the same group near %s"
                                 % (where, name, cell["near"], unit["near_cell"], unit["near"]))
            unit["near"], unit["near_cell"] = cell["near"], name
    for unit in units.values():
        if unit["near"]:
            unit["point"] = base["components"][unit["near"]]["centre"]
            unit["from"] = unit["near"]
        else:
            points = [point for name in unit["cells"] for point, instance, signal in fixed[name]]
            unit["point"] = mean_point(points) if points else None
            unit["from"] = "the centroid of its base connections" if points else "the centroid of its cells' connections"
    # Near units take their spares first.
    return sorted(units.values(), key=lambda unit: (not unit["near"], patch["order"].index(unit["cells"][0])))


def spare_group_choices(unit, patch, point, targets, spares, taken):
    needed = {}
    for name in unit["cells"]:
        needed.setdefault(patch["cells"][name]["master"], []).append(name)
    free = {}
    for master in needed:
        for spare in spares.get(master, []):
            if spare["name"] not in taken:
                free.setdefault(spare["group"], {}).setdefault(master, []).append(spare)
    choices = []
    for number, available in sorted(free.items()):
        if any(len(available.get(master, [])) < len(names) for master, names in needed.items()):
            continue
        choice = {}
        for master, names in sorted(needed.items()):
            pairs = sorted((manhattan(targets[name], spare["centre"]), name, spare["name"], spare["centre"])
                           for name in names for spare in available[master])
            used = set()
            for distance, name, spare, centre in pairs:
                if name in choice or spare in used:
                    continue
                choice[name] = (spare, centre)
                used.add(spare)
        distance = sum(manhattan(point, centre) for spare, centre in choice.values())
        choices.append((distance, number, {name: spare for name, (spare, centre) in choice.items()}))
    if not choices:
        wanted = ", ".join("%d %s" % (len(names), master) for master, names in sorted(needed.items()))
        raise PatchError("%s needs %s in one spare group, and no spare group has them free" % (unit["title"], wanted))
    return min(choices, key=lambda choice: (choice[0], choice[1]))


# MAPPING
def initial_positions(patch, fixed, neighbours, domains, clocks, seeds):
    positions = dict(seeds)
    for name in sorted(patch["cells"]):
        if fixed[name] and name not in positions:
            positions[name] = mean_point([point for point, instance, signal in fixed[name]])
    changed = True
    while changed:
        changed = False
        for name in sorted(patch["cells"]):
            if name in positions:
                continue
            known = [positions[other] for other in neighbours[name] if other in positions]
            if known:
                positions[name] = mean_point(known)
                changed = True
    for name in sorted(patch["cells"]):
        if name not in positions:
            if not clocks[name]:
                raise PatchError("%s connects to nothing in the base, directly or through other patch cells" % name)
            positions[name] = mean_point([point for value in clocks[name] for r, point, net in domains[value]["registers"]])
    return positions


def cell_points(name, where, fixed, clocks, neighbours, domains):
    points = [point for point, instance, signal in fixed[name]]
    points += [nearest_register(domains[value], where[name])[1] for value in clocks[name]]
    points += [where[other] for other in neighbours[name]]
    return points


def assign(patch, names, targets, spares, taken):
    assignment = {}
    by_master = {}
    for name in sorted(names):
        by_master.setdefault(patch["cells"][name]["master"], []).append(name)
    for master, cells in sorted(by_master.items()):
        candidates = [spare for spare in spares.get(master, []) if spare["name"] not in taken]
        if len(candidates) < len(cells):
            raise PatchError("the patch needs %d more %s and the base has %d free" % (len(cells), master, len(candidates)))
        pairs = sorted((manhattan(targets[cell], spare["centre"]), cell, spare["name"])
                       for cell in cells for spare in candidates)
        used = set()
        for distance, cell, spare in pairs:
            if cell in assignment or spare in used:
                continue
            assignment[cell] = spare
            used.add(spare)
    return assignment


def map_cells(patch, spares, fixed, clocks, neighbours, domains, units):
    spare_centre = {spare["name"]: spare["centre"] for group in spares.values() for spare in group}
    cells = sorted(patch["cells"])
    seeds = {name: unit["point"] for unit in units if unit["near"] for name in unit["cells"]}
    start = initial_positions(patch, fixed, neighbours, domains, clocks, seeds)
    targets = {name: mean_point(cell_points(name, start, fixed, clocks, neighbours, domains)) for name in cells}

    # GROUPED AND NEAR CELLS
    # A unit takes the spare group that holds all its masters and lies nearest its
    # target. Near units stay where they land, and other groups keep their spare group.
    assignment = {}
    locked = set()
    home = {}
    placed = []
    for unit in units:
        point = unit["point"] or mean_point([targets[name] for name in unit["cells"]])
        distance, number, choice = spare_group_choices(unit, patch, point, targets, spares, set(assignment.values()))
        assignment.update(choice)
        if unit["near"]:
            locked.update(unit["cells"])
        else:
            home.update((name, number) for name in unit["cells"])
        placed.append((unit, number, distance / len(unit["cells"])))

    where = dict(start)
    where.update((name, spare_centre[spare]) for name, spare in assignment.items())
    rest = [name for name in cells if name not in assignment]
    targets.update((name, mean_point(cell_points(name, where, fixed, clocks, neighbours, domains))) for name in rest)
    assignment.update(assign(patch, rest, targets, spares, set(assignment.values())))

    # Every new connection is a link from a cell to a base place, to the clock leaf
    # nearest the cell's spare, or to another cell.
    links = []
    cell_links = {name: [] for name in cells}
    for name in cells:
        for point, instance, signal in fixed[name]:
            links.append((name, "point", point))
        for value in clocks[name]:
            links.append((name, "clock", value))
        for other in neighbours[name]:
            if name < other:
                links.append((name, "cell", other))
    for index, (name, kind, other) in enumerate(links):
        cell_links[name].append(index)
        if kind == "cell":
            cell_links[other].append(index)
    clock_points = {}

    def length(index, place):
        name, kind, other = links[index]
        start = spare_centre[place[name]]
        if kind == "point":
            end = other
        elif kind == "clock":
            key = (other, place[name])
            if key not in clock_points:
                clock_points[key] = nearest_register(domains[other], start)[1]
            end = clock_points[key]
        else:
            end = spare_centre[place[other]]
        return (start[0] - end[0]) ** 2 + (start[1] - end[1]) ** 2

    def local_cost(names, place):
        return sum(length(index, place) for index in sorted(set(i for name in names for i in cell_links[name])))

    # REFINEMENT
    # One cell at a time moves to the free spare nearest the centroid of its
    # connections, or swaps with a cell of its master, whenever that lowers the
    # sum of squared connection lengths. The sum only falls, so the rounds end.
    # Near cells stay, and a grouped cell moves or swaps only within its spare group.
    by_master = {}
    for name in cells:
        by_master.setdefault(patch["cells"][name]["master"], []).append(name)
    first_cost = sum(length(index, assignment) for index in range(len(links)))
    rounds = 0
    changed = True
    while changed:
        changed = False
        rounds += 1
        for name in cells:
            if name in locked:
                continue
            master = patch["cells"][name]["master"]
            taken = set(assignment.values())
            before = local_cost([name], assignment)
            best_gain, best_place = 1e-6, None
            for spare in spares[master]:
                if spare["name"] in taken or (name in home and spare["group"] != home[name]):
                    continue
                trial = dict(assignment)
                trial[name] = spare["name"]
                gain = before - local_cost([name], trial)
                if gain > best_gain:
                    best_gain, best_place = gain, trial
            for other in by_master[master]:
                if other == name or other in locked or home.get(other) != home.get(name):
                    continue
                trial = dict(assignment)
                trial[name], trial[other] = assignment[other], assignment[name]
                gain = local_cost([name, other], assignment) - local_cost([name, other], trial)
                if gain > best_gain:
                    best_gain, best_place = gain, trial
            if best_place is not None:
                assignment = best_place
                changed = True
    last_cost = sum(length(index, assignment) for index in range(len(links)))

    where = {name: spare_centre[spare] for name, spare in assignment.items()}
    targets = {name: mean_point(cell_points(name, where, fixed, clocks, neighbours, domains)) for name in cells}
    return assignment, targets, rounds, (first_cost, last_cost), placed


# RESULTS
def new_net_names(patch, signals, base):
    names = {}
    for name, signal in sorted(signals.items()):
        if signal["kind"] == "wire" or signal["port"]["direction"] == "output":
            net = NEW_NET_PREFIX + re.sub(r"\[(\d+)\]$", r"_\1", name)
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", net):
                raise PatchError("%s gives the net name %s, which needs escaping" % (name, net))
            if net in base["nets"]:
                raise PatchError("new net %s for %s is already a base net" % (net, name))
            if net in names.values():
                raise PatchError("two patch signals give the new net %s" % net)
            names[name] = net
    return names


def connections(patch, signals, base, spares, assignment, taps, moved, net_names, domains):
    spare_info = {spare["name"]: spare for group in spares.values() for spare in group}
    rows = []
    for name in patch["order"]:
        cell = patch["cells"][name]
        spare = spare_info[assignment[name]]
        for pin, connection in sorted(cell["pins"].items()):
            if connection is None:
                continue
            old_net = base["pin_net"].get((spare["name"], pin), "")
            if connection[0] == "constant":
                level = CONSTANTS[connection[1]]
                net, kind = "spare_g%s_%s" % (spare["group"], level), "tie"
                tie_cell = "spare_g%s_tie_%s" % (spare["group"], level)
                if net not in base["nets"] or tie_cell not in (instance for instance, tie_pin in base["nets"][net]["pins"]):
                    raise PatchError("%s:%d: %s/%s on %s needs the tie net %s of %s, which the base lacks"
                                     % (patch["path"], cell["line"], name, pin, connection[1], net, tie_cell))
            else:
                signal = signals[connection[1]]
                if connection[1] in net_names:
                    net, kind = net_names[connection[1]], "new"
                elif signal["port"]["attribute"] == "clock":
                    register, point, net = nearest_register(domains[signal["port"]["value"]], spare["centre"])
                    kind = "base"
                else:
                    net, kind = taps[connection[1]], "base"
            rows.append({"instance": spare["name"], "pin": pin, "net": net, "old_net": old_net, "net_kind": kind,
                         "change": "spare" if net != old_net else "kept", "patch": name})
    for load in moved:
        rows.append({"instance": load["instance"], "pin": load["pin"], "net": net_names[load["signal"]],
                     "old_net": load["old_net"], "net_kind": "new", "change": "load", "patch": load["signal"]})
    return rows


def wire_lengths(patch, signals, base, spares, assignment, domains):
    centre = {spare["name"]: spare["centre"] for group in spares.values() for spare in group}
    links = []
    for name, signal in sorted(signals.items()):
        port = signal.get("port")
        if signal["driver"] is not None:
            cell, pin = signal["driver"]
            start = (assignment[cell] + "/" + pin, centre[assignment[cell]], cell)
        elif port["attribute"] in ("driver", "net_of"):
            instance = port["value"].rsplit("/", 1)[0]
            start = (port["value"], base["components"][instance]["centre"], None)
        else:
            start = None
        for cell, pin in signal["loads"]:
            spare = assignment[cell]
            if start is None:
                register, point, net = nearest_register(domains[port["value"]], centre[spare])
                links.append((manhattan(point, centre[spare]), register + "/CLK", spare + "/" + pin, None, cell, net))
            else:
                links.append((manhattan(start[1], centre[spare]), start[0], spare + "/" + pin, start[2], cell, name))
        if port is not None and port["attribute"] == "load":
            for reference in port["value"].split():
                instance = reference.rsplit("/", 1)[0]
                links.append((manhattan(start[1], base["components"][instance]["centre"]), start[0], reference,
                              start[2], None, name))
    return links


def write_outputs(out_dir, patch, base, assignment, targets, spares, rows, links, net_names, base_def):
    os.makedirs(out_dir, exist_ok=True)

    def raw_net(name):
        return base["nets"][name]["raw"] if name in base["nets"] else name
    spare_info = {spare["name"]: spare for group in spares.values() for spare in group}
    longest = {}
    for length, start, end, start_cell, end_cell, signal in links:
        for cell, far in ((start_cell, end), (end_cell, start)):
            if cell is not None and (cell not in longest or length > longest[cell][0]):
                longest[cell] = (length, far)

    table = []
    for name in sorted(patch["cells"], key=lambda n: (SPARE_MASTERS[patch["cells"][n]["master"]], n)):
        spare = spare_info[assignment[name]]
        length, far = longest.get(name, (0.0, ""))
        table.append({"patch_instance": name, "master": patch["cells"][name]["master"], "spare": spare["name"],
                      "x_um": "%.3f" % spare["centre"][0], "y_um": "%.3f" % spare["centre"][1],
                      "centroid_um": "%.1f" % manhattan(spare["centre"], targets[name]),
                      "longest_um": "%.1f" % length, "longest_to": far, "register": patch["cells"][name]["register"],
                      "group": patch["cells"][name]["group"]})
    with open(os.path.join(out_dir, "patch_map.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]))
        writer.writeheader()
        writer.writerows(table)
    with open(os.path.join(out_dir, "patch_connections.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "pin", "net", "old_net", "net_kind", "change", "patch"])
        writer.writeheader()
        writer.writerows(rows)

    with open(os.path.join(out_dir, "patch_map.tcl"), "w") as handle:
        handle.write("set eco_patch %s\n" % tcl_word(patch["path"]))
        handle.write("set eco_base_def %s\n" % tcl_word(base_def))
        handle.write("set eco_nets {\n")
        for net in sorted(net_names.values()):
            handle.write("  %s\n" % tcl_word(net))
        handle.write("}\n")
        handle.write("set eco_spares {\n")
        for row in table:
            handle.write("  {%s %s %s}\n" % (tcl_word(row["spare"]), tcl_word(row["master"]), tcl_word(row["patch_instance"])))
        handle.write("}\n")
        handle.write("# instance pin net old_net net_kind\n")
        handle.write("set eco_connections {\n")
        for row in rows:
            old = tcl_word(raw_net(row["old_net"])) if row["old_net"] else "{}"
            handle.write("  {%s %s %s %s %s}\n" % (tcl_word(base["components"][row["instance"]]["raw"]), tcl_word(row["pin"]),
                                                   tcl_word(raw_net(row["net"])), old, row["net_kind"]))
        handle.write("}\n")
    return table


def compare(path, table):
    try:
        with open(path, newline="") as handle:
            earlier = {row["patch_instance"]: (row["master"], row["spare"]) for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        raise PatchError("cannot read the mapping %s to compare: %s" % (path, error))
    now = {row["patch_instance"]: (row["master"], row["spare"]) for row in table}
    differences = ["%s: %s here, %s there" % (name, now.get(name, ("none", "none"))[1], earlier.get(name, ("none", "none"))[1])
                   for name in sorted(set(now) | set(earlier)) if now.get(name) != earlier.get(name)]
    if differences:
        raise PatchError("the mapping differs from %s in %d cells: %s" % (path, len(differences), "; ".join(differences[:8])))
    print("map_patch: the same %d spares as %s" % (len(now), path))


def main():
    parser = argparse.ArgumentParser(description="Maps a patch of kit cells onto the free spare cells of a base layout.")
    parser.add_argument("--patch", required=True, help="structural Verilog patch with port attributes")
    parser.add_argument("--def", dest="def_file", required=True, help="base DEF, placed or routed")
    parser.add_argument("--out", required=True, help="folder for patch_map.csv, patch_connections.csv, patch_map.tcl")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the L, SL and R cells and the SRAMs)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reach", type=float, help="longest new connection in um that passes unreported (default spare_reach)")
    parser.add_argument("--compare", help="earlier patch_map.csv that must give the same spares")
    parser.add_argument("--place-def", help="placed DEF of the same base, whose cell places the mapping takes")
    args = parser.parse_args()

    try:
        macro_masters, reach = read_settings(args.settings, args.reach)
        lefs = args.lef
        if not lefs:
            lefs = default_lefs()
            lef_dir = os.path.dirname(lefs[0])
            lefs += [os.path.join(lef_dir, master + ".lef") for master in sorted(macro_masters)]
        masters = read_lefs(lefs)
        patch = read_patch(args.patch)
        signals = build_signals(patch, masters)
        base = read_base(args.def_file, masters)
        # Cells shift by a site or two in the clock tree and repair stages, which can tip
        # the refinement. Mapping on the placed places gives the spares that CI finds
        # on the placed base, while the nets and clock leaves come from the routed base.
        if args.place_def:
            placed_base = read_base(args.place_def, masters)
            shifted = 0
            for name, component in base["components"].items():
                placed_component = placed_base["components"].get(name)
                if placed_component and placed_component["centre"] and component["centre"] != placed_component["centre"]:
                    component["centre"] = placed_component["centre"]
                    shifted += 1
            print("map_patch: %d cells at their places in %s" % (shifted, args.place_def))
        spares = free_spares(base, masters)
        domains = clock_domains(patch, base, masters)
        fixed, clocks, neighbours, taps, moved = resolve(patch, signals, base, masters)
        units = placement_units(patch, base, fixed)
        assignment, targets, rounds, costs, placed = map_cells(patch, spares, fixed, clocks, neighbours, domains, units)
        net_names = new_net_names(patch, signals, base)
        rows = connections(patch, signals, base, spares, assignment, taps, moved, net_names, domains)
        links = wire_lengths(patch, signals, base, spares, assignment, domains)
        table = write_outputs(args.out, patch, base, assignment, targets, spares, rows, links, net_names, args.def_file)
        if args.compare:
            compare(args.compare, table)
    except (OSError, ValueError, PatchError) as error:
        print("map_patch: error: %s" % error)
        return 1

    print("map_patch: %s on %s" % (args.patch, args.def_file))
    print("map_patch: %d cells mapped, refined in %d rounds, sum of squared connection lengths %.0f um2, first %.0f um2"
          % (len(table), rounds, costs[1], costs[0]))
    for value, domain in sorted(domains.items()):
        print("map_patch: clock '%s' is the %s, %d leaves" % (value, domain["title"], len(domain["leaves"])))
    for unit, number, distance in placed:
        print("map_patch: %s (%s) on spare group g%s, %.1f um on average from %s"
              % (unit["title"], ", ".join(unit["cells"]), number, distance, unit["from"]))
    print("%-10s %-22s %5s %5s" % ("kind", "master", "used", "free"))
    for kind, master, count, level, short in SPARE_KINDS:
        used = sum(1 for row in table if row["master"] == master)
        print("%-10s %-22s %5d %5d" % (kind, master, used, len(spares.get(master, [])) - used))
    print("new nets %d, base loads moved %d, spare pins reconnected %d, spare pins already on their tie %d"
          % (len(net_names), len(moved), sum(1 for row in rows if row["change"] == "spare"),
             sum(1 for row in rows if row["change"] == "kept")))
    length, start, end, start_cell, end_cell, signal = max(links, key=lambda link: (link[0], link[1], link[2]))
    print("longest new connection: %.1f um, %s to %s (%s)" % (length, start, end, signal))
    far = sorted((link for link in links if link[0] > reach), key=lambda link: (-link[0], link[1], link[2]))
    print("connections beyond the reach of %.0f um: %d" % (reach, len(far)))
    for length, start, end, start_cell, end_cell, signal in far:
        print("  %6.1f um  %s to %s (%s)" % (length, start, end, signal))
    print("map_patch: wrote %s" % ", ".join(os.path.join(args.out, name)
                                            for name in ("patch_map.csv", "patch_connections.csv", "patch_map.tcl")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
