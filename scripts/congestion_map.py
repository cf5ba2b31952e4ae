import argparse
import os
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_picture import (LABEL_COLOR, MACRO_FRAME, OUTLINE_COLOR, add_layer, placement, read_lef_macros,
                            statements, text_region)

# LAYERS
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# SCALE
# Each band starts at its share of the tracks and runs to the next one.
BANDS = [
    (0.00, "#ffffff", "under 25%"),
    (0.25, "#c6dbef", "25 to 50%"),
    (0.50, "#6baed6", "50 to 70%"),
    (0.70, "#ffe066", "70 to 85%"),
    (0.85, "#fd8d3c", "85 to 100%"),
    (1.00, "#d7301f", "100% and over"),
]
HIGH_MARK = 0.9
FULL_MARK = 1.0
WORST_COUNT = 10

# STYLE
BACKGROUND = "#ffffff"
SWATCH_FRAME = "#9a9a9a"
PEAK_COLOR = "#000000"

# SIZES (um)
MARGIN = 2.0
LABEL_HEIGHT = 2.4
LABEL_HALO = 0.4
LEGEND_LINE = 3.7
LEGEND_INSET = 5.0
SWATCH_HALF = 1.4
PEAK_GAP = 1.0


def fail(message):
    sys.exit(f"congestion_map: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Draws the usage of the routing tracks by the global route guides, per gcell, over the floorplan.")
    parser.add_argument("--def", dest="def_file", metavar="DEF", type=Path, required=True,
                        help="DEF of the same layout, for the die, tracks, gcell grid and SRAMs")
    parser.add_argument("--guides", type=Path, required=True, help="route guides as written after global routing")
    parser.add_argument("--out", type=Path, required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--report", type=Path, help="text report to write")
    parser.add_argument("--title", help="line that names the run in the legend")
    parser.add_argument("--wires-only", action="store_true",
                        help="count only guides that span two gcells or more, leaving out via stacks and pin gcells")
    parser.add_argument("--gcell", type=float, metavar="UM",
                        help="gcell size in um (default: the DEF GCELLGRID, else the commonest guide width)")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF files, technology first (default: the kit's technology LEF and SRAMs)")
    arguments = parser.parse_args()
    if arguments.lef is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("FLOW_HOME is not set, so give the LEF files with --lef")
        lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
        arguments.lef = [lef_dir / "asap7_tech_1x_201209.lef", *sorted(lef_dir.glob("fakeram*.lef"))]
    if arguments.width < 400:
        fail(f"width {arguments.width} is too small for the legend")
    if arguments.gcell is not None and arguments.gcell <= 0:
        fail(f"gcell size {arguments.gcell} must be positive")
    for path in [arguments.def_file, arguments.guides, *arguments.lef]:
        if not path.is_file():
            fail(f"{path} is missing")
    return arguments


# LEF AND DEF
def read_directions(paths):
    """Returns the preferred direction, X for vertical and Y for horizontal tracks, of every LEF routing layer."""
    directions = {}
    for path in paths:
        layer = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif layer and words[:1] == ["DIRECTION"]:
                    directions[layer] = {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(words[1])
                elif layer and words == ["END", layer]:
                    layer = None
    return directions


def read_def(path):
    design = {"dbu": None, "outline": None, "tracks": {}, "gcells": {"X": set(), "Y": set()}, "components": []}
    section = None
    try:
        for words in statements(path):
            if not words:
                continue
            keyword = words[0]
            if section == "COMPONENTS":
                if words == ["END", "COMPONENTS"]:
                    break
                if keyword == "-":
                    design["components"].append((words[1].replace("\\", ""), words[2], placement(words)))
            elif keyword == "COMPONENTS":
                section = keyword
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                if len(points) < 4:
                    fail(f"{path}: cannot read the outline from '{' '.join(words)}'")
                design["outline"] = points
            elif keyword == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                layers = words[words.index("LAYER") + 1:]
                for layer in layers:
                    positions = design["tracks"].setdefault(layer, {"X": set(), "Y": set()})[axis]
                    positions.update(start + index * step for index in range(count))
            elif keyword == "GCELLGRID":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                design["gcells"][axis].update(start + index * step for index in range(count))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    except (IndexError, ValueError):
        fail(f"{path}: cannot read the statement '{' '.join(words)[:80]}'")
    if design["dbu"] is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if design["outline"] is None:
        fail(f"{path} has no DIEAREA")
    return design


def find_macros(design, lef_macros):
    """Returns the box in DEF units of every component whose master is a LEF block."""
    dbu = design["dbu"]
    boxes = []
    for instance, master, place in design["components"]:
        if master not in lef_macros or lef_macros[master]["class"] != "BLOCK":
            continue
        if place is None:
            fail(f"macro {instance} is not placed")
        width, height = lef_macros[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0], place[1]
        boxes.append(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    return boxes


def track_directions(design, directions):
    result = {}
    for layer in ROUTING_LAYERS:
        tracks = design["tracks"].get(layer)
        if not tracks or not (tracks["X"] or tracks["Y"]):
            fail(f"the DEF has no TRACKS on {layer}")
        axis = directions.get(layer)
        if axis is None:
            present = [name for name in ("X", "Y") if tracks[name]]
            if len(present) != 1:
                fail(f"no preferred direction for {layer} in the LEF, and the DEF has tracks both ways")
            axis = present[0]
        if not tracks[axis]:
            fail(f"the DEF has no {axis} tracks on {layer}, its preferred direction")
        result[layer] = axis
    return result


# GUIDES
def read_guides(path):
    """Returns the guide boxes on the counted layers, per net, as (layer, x0, y0, x1, y1)."""
    nets = {}
    name, boxes = None, None
    number = 0
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                if name is None:
                    if len(words) != 1 or words[0] in ("(", ")"):
                        fail(f"{path}:{number}: expected a net name, found '{line.strip()[:60]}'")
                    name = words[0]
                elif boxes is None:
                    if words != ["("]:
                        fail(f"{path}:{number}: expected '(' after net {name}, found '{line.strip()[:60]}'")
                    boxes = nets.setdefault(name, [])
                elif words == [")"]:
                    name, boxes = None, None
                else:
                    if len(words) != 5:
                        fail(f"{path}:{number}: expected 'x0 y0 x1 y1 layer', found '{line.strip()[:60]}'")
                    x0, y0, x1, y1 = (int(word) for word in words[:4])
                    if x1 <= x0 or y1 <= y0:
                        fail(f"{path}:{number}: empty guide box")
                    if words[4] in ROUTING_LAYERS:
                        boxes.append((words[4], x0, y0, x1, y1))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    except ValueError:
        fail(f"{path}:{number}: coordinates are not integers")
    if name is not None:
        fail(f"{path}: the guides of net {name} are not closed")
    if not nets:
        fail(f"{path} holds no guides")
    if not any(nets.values()):
        fail(f"{path} holds no guides on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    return nets


# GRID
def grid_lines(low, high, starts):
    lines = sorted(value for value in starts if low <= value < high)
    if not lines or lines[0] != low:
        lines.insert(0, low)
    return lines + [high]


def steps(low, high, step):
    """Returns the gcell starts from low. The remainder at the high end joins the last gcell, as in the router."""
    return range(low, low + (high - low) // step * step, step)


def gcell_grid(arguments, design, nets, die_box):
    """Returns the gcell edges along x and y and where the grid came from."""
    dbu = design["dbu"]
    if arguments.gcell is not None:
        step = round(arguments.gcell * dbu)
        source = "--gcell"
        starts = {"X": steps(die_box.left, die_box.right, step), "Y": steps(die_box.bottom, die_box.top, step)}
    elif design["gcells"]["X"] and design["gcells"]["Y"]:
        source = "DEF GCELLGRID"
        starts = design["gcells"]
    else:
        widths = Counter(x1 - x0 for boxes in nets.values() for _, x0, _, x1, _ in boxes)
        step = widths.most_common(1)[0][0]
        source = "guide widths"
        starts = {"X": steps(die_box.left, die_box.right, step), "Y": steps(die_box.bottom, die_box.top, step)}
    xs = grid_lines(die_box.left, die_box.right, starts["X"])
    ys = grid_lines(die_box.bottom, die_box.top, starts["Y"])
    return xs, ys, source


# USAGE
def count_demand(nets, xs, ys, source, wires_only):
    """Returns, per layer, the number of nets whose guides cover each gcell (index column * rows + row)."""
    column_of = {x: index for index, x in enumerate(xs)}
    row_of = {y: index for index, y in enumerate(ys)}
    rows = len(ys) - 1
    demand = {layer: [0] * ((len(xs) - 1) * rows) for layer in ROUTING_LAYERS}
    for name, boxes in nets.items():
        covered = {}
        for layer, x0, y0, x1, y1 in boxes:
            try:
                c0, c1, r0, r1 = column_of[x0], column_of[x1], row_of[y0], row_of[y1]
            except KeyError:
                fail(f"a guide of net {name} ({x0} {y0} {x1} {y1} {layer}) is off the gcell grid from the {source}")
            if wires_only and c1 - c0 == 1 and r1 - r0 == 1:
                continue
            cells = covered.setdefault(layer, set())
            for column in range(c0, c1):
                cells.update(range(column * rows + r0, column * rows + r1))
        for layer, cells in covered.items():
            counts = demand[layer]
            for cell in cells:
                counts[cell] += 1
    return demand


def capacities(design, axes, xs, ys):
    """Returns, per layer, the tracks across each gcell."""
    rows = len(ys) - 1
    result = {}
    for layer, axis in axes.items():
        positions = sorted(design["tracks"][layer][axis])
        if axis == "X":
            per_column = spans(positions, xs)
            result[layer] = [per_column[cell // rows] for cell in range((len(xs) - 1) * rows)]
        else:
            per_row = spans(positions, ys)
            result[layer] = [per_row[cell % rows] for cell in range((len(xs) - 1) * rows)]
    return result


def spans(positions, lines):
    counts = [0] * (len(lines) - 1)
    index = 0
    for position in positions:
        if position < lines[0] or position > lines[-1]:
            continue
        while index < len(counts) - 1 and position >= lines[index + 1]:
            index += 1
        counts[index] += 1
    return counts


def band_of(usage):
    band = 0
    for index, (start, _, _) in enumerate(BANDS):
        if usage >= start:
            band = index
    return band


# REPORT
def microns(value, dbu):
    return f"{value / dbu:.2f}"


def write_report(path, arguments, design, xs, ys, source, nets, inside, demand, capacity, axes, worst):
    dbu = design["dbu"]
    rows = len(ys) - 1
    pitch = (xs[1] - xs[0]) / dbu
    lines = [
        "Global route congestion estimate",
        "",
        *([f"run     {arguments.title}"] if arguments.title else []),
        f"guides  {arguments.guides}",
        f"DEF     {arguments.def_file}",
        f"grid    {len(xs) - 1} x {rows} gcells of {pitch:g} um (from the {source}), {len(inside)} inside the die",
        f"nets    {sum(1 for boxes in nets.values() if boxes)} with guides on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}",
        "",
        "This is an estimate from the route guides, not the router's own usage. A net counts once in every",
        "gcell and layer that one of its guides covers, via stacks included, against the tracks of the",
        "layer's preferred direction that cross the gcell. Blockages, power straps, pin access and the",
        "router's layer adjustment are not modelled. Usage is demand over tracks. The means are taken over",
        "every gcell in the die, the SRAMs included.",
    ]
    if arguments.wires_only:
        lines += ["Guides of a single gcell (via stacks, pin gcells, short stubs) are left out."]
    lines += [
        "",
        f"{'layer':<6}{'dir':<5}{'tracks':>8}{'mean':>8}{'peak':>8}{'>=90%':>8}{'>=100%':>8}  peak gcell (um)",
    ]
    for layer in [*ROUTING_LAYERS, "all"]:
        if layer == "all":
            values = [(max(demand[name][cell] / capacity[name][cell] for name in ROUTING_LAYERS), cell) for cell in inside]
            direction, tracks = "", ""
        else:
            values = [(demand[layer][cell] / capacity[layer][cell], cell) for cell in inside]
            direction = "V" if axes[layer] == "X" else "H"
            tracks = Counter(capacity[layer][cell] for cell in inside).most_common(1)[0][0]
        mean = sum(value for value, _ in values) / len(values)
        peak, cell = max(values, key=lambda entry: (entry[0], -entry[1]))
        high = sum(1 for value, _ in values if value >= HIGH_MARK)
        full = sum(1 for value, _ in values if value >= FULL_MARK)
        column, row = divmod(cell, rows)
        where = f"({microns(xs[column], dbu)}, {microns(ys[row], dbu)}) ({microns(xs[column + 1], dbu)}, {microns(ys[row + 1], dbu)})"
        label = "max" if layer == "all" else layer
        lines.append(f"{label:<6}{direction:<5}{tracks:>8}{mean:>8.1%}{peak:>8.1%}{high:>8}{full:>8}  {where}")
    lines += ["", "The row max takes the highest usage over the layers in every gcell. Tracks is the commonest count.",
              "", f"Worst {len(worst)} gcells", "",
              f"{'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}  {'layer':<6}{'nets':>6}{'tracks':>8}{'usage':>8}"]
    for usage, cell, layer in worst:
        column, row = divmod(cell, rows)
        lines.append(f"{microns(xs[column], dbu):>8}{microns(ys[row], dbu):>8}{microns(xs[column + 1], dbu):>8}"
                     f"{microns(ys[row + 1], dbu):>8}  {layer:<6}{demand[layer][cell]:>6}{capacity[layer][cell]:>8}{usage:>8.1%}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# DRAWING
def legend_origin(outline, dbu):
    """Returns the top left corner of the legend in um, in the notch of an L outline or beside any other."""
    xs = sorted(set(x for x, _ in outline))
    ys = sorted(set(y for _, y in outline))
    if len(xs) == 3 and len(ys) == 3 and (xs[2], ys[2]) not in outline:
        return xs[1] / dbu + LEGEND_INSET, ys[2] / dbu - LEGEND_INSET
    return xs[-1] / dbu + LEGEND_INSET, ys[-1] / dbu - LEGEND_INSET


def left_text(layout, text, x, y):
    """Returns a text whose left end is at x, centred on y (um)."""
    width = text_region(layout, text, LABEL_HEIGHT, db.DPoint(0, 0), False).bbox().width() * layout.dbu
    return text_region(layout, text, LABEL_HEIGHT, db.DPoint(x + width / 2, y), False)


def main():
    arguments = parse_arguments()
    directions = read_directions(arguments.lef[:1])
    lef_macros = read_lef_macros(arguments.lef)
    design = read_def(arguments.def_file)
    axes = track_directions(design, directions)
    nets = read_guides(arguments.guides)

    dbu = design["dbu"]
    die = db.Polygon([db.Point(x, y) for x, y in design["outline"]])
    die_box = die.bbox()
    xs, ys, source = gcell_grid(arguments, design, nets, die_box)
    if len(xs) < 3 or len(ys) < 3:
        fail(f"the gcell grid from the {source} has only {len(xs) - 1} x {len(ys) - 1} gcells")
    rows = len(ys) - 1
    cell_count = (len(xs) - 1) * rows
    demand = count_demand(nets, xs, ys, source, arguments.wires_only)
    capacity = capacities(design, axes, xs, ys)

    # GCELLS IN THE DIE
    # A gcell that the notch edge cuts is kept whole, as the router keeps it.
    inside = []
    for cell in range(cell_count):
        column, row = divmod(cell, rows)
        if die.touches(db.Box(xs[column] + 1, ys[row] + 1, xs[column + 1] - 1, ys[row + 1] - 1)):
            inside.append(cell)
    for layer in ROUTING_LAYERS:
        empty = [cell for cell in inside if capacity[layer][cell] == 0]
        if empty:
            column, row = divmod(empty[0], rows)
            fail(f"{len(empty)} gcells have no {layer} track, the first at "
                 f"({microns(xs[column], dbu)}, {microns(ys[row], dbu)}) um; the gcells are too small for the tracks")
    stray = sum(demand[layer][cell] for layer in ROUTING_LAYERS for cell in set(range(cell_count)) - set(inside))
    if stray:
        print(f"congestion_map: {stray} gcell counts lie outside the die outline and are left out")

    highest = {}
    for cell in inside:
        usage, layer = max((demand[name][cell] / capacity[name][cell], name) for name in ROUTING_LAYERS)
        highest[cell] = (usage, layer)
    worst = sorted(((usage, cell, layer) for cell, (usage, layer) in highest.items()),
                   key=lambda entry: (-entry[0], entry[1]))[:WORST_COUNT]
    peak, peak_cell, peak_layer = worst[0]
    mean = sum(usage for usage, _ in highest.values()) / len(highest)
    if arguments.report:
        write_report(arguments.report, arguments, design, xs, ys, source, nets, inside, demand, capacity, axes, worst)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion_map")
    layers = {}
    for number, name in enumerate([*(f"band {index}" for index in range(len(BANDS))), "outline", "macros",
                                   "peak", "swatches", "halo", "labels"]):
        layers[name] = layout.layer(db.LayerInfo(1000 + number, 0, name))
    bands = [db.Region() for _ in BANDS]
    for cell, (usage, _) in highest.items():
        column, row = divmod(cell, rows)
        bands[band_of(usage)].insert(db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]))
    die_region = db.Region(die)
    for index, region in enumerate(bands):
        top.shapes(layers[f"band {index}"]).insert(region & die_region)
    top.shapes(layers["outline"]).insert(die)
    for box in find_macros(design, lef_macros):
        top.shapes(layers["macros"]).insert(box)

    # PEAK
    column, row = divmod(peak_cell, rows)
    gap = round(PEAK_GAP * dbu)
    peak_box = db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]).enlarged(gap, gap)
    top.shapes(layers["peak"]).insert(peak_box)
    label = text_region(layout, f"peak {peak:.0%}", LABEL_HEIGHT, db.DPoint(0, 0), False)
    width = label.bbox().width() * layout.dbu
    centre = peak_box.to_dtype(layout.dbu).center()
    above = peak_box.top * layout.dbu + PEAK_GAP + LABEL_HEIGHT / 2
    if above + LABEL_HEIGHT > die_box.top * layout.dbu:
        above = peak_box.bottom * layout.dbu - PEAK_GAP - LABEL_HEIGHT / 2
    x = min(max(centre.x, die_box.left * layout.dbu + width / 2 + PEAK_GAP),
            die_box.right * layout.dbu - width / 2 - PEAK_GAP)
    label = text_region(layout, f"peak {peak:.0%}", LABEL_HEIGHT, db.DPoint(x, above), False)
    top.shapes(layers["labels"]).insert(label)
    top.shapes(layers["halo"]).insert(label.sized(round(LABEL_HALO * dbu)))

    # LEGEND
    peak_x = (xs[column] + xs[column + 1]) / 2 / dbu
    peak_y = (ys[row] + ys[row + 1]) / 2 / dbu
    left, y = legend_origin(design["outline"], dbu)
    texts = ["Route guide usage of M2 to M7 tracks",
             "highest layer per gcell" + (", wires only" if arguments.wires_only else "")]
    if arguments.title:
        texts.append(arguments.title)
    for text in texts:
        top.shapes(layers["labels"]).insert(left_text(layout, text, left, y))
        y -= LEGEND_LINE
    y -= LEGEND_LINE / 2
    for index, (_, _, text) in enumerate(BANDS):
        swatch = db.DBox(left, y - SWATCH_HALF, left + 2 * SWATCH_HALF, y + SWATCH_HALF)
        top.shapes(layers[f"band {index}"]).insert(swatch)
        top.shapes(layers["swatches"]).insert(swatch)
        top.shapes(layers["labels"]).insert(left_text(layout, text, left + 2 * SWATCH_HALF + 1.5, y))
        y -= LEGEND_LINE
    swatch = db.DBox(left, y - SWATCH_HALF, left + 2 * SWATCH_HALF, y + SWATCH_HALF)
    top.shapes(layers["macros"]).insert(swatch)
    top.shapes(layers["labels"]).insert(left_text(layout, "SRAM", left + 2 * SWATCH_HALF + 1.5, y))
    y -= LEGEND_LINE * 3 / 2
    for text in [f"peak {peak:.0%} on {peak_layer} at ({peak_x:.1f}, {peak_y:.1f}) um",
                 f"mean {mean:.0%}, gcells of {(xs[1] - xs[0]) / dbu:g} um",
                 "no blockages or pin access modelled"]:
        top.shapes(layers["labels"]).insert(left_text(layout, text, left, y))
        y -= LEGEND_LINE

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, color, _) in enumerate(BANDS):
        add_layer(view, f"band {index}", layers[f"band {index}"], color, color)
    add_layer(view, "swatches", layers["swatches"], SWATCH_FRAME, SWATCH_FRAME, pattern=1)
    add_layer(view, "macros", layers["macros"], MACRO_FRAME, MACRO_FRAME, width=2, pattern=1)
    add_layer(view, "outline", layers["outline"], OUTLINE_COLOR, OUTLINE_COLOR, width=3, pattern=1)
    add_layer(view, "peak", layers["peak"], PEAK_COLOR, PEAK_COLOR, width=2, pattern=1)
    add_layer(view, "halo", layers["halo"], BACKGROUND, BACKGROUND)
    add_layer(view, "labels", layers["labels"], LABEL_COLOR, LABEL_COLOR)
    view.max_hier()

    bounds = top.dbbox().enlarged(MARGIN, MARGIN)
    height = round(arguments.width * bounds.height() / bounds.width())
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.out), arguments.width, height, 0, 2, 0, bounds, False)
    print(f"congestion_map: {len(xs) - 1} x {rows} gcells from the {source}, {len(nets)} nets; "
          f"peak {peak:.1%} on {peak_layer} at ({peak_x:.2f}, {peak_y:.2f}) um, mean of the highest {mean:.1%}")
    if arguments.report:
        print(f"congestion_map: wrote {arguments.report}")
    print(f"congestion_map: wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
