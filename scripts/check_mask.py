"""Compares mask layers of a GDS with those of its base, merged and flattened."""
import argparse
import sys

import klayout.db as db


def merged(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    region = db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="LAYER/DATATYPE,... that must not change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = db.Layout()
    base.read(args.base)
    final = db.Layout()
    final.read(args.gds)
    if base.top_cell() is None or final.top_cell() is None:
        sys.exit("check_mask: a GDS has no top cell")
    if abs(base.dbu - final.dbu) > 1e-12:
        sys.exit("check_mask: the database units differ")

    lines = [f"base {args.base}", f"layout {args.gds}", ""]
    failed = []
    for item in args.layers.split(","):
        layer, datatype = (int(part) for part in item.split("/"))
        before = merged(base, layer, datatype)
        after = merged(final, layer, datatype)
        if before is None or after is None or before.is_empty():
            failed.append(item)
            lines.append(f"{item}: missing or empty in {'the base' if before is None or before.is_empty() else 'the layout'}")
            continue
        difference = before ^ after
        area = difference.area() * base.dbu * base.dbu
        lines.append(f"{item}: {before.count()} polygons in the base, {after.count()} in the layout, "
                     f"{difference.count()} differ, {area:.6f} um2")
        for polygon in list(difference.each())[:10]:
            lines.append(f"  at {polygon.bbox().transformed(db.CplxTrans(base.dbu))}")
        if not difference.is_empty():
            failed.append(item)

    lines.append("")
    lines.append(f"check_mask: {'FAIL, changed: ' + ' '.join(failed) if failed else 'PASS, every layer equals the base'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


main()
