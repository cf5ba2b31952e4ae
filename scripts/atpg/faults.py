from collections import defaultdict

from model import Fault, ModelError

# CLASSES
DETECTED = "DT"       # by a pattern
SHIFT = "DS"          # by the chain shift test, by implication
TIED = "TI"
UNUSED = "UU"
MEMORY = "MB"         # blocked by the SRAMs
REDUNDANT = "RE"      # proved untestable
ABORTED = "AB"
PENDING = "--"

CLASS_NAMES = [
    (DETECTED, "detected by a pattern"),
    (SHIFT, "detected by the shift test"),
    (TIED, "tied"),
    (UNUSED, "unused"),
    (MEMORY, "blocked by the SRAMs"),
    (REDUNDANT, "redundant"),
    (ABORTED, "aborted"),
]
UNTESTABLE = (TIED, UNUSED, MEMORY, REDUNDANT)


def evaluate(tree, values):
    # Kleene logic on 0, 1 and None.
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    if kind in ("and", "or"):
        dominant = 0 if kind == "and" else 1
        unknown = False
        for item in tree[1]:
            value = evaluate(item, values)
            if value == dominant:
                return dominant
            if value is None:
                unknown = True
        return None if unknown else 1 - dominant
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return None if left is None or right is None else left ^ right


class FaultList:
    def __init__(self, model):
        self.model = model
        self.faults = []
        self.element_of = {}
        for index, element in enumerate(model.elements):
            if element.instance is not None and element.kind != "and":
                self.element_of[element.instance] = index
        self.build()

    def build(self):
        model = self.model
        for name in sorted(model.instances):
            kind = model.kind[name]
            if kind == "memory":
                continue
            cell = model.cells[model.instances[name].cell]
            for pin, direction in cell.pins.items():
                if direction not in ("input", "output"):
                    continue
                for value in (0, 1):
                    fault = Fault(name, cell.name, pin, value)
                    fault.site = model.pin_net.get((name, pin))
                    fault.status = PENDING
                    index = self.element_of.get(name)
                    if index is not None:
                        element = model.elements[index]
                        if direction == "input" and pin in element.pins[:len(element.inputs)]:
                            fault.element = index
                            fault.position = element.pins.index(pin)
                        elif direction == "output" and pin in element.pins[len(element.inputs):]:
                            fault.element = index
                            fault.position = -1 - element.pins[len(element.inputs):].index(pin)
                    self.faults.append(fault)

    # STRUCTURAL CLASSES
    def classify(self):
        model = self.model
        tied = self.tie_values(with_scan_enable=False)
        fixed = self.tie_values(with_scan_enable=True)
        observed, memory = self.reach()
        controllable = self.controllability()
        scan_enable_pins, scan_enable_value = self.scan_enable_tree()
        self.gate_rule = defaultdict(list)  # clock gate: faults that its enable decides

        for fault in self.faults:
            key = (fault.instance, fault.pin)
            kind = model.kind[fault.instance]
            site = fault.site

            # Clock pins and the scan path fail the shift test.
            clock = model.clock_pins.get(key)
            if clock == "chain":
                fault.status = SHIFT
                continue
            if clock == "memory":
                fault.status = MEMORY
                continue
            if key in model.shift_pins and fault.instance not in model.spares:
                fault.status = SHIFT
                continue

            # Scan enable pins stuck at their capture value act in shift alone.
            if key in scan_enable_pins and fault.value == scan_enable_value[key] and not scan_enable_pins[key]["logic"]:
                reach = scan_enable_pins[key]
                if reach["flops"]:
                    fault.status = SHIFT
                elif reach["gates"]:
                    for gate in reach["gates"]:
                        self.gate_rule[gate].append(fault)
                    fault.status = PENDING
                    fault.rule = sorted(reach["gates"])
                else:
                    fault.status = MEMORY if reach["memory"] else UNUSED
                continue

            if site is not None and tied.get(site) == fault.value:
                fault.status = TIED
                continue
            if kind == "flop" and fault.instance in model.spares:
                fault.status = UNUSED
                continue
            if clock == "spare":
                fault.status = UNUSED
                continue
            if fault.element < 0:
                raise ModelError("pin %s of %s (%s) is in no class and outside the capture model" % (
                    fault.pin, fault.instance, fault.cell))

            element = model.elements[fault.element]
            if fault.position >= 0:
                reaches = any(net in observed for net in element.outputs)
                stored = any(net in memory for net in element.outputs)
            else:
                reaches = site in observed
                stored = site in memory
            if not reaches:
                fault.status = MEMORY if stored else UNUSED
                continue
            # Nets that only the SRAM outputs set are unknown in every capture.
            if site is not None and site not in controllable and fixed.get(site) is None:
                fault.status = MEMORY
                continue

    def tie_values(self, with_scan_enable):
        # Values that the tie cells and constant nets force, with every input unknown.
        # The scan enable is 0 in capture, but it is no tie.
        model = self.model
        values = {net: value for net, value in model.constants.items()
                  if with_scan_enable or net != model.scan_enable}
        for element in model.elements:
            inputs = {}
            for name, net in zip(element.program.inputs, element.inputs):
                inputs[name] = values.get(net)
            for net, tree in zip(element.outputs, element.program.trees):
                value = evaluate(tree, inputs)
                if value is not None:
                    values[net] = value
        # Pins outside the model: spare flops and clock tree cells read their nets as wired.
        for (instance, pin), net in model.pin_net.items():
            if net in values:
                continue
            driver = model.drivers.get(net)
            if driver and driver[0] == "pin" and model.kind.get(driver[1]) == "logic":
                cell = model.cells[model.instances[driver[1]].cell]
                if not cell.inputs():
                    values[net] = evaluate(cell.functions[driver[2]], {})
        return values

    def reach(self):
        model = self.model
        observed = set(model.observed)
        memory = set(model.memory_sinks)
        for element in reversed(model.elements):
            if any(net in observed for net in element.outputs):
                observed.update(element.inputs)
            if any(net in memory for net in element.outputs):
                memory.update(element.inputs)
        return observed, memory

    def controllability(self):
        model = self.model
        controllable = set(model.sources)
        for element in model.elements:
            if any(net in controllable for net in element.inputs):
                controllable.update(element.outputs)
        return controllable

    def scan_enable_tree(self):
        # Pins driven from scan_en through buffers and inverters, with the value each
        # holds in capture and the scan flops, clock gates and SRAM gates it reaches.
        model = self.model
        pins = {}
        values = {}
        start = model.scan_enable
        front = [(start, 0, [])]
        sinks = []
        chain_gates = set()
        for flop in model.flop_of_chain:
            chain_gates.update(model.clocked_by[flop][1])
        while front:
            net, value, path = front.pop()
            for reader, pin in model.readers.get(net, []):
                kind = model.kind[reader]
                here = path + [((reader, pin), value)]
                if kind == "logic":
                    buffer = model.single_input(reader)
                    if buffer is not None:
                        output = model.cells[model.instances[reader].cell].outputs()[0]
                        out_value = value ^ int(buffer[1])
                        follow = model.pin_net.get((reader, output))
                        front.append((follow, out_value, here + [((reader, output), out_value)]))
                        continue
                sinks.append((reader, pin, here))
        for reader, pin, path in sinks:
            kind = model.kind[reader]
            for step, value in path:
                entry = pins.setdefault(step, {"flops": set(), "gates": set(), "memory": False, "logic": False})
                values[step] = value
                if kind == "flop" and pin == "SE" and reader in model.flop_of_chain:
                    entry["flops"].add(reader)
                elif kind == "gate" and reader in chain_gates:
                    entry["gates"].add(reader)
                elif kind == "gate":
                    entry["memory"] = True
                else:
                    entry["logic"] = True
        return pins, values
