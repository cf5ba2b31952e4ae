"""Draws a routed DEF as a floorplan picture: die outline, SRAMs by role and pin edges over dimmed routing."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from block_names import BlockNames

# ROLES
# The SRAMs are told apart by their instance names in the block's own terms
# (scripts/block_names.py), as synthesis flattens the lane loop and the SRAM wrappers.
MACRO_ROLES = {"delay": "delay buffer ant{}", "lag": "lag-sum memory"}
PIN_GROUPS = [
    (re.compile(r"ant[0-3]_t(data|user|valid)(\[\d+\])?"), "antenna inputs"),
    (re.compile(r"out_t(data|user|valid)(\[\d+\])?"), "stream outputs"),
    (re.compile(r"clk|rst_n"), "clock and reset"),
    (re.compile(r"scan_(en|in|out)(\[\d+\])?"), "scan"),
]

# STYLE
BACKGROUND = "#ffffff"
ROUTING_COLORS = {
    "M2": "#d2d6dc",
    "M3": "#c9ced6",
    "M4": "#c3c9d2",
    "M5": "#bcc3cd",
    "M6": "#b5bdc8",
    "M7": "#aeb7c3",
}
CELL_COLOR = "#dde3dd"
OUTLINE_COLOR = "#202020"
MACRO_FILL = "#f3d27a"
MACRO_FRAME = "#8a5a00"
LABEL_COLOR = "#202020"
GROUP_COLORS = {
    "antenna inputs": "#1f66c1",
    "stream outputs": "#1a9641",
    "clock and reset": "#d7301f",
    "scan": "#8e44ad",
}

# SIZES (um)
MARGIN = 1.5
MARK_GAP = 0.3
MARK_DEPTH = 2.0
MARK_HALF_WIDTH = 0.4
CLUSTER_GAP = 5.0
LABEL_SPACING = 0.8
LABEL_HALO = 0.5
EDGE_LABEL_HEIGHT = 2.6
MACRO_LABEL_HEIGHT = 2.8


def fail(message):
    sys.exit(f"layout_picture: {message}")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        fail(f"{path} is missing")
    return path


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF files, technology first (default: the kit's LVT and SLVT cells and SRAMs)")
    parser.add_argument("--derivative", default=os.environ.get("DERIVATIVE", "release"),
                        help="the derivative whose instance names the DEF has (default DERIVATIVE or release)")
    arguments = parser.parse_args()
    if arguments.lef is None:
        lef_dir = platform_dir() / "lef"
        arguments.lef = [lef_dir / "asap7_tech_1x_201209.lef"]
        arguments.lef += [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
        arguments.lef += sorted(lef_dir.glob("fakeram*.lef"))
    if arguments.width < 100:
        fail(f"width {arguments.width} is too small for the labels")
    for path in [arguments.def_file, *arguments.lef]:
        if not path.is_file():
            fail(f"{path} is missing")
    return arguments


# LEF AND DEF
def read_lef_macros(paths):
    """Returns the class and size in microns of every LEF macro."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    macros[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                    macros[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"] and macros[name]["size"] is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return macros


def statements(path):
    """Yields the DEF statements as word lists, split at each semicolon and END line."""
    words = []
    with open(path) as source:
        for line in source:
            if line.split()[:1] == ["END"]:
                yield line.split()
                continue
            for word in line.split():
                if word == ";":
                    yield words
                    words = []
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield words
                    words = []
                else:
                    words.append(word)


def placement(words):
    """Returns the point and orientation that follow PLACED, FIXED or COVER, or None."""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path):
    design = {"dbu": None, "outline": None, "components": [], "pins": []}
    section = None
    finished = set()
    for words in statements(path):
        if not words:
            continue
        keyword = words[0]
        if keyword == "END" and len(words) == 2 and words[1] == section:
            finished.add(section)
            section = None
            if finished >= {"COMPONENTS", "PINS"}:
                break
        elif section == "COMPONENTS" and keyword == "-":
            design["components"].append((words[1].replace("\\", ""), words[2], placement(words)))
        elif section == "PINS" and keyword == "-":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design["pins"].append((words[1].replace("\\", ""), use, placement(words)))
        elif section is None and keyword in ("COMPONENTS", "PINS"):
            section = keyword
        elif section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["dbu"] = int(words[3])
        elif section is None and keyword == "DIEAREA":
            values = [int(word) for word in words if word.lstrip("-").isdigit()]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            if len(points) < 4:
                fail(f"{path}: cannot read the outline from '{' '.join(words)}'")
            design["outline"] = points
    if design["dbu"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if design["outline"] is None:
        fail(f"{path} has no DIEAREA")
    for name in ("COMPONENTS", "PINS"):
        if name not in finished:
            fail(f"{path} has no complete {name} section")
    return design


# MACROS AND PINS
def macro_role(instance, names):
    role, lane = names.sram_role(instance)
    if role is None:
        fail(f"no role for macro instance {instance}")
    return MACRO_ROLES[role].format(lane)


def find_macros(design, lef_macros, names):
    """Returns the label and box in microns of every component whose master is a LEF block."""
    dbu = design["dbu"]
    missing = sorted({master for _, master, _ in design["components"] if master not in lef_macros})
    if missing:
        fail(f"no LEF for {len(missing)} masters: {', '.join(missing[:10])}")
    macros = []
    for instance, master, place in design["components"]:
        if lef_macros[master]["class"] != "BLOCK":
            continue
        if place is None:
            fail(f"macro {instance} is not placed")
        x, y, orientation = place
        if lef_macros[master]["size"] is None:
            fail(f"LEF macro {master} has no SIZE")
        width, height = lef_macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        macros.append((macro_role(instance, names), box))
    return macros


def pin_group(name):
    for pattern, label in PIN_GROUPS:
        if pattern.fullmatch(name):
            return label
    fail(f"no group for pin {name}")


def nearest_edge(outline, point):
    """Returns the outline edge closest to a point as (start, end)."""
    best = None
    for start, end in zip(outline, outline[1:] + outline[:1]):
        x = min(max(point.x, min(start.x, end.x)), max(start.x, end.x))
        y = min(max(point.y, min(start.y, end.y)), max(start.y, end.y))
        distance = point.distance(db.DPoint(x, y))
        if best is None or distance < best[0]:
            best = (distance, start, end)
    return best[1], best[2]


def pin_marks(design, die):
    """Returns, per group, the pin marks outside the die and the edge clusters to label."""
    dbu = design["dbu"]
    outline = [db.DPoint(x / dbu, y / dbu) for x, y in design["outline"]]
    marks, positions = {}, {}
    for name, use, place in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            fail(f"pin {name} is not placed")
        group = pin_group(name)
        point = db.DPoint(place[0] / dbu, place[1] / dbu)
        start, end = nearest_edge(outline, point)
        vertical = start.x == end.x
        if vertical:
            outward = 1 if not die.inside(db.DPoint(start.x + MARK_GAP, point.y)) else -1
            near, far = start.x + outward * MARK_GAP, start.x + outward * (MARK_GAP + MARK_DEPTH)
            box = db.DBox(near, point.y - MARK_HALF_WIDTH, far, point.y + MARK_HALF_WIDTH)
            edge = ("x", start.x, outward)
            along = point.y
        else:
            outward = 1 if not die.inside(db.DPoint(point.x, start.y + MARK_GAP)) else -1
            near, far = start.y + outward * MARK_GAP, start.y + outward * (MARK_GAP + MARK_DEPTH)
            box = db.DBox(point.x - MARK_HALF_WIDTH, near, point.x + MARK_HALF_WIDTH, far)
            edge = ("y", start.y, outward)
            along = point.x
        marks.setdefault(group, []).append(box)
        positions.setdefault((group, edge), []).append(along)
    if not marks:
        fail("no signal pins in the DEF")
    return marks, positions


def clusters(values):
    """Splits the pin positions along an edge where they lie further apart than CLUSTER_GAP."""
    values = sorted(values)
    groups = [[values[0]]]
    for value in values[1:]:
        if value - groups[-1][-1] > CLUSTER_GAP:
            groups.append([])
        groups[-1].append(value)
    return groups


# DRAWING
def text_region(layout, text, height, center, vertical):
    """Returns a text as polygons of the given line height, centred on a point."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
    middle = region.bbox().center()
    region.move(-middle.x, -middle.y)
    placement = db.ICplxTrans(1.0, 90 if vertical else 0, False,
                              round(center.x / layout.dbu), round(center.y / layout.dbu))
    return region.transformed(placement)


def load_layout(arguments):
    options = db.LoadLayoutOptions()
    # The supply straps are left out, as they would hide everything below M7, and the
    # reader warns once for every layer it drops for them.
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    if len(layout.top_cells()) != 1:
        fail(f"expected one top cell, found {len(layout.top_cells())}")
    return layout


def edge_labels(layout, positions):
    """Returns one label per group and edge, beside its largest pin cluster that leaves the others clear."""
    entries = [(group, edge, clusters(values)) for (group, edge), values in positions.items()]
    # A group with a single cluster has no other place to go, so it is placed first.
    entries.sort(key=lambda entry: (len(entry[2]), entry[0]))
    spacing = round(LABEL_SPACING / layout.dbu)
    taken, labels = [], []
    for group, (axis, level, outward), candidates in entries:
        offset = level + outward * (MARK_GAP + MARK_DEPTH + LABEL_SPACING + EDGE_LABEL_HEIGHT / 2)
        chosen = None
        for cluster in sorted(candidates, key=len, reverse=True):
            middle = (cluster[0] + cluster[-1]) / 2
            center = db.DPoint(offset, middle) if axis == "x" else db.DPoint(middle, offset)
            region = text_region(layout, group, EDGE_LABEL_HEIGHT, center, axis == "x")
            clear = not any(region.bbox().enlarged(spacing, spacing).overlaps(box) for box in taken)
            if chosen is None or clear:
                chosen = region
            if clear:
                break
        taken.append(chosen.bbox())
        labels.append((group, chosen))
    return labels


def add_layer(view, name, index, fill, frame, width=1, pattern=0):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int(frame.lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    arguments = parse_arguments()
    lef_macros = read_lef_macros(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = db.DPolygon([db.DPoint(x / dbu, y / dbu) for x, y in design["outline"]])
    try:
        names = BlockNames(arguments.derivative)
    except (OSError, ValueError) as error:
        fail(f"cannot read the instance names of the settings: {error}")
    macros = find_macros(design, lef_macros, names)
    if not macros:
        fail(f"{arguments.def_file} has no macros (components whose LEF master is of CLASS BLOCK)")
    marks, positions = pin_marks(design, die)

    layout = load_layout(arguments)
    top = layout.top_cell()
    layer_index = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    missing = [name for name in ["M1.PIN", *ROUTING_COLORS] if name not in layer_index]
    if missing:
        fail(f"no layers {', '.join(missing)} in the layout read from {arguments.def_file}")

    # OVERLAY SHAPES
    outline_layer = layout.layer(db.LayerInfo(1000, 0, "die outline"))
    macro_layer = layout.layer(db.LayerInfo(1001, 0, "macros"))
    halo_layer = layout.layer(db.LayerInfo(1002, 0, "label halo"))
    label_layer = layout.layer(db.LayerInfo(1003, 0, "labels"))
    halo = round(LABEL_HALO / layout.dbu)
    top.shapes(outline_layer).insert(die)
    for label, box in macros:
        top.shapes(macro_layer).insert(box)
        vertical = box.height() > box.width()
        region = text_region(layout, label, MACRO_LABEL_HEIGHT, box.center(), vertical)
        top.shapes(label_layer).insert(region)
        top.shapes(halo_layer).insert(region.sized(halo))

    group_layers = {}
    for number, (group, boxes) in enumerate(sorted(marks.items())):
        group_layers[group] = layout.layer(db.LayerInfo(1010 + number, 0, group))
        for box in boxes:
            top.shapes(group_layers[group]).insert(box)
    for group, region in edge_labels(layout, positions):
        top.shapes(group_layers[group]).insert(region)
        top.shapes(halo_layer).insert(region.sized(halo))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, "cells", layer_index["M1.PIN"], CELL_COLOR, CELL_COLOR)
    for name, color in ROUTING_COLORS.items():
        add_layer(view, name, layer_index[name], color, color)
    add_layer(view, "macros", macro_layer, MACRO_FILL, MACRO_FRAME, width=3)
    add_layer(view, "die outline", outline_layer, OUTLINE_COLOR, OUTLINE_COLOR, width=3, pattern=1)
    add_layer(view, "label halo", halo_layer, BACKGROUND, BACKGROUND)
    for group, index in group_layers.items():
        add_layer(view, group, index, GROUP_COLORS[group], GROUP_COLORS[group])
    add_layer(view, "labels", label_layer, LABEL_COLOR, LABEL_COLOR)
    view.max_hier()

    bounds = db.DBox()
    for index in [outline_layer, halo_layer, *group_layers.values()]:
        bounds += top.dbbox_per_layer(index)
    bounds = bounds.enlarged(MARGIN, MARGIN)
    height = round(arguments.width * bounds.height() / bounds.width())
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.out), arguments.width, height, 0, 2, 0, bounds, False)
    print(f"layout_picture: {len(macros)} macros ({', '.join(label for label, _ in macros)}), "
          f"{sum(len(boxes) for boxes in marks.values())} signal pins in {len(marks)} groups")
    print(f"layout_picture: wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
