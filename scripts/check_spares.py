#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

from block_names import BlockNames
from check_floorplan import read_chains

# GROUP PLAN
# kind, master, cells per group, tie level of the inputs, column heading
SPARE_KINDS = [
    ("inv", "INVx1_ASAP7_75t_L", 3, "lo", "inv"),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2, "hi", "nd2"),
    ("nor2", "NOR2x1_ASAP7_75t_L", 2, "lo", "nr2"),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1, "lo", "ai21"),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1, "lo", "oi21"),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1, "lo", "ai22"),
    ("mux2", "AO22x1_ASAP7_75t_L", 1, "lo", "mx2"),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1, "lo", "xo2"),
    ("xnor2", "XNOR2x1_ASAP7_75t_L", 1, "lo", "xn2"),
    ("hold_buf", "BUFx2_ASAP7_75t_L", 1, "lo", "hb"),
    ("drive_buf", "BUFx4_ASAP7_75t_L", 1, "lo", "db"),
    ("flop", "SDFHx1_ASAP7_75t_L", 2, "lo", "ff"),
]
TIE_CELLS = {
    "tie_lo": ("TIELOx1_ASAP7_75t_L", "L", "lo"),
    "tie_hi": ("TIEHIx1_ASAP7_75t_L", "H", "hi"),
}
GROUP_NAME = re.compile(r"^spare_g(\d\d)_(\w+)$")

# UNITS
UNIT_PATTERNS = [
    re.compile(r"^(g_lane\[\d+\]\.u_\w+)\."),
    re.compile(r"^(u_lag_correlator\.rows\[\d+\])\."),
    re.compile(r"^(u_\w+)\."),
]
CONTROL_UNITS = {"u_config_parser", "u_status_generator", "u_lag_accumulator", "u_tracker", "u_lag_correlator"}
REGISTER = re.compile(r"^(SDFH|ICG)")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER)")

SHOWN_OFFENDERS = 5
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "FILLS", "STYLES", "SLOTS"}


def plain(name):
    return name.replace("\\", "")


def group_plan():
    cells = {}
    for kind, master, count, level, short in SPARE_KINDS:
        for index in range(count):
            cells["%s_%d" % (kind, index)] = (kind, master, level)
    for suffix, (master, pin, level) in TIE_CELLS.items():
        cells[suffix] = (suffix, master, level)
    return cells


# Units are named in the block's own terms (scripts/block_names.py), so that the patterns
# serve every derivative.
def unit_of(name, names=None):
    if names is not None:
        name = names.core(name)
    for pattern in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return match.group(1)
    return "top"


def unit_class(unit):
    return "control" if unit in CONTROL_UNITS else "datapath"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean_point(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# INPUTS
def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ValueError("FLOW_HOME is not set, so --lef must be given")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "SL", "R")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                elif name is None:
                    continue
                elif words == ["END", name]:
                    name = None
                elif pin is None and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    direction, use = None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words == ["END", pin]:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            masters[name]["inputs"].add(pin)
                        elif direction == "OUTPUT":
                            masters[name]["outputs"].add(pin)
                        else:
                            raise ValueError("%s: pin %s of %s has direction %s" % (path, pin, name, direction))
                    pin = None
    if not masters:
        raise ValueError("no MACRO in " + " ".join(paths))
    return masters


def read_settings(path, reach):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+macro_masters\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ValueError("no macro_masters in " + path)
    macro_masters = set(match.group(1).split())
    if reach is None:
        match = re.search(r"^\s*set\s+spare_reach\s+(\S+)", text, re.M)
        if not match:
            raise ValueError("no spare_reach in %s and no --reach" % path)
        reach = float(match.group(1))
    if not reach > 0:
        raise ValueError("reach %s um is not positive" % reach)
    return macro_masters, reach


# Net wiring and special nets are skipped line by line, since a routed DEF holds
# millions of wire segments and none of them matters here.
def def_statements(path, with_nets):
    section = None
    words = []
    wiring = False
    ended = False
    with open(path) as handle:
        for line in handle:
            if section == "SPECIALNETS" and not words:
                if line.split()[:2] == ["END", "SPECIALNETS"]:
                    section = None
                continue
            if wiring and ";" not in line:
                continue
            tokens = line.split()
            if not tokens:
                continue
            if not words and tokens[0] == "END":
                if tokens[1:] == ["DESIGN"]:
                    ended = True
                    break
                if tokens[1:] != [section]:
                    raise ValueError("%s: unexpected '%s'" % (path, line.strip()))
                yield section, ["END"]
                section = None
                continue
            if not words and tokens == ["PROPERTYDEFINITIONS"]:
                section = "PROPERTYDEFINITIONS"
                continue
            for token in tokens:
                closing = token.endswith(";")
                token = token[:-1] if closing else token
                if token and not wiring:
                    if section == "NETS" and token == "+":
                        wiring = True
                    else:
                        words.append(token)
                if closing:
                    wiring = False
                    if section is None and words and words[0] in SECTIONS:
                        section = words[0]
                    yield section, words
                    words = []
                    if section == "SPECIALNETS":
                        break
    if words:
        raise ValueError("%s ends inside a statement" % path)
    if not ended and with_nets:
        raise ValueError("%s has no END DESIGN, so it is cut short" % path)


def read_def(path, masters, with_nets=True):
    design = {"scale": None, "die": None, "components": {}, "nets": {}}
    declared = {}
    finished = set()
    for section, words in def_statements(path, with_nets):
        if words == ["END"]:
            finished.add(section)
            if section == "COMPONENTS" and not with_nets:
                break
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["scale"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(word) for word in words[1:] if word not in ("(", ")")]
                design["die"] = list(zip(values[0::2], values[1::2]))
        elif words[0] == section:
            declared[section] = int(words[1]) if len(words) > 1 else None
        elif section == "COMPONENTS":
            read_component(design, words, path)
        elif section == "NETS" and with_nets:
            read_net(design, words, path)
    if design["scale"] is None or not design["die"]:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    needed = ["COMPONENTS", "NETS"] if with_nets else ["COMPONENTS"]
    for section in needed:
        if section not in finished:
            raise ValueError("%s has no complete %s section" % (path, section))
    if declared.get("COMPONENTS") != len(design["components"]):
        raise ValueError("%s declares %s components and holds %d" % (path, declared.get("COMPONENTS"), len(design["components"])))
    if with_nets and declared.get("NETS") != len(design["nets"]):
        raise ValueError("%s declares %s nets and holds %d" % (path, declared.get("NETS"), len(design["nets"])))
    scale = design["scale"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if component["x"] is None or master is None or master["size"] is None:
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        component["x"] /= scale
        component["y"] /= scale
        component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        component["centre"] = (component["x"] + width / 2, component["y"] + height / 2)
    return design


def read_component(design, words, path):
    if words[0] != "-" or len(words) < 3:
        raise ValueError("%s: unparsed component '%s'" % (path, " ".join(words)[:80]))
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None, "centre": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError("%s: unparsed placement of %s" % (path, words[1]))
            component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
    design["components"][plain(words[1])] = component


def read_net(design, words, path):
    if words[0] != "-" or len(words) < 2 or (len(words) - 2) % 4:
        raise ValueError("%s: unparsed net '%s'" % (path, " ".join(words)[:80]))
    pins = []
    for index in range(2, len(words), 4):
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError("%s: unparsed connection in net %s" % (path, words[1]))
        pins.append((plain(words[index + 1]), plain(words[index + 2])))
    design["nets"][plain(words[1])] = pins


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.results = []
        self.failed = []

    def say(self, line=""):
        print(line)
        self.lines.append(line)

    def check(self, name, offenders, summary):
        if offenders:
            self.failed.append(name)
            self.results.append("%-17s FAIL  %d, first: %s" % (name, len(offenders), "; ".join(offenders[:SHOWN_OFFENDERS])))
        else:
            self.results.append("%-17s PASS  %s" % (name, summary))


# GROUPS
def find_groups(design):
    plan = group_plan()
    groups = {}
    strays = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = GROUP_NAME.match(name)
        if not match or match.group(2) not in plan:
            strays.append(name)
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = component
    offenders = ["%s fits no group" % name for name in sorted(strays)]
    if groups:
        for number in range(max(groups) + 1):
            if number not in groups:
                offenders.append("group %02d is missing" % number)
    for number, cells in sorted(groups.items()):
        for suffix, (kind, master, level) in plan.items():
            name = "spare_g%02d_%s" % (number, suffix)
            if suffix not in cells:
                offenders.append("%s is missing" % name)
            elif cells[suffix]["master"] != master:
                offenders.append("%s is %s, not %s" % (name, cells[suffix]["master"], master))
    return groups, offenders


def spare_cells(groups):
    plan = group_plan()
    for number, cells in sorted(groups.items()):
        for suffix, component in sorted(cells.items()):
            kind, master, level = plan[suffix]
            yield "spare_g%02d_%s" % (number, suffix), number, kind, level, component


def report_counts(design, groups, macros, report):
    found = {}
    for name, number, kind, level, component in spare_cells(groups):
        found[kind] = found.get(kind, 0) + 1
    report.say("SPARE CELLS")
    report.say("%-10s %-22s %9s %7s %7s" % ("kind", "master", "per_group", "plan", "found"))
    rows = [(kind, master, count) for kind, master, count, level, short in SPARE_KINDS]
    rows += [(suffix, master, 1) for suffix, (master, pin, level) in TIE_CELLS.items()]
    for kind, master, count in rows:
        report.say("%-10s %-22s %9d %7d %7d" % (kind, master, count, count * len(groups), found.get(kind, 0)))

    counted = [c for n, c in design["components"].items()
               if c["master"] not in macros and not NOT_COUNTED.match(c["master"]) and c["status"] != "UNPLACED"]
    spares = sum(found.values())
    ties = sum(found.get(suffix, 0) for suffix in TIE_CELLS)
    if counted:
        report.say("spares %d (logic %d, ties %d) of %d placed standard cells, %.2f%%"
                   % (spares, spares - ties, ties, len(counted), 100.0 * spares / len(counted)))
    report.say("counted: placed components that are not SRAMs, TAPCELL or FILLER cells, spares and ties included")
    report.say()


# CHECKS
def check_fixed(groups, report):
    offenders = ["%s is %s" % (name, c["status"]) for name, n, k, l, c in spare_cells(groups) if c["status"] != "FIXED"]
    report.check("fixed", offenders, "%d spare and tie cells" % len(list(spare_cells(groups))))


def read_used(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError("no spare listed in " + path)
    used = {}
    for number, row in enumerate(rows, 2):
        if not row.get("spare") or not row.get("master") or None in row:
            raise ValueError("%s:%d: unparsed line, expected the columns spare and master" % (path, number))
        if row["spare"] in used:
            raise ValueError("%s:%d: %s is listed twice" % (path, number, row["spare"]))
        used[row["spare"]] = row["master"]
    return used


def check_used(design, groups, used, report):
    plan = {name: component for name, number, kind, level, component in spare_cells(groups) if kind not in TIE_CELLS}
    offenders = []
    for name, master in sorted(used.items()):
        if name not in design["components"]:
            offenders.append("%s is not in the layout" % name)
        elif name not in plan:
            offenders.append("%s is no spare logic cell" % name)
        elif plan[name]["master"] != master:
            offenders.append("%s is %s, listed as %s" % (name, plan[name]["master"], master))
    report.check("used", offenders, "%d spares of the patch, each a spare logic cell of the layout" % len(used))


def check_connections(design, groups, masters, chains, report, used):
    by_pin = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            by_pin.setdefault(pin, []).append(net)
    owners = {name: (number, kind) for name, number, kind, level, component in spare_cells(groups)}

    tied = []
    unloaded = []
    still_tied = 0
    for name, number, kind, level, component in spare_cells(groups):
        wanted = "spare_g%02d_%s" % (number, level)
        if name in used:
            pins = masters[component["master"]]["inputs"]
            still_tied += all(by_pin.get((name, pin), []) == [wanted] for pin in pins)
            continue
        if kind in TIE_CELLS:
            pins = [TIE_CELLS[kind][1]]
        else:
            pins = sorted(masters[component["master"]]["inputs"])
        for pin in pins:
            nets = by_pin.get((name, pin), [])
            if nets != [wanted]:
                tied.append("%s/%s on %s, not %s" % (name, pin, ", ".join(nets) or "no net", wanted))
        if kind in TIE_CELLS:
            continue
        for pin in sorted(masters[component["master"]]["outputs"]):
            for net in by_pin.get((name, pin), []):
                loads = [p for p in design["nets"][net] if p != (name, pin)]
                if loads:
                    unloaded.append("%s/%s on %s with %s/%s" % (name, pin, net, loads[0][0], loads[0][1]))

    # tie nets
    for number in sorted(groups):
        for level in ("lo", "hi"):
            net = "spare_g%02d_%s" % (number, level)
            if net not in design["nets"]:
                tied.append("net %s is missing" % net)
                continue
            for instance, pin in design["nets"][net]:
                owner_number, kind = owners.get(instance, (None, None))
                if owner_number == number and kind == "tie_" + level:
                    continue
                if owner_number == number and kind not in TIE_CELLS \
                        and pin in masters[design["components"][instance]["master"]]["inputs"]:
                    continue
                tied.append("net %s reaches %s/%s" % (net, instance, pin))
    apart = " apart from the %d used (%d of them still tied)" % (len(used), still_tied) if used else ""
    report.check("inputs tied", tied, "every spare input on its group's tie net%s, tie nets load nothing else" % apart)
    report.check("outputs unloaded", unloaded, "no spare output has a load%s" % apart)

    chained = ["%s in chain %d" % (flop, chain["index"]) for chain in chains for flop in chain["flops"]
               if flop.startswith("spare_")]
    report.check("not in a chain", chained, "%d chains name no spare" % len(chains))


def group_centres(groups):
    centres = {}
    for number, cells in groups.items():
        points = [c["centre"] for c in cells.values() if c["centre"]]
        if points:
            centres[number] = mean_point(points)
    return centres


def unit_registers(design, names=None):
    units = {}
    unplaced = []
    for name, component in design["components"].items():
        if REGISTER.match(component["master"]) and not name.startswith("spare_"):
            if component["centre"]:
                units.setdefault(unit_of(name, names), []).append(component["centre"])
            else:
                unplaced.append(name)
    return units, unplaced


def check_reach(design, groups, reach, report, names=None):
    centres = group_centres(groups)
    units, unplaced = unit_registers(design, names)
    if not units:
        report.check("reach", ["no registers (SDFH or ICG masters) in the layout"], "")
        return
    # Names of another derivative would leave the control units empty.
    missing = sorted(CONTROL_UNITS - set(units))
    report.check("units", ["control unit %s has no registers under the %s derivative's names"
                           % (unit, names.derivative if names else "release") for unit in missing],
                 "%d units, the %d control units among them" % (len(units), len(CONTROL_UNITS)))

    shorts = [short for kind, master, count, level, short in SPARE_KINDS if kind != "flop"]
    report.say("UNITS (reach %.1f um, Manhattan from the register centre)" % reach)
    report.say("%-32s %-8s %5s %7s %7s %7s %6s  %s %4s"
               % ("unit", "class", "regs", "x_um", "y_um", "near_um", "groups",
                  " ".join("%4s" % s for s in shorts), "ff"))
    offenders = ["register %s is not placed" % name for name in unplaced]
    farthest = 0.0
    for unit in sorted(units, key=lambda u: (unit_class(u), u)):
        centre = mean_point(units[unit])
        distances = {number: manhattan(centre, point) for number, point in centres.items()}
        nearest = min(distances.values()) if distances else float("inf")
        farthest = max(farthest, nearest)
        near_cells = {}
        for name, number, kind, level, component in spare_cells(groups):
            if kind not in TIE_CELLS and component["centre"] and manhattan(centre, component["centre"]) <= reach:
                near_cells[kind] = near_cells.get(kind, 0) + 1
        row = " ".join("%4d" % near_cells.get(kind, 0) for kind, master, count, level, short in SPARE_KINDS
                       if kind != "flop")
        report.say("%-32s %-8s %5d %7.1f %7.1f %7.1f %6d  %s %4d"
                   % (unit, unit_class(unit), len(units[unit]), centre[0], centre[1], nearest,
                      sum(1 for d in distances.values() if d <= reach), row, near_cells.get("flop", 0)))
        if nearest > reach:
            offenders.append("%s at %.1f %.1f is %.1f um from the nearest group" % (unit, centre[0], centre[1], nearest))
    report.say()
    report.check("reach", offenders, "%d units, the farthest %.1f um from a group" % (len(units), farthest))


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cell groups of a placed or routed layout to their plan.")
    build = os.environ.get("BUILD_DIR", "build/gonzales_fsc")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build, "5_detail_place.def"))
    parser.add_argument("--chains", default=os.path.join(build, "scan_chains.txt"))
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the L, SL and R cells)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reach", type=float, help="reach in um, over the spare_reach of the settings")
    parser.add_argument("--report", help="file for the tables and results")
    parser.add_argument("--used", help="patch_map.csv of scripts/map_patch.py: these spares may leave their ties")
    parser.add_argument("--derivative", default=os.environ.get("DERIVATIVE", "release"),
                        help="the derivative whose instance names the layout has (default DERIVATIVE or release)")
    args = parser.parse_args()
    report = Report()

    try:
        names = BlockNames(args.derivative, args.settings)
        macro_masters, reach = read_settings(args.settings, args.reach)
        masters = read_lefs(args.lef or default_lefs())
        macros = macro_masters | set(name for name, master in masters.items() if master["class"] == "BLOCK")
        design = read_def(args.def_file, masters)
        unknown = sorted(set(c["master"] for c in design["components"].values()) - set(masters) - macros)
        if unknown:
            raise ValueError("no LEF for %s" % ", ".join(unknown[:5]))
        chains = read_chains(args.chains)
        if not chains:
            raise ValueError("no chain in " + args.chains)
        used = read_used(args.used) if args.used else {}
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.failed.append("cannot read the inputs: %s" % error)
        return finish(report, args.report)

    report.say("check_spares: %s" % args.def_file)
    report.say()
    groups, offenders = find_groups(design)
    if not groups:
        report.failed = ["no spare groups"]
        return finish(report, args.report)
    report.check("groups", offenders, "%d groups of %d cells" % (len(groups), len(group_plan())))
    check_fixed(groups, report)
    if args.used:
        check_used(design, groups, used, report)
    check_connections(design, groups, masters, chains, report, used)
    report_counts(design, groups, macros, report)
    check_reach(design, groups, reach, report, names)

    report.say("CHECKS")
    for line in report.results:
        report.say(line)

    return finish(report, args.report)


def finish(report, path):
    if report.failed:
        report.say("check_spares: FAIL (%s)" % ", ".join(report.failed))
    else:
        report.say("check_spares: PASS")
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
