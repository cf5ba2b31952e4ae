import re
from collections import defaultdict, deque

from liberty import gate_enable, variables


class ModelError(Exception):
    pass


CLOCK_PORT = "clk"
SCAN_ENABLE = "scan_en"
SCAN_PORTS = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SPARE = re.compile(r"^spare_")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


# PROGRAMS
# Opcodes of faultsim.cpp: push input, push constant, not, and, or, xor, store output.
PUSH_INPUT, PUSH_CONST, NOT, AND, OR, XOR, STORE = range(7)


def compile_tree(tree, inputs, code):
    kind = tree[0]
    if kind == "var":
        code.append((PUSH_INPUT, inputs[tree[1]]))
    elif kind == "const":
        code.append((PUSH_CONST, tree[1]))
    elif kind == "not":
        compile_tree(tree[1], inputs, code)
        code.append((NOT, 0))
    elif kind in ("and", "or"):
        compile_tree(tree[1][0], inputs, code)
        for item in tree[1][1:]:
            compile_tree(item, inputs, code)
            code.append((AND if kind == "and" else OR, 0))
    else:
        compile_tree(tree[1], inputs, code)
        compile_tree(tree[2], inputs, code)
        code.append((XOR, 0))


class Program:
    def __init__(self, key, inputs, trees):
        self.key = key
        self.inputs = inputs     # pin names in input order
        self.trees = trees       # one tree a output, over the pin names
        self.code = []
        index = {pin: position for position, pin in enumerate(inputs)}
        for output, tree in enumerate(trees):
            compile_tree(tree, index, self.code)
            self.code.append((STORE, output))


class Element:
    __slots__ = ("program", "inputs", "outputs", "instance", "pins", "kind")

    def __init__(self, program, inputs, outputs, instance, pins, kind):
        self.program = program
        self.inputs = inputs      # nets
        self.outputs = outputs    # nets
        self.instance = instance  # instance name, or None for a model element of its own
        self.pins = pins          # pin names of inputs then outputs, None where no pin stands
        self.kind = kind          # logic, flop, gate, and


class Fault:
    __slots__ = ("instance", "cell", "pin", "value", "element", "position", "site", "status", "rule", "pattern")

    def __init__(self, instance, cell, pin, value):
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.value = value
        self.element = -1
        self.position = 0
        self.site = None      # net of the pin
        self.status = None
        self.rule = None      # clock gates whose enable decides a shift-only fault
        self.pattern = -1     # first pattern that detects it


# CAPTURE MODEL
class CaptureModel:
    def __init__(self, module, cells, chains):
        self.module = module
        self.cells = cells
        self.chains = chains
        self.nets = {}
        self.names = []
        self.programs = {}
        self.program_list = []
        self.elements = []
        self.constants = {}       # net: value
        self.unknown = set()      # nets that hold X in capture: SRAM outputs, undriven
        self.sources = []         # primary and pseudo-primary inputs, in pattern order
        self.source_names = []
        self.primary_inputs = []  # (port bit, net)
        self.primary_outputs = [] # (port bit, net)
        self.flop_of_chain = {}   # instance: (chain, position)
        self.flop_next = {}       # instance: next-state net
        self.flop_state = {}      # instance: QN net
        self.memory_sinks = set() # nets read only by SRAM inputs or SRAM clocks
        self.gate_enable = {}     # clock gate instance: enable net
        self.shift_pins = {}      # (instance, pin): reason
        self.clock_pins = {}      # (instance, pin): "chain" or "memory"
        self.spares = set()
        self.link_inversions = {} # (chain, position): inverters between the previous element and SI
        self.out_inversions = {}  # chain: inverters between the last QN and scan_out
        self.in_inversions = {}   # chain: inverters between scan_in and the first SI
        self.warnings = []
        self.build()

    # NETS
    def net(self, name):
        index = self.nets.get(name)
        if index is None:
            index = len(self.names)
            self.nets[name] = index
            self.names.append(name)
        return index

    def program(self, key, inputs, trees):
        program = self.programs.get(key)
        if program is None:
            program = Program(key, inputs, trees)
            program.index = len(self.program_list)
            self.programs[key] = program
            self.program_list.append(program)
        return program

    def build(self):
        module = self.module
        alias = {}
        for target, source in module.assigns:
            alias[target] = source

        def resolve(name):
            seen = 0
            while name in alias:
                name = alias[name]
                seen += 1
                if seen > 1000:
                    raise ModelError("assign loop at %s" % name)
            return name

        # INSTANCES BY KIND
        self.kind = {}
        self.instances = {}
        self.pin_net = {}        # (instance, pin): net index or None
        drivers = {}
        readers = defaultdict(list)
        for instance in module.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                if instance.pins:
                    raise ModelError("cell %s of %s has no function in the Liberty files" % (instance.cell, instance.name))
                continue
            self.instances[instance.name] = instance
            if cell.memory:
                kind = "memory"
            elif cell.flop is not None:
                kind = "flop"
            elif cell.gating is not None:
                kind = "gate"
            elif cell.statetable is not None:
                raise ModelError("cell %s of %s is sequential and no flop or clock gate" % (instance.cell, instance.name))
            else:
                kind = "logic"
                for pin in cell.outputs():
                    if pin not in cell.functions:
                        raise ModelError("output %s of cell %s has no function" % (pin, instance.cell))
            self.kind[instance.name] = kind
            for pin, nets in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction not in ("input", "output"):
                    raise ModelError("%s (%s) has no signal pin %s" % (instance.name, instance.cell, pin))
                width = cell.buses.get(pin, 1)
                if len(nets) != width:
                    raise ModelError("%s.%s: %d bits connected, the cell has %d" % (instance.name, pin, len(nets), width))
                for bit, name in enumerate(nets):
                    name = resolve(name)
                    net = self.net(name)
                    key = (instance.name, pin if width == 1 else "%s[%d]" % (pin, width - 1 - bit))
                    self.pin_net[key] = net
                    if direction == "output":
                        if name in CONSTANTS:
                            raise ModelError("%s.%s drives a constant" % key)
                        if net in drivers:
                            raise ModelError("net %s has two drivers" % name)
                        drivers[net] = ("pin",) + key
                    else:
                        readers[net].append(key)
        self.drivers = drivers
        self.readers = readers

        # PORTS
        self.inputs = {}
        self.outputs = {}
        for name, direction, bits in module.ports:
            for bit in bits:
                if direction == "input":
                    net = self.net(bit)
                    if net in drivers:
                        raise ModelError("input port %s is driven inside the block" % bit)
                    drivers[net] = ("port", bit)
                    self.inputs[bit] = net
                elif direction == "output":
                    self.outputs[bit] = self.net(resolve(bit))
                else:
                    raise ModelError("port %s is %s" % (name, direction))
        for name, value in CONSTANTS.items():
            net = self.net(name)
            drivers[net] = ("const", value)
            self.constants[net] = value
        for required in (CLOCK_PORT, SCAN_ENABLE):
            if required not in self.inputs:
                raise ModelError("the netlist has no input port %s" % required)

        self.trace_clocks()
        self.trace_chains()
        self.make_elements()

    # NET AND PIN LOOKUPS
    def single_input(self, instance_name):
        # A buffer or an inverter: (input pin, inverts), else None.
        instance = self.instances[instance_name]
        cell = self.cells[instance.cell]
        if self.kind[instance_name] != "logic" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        pin = cell.inputs()[0]
        tree = cell.functions[cell.outputs()[0]]
        if tree == ("var", pin):
            return pin, False
        if tree == ("not", ("var", pin)):
            return pin, True
        return None

    # CLOCKS
    # Every register clock is traced through buffers and inverters to the clock port or
    # to a clock gate, whose own clock is traced the same way.
    def trace_clock(self, net, path):
        inversions = 0
        gates = []
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates, inversions, "undriven"
            if driver[0] == "port":
                if driver[1] != CLOCK_PORT:
                    return None, gates, inversions, "port %s" % driver[1]
                return "clock", gates, inversions, None
            if driver[0] == "const":
                return "tied", gates, inversions, None
            instance, pin = driver[1], driver[2]
            kind = self.kind[instance]
            if kind == "gate":
                gates.append(instance)
                path.append((instance, pin))
                cell = self.cells[self.instances[instance].cell]
                clock, _ = gate_enable(cell)
                path.append((instance, clock))
                net = self.pin_net.get((instance, clock))
                if net is None:
                    return None, gates, inversions, "clock gate %s without clock" % instance
                continue
            if kind == "logic":
                cell = self.cells[self.instances[instance].cell]
                if not cell.inputs():
                    return "tied", gates, inversions, None
                buffer = self.single_input(instance)
                if buffer is None:
                    return None, gates, inversions, "logic %s (%s)" % (instance, cell.name)
                path.append((instance, pin))
                path.append((instance, buffer[0]))
                inversions += buffer[1]
                net = self.pin_net.get((instance, buffer[0]))
                if net is None:
                    return None, gates, inversions, "unconnected %s" % instance
                continue
            return None, gates, inversions, "%s %s" % (kind, instance)

    def trace_clocks(self):
        self.clocked_by = {}     # flop or SRAM: (clock, tied or open; gates on the clock path)
        self.tree_users = defaultdict(set)  # clock tree pin: kinds of sink it reaches
        for name, kind in self.kind.items():
            if kind not in ("flop", "gate", "memory"):
                continue
            cell = self.cells[self.instances[name].cell]
            if kind == "flop":
                clock_pins = [pin for pin in variables(cell.flop[3])]
            elif kind == "gate":
                clock_pins = [gate_enable(cell)[0]]
            else:
                clock_pins = [pin for pin in cell.inputs() if pin.lower() in ("clk", "clock")]
                if len(clock_pins) != 1:
                    raise ModelError("SRAM %s: no single clock pin" % name)
            for pin in clock_pins:
                net = self.pin_net.get((name, pin))
                path = [(name, pin)]
                if net is None:
                    result, gates, inversions, reason = "open", [], 0, None
                else:
                    result, gates, inversions, reason = self.trace_clock(net, path)
                if result is None:
                    raise ModelError("clock of %s.%s reaches %s" % (name, pin, reason))
                if result == "clock" and inversions % 2:
                    raise ModelError("clock of %s.%s is inverted" % (name, pin))
                if kind != "gate":
                    self.clocked_by[name] = (result, gates)
                    sink = "memory" if kind == "memory" else ("spare" if SPARE.match(name) else "chain")
                    for step in path:
                        self.tree_users[step].add(sink)

        # Clock tree cells must drive clock pins alone.
        self.clock_tree_cells = {instance for instance, pin in self.tree_users if self.kind[instance] == "logic"}
        for instance in self.clock_tree_cells:
            cell = self.cells[self.instances[instance].cell]
            net = self.pin_net.get((instance, cell.outputs()[0]))
            for reader, pin in self.readers.get(net, []):
                if (reader, pin) not in self.tree_users:
                    raise ModelError("clock tree cell %s also drives %s.%s" % (instance, reader, pin))
        for step, users in self.tree_users.items():
            if "chain" in users:
                self.clock_pins[step] = "chain"
            elif "memory" in users:
                self.clock_pins[step] = "memory"
            else:
                self.clock_pins[step] = "spare"

    # SCAN CHAINS
    def trace_scan(self, net, path):
        inversions = 0
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            if driver[0] == "const":
                return ("const", driver[1]), inversions
            instance, pin = driver[1], driver[2]
            if self.kind[instance] == "flop":
                path.append((instance, pin))
                return ("flop", instance), inversions
            buffer = self.single_input(instance)
            if buffer is None:
                return ("logic", instance), inversions
            path.append((instance, pin))
            path.append((instance, buffer[0]))
            inversions += buffer[1]
            net = self.pin_net.get((instance, buffer[0]))

    def trace_chains(self):
        self.scan_path_cells = set()
        for chain, flops in enumerate(self.chains):
            previous = ("port", "scan_in[%d]" % chain)
            for position, flop in enumerate(flops):
                if self.kind.get(flop) != "flop":
                    raise ModelError("chain %d names %s, which is no scan flop of the netlist" % (chain, flop))
                if flop in self.flop_of_chain:
                    raise ModelError("%s stands twice in the chains" % flop)
                self.flop_of_chain[flop] = (chain, position)
                cell = self.cells[self.instances[flop].cell]
                if set(cell.inputs()) != {"D", "SE", "SI", "CLK"} or cell.outputs() != ["QN"]:
                    raise ModelError("%s is a %s, not a flop with D, SE, SI, CLK and QN" % (flop, cell.name))
                net = self.pin_net.get((flop, "SI"))
                path = [(flop, "SI")]
                source, inversions = self.trace_scan(net, path) if net is not None else (None, 0)
                if source != previous:
                    raise ModelError("chain %d: SI of %s comes from %s, the list gives %s" % (chain, flop, source, previous))
                self.link_inversions[(chain, position)] = inversions
                for step in path:
                    self.shift_pins[step] = "scan path"
                previous = ("flop", flop)
            if "scan_out[%d]" % chain not in self.outputs:
                raise ModelError("the netlist has no port scan_out[%d]" % chain)
            path = []
            source, inversions = self.trace_scan(self.outputs["scan_out[%d]" % chain], path)
            if source != previous:
                raise ModelError("chain %d: scan_out comes from %s, the list ends with %s" % (chain, source, previous))
            self.out_inversions[chain] = inversions
            for step in path:
                self.shift_pins[step] = "scan path"
        for step in self.shift_pins:
            if self.kind[step[0]] == "logic":
                self.scan_path_cells.add(step[0])

        for name, kind in self.kind.items():
            if kind == "flop" and name not in self.flop_of_chain:
                if not SPARE.match(name):
                    raise ModelError("register %s is on no scan chain" % name)
                self.spares.add(name)

    # ELEMENTS
    def make_elements(self):
        cells = self.cells
        self.scan_enable = self.inputs[SCAN_ENABLE]
        self.constants[self.scan_enable] = 0
        one = self.net("1'b1")

        # Sources in pattern order: primary inputs, then the chains' flops.
        for name, direction, bits in self.module.ports:
            if direction != "input" or name in (CLOCK_PORT, SCAN_ENABLE):
                continue
            for bit in bits:
                self.primary_inputs.append((bit, self.inputs[bit]))
                self.sources.append(self.inputs[bit])
                self.source_names.append(bit)
        for chain, flops in enumerate(self.chains):
            for flop in flops:
                net = self.pin_net.get((flop, "QN"))
                if net is None:
                    net = self.net("%s/QN" % flop)
                    self.pin_net[(flop, "QN")] = net
                self.flop_state[flop] = net
                self.sources.append(net)
                self.source_names.append(flop)
        for name, direction, bits in self.module.ports:
            if direction == "output" and not SCAN_PORTS.match(bits[0]):
                for bit in bits:
                    self.primary_outputs.append((bit, self.outputs[bit]))

        def input_net(instance, pin):
            net = self.pin_net.get((instance, pin))
            if net is None:
                net = self.net("%s/%s:open" % (instance, pin))
                self.pin_net[(instance, pin)] = net
                self.unknown.add(net)
                self.warnings.append("%s.%s is open and taken as unknown" % (instance, pin))
            return net

        def output_net(instance, pin):
            net = self.pin_net.get((instance, pin))
            if net is None:
                net = self.net("%s/%s:free" % (instance, pin))
                self.pin_net[(instance, pin)] = net
            return net

        # CLOCK GATES
        for name, kind in sorted(self.kind.items()):
            if kind != "gate":
                continue
            cell = cells[self.instances[name].cell]
            clock, tree = gate_enable(cell)
            pins = sorted(variables(tree))
            if not pins:
                pins = [pin for pin in cell.inputs() if pin != clock]
            program = self.program(("gate", cell.name), pins, [tree])
            enable = self.net("%s/enable" % name)
            self.gate_enable[name] = enable
            self.elements.append(Element(program, [input_net(name, pin) for pin in pins], [enable], name,
                                         pins + [None], "gate"))

        # LOGIC
        for name, kind in sorted(self.kind.items()):
            if kind != "logic" or name in self.clock_tree_cells:
                continue
            cell = cells[self.instances[name].cell]
            inputs = cell.inputs()
            outputs = cell.outputs()
            program = self.program(("logic", cell.name), inputs, [cell.functions[pin] for pin in outputs])
            self.elements.append(Element(program, [input_net(name, pin) for pin in inputs],
                                         [output_net(name, pin) for pin in outputs], name, inputs + outputs, "logic"))

        # FLOPS
        # The next state follows the Liberty next_state when every gate on the clock
        # path is enabled, and holds the loaded state otherwise.
        state_names = ("D", "SE", "SI", "EN", "CUR")
        for chain, flops in enumerate(self.chains):
            for flop in flops:
                cell = cells[self.instances[flop].cell]
                state, inverted, next_state, _ = cell.flop
                function = cell.functions.get("QN")
                if function == ("var", state):
                    captured = next_state
                elif function in (("var", inverted), ("not", ("var", state))):
                    captured = ("not", next_state)
                else:
                    raise ModelError("cannot relate QN of %s to its state" % cell.name)
                tree = ("or", [("and", [("var", "EN"), captured]), ("and", [("not", ("var", "EN")), ("var", "CUR")])])
                program = self.program(("flop", cell.name), list(state_names), [tree])
                result, gates = self.clocked_by[flop]
                if result != "clock":
                    raise ModelError("chain flop %s has a %s clock" % (flop, result))
                if not gates:
                    enable = one
                elif len(gates) == 1:
                    enable = self.gate_enable[gates[0]]
                else:
                    enable = self.net("%s/enable" % flop)
                    names = ["E%d" % index for index in range(len(gates))]
                    program_and = self.program(("and", len(gates)), names, [("and", [("var", item) for item in names])])
                    self.elements.append(Element(program_and, [self.gate_enable[gate] for gate in gates], [enable],
                                                 None, [None] * (len(gates) + 1), "and"))
                following = self.net("%s/next" % flop)
                self.flop_next[flop] = following
                inputs = [input_net(flop, "D"), input_net(flop, "SE"), input_net(flop, "SI"), enable,
                          self.flop_state[flop]]
                self.elements.append(Element(program, inputs, [following], flop, ["D", "SE", "SI", None, None, None],
                                             "flop"))

        # SRAMS
        memory_pins = defaultdict(list)
        for (instance, pin), net in self.pin_net.items():
            if self.kind.get(instance) == "memory":
                memory_pins[instance].append((pin, net))
        for name, pins in memory_pins.items():
            cell = cells[self.instances[name].cell]
            for pin, net in pins:
                base = pin.split("[")[0]
                if cell.pins[base] == "output":
                    self.unknown.add(net)
                else:
                    self.memory_sinks.add(net)
            result, gates = self.clocked_by[name]
            for gate in gates:
                self.memory_sinks.add(self.gate_enable[gate])

        # Spare flops are never clocked, so their outputs are unknown.
        for flop in self.spares:
            net = self.pin_net.get((flop, "QN"))
            if net is not None:
                self.unknown.add(net)

        self.order_elements()

        # Nets that nothing drives.
        driven = set(self.sources) | set(self.constants) | self.unknown
        for element in self.elements:
            driven.update(element.outputs)
        for element in self.elements:
            for net in element.inputs:
                if net not in driven:
                    driven.add(net)
                    self.unknown.add(net)
                    self.warnings.append("net %s is undriven and taken as unknown" % self.names[net])

        self.observed = set(self.flop_next.values()) | {net for _, net in self.primary_outputs}

    def order_elements(self):
        producers = {}
        for index, element in enumerate(self.elements):
            for net in element.outputs:
                if net in producers:
                    raise ModelError("net %s has two drivers in the model" % self.names[net])
                producers[net] = index
        waiting = [0] * len(self.elements)
        users = defaultdict(list)
        for index, element in enumerate(self.elements):
            for net in set(element.inputs):
                if net in producers:
                    waiting[index] += 1
                    users[net].append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for net in self.elements[index].outputs:
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.elements):
            stuck = [self.elements[index].instance for index, count in enumerate(waiting) if count > 0]
            raise ModelError("combinational loop through %d elements, among them %s" % (len(stuck), ", ".join(map(str, stuck[:5]))))
        self.elements = [self.elements[index] for index in order]
        self.driver_element = {}
        for index, element in enumerate(self.elements):
            for net in element.outputs:
                self.driver_element[net] = index
        self.fanout = defaultdict(list)
        for index, element in enumerate(self.elements):
            for net in set(element.inputs):
                self.fanout[net].append(index)
