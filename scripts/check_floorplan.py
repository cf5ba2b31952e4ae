#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from block_names import BlockNames, read_tables

# TARGETS
# Each outline has a fixed core box. The release L is the one that 53% utilization of
# release 1.0's netlist gave at an aspect ratio of 1.6. There the synthesized netlist
# may fill the L to 58% and the placed one to 65%. The compact L is 85% of the release
# L's bounding box, so the same netlist starts at about 62.5%. Its bars follow the
# first compact trial, which placed at 69.8% and routed and closed at 72.5%.
OUTLINE_PLANS = {
    "release": {"core_width": 203.904, "core_height": 127.44, "utilization_max": 0.58, "placed_max": 0.65},
    "compact": {"core_width": 187.488, "core_height": 117.18, "utilization_max": 0.64, "placed_max": 0.72},
}
# Each derivative has its delay SRAM and the share of W that their row takes, with the
# channels between them. The release's four fakeram7_256x32 take 0.29 W. The long-baseline
# derivative's fakeram_256x64 are twice as wide, and its row of 0.454 W keeps the release's
# channel of 6.426 um. It is laid out in the release L alone, where its SRAMs add 1,405 um2
# to the release's netlist, so it has bars of its own there. Its first two trials filled the
# L to 63.4% and 63.7% synthesized and 69.9% and 70.2% placed, about as full as the compact
# L's first trial (62.5% and 69.8%), and routed as that one did with no violation. So it
# takes the compact L's placed bar, and a synthesized bar that leaves, as the compact's
# does, over a point (about 250 um2) for the RTL to grow.
DERIVATIVE_PLANS = {
    "release": {"delay_sram": "fakeram7_256x32", "delay_row_share": 0.29, "bars": {}},
    "deep": {"delay_sram": "fakeram_256x64", "delay_row_share": 0.454,
             "bars": {"release": {"utilization_max": 0.65, "placed_max": 0.72}}},
}
ASPECT_RATIO = 1.6
NOTCH_SHARE = 0.5
CLOCK_SHARE = 0.42
CLOCK_TOLERANCE = 0.02
LAG_SRAM_X = (-19.0, -2.0)          # from the notch edge x = W/2
LAG_SRAM_Y = (2.0, 44.0)            # from the notch edge y = H/2
LAG_SRAM_TOLERANCE = 0.5
TOP_LAYER = "M7"
CHAIN_COUNT = 8
LAG_SRAM = "fakeram_256x64"
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("  " + message)


def plain(name):
    return name.replace("\\", "")


# INPUTS
# The settings' plain values, their outline and derivative tables, and the regions, whose
# shares may name a value of the derivative's entry.
def read_settings(path, derivative):
    values = {}
    regions = {}
    tables = read_tables(path)
    entry = tables.get("derivative_table", {}).get(derivative, {})
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
            if match:
                values[match.group(1)] = match.group(2)
            match = re.match(r"^set\s+region\((\w+)\)\s+(?:\{([^}]*)\}|\[list\s+([^]]*)\])\s*$", line)
            if match:
                shares = []
                for word in (match.group(2) or match.group(3)).split():
                    if word.startswith("$"):
                        if word[1:] not in entry:
                            raise ValueError("region %s names %s, which the %s derivative does not set"
                                             % (match.group(1), word, derivative))
                        word = entry[word[1:]]
                    shares.append(float(word))
                regions[match.group(1)] = shares
    values["regions"] = regions
    values["outlines"] = tables.get("outline_table", {})
    values["derivative"] = entry
    return values


def read_lefs(directory):
    masters = {}
    paths = [p for p in glob.glob(os.path.join(directory, "*.lef")) if "tech" not in os.path.basename(p)]
    if not paths:
        raise ValueError("no LEF in " + directory)
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "RECT":
                    masters[name]["pins"].setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA in " + path)
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise ValueError("no %s section in %s" % (name, path))

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise ValueError("unparsed component: " + entry.strip()[:80])
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if master not in masters:
            raise ValueError("component %s has master %s with no LEF" % (name, master))
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in sections["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise ValueError("unparsed pin: " + entry.strip()[:80])
            continue
        name, rest = match.groups()
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[plain(name)] = {
            "special": "+ SPECIAL" in rest,
            "layers": [layer[0] for layer in layers],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "rects": [tuple(int(v) / scale for v in layer[1:]) for layer in layers],
        }

    nets = {}
    for entry in sections["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            if entry.strip():
                raise ValueError("unparsed net: " + entry.strip()[:80])
            continue
        name, rest = match.groups()
        nets[name] = {
            "pins": [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])],
            "layers": re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest),
        }

    wires = []
    for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^\n]*)", sections["SPECIALNETS"]):
        points_on = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
        wires.append((layer, int(width) / scale, points_on))
    return {"die": points, "components": components, "pins": pins, "nets": nets, "wires": wires}


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 5:
                    raise ValueError("unparsed chain line: " + line.strip())
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                               "length": int(words[4]), "flops": []})
            elif chains and len(words) == 1:
                chains[-1]["flops"].append(words[0])
            else:
                raise ValueError("unparsed chain file line: " + line.strip())
    return chains


def read_netlist_area(path, masters):
    area = 0.0
    count = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[^\s(]+)\s*\(", line)
            if match and match.group(1) in masters:
                master = masters[match.group(1)]
                if not master["class"].startswith("BLOCK"):
                    area += master["size"][0] * master["size"][1]
                count += 1
    if count == 0:
        raise ValueError("no cell instance found in " + path)
    return area, count


# GEOMETRY
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    width = master["size"][0]
    xs = [(rect[0] + rect[2]) / 2 for pin, rects in master["pins"].items()
          if pin not in ("VDD", "VSS") for rect in rects]
    west = sum(xs) / len(xs) < width / 2
    if orient in ("FN", "S"):
        west = not west
    elif orient not in ("N", "FS"):
        return "turned"
    return "west" if west else "east"


def outline(die, margin):
    xs = sorted(set(p[0] for p in die))
    ys = sorted(set(p[1] for p in die))
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        return None
    die_w, die_h = xs[2], ys[2]
    notch_x, notch_y = xs[1], ys[1]
    if (notch_x, notch_y) not in die or (die_w, die_h) in die:
        return None
    return {
        "x0": margin, "y0": margin,
        "width": die_w - 2 * margin, "height": die_h - 2 * margin,
        "notch_x": notch_x - 2 * margin, "notch_y": notch_y - 2 * margin,
        "die_w": die_w, "die_h": die_h, "die_notch_x": notch_x, "die_notch_y": notch_y,
    }


# CHECKS
def check_settings(settings, plan, outline_name, derivative_name):
    outline_settings = settings["outlines"].get(outline_name)
    if outline_settings is None:
        fail("settings: the outline table has no %s outline" % outline_name)
    else:
        settings = dict(settings, **outline_settings)
    derivative_plan = DERIVATIVE_PLANS[derivative_name]
    share = settings["derivative"].get("delay_row_share")
    if share is None:
        fail("settings: the derivative table has no delay_row_share for %s" % derivative_name)
    elif abs(float(share) - derivative_plan["delay_row_share"]) > 1e-9:
        fail("settings: delay_row_share of %s is %s, the plan has %s"
             % (derivative_name, share, derivative_plan["delay_row_share"]))
    for name in ("delay_row", "lanes"):
        if name in settings["regions"] and abs(settings["regions"][name][1 if name == "delay_row" else 0]
                                               - derivative_plan["delay_row_share"]) > 1e-9:
            fail("settings: region %s does not meet the delay-buffer row at %s W" % (name, derivative_plan["delay_row_share"]))
    expected = {"core_width": plan["core_width"], "core_height": plan["core_height"], "notch_share": NOTCH_SHARE,
                "clock_pin_share": CLOCK_SHARE, "scan_chain_count": CHAIN_COUNT}
    for name, value in expected.items():
        if name not in settings:
            fail("settings: %s is not set" % name)
        elif abs(float(settings[name]) - value) > 1e-9:
            fail("settings: %s is %s, the plan has %s" % (name, settings[name], value))
    for name in ("top_routing_layer", "supply_pin_layer"):
        if settings.get(name) != TOP_LAYER:
            fail("settings: %s is %s, not %s" % (name, settings.get(name), TOP_LAYER))
    top_signal = settings.get("signal_layers", "").split("-")[-1]
    top_clock = settings.get("clock_layers", "").split("-")[-1]
    for name, layer in (("signal_layers", top_signal), ("clock_layers", top_clock)):
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            fail("settings: %s reach %s, above %s" % (name, layer, TOP_LAYER))


def check_outline(shape, cell_area, macro_area, design, masters, plan):
    if shape is None:
        fail("outline: the die is not a rectangle with its northeast quarter notched out")
        return
    aspect = shape["width"] / shape["height"]
    note("core box %.3f x %.3f um, aspect %.3f" % (shape["width"], shape["height"], aspect))
    if abs(shape["width"] - plan["core_width"]) > 1e-3 or abs(shape["height"] - plan["core_height"]) > 1e-3:
        fail("outline: core box %.3f x %.3f um, plan %.3f x %.3f"
             % (shape["width"], shape["height"], plan["core_width"], plan["core_height"]))
    note("die %.3f x %.3f um, bounding box %.1f um2" % (shape["die_w"], shape["die_h"], shape["die_w"] * shape["die_h"]))
    if abs(aspect - ASPECT_RATIO) > 0.01:
        fail("outline: aspect %.3f, plan %.1f" % (aspect, ASPECT_RATIO))
    for axis, size in (("notch_x", "width"), ("notch_y", "height")):
        share = shape[axis] / shape[size]
        if abs(share - NOTCH_SHARE) > 0.005:
            fail("outline: notch at %.3f of the %s, plan %.1f" % (share, size, NOTCH_SHARE))
    l_area = shape["width"] * shape["height"] - (shape["width"] - shape["notch_x"]) * (shape["height"] - shape["notch_y"])
    utilization = (cell_area + macro_area) / l_area
    note("L core %.1f um2, synthesized cells %.1f um2, SRAMs %.1f um2, utilization %.2f%%"
         % (l_area, cell_area, macro_area, 100 * utilization))
    if utilization > plan["utilization_max"]:
        fail("utilization %.2f%% over the L is over %.0f%%" % (100 * utilization, 100 * plan["utilization_max"]))
    placed = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                 for c in design["components"].values())
    note("placed utilization %.2f%% (cells, taps, scan, repair and SRAMs)" % (100 * placed / l_area))
    if placed / l_area > plan["placed_max"]:
        fail("placed utilization %.2f%% is over %.0f%%" % (100 * placed / l_area, 100 * plan["placed_max"]))
    return l_area


def notch_box(shape):
    return (shape["die_notch_x"], shape["die_notch_y"], shape["die_w"], shape["die_h"])


def check_notch(shape, design, masters):
    notch = notch_box(shape)
    for name, component in design["components"].items():
        if component["x"] is None:
            fail("placement: %s is not placed" % plain(name))
        elif overlap(footprint(component, masters), notch):
            fail("notch: %s lies in the notch" % plain(name))
    for layer, width, points in design["wires"]:
        # Supply paths in DEF end at their points, so they widen only across their run.
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        across_x = width / 2 if min(xs) == max(xs) else 0
        across_y = width / 2 if min(ys) == max(ys) else 0
        box = (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y)
        if overlap(box, notch):
            fail("notch: a %s supply wire reaches into the notch at %.2f %.2f" % (layer, box[0], box[1]))


def edge_of(pin, shape):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    if abs(x) < 0.5:
        return "west"
    if abs(y) < 0.5:
        return "south"
    if abs(x - shape["die_w"]) < 0.5 and y < shape["die_notch_y"]:
        return "east"
    return "other"


def check_pins(shape, design):
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in pins.items():
        edge = edge_of(pin, shape)
        if edge is None:
            fail("pins: %s is not placed" % name)
            continue
        if name.startswith("ant"):
            wanted = "west"
        elif name.startswith("out_"):
            wanted = "east"
        elif name in ("clk", "rst_n", "scan_en") or name.startswith("scan_"):
            wanted = "south"
        else:
            fail("pins: %s has no planned edge" % name)
            continue
        if edge != wanted:
            fail("pins: %s is on the %s edge, plan %s" % (name, edge, wanted))
        if wanted in ("west", "east") and pin["y"] >= shape["y0"] + shape["notch_y"]:
            fail("pins: %s at y %.2f is not below the notch" % (name, pin["y"]))
    heights = []
    for antenna in range(4):
        ys = [pin["y"] for name, pin in pins.items() if name.startswith("ant%d_" % antenna)]
        if not ys:
            fail("pins: no port of antenna %d" % antenna)
            return
        heights.append(sum(ys) / len(ys))
    if heights != sorted(heights, reverse=True):
        fail("pins: antennas are not in order from north to south (%s)" % ", ".join("%.1f" % h for h in heights))
    clock = pins.get("clk")
    if clock and clock["x"] is not None:
        share = (clock["x"] - shape["x0"]) / shape["width"]
        note("clk at %.3f W" % share)
        if abs(share - CLOCK_SHARE) > CLOCK_TOLERANCE:
            fail("pins: clk at %.3f W, plan %.2f W" % (share, CLOCK_SHARE))
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
                fail("layers: pin %s on %s" % (name, layer))


# The SRAMs are told apart by name, since the derivative's are all of one master, and
# each must have the master of its plan.
def check_macros(shape, design, masters, halo, names, derivative_plan):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    delay = {n: c for n, c in macros.items() if names.sram_role(n)[0] == "delay"}
    lag = {n: c for n, c in macros.items() if names.sram_role(n)[0] == "lag"}
    if len(delay) != 4 or len(lag) != 1 or len(macros) != 5:
        fail("macros: %d delay SRAMs, %d lag-sum SRAMs, %d macros in all; plan 4, 1, 5" % (len(delay), len(lag), len(macros)))
    for group, planned in ((delay, derivative_plan["delay_sram"]), (lag, LAG_SRAM)):
        for name, component in group.items():
            if component["master"] != planned:
                fail("macros: %s is a %s, plan %s" % (plain(name), component["master"], planned))
    if sorted(names.sram_role(n)[1] for n in delay) != [0, 1, 2, 3]:
        fail("macros: the delay SRAMs are not those of lanes 0 to 3")
    row_x1 = shape["x0"] + derivative_plan["delay_row_share"] * shape["width"]
    strip_y1 = shape["y0"] + shape["notch_y"]
    row = sorted(delay.items(), key=lambda item: names.sram_role(item[0])[1])
    for index, (name, component) in enumerate(row):
        box = footprint(component, masters)
        side = pin_side(masters[component["master"]], component["orient"])
        note("%s %s at %.3f %.3f, pins %s" % (plain(name), component["orient"], box[0], box[1], side))
        if side != "east":
            fail("macros: %s has its pins facing %s, plan east" % (plain(name), side))
        if box[0] < shape["x0"] or box[2] > row_x1 + 0.01 or box[1] < shape["y0"] or box[3] > strip_y1:
            fail("macros: %s lies outside the delay-buffer row" % plain(name))
        if index > 0:
            previous = footprint(row[index - 1][1], masters)
            channel = box[0] - previous[2]
            note("channel of %.3f um west of %s" % (channel, plain(name)))
            if channel < 2 * halo:
                fail("macros: the channel west of %s is %.3f um, which leaves no rows beside the halos" % (plain(name), channel))
            if box[0] < previous[0]:
                fail("macros: %s stands west of the SRAM of the lane before" % plain(name))
    for name, component in lag.items():
        box = footprint(component, masters)
        side = pin_side(masters[component["master"]], component["orient"])
        note("%s %s at %.3f %.3f, pins %s" % (plain(name), component["orient"], box[0], box[1], side))
        if side != "west":
            fail("macros: %s has its pins facing %s, plan west" % (plain(name), side))
        notch_x = shape["x0"] + shape["notch_x"]
        planned = (notch_x + LAG_SRAM_X[0], strip_y1 + LAG_SRAM_Y[0], notch_x + LAG_SRAM_X[1], strip_y1 + LAG_SRAM_Y[1])
        if box[0] < planned[0] - LAG_SRAM_TOLERANCE or box[2] > planned[2] + LAG_SRAM_TOLERANCE \
                or box[1] < planned[1] - LAG_SRAM_TOLERANCE or box[3] > planned[3] + LAG_SRAM_TOLERANCE:
            fail("macros: %s at %.2f %.2f - %.2f %.2f, plan %.2f %.2f - %.2f %.2f" % ((plain(name),) + box + planned))
    names = sorted(macros)
    for index, name in enumerate(names):
        component = macros[name]
        if component["status"] != "FIXED":
            fail("macros: %s is %s, not FIXED" % (plain(name), component["status"]))
        box = footprint(component, masters)
        for other in names[index + 1:]:
            if overlap(box, footprint(macros[other], masters)):
                fail("macros: %s overlaps %s" % (plain(name), plain(other)))
    keep_outs = [footprint(c, masters) for c in macros.values()]
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in keep_outs]
    crowded = 0
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        box = footprint(component, masters)
        box = (box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001)
        if any(overlap(box, keep) for keep in keep_outs):
            crowded += 1
            if crowded <= 5:
                fail("halo: %s lies within %.2f um of an SRAM" % (plain(name), halo))
    if crowded > 5:
        fail("halo: %d cells in all lie within the SRAM halos" % crowded)


def report_regions(shape, design, masters, regions):
    # The plan runs each region at 48% to 58% with its SRAMs. This is a figure for
    # the run record, not a pass or fail.
    if not regions:
        fail("settings: no placement regions")
        return
    areas = dict((name, 0.0) for name in regions)
    boxes = {}
    for name, (x0, x1, y0, y1) in regions.items():
        boxes[name] = (shape["x0"] + x0 * shape["width"], shape["y0"] + y0 * shape["height"],
                       shape["x0"] + x1 * shape["width"], shape["y0"] + y1 * shape["height"])
    for component in design["components"].values():
        if component["x"] is None:
            continue
        box = footprint(component, masters)
        for name, region in boxes.items():
            width = min(box[2], region[2]) - max(box[0], region[0])
            height = min(box[3], region[3]) - max(box[1], region[1])
            if width > 0 and height > 0:
                areas[name] += width * height
    for name, region in sorted(boxes.items()):
        size = (region[2] - region[0]) * (region[3] - region[1])
        note("region %-12s %7.1f um2, density %.1f%%" % (name, size, 100 * areas[name] / size))


def check_layers(design):
    top = LAYER_ORDER.index(TOP_LAYER)
    used = set(layer for layer, width, points in design["wires"])
    for net in design["nets"].values():
        used.update(net["layers"])
    for layer in sorted(used):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
            fail("layers: wires on %s, above %s" % (layer, TOP_LAYER))


def check_chains(chains, design, masters):
    if len(chains) != CHAIN_COUNT:
        fail("scan: %d chains, plan %d" % (len(chains), CHAIN_COUNT))
        return
    lengths = [len(chain["flops"]) for chain in chains]
    note("scan chains: %s" % " ".join(str(n) for n in lengths))
    if max(lengths) - min(lengths) > 1:
        fail("scan: chain lengths %d to %d are not balanced" % (min(lengths), max(lengths)))
    components = {plain(name): c for name, c in design["components"].items()}
    # Spare flops are scan cells too, but stay out of the chains.
    scan_flops = set(name for name, c in components.items()
                     if SCAN_FLOP.match(c["master"]) and not name.startswith(SPARE_PREFIX))
    seen = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail("scan: chain %d lists %d flops, its line says %d" % (chain["index"], len(chain["flops"]), chain["length"]))
        for flop in chain["flops"]:
            if flop not in scan_flops:
                fail("scan: chain %d names %s, which is no scan flop of the layout" % (chain["index"], flop))
            if flop in seen:
                fail("scan: %s stands in two places" % flop)
            seen.add(flop)
    missing = scan_flops - seen
    if missing:
        fail("scan: %d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[0]))

    # Each link is followed through buffers and through inverters in pairs, which
    # repair puts on the flop outputs, so the order in the layout is proved.
    by_pin = {}
    for name, net in design["nets"].items():
        for pin in net["pins"]:
            by_pin[pin] = name

    def sinks(start):
        found = set()
        seen = set()
        todo = [(start, 0)]
        while todo:
            name, inverted = todo.pop()
            net = design["nets"].get(name)
            if net is None or (name, inverted) in seen:
                continue
            seen.add((name, inverted))
            for instance, pin in net["pins"]:
                component = components.get(instance)
                master = component["master"] if component else ""
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = by_pin.get((instance, "Y"))
                    if output:
                        todo.append((output, inverted ^ bool(INVERTER.match(master))))
                elif not inverted:
                    found.add((instance, pin))
        return found

    for chain in chains:
        stops = [("PIN", chain["in"])] + [(flop, "QN") for flop in chain["flops"]]
        targets = [(flop, "SI") for flop in chain["flops"]] + [("PIN", chain["out"])]
        broken = 0
        for stop, target in zip(stops, targets):
            net = by_pin.get(stop)
            if net is None or target not in sinks(net):
                broken += 1
                if broken == 1:
                    fail("scan: chain %d does not run from %s %s to %s %s" % ((chain["index"],) + stop + target))
        if broken > 1:
            fail("scan: chain %d has %d broken links in all" % (chain["index"], broken))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan plan.")
    build = os.environ.get("BUILD_DIR", "build/gonzales_fsc")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "5_detail_place.def"))
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", os.path.join(build, "synth.v")))
    parser.add_argument("--chains", default=os.path.join(build, "scan_chains.txt"))
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE", "release"), choices=sorted(OUTLINE_PLANS))
    parser.add_argument("--derivative", default=os.environ.get("DERIVATIVE", "release"), choices=sorted(DERIVATIVE_PLANS))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, args.derivative)
        names = BlockNames(args.derivative, args.settings)
        masters = read_lefs(args.lef_dir)
        design = read_def(args.def_file, masters)
        chains = read_chains(args.chains)
        cell_area, cell_count = read_netlist_area(args.netlist, masters)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print("FAIL cannot read the inputs: %s" % error)
        return 2

    macro_area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            macro_area += master["size"][0] * master["size"][1]
    derivative_plan = DERIVATIVE_PLANS[args.derivative]
    plan = dict(OUTLINE_PLANS[args.outline])
    if derivative_plan["bars"]:
        if args.outline not in derivative_plan["bars"]:
            print("FAIL the %s derivative has no plan in the %s outline" % (args.derivative, args.outline))
            return 2
        plan.update(derivative_plan["bars"][args.outline])
    print("check_floorplan: %s, %s outline, %s derivative" % (args.def_file, args.outline, args.derivative))
    check_settings(settings, plan, args.outline, args.derivative)
    shape = outline(design["die"], float(settings.get("die_margin", "nan")))
    check_outline(shape, cell_area, macro_area, design, masters, plan)
    if shape is not None:
        check_notch(shape, design, masters)
        check_pins(shape, design)
        check_macros(shape, design, masters, float(settings.get("macro_halo", "nan")), names, derivative_plan)
        report_regions(shape, design, masters, settings["regions"])
    check_layers(design)
    check_chains(chains, design, masters)

    if failures:
        print("check_floorplan: %d violations" % len(failures))
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
