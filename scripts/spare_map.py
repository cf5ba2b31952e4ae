import argparse
import csv
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from block_names import BlockNames
from check_spares import (TIE_CELLS, default_lefs, find_groups, group_centres, manhattan, mean_point, read_def,
                          read_lefs, read_settings, spare_cells, unit_class, unit_registers)
from layout_picture import MACRO_FILL, MACRO_FRAME, add_layer, text_region

# LABELS
# Units are named in the block's own terms (scripts/block_names.py).
LANE_UNIT = re.compile(r"g_lane\[(\d+)\]\.u_(\w+)")
ROW_UNIT = re.compile(r"u_lag_correlator\.rows\[(\d+)\]")
LANE_LABELS = {
    "input_port": "in",
    "delay_generator": "gen",
    "delay_buffer": "dly",
    "farrow_filter": "far",
    "phase_rotator": "rot",
}
UNIT_LABELS = {
    "u_config_parser": "cfg",
    "u_status_generator": "stat",
    "u_lag_accumulator": "acc",
    "u_tracker": "trk",
    "u_lag_correlator": "lagc",
    "u_combiner": "comb",
    "u_requantizer": "req",
    "u_output_stage": "out",
    "u_reset_tree": "rst",
    "top": "top",
}

# PATCH
USED_COLUMNS = ["patch_instance", "master", "spare", "x_um", "y_um", "group"]
CONNECTION_COLUMNS = ["instance", "pin", "net", "net_kind", "change"]
NET_KINDS = {"base", "new", "tie"}
CHANGES = {"spare", "load", "kept"}
MARKED_INSTANCES = {"u_bit20": "bit 20"}

# STYLE
BACKGROUND = "#ffffff"
DIE_FILL = "#f2f2f2"
OUTLINE_COLOR = "#202020"
CLASS_COLORS = {"control": "#d7301f", "datapath": "#1f66c1"}
REACH_COLORS = {"control": "#f0b4a8", "datapath": "#a9c4e8"}
FLOP_COLOR = "#111111"
CROSS_COLOR = "#2d2d2d"
LABEL_COLOR = "#202020"
FREE_COLOR = "#ffffff"
FREE_FRAME = "#9a9a9a"
USED_COLOR = "#12a14a"
MARK_COLOR = "#000000"
LINE_COLOR = "#7b2fbf"

# SIZES (um)
MARGIN = 2.0
GROUP_HALF = 2.2
FLOP_GROWTH = 0.35
CROSS_ARM = 2.4
CROSS_HALF_WIDTH = 0.3
LABEL_HEIGHT = 2.6
LABEL_GAP = 0.8
LABEL_HALO = 0.4
LEGEND_LINE = 5.0
SPARE_GROWTH = 0.6
MARK_GAP = 0.6
LINE_WIDTH = 0.15
POSITION_TOLERANCE = 0.01
BASE_HALF = 0.5


def fail(message):
    sys.exit(f"spare_map: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draws the spare cell groups of a placed or routed DEF over the floorplan.")
    build = os.environ.get("BUILD_DIR", "build/gonzales_fsc")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path(build) / "5_detail_place.def")
    parser.add_argument("--out", type=Path, default=Path("runs/spare_cells.png"))
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reach", type=float, help="reach in um, over the spare_reach of the settings")
    parser.add_argument("--diamonds", action="store_true", help="draw the reach around each group")
    parser.add_argument("--used", type=Path, help="patch_map.csv whose spares are drawn as used")
    parser.add_argument("--connections", type=Path, help="patch_connections.csv whose joins to base cells are drawn")
    parser.add_argument("--derivative", default=os.environ.get("DERIVATIVE", "release"),
                        help="the derivative whose instance names the layout has (default DERIVATIVE or release)")
    arguments = parser.parse_args()
    if arguments.width < 400:
        fail(f"width {arguments.width} is too small for the labels")
    if arguments.connections and not arguments.used:
        fail("--connections needs --used")
    return arguments


def unit_label(unit):
    match = LANE_UNIT.fullmatch(unit)
    if match:
        return f"L{match.group(1)} {LANE_LABELS.get(match.group(2), match.group(2)[:4])}"
    match = ROW_UNIT.fullmatch(unit)
    if match:
        return f"rows{match.group(1)}"
    return UNIT_LABELS.get(unit, unit.replace("u_", "", 1)[:5])


# SHAPES
def dbox(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def cross(point):
    x, y = point
    return [dbox(x - CROSS_ARM, y - CROSS_HALF_WIDTH, x + CROSS_ARM, y + CROSS_HALF_WIDTH),
            dbox(x - CROSS_HALF_WIDTH, y - CROSS_ARM, x + CROSS_HALF_WIDTH, y + CROSS_ARM)]


def diamond(point, radius):
    x, y = point
    outer = [db.DPoint(x - radius, y), db.DPoint(x, y + radius), db.DPoint(x + radius, y), db.DPoint(x, y - radius)]
    return db.DPolygon(outer)


def place_label(layout, text, point, taken):
    """Returns the text beside a point, on the first side that keeps it clear of the taken boxes."""
    gap = CROSS_ARM + LABEL_GAP
    half_width = text_region(layout, text, LABEL_HEIGHT, db.DPoint(0, 0), False).bbox().width() * layout.dbu / 2
    first = None
    for distance in (1.0, 2.0, 3.0):
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            centre = db.DPoint(point[0] + dx * (gap * distance + half_width),
                               point[1] + dy * (gap * distance + LABEL_HEIGHT / 2))
            region = text_region(layout, text, LABEL_HEIGHT, centre, False)
            box = region.bbox().to_dtype(layout.dbu).enlarged(LABEL_HALO, LABEL_HALO)
            if first is None:
                first = (region, box)
            if not any(box.overlaps(other) for other in taken):
                return region, box
    return first


# PATCH FILES
def read_rows(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            header = reader.fieldnames or []
            missing = [column for column in columns if column not in header]
            if missing:
                fail(f"{path} has no column {', '.join(missing)}")
            rows = []
            for row in reader:
                if None in row or None in row.values():
                    fail(f"{path}:{reader.line_num}: unparsed line, expected {len(header)} fields")
                rows.append((reader.line_num, row))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_used(path, design, spares):
    used = {}
    for line, row in read_rows(path, USED_COLUMNS):
        spare = row["spare"]
        if not spare or not row["patch_instance"]:
            fail(f"{path}:{line}: no spare or patch instance")
        if spare not in design["components"]:
            fail(f"{path}:{line}: {spare} is not in the DEF")
        if spare not in spares:
            fail(f"{path}:{line}: {spare} is no spare logic cell")
        if spares[spare]["master"] != row["master"]:
            fail(f"{path}:{line}: {spare} is {spares[spare]['master']} in the DEF, not {row['master']}")
        if spare in used:
            fail(f"{path}:{line}: {spare} is listed twice")
        try:
            listed = (float(row["x_um"]), float(row["y_um"]))
        except ValueError:
            fail(f"{path}:{line}: unparsed position {row['x_um']!r}, {row['y_um']!r}")
        centre = spares[spare]["centre"]
        if not centre or manhattan(listed, centre) > POSITION_TOLERANCE:
            fail(f"{path}:{line}: {spare} is listed at ({row['x_um']}, {row['y_um']}), "
                 f"but the DEF places it at {centre}, so the record belongs to another layout")
        used[spare] = row
    return used


def find_marks(used, path):
    marks = {}
    for spare, row in used.items():
        if row["group"]:
            marks.setdefault(row["group"] + " group", []).append(spare)
        if row["patch_instance"] in MARKED_INSTANCES:
            marks.setdefault(MARKED_INSTANCES[row["patch_instance"]], []).append(spare)
    for instance in MARKED_INSTANCES:
        if not any(row["patch_instance"] == instance for row in used.values()):
            fail(f"{path} does not place {instance}")
    return marks


def net_driver(design, masters, net):
    drivers = [instance for instance, pin in design["nets"][net]
               if instance in design["components"]
               and pin in masters.get(design["components"][instance]["master"], {}).get("outputs", ())]
    if len(drivers) != 1:
        fail(f"net {net} has {len(drivers)} driving cells, so its base cell is unknown")
    return drivers[0]


def read_joins(path, design, masters, spares):
    """Returns the pairs of spare and base cell that the patch joins, and the spares it names."""
    rows = read_rows(path, CONNECTION_COLUMNS)
    by_net = {}
    for line, row in rows:
        instance, pin, net = row["instance"], row["pin"], row["net"]
        if row["net_kind"] not in NET_KINDS or row["change"] not in CHANGES:
            fail(f"{path}:{line}: unparsed line, net_kind {row['net_kind']!r} or change {row['change']!r} is unknown")
        if instance not in design["components"]:
            fail(f"{path}:{line}: {instance} is not in the DEF")
        if net not in design["nets"]:
            fail(f"{path}:{line}: net {net} is not in the DEF")
        if (instance, pin) not in design["nets"][net]:
            fail(f"{path}:{line}: {instance}/{pin} is not on net {net} in the DEF")
        by_net.setdefault(net, []).append(row)

    joins = []
    for line, row in rows:
        instance, net = row["instance"], row["net"]
        if row["net_kind"] == "base" and instance in spares:
            pair = (instance, net_driver(design, masters, net))
        elif row["change"] == "load" and instance not in spares:
            sources = [other["instance"] for other in by_net[net] if other["instance"] in spares
                       and other["pin"] in masters[spares[other["instance"]]["master"]]["outputs"]]
            if len(sources) != 1:
                fail(f"{path}:{line}: net {net} has {len(sources)} driving spares")
            pair = (sources[0], instance)
        else:
            continue
        if pair not in joins:
            joins.append(pair)
    return joins, set(row["instance"] for line, row in rows if row["instance"] in spares)


def count_classes(group_classes):
    counts = {}
    for name in group_classes.values():
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    arguments = parse_arguments()
    try:
        names = BlockNames(arguments.derivative, arguments.settings)
        macro_masters, reach = read_settings(arguments.settings, arguments.reach)
        lef_dir = Path(default_lefs()[0]).parent
        masters = read_lefs(default_lefs() + [str(lef_dir / f"{name}.lef") for name in sorted(macro_masters)])
        design = read_def(str(arguments.def_file), masters, with_nets=bool(arguments.connections))
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")

    groups, offenders = find_groups(design)
    if not groups:
        fail(f"{arguments.def_file} has no spare groups")
    for offender in offenders:
        print(f"spare_map: warning, {offender}")
    centres = group_centres(groups)
    units, unplaced = unit_registers(design, names)
    if not units:
        fail(f"{arguments.def_file} has no registers")
    unit_centres = {unit: mean_point(points) for unit, points in units.items()}
    if unplaced:
        fail(f"{len(unplaced)} registers are not placed, such as {unplaced[0]}")
    macros = [c["box"] for c in design["components"].values()
              if masters.get(c["master"], {}).get("class") == "BLOCK" and c.get("box")]
    if not macros:
        fail(f"{arguments.def_file} has no placed SRAM")

    spares = {name: component for name, number, kind, level, component in spare_cells(groups)
              if kind not in TIE_CELLS}
    spare_groups = {name: number for name, number, kind, level, component in spare_cells(groups)}
    used, marks, joins = {}, {}, []
    if arguments.used:
        used = read_used(arguments.used, design, spares)
        marks = find_marks(used, arguments.used)
    if arguments.connections:
        joins, patched = read_joins(arguments.connections, design, masters, spares)
        strays = sorted(patched ^ set(used))
        if strays:
            fail(f"{arguments.connections} and {arguments.used} do not name the same spares, for example {strays[0]}")
    if arguments.used:
        for name in list(spares) + [base for spare, base in joins]:
            if not design["components"][name].get("box"):
                fail(f"{name} is not placed in {arguments.def_file}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_map")
    layers = {}
    for number, name in enumerate(["die", "outline", "macros", "reach control", "reach datapath", "group control",
                                   "group datapath", "flops", "free", "used", "marks", "lines", "joined",
                                   "crosses", "halo", "labels"]):
        layers[name] = layout.layer(db.LayerInfo(1000 + number, 0, name))

    # FLOORPLAN
    die = db.DPolygon([db.DPoint(x, y) for x, y in design["die"]])
    top.shapes(layers["die"]).insert(die)
    top.shapes(layers["outline"]).insert(die)
    for box in macros:
        top.shapes(layers["macros"]).insert(dbox(*box))

    # GROUPS
    group_classes = {}
    for number, centre in sorted(centres.items()):
        nearest = min(unit_centres, key=lambda unit: manhattan(unit_centres[unit], centre))
        group_classes[number] = unit_class(nearest)
        if arguments.diamonds:
            top.shapes(layers["reach " + group_classes[number]]).insert(diamond(centre, reach))
        x, y = centre
        top.shapes(layers["group " + group_classes[number]]).insert(
            dbox(x - GROUP_HALF, y - GROUP_HALF, x + GROUP_HALF, y + GROUP_HALF))
    for number, cells in groups.items():
        for suffix, component in cells.items():
            if suffix.startswith("flop_") and component.get("box"):
                x0, y0, x1, y1 = component["box"]
                top.shapes(layers["flops"]).insert(dbox(x0, y0, x1, y1).enlarged(FLOP_GROWTH, FLOP_GROWTH))

    # PATCH
    # A row is 0.27 um high, about a pixel at the usual width. Each spare keeps its width
    # and is stretched away from the middle of its group to stay visible.
    tiles = {}
    if arguments.used:
        for name, component in spares.items():
            x0, y0, x1, y1 = component["box"]
            middle = centres[spare_groups[name]][1]
            if (y0 + y1) / 2 >= middle:
                tiles[name] = dbox(x0, y0, x1, y1 + SPARE_GROWTH)
            else:
                tiles[name] = dbox(x0, y0 - SPARE_GROWTH, x1, y1)
            top.shapes(layers["used" if name in used else "free"]).insert(tiles[name])
    mark_boxes = {}
    for label, names in marks.items():
        box = db.DBox()
        for name in names:
            box += tiles[name]
        mark_boxes[label] = box.enlarged(MARK_GAP, MARK_GAP)
        top.shapes(layers["marks"]).insert(mark_boxes[label])
    for spare, base in joins:
        start = db.DPoint(*spares[spare]["centre"])
        x, y = design["components"][base]["centre"]
        top.shapes(layers["lines"]).insert(db.DPath([start, db.DPoint(x, y)], LINE_WIDTH))
        top.shapes(layers["joined"]).insert(dbox(x - BASE_HALF, y - BASE_HALF, x + BASE_HALF, y + BASE_HALF))

    # UNITS
    taken = [dbox(x - GROUP_HALF, y - GROUP_HALF, x + GROUP_HALF, y + GROUP_HALF) for x, y in centres.values()]
    for centre in unit_centres.values():
        for arm in cross(centre):
            top.shapes(layers["crosses"]).insert(arm)
            taken.append(arm)
    halo = round(LABEL_HALO / layout.dbu)
    for unit, centre in sorted(unit_centres.items(), key=lambda item: (item[1][1], item[1][0])):
        region, box = place_label(layout, unit_label(unit), centre, taken)
        taken.append(box)
        top.shapes(layers["labels"]).insert(region)
        top.shapes(layers["halo"]).insert(region.sized(halo))
    taken += mark_boxes.values()
    for label, box in sorted(mark_boxes.items()):
        centre = box.center()
        region, label_box = place_label(layout, label, (centre.x, centre.y), taken)
        taken.append(label_box)
        top.shapes(layers["labels"]).insert(region)
        top.shapes(layers["halo"]).insert(region.sized(halo))

    # LEGEND
    # It goes into the notch, the one part of the die box that holds no cells.
    xs = sorted(set(p[0] for p in design["die"]))
    ys = sorted(set(p[1] for p in design["die"]))
    if len(xs) == 3 and len(ys) == 3:
        left, top_y = xs[1] + 8.0, ys[2] - 6.0
    else:
        left, top_y = xs[-1] + 8.0, ys[-1] - 6.0
    entries = [
        ("group control", f"spare group, nearest unit is control ({sum(1 for c in group_classes.values() if c == 'control')})"),
        ("group datapath", f"spare group, nearest unit is datapath ({sum(1 for c in group_classes.values() if c == 'datapath')})"),
        ("flops", "spare flops"),
        ("crosses", "register centre of a unit"),
        ("macros", "SRAM"),
    ]
    if arguments.diamonds:
        entries.append(("reach datapath", f"reach of a group, {reach:g} um Manhattan"))
    if arguments.used:
        entries += [
            ("used", f"spare used by the patch ({len(used)})"),
            ("free", f"free spare logic cell ({len(spares) - len(used)})"),
            ("marks", "marked: " + ", ".join(sorted(marks))),
        ]
    if arguments.connections:
        entries.append(("lines", f"new join of a spare to a base cell ({len(joins)})"))
    for row, (layer, text) in enumerate(entries):
        y = top_y - row * LEGEND_LINE
        x = left + GROUP_HALF
        if layer == "crosses":
            for arm in cross((x, y)):
                top.shapes(layers[layer]).insert(arm)
        elif layer in ("flops", "used", "free"):
            top.shapes(layers[layer]).insert(dbox(x - 1.0, y - 0.5, x + 1.0, y + 0.5))
        elif layer == "lines":
            top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x - GROUP_HALF, y), db.DPoint(x, y)], LINE_WIDTH))
            top.shapes(layers["joined"]).insert(dbox(x - BASE_HALF, y - BASE_HALF, x + BASE_HALF, y + BASE_HALF))
        elif layer.startswith("reach"):
            top.shapes(layers[layer]).insert(diamond((x, y), GROUP_HALF))
        else:
            top.shapes(layers[layer]).insert(dbox(x - GROUP_HALF, y - GROUP_HALF, x + GROUP_HALF, y + GROUP_HALF))
        region = text_region(layout, text, LABEL_HEIGHT, db.DPoint(0, 0), False)
        width = region.bbox().width() * layout.dbu
        region = text_region(layout, text, LABEL_HEIGHT, db.DPoint(x + GROUP_HALF + 2.0 + width / 2, y), False)
        top.shapes(layers["labels"]).insert(region)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, "die", layers["die"], DIE_FILL, DIE_FILL)
    for name in ("control", "datapath"):
        add_layer(view, "reach " + name, layers["reach " + name], REACH_COLORS[name], REACH_COLORS[name], pattern=1)
    add_layer(view, "macros", layers["macros"], MACRO_FILL, MACRO_FRAME, width=2)
    add_layer(view, "outline", layers["outline"], OUTLINE_COLOR, OUTLINE_COLOR, width=3, pattern=1)
    for name in ("control", "datapath"):
        add_layer(view, "group " + name, layers["group " + name], CLASS_COLORS[name], CLASS_COLORS[name])
    add_layer(view, "flops", layers["flops"], FLOP_COLOR, FLOP_COLOR)
    add_layer(view, "free", layers["free"], FREE_COLOR, FREE_FRAME)
    add_layer(view, "used", layers["used"], USED_COLOR, USED_COLOR)
    add_layer(view, "lines", layers["lines"], LINE_COLOR, LINE_COLOR)
    add_layer(view, "joined", layers["joined"], LINE_COLOR, LINE_COLOR)
    add_layer(view, "marks", layers["marks"], MARK_COLOR, MARK_COLOR, width=2, pattern=1)
    add_layer(view, "crosses", layers["crosses"], CROSS_COLOR, CROSS_COLOR)
    add_layer(view, "halo", layers["halo"], BACKGROUND, BACKGROUND)
    add_layer(view, "labels", layers["labels"], LABEL_COLOR, LABEL_COLOR)
    view.max_hier()

    # The diamonds reach past the die and are cut at its box.
    bounds = db.DBox()
    for name, index in layers.items():
        if not name.startswith("reach"):
            bounds += top.dbbox_per_layer(index)
    bounds = bounds.enlarged(MARGIN, MARGIN)
    height = round(arguments.width * bounds.height() / bounds.width())
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.out), arguments.width, height, 0, 2, 0, bounds, False)
    flops = sum(1 for cells in groups.values() for suffix in cells if suffix.startswith("flop_"))
    print(f"spare_map: {len(groups)} groups ({', '.join(f'{n} {c}' for c, n in sorted(count_classes(group_classes).items()))}), "
          f"{flops} spare flops, {len(unit_centres)} units, reach {reach:g} um")
    if arguments.used:
        places = [f"{label} in group " + ", ".join(sorted(set(f"{spare_groups[name]:02d}" for name in names)))
                  for label, names in sorted(marks.items())]
        print(f"spare_map: {len(used)} of {len(spares)} spare logic cells used, {len(joins)} joins to base cells, "
              + ", ".join(places))
    print(f"spare_map: wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
