#!/usr/bin/env python3
"""Lists the nets that a grade's metal-only patch changes, as the except list of the frozen M1 item.

The patch changes exactly these nets: the new nets it adds, the base nets that it taps or
whose load it moves, the clock leaves that its flops join, and the tie nets of the spare
groups whose tied inputs it rewires. The spares come from the committed mapping of the grade
(runs/patch_map*.csv), and the names of the base nets from the routed and placed layouts of
release 1.3 that make base rebuilds, read as the mapping reads them. Every other net must
keep its M1 items, and make check_mask holds the merged M1 and V0 layers to the base's GDS.

A few of the patch's nets keep their M1 items as routed, since the router reaches their
pins on M2 or lands their new VIA12 where a tie's VIA12 stood. The frozen check fails an
excepted name that carries no change, so those nets are taken out of the list from a
committed file of the grade's kept nets, each of which must be a net of the patch.
"""
import argparse
import csv
import difflib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from map_patch import (PatchError, build_signals, clock_domains, connections, free_spares,  # noqa: E402
                       new_net_names, read_base, read_patch, resolve)
from check_spares import GROUP_NAME, default_lefs, read_lefs, read_settings  # noqa: E402

MAP_COLUMNS = ("patch_instance", "master", "spare")
REASON = ("the nets that the metal-only patch of release 1.3.1 rewires on the spare cells, listed by make "
          "frozen_except from the patch, its spare map and the base layout: their new and removed VIA12s land "
          "on the cells' M1 pins and add no M1 shape, and make check_mask holds the merged M1 and V0 layers "
          "equal to the base's GDS")


def read_map(path, patch, base, spares):
    """The committed spare of each patch cell, held to the patch and to the base's free spares."""
    free = {spare["name"]: master for master, group in spares.items() for spare in group}
    assignment = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in MAP_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise PatchError("%s has no column %s" % (path, ", ".join(missing)))
        for number, row in enumerate(reader, start=2):
            where = "%s:%d" % (path, number)
            name, master, spare = (row[column].strip() if row[column] else "" for column in MAP_COLUMNS)
            if not name or not master or not spare:
                raise PatchError("%s: empty patch_instance, master or spare" % where)
            cell = patch["cells"].get(name)
            if cell is None:
                raise PatchError("%s: %s is no cell of the patch %s" % (where, name, patch["path"]))
            if name in assignment:
                raise PatchError("%s: %s is mapped twice" % (where, name))
            if master != cell["master"]:
                raise PatchError("%s: %s is a %s in the map and a %s in the patch" % (where, name, master, cell["master"]))
            if spare not in base["components"]:
                raise PatchError("%s: spare %s of %s is not in the base" % (where, spare, name))
            if free.get(spare) != master:
                raise PatchError("%s: %s is no free %s spare of the base" % (where, spare, master))
            if spare in assignment.values():
                raise PatchError("%s: spare %s is taken twice" % (where, spare))
            assignment[name] = spare
    unmapped = sorted(set(patch["cells"]) - set(assignment))
    if unmapped:
        raise PatchError("%s maps no spare to %d patch cells: %s" % (path, len(unmapped), ", ".join(unmapped[:6])))
    return assignment


def changed_nets(rows, base, net_names):
    """Every net on a rewired pin, old and new, by kind."""
    kinds = {}
    new = set(net_names.values())
    for row in rows:
        if row["change"] == "kept":
            continue
        for net in (row["net"], row["old_net"]):
            if not net:
                continue
            if net in new:
                kind = "new"
            elif net not in base["nets"]:
                raise PatchError("%s on %s/%s is neither a new net nor a base net" % (net, row["instance"], row["pin"]))
            elif GROUP_NAME.match(net) and net.rsplit("_", 1)[1] in ("lo", "hi"):
                kind = "tie"
            elif row["pin"] == "CLK" and row["instance"].startswith("spare_"):
                kind = "clock"
            else:
                kind = "tapped"
            kinds.setdefault(net, kind)
    missing = sorted(new - set(kinds))
    if missing:
        raise PatchError("new nets on no rewired pin: %s" % ", ".join(missing))
    return kinds


def read_kept(path, grade, kinds):
    """The grade's patch nets whose M1 items the router left as in the base."""
    kept = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in ("grade", "net", "reason") if column not in (reader.fieldnames or [])]
        if missing:
            raise PatchError("%s has no column %s" % (path, ", ".join(missing)))
        for number, row in enumerate(reader, start=2):
            if row["grade"] != grade:
                continue
            if row["net"] not in kinds:
                raise PatchError("%s:%d: kept net %s is no net of the patch" % (path, number, row["net"]))
            if not row["reason"].strip():
                raise PatchError("%s:%d: kept net %s has no reason" % (path, number, row["net"]))
            kept[row["net"]] = row["reason"].strip()
    return kept


def render(kinds, kept, command, sources):
    counts = {}
    for kind in kinds.values():
        counts[kind] = counts.get(kind, 0) + 1
    lines = [
        "# Generated by %s; do not edit. make check_frozen_except fails when it differs." % command,
        "# The nets that the metal-only patch changes, from %s and the base layout of release 1.3."
        % ", ".join(sources),
        "# %d nets: %d new, %d tapped base nets, %d clock leaves, %d spare tie nets."
        % (len(kinds), counts.get("new", 0), counts.get("tapped", 0), counts.get("clock", 0), counts.get("tie", 0)),
    ]
    if kept:
        lines.append("# Left out, as their M1 items stay as routed in the base: %s." % ", ".join(sorted(kept)))
    lines += [
        "[frozen]",
        "except = [",
    ]
    lines += ['  "%s",' % net for net in sorted(kinds) if net not in kept]
    lines += ["]", 'reason = "%s"' % REASON, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--patch", required=True, help="the grade's patch, eco/saturation_GRADE.v")
    parser.add_argument("--map", required=True, help="the grade's committed mapping, runs/patch_map*.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--place-def", required=True, help="placed DEF of the same base, as the mapping reads it")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="the included sign-off file to write")
    parser.add_argument("--command", default="make frozen_except", help="the command named in the file's header")
    parser.add_argument("--kept", help="committed CSV of patch nets whose M1 items stay as routed (grade, net, reason)")
    parser.add_argument("--grade", default="1125", help="the grade's rows of --kept")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    args = parser.parse_args()

    try:
        macro_masters, reach = read_settings(args.settings, None)
        lefs = default_lefs()
        lef_dir = os.path.dirname(lefs[0])
        lefs += [os.path.join(lef_dir, master + ".lef") for master in sorted(macro_masters)]
        masters = read_lefs(lefs)
        patch = read_patch(args.patch)
        signals = build_signals(patch, masters)
        base = read_base(args.def_file, masters)
        placed = read_base(args.place_def, masters)
        for name, component in base["components"].items():
            other = placed["components"].get(name)
            if other and other["centre"]:
                component["centre"] = other["centre"]
        spares = free_spares(base, masters)
        assignment = read_map(args.map, patch, base, spares)
        domains = clock_domains(patch, base, masters)
        fixed, clocks, neighbours, taps, moved = resolve(patch, signals, base, masters)
        net_names = new_net_names(patch, signals, base)
        rows = connections(patch, signals, base, spares, assignment, taps, moved, net_names, domains)
        kinds = changed_nets(rows, base, net_names)
        kept = read_kept(args.kept, args.grade, kinds) if args.kept else {}
    except (OSError, ValueError, KeyError, PatchError) as error:
        print("frozen_except: error: %s" % error)
        return 1

    text = render(kinds, kept, args.command, [args.patch, args.map] + ([args.kept] if args.kept else []))
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print("frozen_except: error: %s" % error)
            return 1
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       args.out, "generated"))
            print("frozen_except: %s differs from what the patch and its map give; run %s" % (args.out, args.command))
            return 1
        print("frozen_except: %s holds the %d nets that %s changes, less %d kept" % (
            args.out, len(kinds), args.patch, len(kept)))
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print("frozen_except: wrote %d nets to %s" % (len(kinds) - len(kept), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
