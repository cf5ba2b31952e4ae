import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\s*(\\\S+(?:\s+\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.=:])")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def name_of(token):
    if token.startswith("\\"):
        parts = token[1:].split()
        return parts[0] + (parts[1] if len(parts) > 1 else "")
    return token


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin: list of nets, most significant bit first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, bits)
        self.buses = {}          # name: [nets, most significant first]
        self.instances = []
        self.assigns = []        # (target net, source net or "1'b0"/"1'b1")


def tokenize(text, path):
    # Comments become blanks of the same lines, so that positions keep their line numbers.
    text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
    tokens = []
    starts = []
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise NetlistError("%s:%d: cannot read %r" % (path, line, rest[:40]))
            break
        tokens.append(match.group(1))
        starts.append(match.start(1))
        position = match.end()
        if position >= length:
            break
    return tokens, starts, text


def constant(token):
    match = re.match(r"^(\d+)'([bB])([01]+)$", token)
    if not match:
        return None
    return ["1'b" + bit for bit in match.group(3).rjust(int(match.group(1)), "0")]


def read_netlist(path, top):
    with open(path) as handle:
        tokens, starts, text = tokenize(handle.read(), path)
    modules = {}
    index = 0

    def where(position):
        return "%s:%d" % (path, text.count("\n", 0, starts[min(position, len(starts) - 1)]) + 1)

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            found = tokens[index] if index < len(tokens) else "the end"
            raise NetlistError("%s: expected %r, found %r" % (where(index), value, found))
        index += 1

    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError("%s: expected module, found %r" % (where(index), tokens[index]))
        index += 1
        module = Module(name_of(tokens[index]))
        modules[module.name] = module
        index += 1
        expect("(")
        while tokens[index] != ")":
            index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    high, low = int(tokens[index + 1]), int(tokens[index + 3])
                    width = (high, low)
                    index += 5
                while True:
                    name = name_of(tokens[index])
                    index += 1
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + step, step)]
                        module.buses[name] = bits
                    else:
                        bits = [name]
                    if word != "wire":
                        module.ports.append((name, word, bits))
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                index += 1
                target = name_of(tokens[index])
                index += 1
                expect("=")
                source = tokens[index]
                index += 1
                expect(";")
                value = constant(source)
                module.assigns.append((target, value[0] if value else name_of(source)))
            else:
                instance = Instance(word, name_of(tokens[index + 1]))
                index += 2
                expect("(")
                while tokens[index] != ")":
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    nets = []
                    if tokens[index] == "{":
                        index += 1
                        while tokens[index] != "}":
                            if tokens[index] != ",":
                                nets.extend(expand(module, tokens[index]))
                            index += 1
                        index += 1
                    elif tokens[index] != ")":
                        nets.extend(expand(module, tokens[index]))
                        index += 1
                    expect(")")
                    instance.pins[pin] = nets
                    if tokens[index] == ",":
                        index += 1
                index += 1
                expect(";")
                module.instances.append(instance)
        index += 1
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    if len(modules) > 1:
        raise NetlistError("%s: %d modules, a flat netlist has one" % (path, len(modules)))
    return modules[top]


def expand(module, token):
    value = constant(token)
    if value:
        return value
    name = name_of(token)
    return module.buses.get(name, [name])
