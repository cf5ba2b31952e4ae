"""Checks a block's abstract against its routed DEF: nothing in the notch, and every layout shape blocked."""

import argparse
import os
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"check_abstract: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed layout")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF (default: the kit's)")
    parser.add_argument("--cell-lef", type=Path, action="append",
                        help="LEF of the cells in the layout (default: the kit's LVT and SLVT cells and the SRAMs)")
    parser.add_argument("--free-layers", nargs="*", default=["M8", "M9"],
                        help="layers that the abstract must leave free over the whole block")
    arguments = parser.parse_args()
    if arguments.tech_lef is None or arguments.cell_lef is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set, so give --tech-lef and --cell-lef")
        lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
        arguments.tech_lef = arguments.tech_lef or lef_dir / "asap7_tech_1x_201209.lef"
        arguments.cell_lef = arguments.cell_lef or [
            lef_dir / "asap7sc7p5t_28_L_1x_220121a.lef",
            lef_dir / "asap7sc7p5t_28_SL_1x_220121a.lef",
            lef_dir / "asap7sc7p5t_28_R_1x_220121a.lef",
            lef_dir / "fakeram7_256x32.lef",
            lef_dir / "fakeram_256x64.lef",
        ]
    for path in [arguments.lef, arguments.def_file, arguments.tech_lef, *arguments.cell_lef]:
        if not path.is_file():
            fail(f"{path} is missing")
    return arguments


# LEF
def lef_lines(path):
    """Yields the words of each line, without comments and quoted strings."""
    quoted = False
    with open(path) as source:
        for line in source:
            if quoted or '"' in line:
                kept = []
                for character in line:
                    if character == '"':
                        quoted = not quoted
                    elif not quoted:
                        kept.append(character)
                line = "".join(kept)
            yield line.split("#", 1)[0].split()


def lef_blocks(path):
    """Yields (keyword, name, lines) for each top-level block such as LAYER, VIA or MACRO."""
    block = None
    for words in lef_lines(path):
        if not words:
            continue
        if block is None:
            if words[-1] != ";" and words[0] != "END":
                block = (words[0], words[1] if len(words) > 1 else words[0], [])
        elif words[0] == "END" and words[1:] == [block[1]]:
            yield block
            block = None
        else:
            block[2].append(words)
    if block is not None:
        fail(f"{path}: {block[0]} {block[1]} has no END")


class Units:
    def __init__(self, per_micron):
        self.per_micron = per_micron

    def lef(self, text):
        value = float(text) * self.per_micron
        if abs(value - round(value)) > 1e-6:
            fail(f"{text} um is off the grid of {self.per_micron} units per micron")
        return round(value)

    def microns(self, box):
        return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(
            *(value / self.per_micron for value in (box.left, box.bottom, box.right, box.top)))


def rect(words, units, source):
    """Reads 'RECT [MASK n] x1 y1 x2 y2 ;' into a box."""
    values = words[1:-1]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if len(values) != 4 or words[-1] != ";":
        fail(f"{source}: cannot read '{' '.join(words)}'")
    x1, y1, x2, y2 = (units.lef(value) for value in values)
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_macro(name, lines, units, source):
    """Returns the size and the shapes {(kind, layer): [box]} of a MACRO, kind being PIN or OBS."""
    size = None
    shapes = defaultdict(list)
    kind = layer = None
    for words in lines:
        key = words[0]
        if key == "SIZE":
            size = (units.lef(words[1]), units.lef(words[3]))
        elif key == "ORIGIN" and (units.lef(words[1]), units.lef(words[2])) != (0, 0):
            fail(f"{source}: {name} has an origin away from 0 0")
        elif key in ("PIN", "OBS"):
            kind, layer = key, None
        elif key == "LAYER" and kind:
            layer = words[1]
        elif key == "RECT" and kind:
            if layer is None:
                fail(f"{source}: {name} has a rectangle before any layer")
            shapes[(kind, layer)].append(rect(words, units, f"{source}: {name}"))
        elif key in ("POLYGON", "PATH", "VIA") and kind:
            fail(f"{source}: {name} has a {key} shape, which this check does not read")
    if size is None:
        fail(f"{source}: {name} has no SIZE")
    return size, shapes


def read_technology(path, units):
    """Returns the layer types, the routing layers' default widths and the vias' shapes."""
    types, widths, vias = {}, {}, {}
    for keyword, name, lines in lef_blocks(path):
        if keyword == "LAYER":
            for words in lines:
                if words[0] == "TYPE":
                    types.setdefault(name, words[1])
                elif words[0] == "WIDTH" and len(words) == 3:
                    widths.setdefault(name, units.lef(words[1]))
        elif keyword == "VIA":
            shapes, layer = [], None
            for words in lines:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    shapes.append((layer, rect(words, units, f"{path}: via {name}")))
                elif words[0] in ("POLYGON", "VIARULE"):
                    fail(f"{path}: via {name} has a {words[0]}, which this check does not read")
            vias[name] = shapes
    return types, widths, vias


# DEF
def def_statements(path, section, required=True):
    """Yields the words of each statement of a DEF section, a statement ending at ';'."""
    inside = False
    words = []
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.split()[:1] == [section]
                continue
            if line.split()[:2] == ["END", section]:
                if words:
                    fail(f"{path}: {section} ends inside a statement")
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if inside or required:
        fail(f"{path}: no complete {section} section")


def read_header(path):
    per_micron, outline = None, None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                per_micron = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
                if len(points) == 2:
                    outline = db.Polygon(db.Box(points[0], points[1]))
                elif len(points) >= 4:
                    outline = db.Polygon(points)
            elif words[:1] == ["COMPONENTS"]:
                break
    if per_micron is None or outline is None:
        fail(f"{path}: no UNITS or DIEAREA before COMPONENTS")
    return Units(per_micron), outline


def half(value, source):
    if value % 2:
        fail(f"{source}: odd width {value}, whose half is off the grid")
    return value // 2


def read_def_vias(path):
    """Returns {name: [(layer, box)]} for the vias that the DEF defines itself."""
    vias = {}
    for words in def_statements(path, "VIAS", required=False):
        name = words[1]
        fields = defaultdict(list)
        key = None
        for word in words[2:-1]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key].append([])
            elif word not in ("(", ")"):
                fields[key][-1].append(word)
        shapes = []
        if "VIARULE" in fields:
            unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
            if unknown:
                fail(f"{path}: via {name} has {' '.join(sorted(unknown))}, which this check does not read")
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            enclosure = [int(value) for value in fields["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
            origin = [int(value) for value in fields.get("ORIGIN", [["0", "0"]])[0]]
            offset = [int(value) for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            width = half(columns * cut_width + (columns - 1) * space_x, f"via {name}")
            height = half(rows * cut_height + (rows - 1) * space_y, f"via {name}")
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.append((layer, db.Box(x - width - enclose_x, y - height - enclose_y,
                                             x + width + enclose_x, y + height + enclose_y)))
            shapes.append((cut, db.Box(-width, -height, width, height)))
        elif set(fields) == {"RECT"}:
            for layer, *numbers in fields["RECT"]:
                x1, y1, x2, y2 = (int(value) for value in numbers)
                shapes.append((layer, db.Box(x1, y1, x2, y2)))
        else:
            fail(f"{path}: via {name} has {' '.join(sorted(fields))}, which this check does not read")
        vias[name] = shapes
    return vias


def read_def_rules(path):
    """Returns {rule: {layer: width}} for the non-default rules that the DEF defines."""
    rules = {}
    for words in def_statements(path, "NONDEFAULTRULES", required=False):
        widths = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                if words[index + 3] != "WIDTH":
                    fail(f"{path}: rule {words[1]} gives {layer} no width")
                widths[layer] = int(words[index + 4])
                index += 5
            else:
                index += 1
        rules[words[1]] = widths
    return rules


# DEF orientations as rotations and mirrors about the cell's origin.
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def placement(orient, x, y, width, height, source):
    """The transformation that puts a cell's lower left corner, once oriented, at (x, y)."""
    if orient not in ORIENTATIONS:
        fail(f"{source}: unknown orientation {orient}")
    turn = db.Trans(ORIENTATIONS[orient], 0, 0)
    box = turn * db.Box(0, 0, width, height)
    return db.Trans(ORIENTATIONS[orient], x - box.left, y - box.bottom)


class Wiring:
    """Turns the routing of NETS and SPECIALNETS statements into shapes.

    A regular wire runs half its width past each end point, and a special wire ends flush
    with them, unless a point gives its own extension.
    """

    STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

    def __init__(self, widths, vias, add, source, rules=None):
        self.widths, self.vias, self.add, self.source = widths, vias, add, source
        self.rules = rules or {}
        self.count = 0

    def statement(self, words, special):
        layer = None
        width = 0
        last = None
        index = 0
        rule = {}
        if "NONDEFAULTRULE" in words:
            name = words[words.index("NONDEFAULTRULE") + 1]
            if name not in self.rules:
                fail(f"{self.source}: {words[1]} takes the rule {name}, which the DEF does not define")
            rule = self.rules[name]
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in self.STARTS or word == "NEW":
                index += 2 if word == "+" else 1
                layer = words[index]
                index += 1
                if special:
                    width = int(words[index])
                    index += 1
                else:
                    width = self.widths.get(layer)
                    if width is None:
                        fail(f"{self.source}: {words[1]} runs on {layer}, which has no default width")
                    # A tapered segment takes the default width, others the net's rule.
                    if words[index] == "TAPER":
                        index += 1
                    elif words[index] == "TAPERRULE":
                        fail(f"{self.source}: {words[1]} has a TAPERRULE, which this check does not read")
                    else:
                        width = rule.get(layer, width)
                last = None
            elif word == "+":
                key = words[index + 1]
                if layer is not None and key in ("SHAPE", "MASK"):
                    index += 3
                elif layer is not None and key in ("STYLE", "TAPER", "TAPERRULE"):
                    fail(f"{self.source}: {words[1]} has a {key}, which this check does not read")
                else:
                    layer = None
                    index += 2
            elif layer is None:
                index += 1
            elif word == "(":
                end = words.index(")", index)
                point = words[index + 1:end]
                x = last[0] if point[0] == "*" and last else int(point[0])
                y = last[1] if point[1] == "*" and last else int(point[1])
                extension = int(point[2]) if len(point) > 2 else 0 if special else half(width, self.source)
                if last is not None:
                    self.segment(layer, width, last, (x, y, extension), words[1])
                last = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:end])
                self.add(layer, db.Box(last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                end = words.index(")", index)
                last = (int(words[index + 2]), int(words[index + 3]), half(width, self.source))
                index = end + 1
            elif word == ";":
                index += 1
            else:
                shapes = self.vias.get(word)
                if shapes is None or last is None:
                    fail(f"{self.source}: cannot read '{word}' in the routing of {words[1]}")
                for via_layer, box in shapes:
                    self.add(via_layer, box.moved(last[0], last[1]))
                others = [via_layer for via_layer, _ in shapes if via_layer != layer and via_layer in self.widths]
                layer = others[-1] if others else layer
                index += 1
        self.count += 1

    def segment(self, layer, width, start, end, net):
        (x1, y1, e1), (x2, y2, e2) = start, end
        side = half(width, self.source)
        if y1 == y2:
            (x1, e1), (x2, e2) = sorted([(x1, e1), (x2, e2)])
            self.add(layer, db.Box(x1 - e1, y1 - side, x2 + e2, y1 + side))
        elif x1 == x2:
            (y1, e1), (y2, e2) = sorted([(y1, e1), (y2, e2)])
            self.add(layer, db.Box(x1 - side, y1 - e1, x1 + side, y2 + e2))
        else:
            fail(f"{self.source}: {net} has a diagonal wire on {layer}")


def main():
    arguments = parse_arguments()
    units, outline = read_header(arguments.def_file)
    types, widths, tech_vias = read_technology(arguments.tech_lef, units)
    cut_layers = {name for name, kind in types.items() if kind == "CUT"}

    layout = db.Layout(False)
    layout.dbu = 1.0 / units.per_micron
    top = layout.create_cell("layout")
    abstract_cell = layout.create_cell("abstract")
    layers = {}

    def layer_index(name):
        if name not in layers:
            layers[name] = layout.layer(db.LayerInfo(name))
        return layers[name]

    def add(name, box):
        top.shapes(layer_index(name)).insert(box)

    # ABSTRACT
    blocks = [block for block in lef_blocks(arguments.lef) if block[0] == "MACRO"]
    if len(blocks) != 1:
        fail(f"{arguments.lef}: expected one MACRO, found {len(blocks)}")
    _, macro_name, lines = blocks[0]
    size, abstract = read_macro(macro_name, lines, units, arguments.lef)
    for (kind, name), boxes in abstract.items():
        for box in boxes:
            abstract_cell.shapes(layer_index(name)).insert(box)

    failures = []
    box = outline.bbox()
    if box.p1 != db.Point(0, 0) or (box.width(), box.height()) != size:
        failures.append(f"SIZE {size[0] / units.per_micron:g} BY {size[1] / units.per_micron:g} is not "
                        f"the outline's bounding box {units.microns(box)}")
    inside = db.Region(outline)
    notch = db.Region(box) - inside
    print(f"check_abstract: outline {units.microns(box)} with {outline.num_points_hull()} corners, "
          f"notch area {notch.area() / units.per_micron ** 2:.1f} um2")

    for (kind, name), boxes in sorted(abstract.items()):
        shapes = db.Region()
        for shape in boxes:
            shapes.insert(shape)
        outside = shapes - inside
        if not outside.is_empty():
            failures.append(f"{kind} shapes on {name} reach outside the outline, "
                            f"within {units.microns(outside.bbox())}")
        if kind == "OBS" and name in arguments.free_layers:
            failures.append(f"{len(boxes)} obstructions on {name}, which must stay free")

    # LAYOUT
    masters = {}
    for path in arguments.cell_lef:
        for keyword, name, lines in lef_blocks(path):
            if keyword == "MACRO":
                masters[name] = read_macro(name, lines, units, path)
    master_cells = {}
    component_count = 0
    for words in def_statements(arguments.def_file, "COMPONENTS"):
        instance, master = words[1], words[2]
        if master not in masters:
            fail(f"{arguments.def_file}: no LEF given for {master} of {instance}")
        try:
            at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        except StopIteration:
            fail(f"{arguments.def_file}: {instance} is not placed")
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        if master not in master_cells:
            cell = layout.create_cell(master)
            for (_, name), boxes in masters[master][1].items():
                for shape in boxes:
                    cell.shapes(layer_index(name)).insert(shape)
            master_cells[master] = cell
        width, height = masters[master][0]
        trans = placement(orient, x, y, width, height, instance)
        top.insert(db.CellInstArray(master_cells[master].cell_index(), trans))
        component_count += 1

    pin_count = 0
    for words in def_statements(arguments.def_file, "PINS"):
        ports = []
        index = 2
        while index < len(words):
            key = words[index + 1] if words[index] == "+" else None
            if key == "PORT" or key == "LAYER" and not ports:
                ports.append({"shapes": [], "trans": None})
            if key == "LAYER":
                first = words.index("(", index)
                second = words.index("(", first + 1)
                x1, y1, x2, y2 = (int(word) for word in words[first + 1:first + 3] + words[second + 1:second + 3])
                ports[-1]["shapes"].append((words[index + 2], db.Box(x1, y1, x2, y2)))
                index = second + 4
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                if orient not in ORIENTATIONS:
                    fail(f"{arguments.def_file}: pin {words[1]} has the unknown orientation {orient}")
                ports[-1]["trans"] = db.Trans(ORIENTATIONS[orient], x, y)
                index += 7
            elif key in ("POLYGON", "VIA"):
                fail(f"{arguments.def_file}: pin {words[1]} has a {key}, which this check does not read")
            else:
                index += 1
        for port in ports:
            if port["trans"] is None:
                fail(f"{arguments.def_file}: pin {words[1]} is not placed")
            for name, shape in port["shapes"]:
                add(name, port["trans"] * shape)
        pin_count += 1

    vias = dict(tech_vias)
    vias.update(read_def_vias(arguments.def_file))
    rules = read_def_rules(arguments.def_file)
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        wiring = Wiring(widths, vias, add, arguments.def_file, rules)
        for words in def_statements(arguments.def_file, section):
            wiring.statement(words, special)
        print(f"check_abstract: {wiring.count} {section.lower()} read")
    print(f"check_abstract: {component_count} components of {len(master_cells)} masters and {pin_count} pins read")

    # COVER
    # What is left of a layer's shapes once the abstract's shapes inside the outline are
    # taken away either lies in the notch or has nothing above it.
    unchecked = 0
    print(f"{'layer':8s} {'shapes':>9s} {'abstract':>9s} {'uncovered':>10s}")
    for name in sorted(layers, key=lambda layer: list(types).index(layer) if layer in types else len(types)):
        index = layers[name]
        shapes = db.Region(top.begin_shapes_rec(index))
        if name in cut_layers:
            unchecked += shapes.count()
            continue
        if shapes.is_empty():
            continue
        cover = db.Region(abstract_cell.begin_shapes_rec(index))
        left = shapes - (cover & inside)
        outside = left - inside
        uncovered = left & inside
        print(f"{name:8s} {shapes.count():9d} {cover.count():9d} {uncovered.count():10d}")
        if not outside.is_empty():
            failures.append(f"layout shapes on {name} lie outside the outline, within {units.microns(outside.bbox())}")
        if not uncovered.is_empty():
            first = min(uncovered.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
            failures.append(f"{uncovered.count()} areas on {name} have no obstruction or pin above them, "
                            f"the first at {units.microns(first.bbox())}")
    print(f"check_abstract: {unchecked} shapes on cut layers not checked, since the abstract blocks the metal on each side")

    if failures:
        for failure in failures:
            print(f"check_abstract: {failure}")
        fail(f"{len(failures)} failures in {arguments.lef}")
    print(f"check_abstract: {arguments.lef} blocks every shape of {arguments.def_file} and leaves the notch "
          f"and {' '.join(arguments.free_layers)} free")


if __name__ == "__main__":
    main()
