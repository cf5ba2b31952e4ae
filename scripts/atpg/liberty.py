import gzip
import re


class LibertyError(Exception):
    pass


# FUNCTION EXPRESSIONS
# A function is kept as a tree of tuples: ("var", name), ("const", 0 or 1),
# ("not", a), ("and", [a, ...]), ("or", [a, ...]), ("xor", a, b).
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])\b|(\S))")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("const", int(constant)))
        elif symbol is not None:
            tokens.append(("symbol", symbol))
    if text[position:].strip():
        raise LibertyError("cannot read function %r" % text)
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        left = parse_and()
        while peek() == ("symbol", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        factors = [parse_unary()]
        while True:
            token = peek()
            if token in (("symbol", "*"), ("symbol", "&")):
                take()
                factors.append(parse_unary())
            elif token[0] in ("name", "const") or token in (("symbol", "!"), ("symbol", "(")):
                factors.append(parse_unary())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_unary():
        token = take()
        if token == ("symbol", "!"):
            node = ("not", parse_unary())
        elif token == ("symbol", "("):
            node = parse_or()
            if take() != ("symbol", ")"):
                raise LibertyError("unbalanced parentheses in %r" % text)
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise LibertyError("unexpected %r in %r" % (token[1], text))
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek()[0] != "end":
        raise LibertyError("trailing text in %r" % text)
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    kind = tree[0]
    if kind == "var":
        found.add(tree[1])
    elif kind == "not":
        variables(tree[1], found)
    elif kind in ("and", "or"):
        for item in tree[1]:
            variables(item, found)
    elif kind == "xor":
        variables(tree[1], found)
        variables(tree[2], found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    if kind == "and":
        return int(all(evaluate(item, values) for item in tree[1]))
    if kind == "or":
        return int(any(evaluate(item, values) for item in tree[1]))
    return evaluate(tree[1], values) ^ evaluate(tree[2], values)


# CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # name: direction
        self.buses = {}          # name: width
        self.functions = {}      # output pin: tree
        self.state_functions = {}
        self.flop = None         # (state, inverted state, next state tree, clocked_on)
        self.statetable = None   # (inputs, outputs, rows)
        self.gating = None
        self.memory = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|statetable|memory|type)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            read_file(handle, path, cells, wanted)
    return cells


def read_file(handle, path, cells, wanted):
    stack = []
    cell = None
    pin = None
    continued = None
    types = {}
    for line in handle:
        if continued is not None:
            continued[1].append(line)
            if ";" in line or line.rstrip().endswith("}"):
                text = " ".join(part.strip().rstrip("\\") for part in continued[1])
                finish_statetable(cell, continued[0], text, path)
                continued = None
                for _ in range(line.count("}") - line.count("{")):
                    stack.pop()
            continue
        opening = line.count("{")
        closing = line.count("}")
        if opening:
            match = GROUP.match(line)
            kind = match.group(1) if match else "other"
            name = match.group(2).strip().strip('"') if match else ""
            if kind == "cell" and not stack[1:]:
                cell = Cell(name)
                if wanted is None or name in wanted:
                    cells[name] = cell
            elif cell is not None and kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                pin = name
                cell.pins[pin] = None
            elif cell is not None and kind in ("pin", "bus"):
                pin = None
            elif cell is not None and kind == "ff":
                names = [item.strip() for item in name.split(",")]
                cell.flop = [names[0], names[1] if len(names) > 1 else None, None, None]
            elif cell is not None and kind == "memory":
                cell.memory = True
            elif cell is not None and kind == "statetable":
                names = re.findall(r"\"([^\"]*)\"", line)
                if len(names) < 2:
                    raise LibertyError("%s: cannot read statetable of %s" % (path, cell.name))
                continued = ((names[0].split(), names[1].split()), [])
                rest = line.split("{", 1)[1]
                if "table" in rest:
                    continued[1].append(rest)
                    if ";" in rest:
                        finish_statetable(cell, continued[0], " ".join(continued[1]), path)
                        continued = None
                stack.append((kind, name))
                continue
            elif kind == "type" and not cell:
                types[name] = None
            stack.append((kind, name))
            if closing:
                stack.pop()
            continue
        if closing:
            for _ in range(closing):
                if stack:
                    kind, name = stack.pop()
                    if kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                        pin = None
                    if kind == "cell":
                        cell = None
            continue
        if cell is None or not stack:
            if stack and stack[-1][0] == "type":
                match = ATTRIBUTE.match(line)
                if match and match.group(1) == "bit_width":
                    types[stack[-1][1]] = int(match.group(2))
            continue
        match = ATTRIBUTE.match(line)
        if not match:
            continue
        key, value = match.group(1), match.group(2).strip().strip('"')
        top = stack[-1][0]
        if top in ("pin", "bus") and pin is not None and stack[-2][0] == "cell":
            if key == "direction":
                cell.pins[pin] = value
            elif key == "function":
                cell.functions[pin] = parse_expression(value)
            elif key == "state_function":
                cell.state_functions[pin] = parse_expression(value)
            elif key == "bus_type":
                if value not in types or types[value] is None:
                    raise LibertyError("%s: bus type %s of %s.%s unknown" % (path, value, cell.name, pin))
                cell.buses[pin] = types[value]
        elif top == "ff":
            if key == "next_state":
                cell.flop[2] = parse_expression(value)
            elif key == "clocked_on":
                cell.flop[3] = parse_expression(value)
        elif top == "cell":
            if key == "clock_gating_integrated_cell":
                cell.gating = value
    if stack:
        raise LibertyError("%s: %d groups left open at the end" % (path, len(stack)))


def finish_statetable(cell, names, text, path):
    match = re.search(r"table\s*:\s*\"(.*)\"", text)
    if not match:
        raise LibertyError("%s: cannot read the table of %s" % (path, cell.name))
    rows = []
    for row in match.group(1).split(","):
        parts = [part.split() for part in row.replace("\\", " ").split(":")]
        if len(parts) != 3:
            raise LibertyError("%s: cannot read statetable row %r of %s" % (path, row, cell.name))
        rows.append(parts)
    cell.statetable = (names[0], names[1], rows)


# CLOCK GATES
# The enable that a gate passes to its clock in the capture edge: the value of its
# latch while the clock is low, as a function of the other inputs of the table.
def gate_enable(cell):
    if cell.statetable is None:
        raise LibertyError("clock gate %s has no statetable" % cell.name)
    inputs, outputs, rows = cell.statetable
    if len(outputs) != 1:
        raise LibertyError("clock gate %s: statetable with %d states" % (cell.name, len(outputs)))
    state = outputs[0]
    clocks = [pin for pin in inputs if cell.pins.get(pin) == "input" and clock_pin(cell, pin)]
    if len(clocks) != 1:
        raise LibertyError("clock gate %s: no single clock pin in its statetable" % cell.name)
    clock = clocks[0]
    others = [pin for pin in inputs if pin != clock]

    # The gated clock must be the clock and the latch.
    outputs_of_cell = cell.outputs()
    if len(outputs_of_cell) != 1:
        raise LibertyError("clock gate %s has %d outputs" % (cell.name, len(outputs_of_cell)))
    gated = outputs_of_cell[0]
    function = cell.state_functions.get(gated) or cell.functions.get(gated)
    if function is None:
        raise LibertyError("clock gate %s: output %s has no function" % (cell.name, gated))
    for clock_value in (0, 1):
        for state_value in (0, 1):
            if evaluate(function, {clock: clock_value, state: state_value}) != (clock_value & state_value):
                raise LibertyError("clock gate %s: %s is not the clock and the latch" % (cell.name, gated))

    terms = []
    for combination in range(1 << len(others)):
        values = {pin: (combination >> index) & 1 for index, pin in enumerate(others)}
        result = None
        for row_inputs, _, row_next in rows:
            if len(row_inputs) != len(inputs) or len(row_next) != 1:
                raise LibertyError("clock gate %s: statetable row of the wrong width" % cell.name)
            if row_inputs[inputs.index(clock)] not in ("L", "-"):
                continue
            fits = all(row_inputs[inputs.index(pin)] in ("-", "H" if values[pin] else "L") for pin in others)
            if fits:
                if row_next[0] not in ("L", "H"):
                    raise LibertyError("clock gate %s: latch not transparent while the clock is low" % cell.name)
                result = 1 if row_next[0] == "H" else 0
                break
        if result is None:
            raise LibertyError("clock gate %s: statetable misses a case" % cell.name)
        if result:
            terms.append(("and", [("var", pin) if values[pin] else ("not", ("var", pin)) for pin in others]))
    if not terms:
        return clock, ("const", 0)
    return clock, ("or", terms)


def clock_pin(cell, pin):
    if cell.gating is None:
        return False
    # The clock of a gate's table is the pin that the gated output follows.
    function = cell.state_functions.get(cell.outputs()[0]) if cell.outputs() else None
    return function is not None and pin in variables(function)
