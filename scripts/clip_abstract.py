"""Clips the obstructions of a block abstract to the block's die outline and frees the chip's grid layers."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"clip_abstract: {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="abstract as written, with the bounding box blocked")
    parser.add_argument("target", type=Path, help="abstract to write")
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="layout whose DIEAREA gives the outline")
    parser.add_argument("--free-layers", nargs="*", default=[],
                        help="layers that keep no obstruction at all")
    return parser.parse_args()


def read_outline(def_file):
    """Returns the database units per micron and the DIEAREA points of a DEF."""
    if not def_file.is_file():
        fail(f"{def_file} is missing")
    dbu = None
    with open(def_file) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                if dbu is None or len(points) < 4:
                    fail(f"{def_file}: cannot read the outline from '{line.strip()}'")
                return dbu, points
            elif words[:1] == ["COMPONENTS"]:
                break
    fail(f"{def_file} has no DIEAREA")


def rectangles(points):
    """Splits a rectilinear polygon into slabs, joining slabs that span the same x."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            fail(f"outline edge ({x1} {y1}) to ({x2} {y2}) is not rectilinear")
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    heights = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][0] == spans and slabs[-1][2] == low:
            slabs[-1][2] = high
        else:
            slabs.append([spans, low, high])
    return [(x1, low, x2, high) for spans, low, high in slabs for x1, x2 in spans]


def to_dbu(text, dbu):
    return round(float(text) * dbu)


def to_microns(value, dbu):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def clip(rect, pieces):
    """Returns the rectangle whole if it lies inside the outline, else its parts inside it."""
    x1, y1, x2, y2 = rect
    parts = []
    for px1, py1, px2, py2 in pieces:
        part = (max(x1, px1), max(y1, py1), min(x2, px2), min(y2, py2))
        if part[0] < part[2] and part[1] < part[3]:
            parts.append(part)
    if sum(area(part) for part in parts) == area(rect):
        return [rect]
    return parts


def main():
    arguments = parse_arguments()
    dbu, outline = read_outline(arguments.def_file)
    pieces = rectangles(outline)
    box = (min(p[0] for p in pieces), min(p[1] for p in pieces),
           max(p[2] for p in pieces), max(p[3] for p in pieces))

    if not arguments.source.is_file():
        fail(f"{arguments.source} is missing")
    lines = arguments.source.read_text().splitlines()

    # SIZE
    sizes = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if len(sizes) != 1:
        fail(f"expected one SIZE line, found {len(sizes)}")
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", sizes[0])
    if not match or (to_dbu(match.group(1), dbu), to_dbu(match.group(2), dbu)) != (box[2] - box[0], box[3] - box[1]):
        fail(f"'{sizes[0].strip()}' is not the outline's bounding box")

    # OBSTRUCTIONS
    # Only the OBS section changes. Every line in it is a layer or a rectangle, and
    # anything else stops the script rather than pass unclipped.
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        fail(f"{arguments.source} has no complete OBS section")
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 3 and words[2] == ";":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";" and layer:
            layers[layer].append(tuple(to_dbu(word, dbu) for word in words[1:5]))
        else:
            fail(f"unexpected line in OBS: '{line.strip()}'")

    kept = {}
    for layer, rects in layers.items():
        if layer in arguments.free_layers:
            continue
        clipped = [piece for rect in rects for piece in clip(rect, pieces)]
        if clipped:
            kept[layer] = clipped

    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    section = [f"{indent}OBS"]
    for layer, rects in kept.items():
        section.append(f"{indent}  LAYER {layer} ;")
        for rect in rects:
            section.append(f"{indent}   RECT  {' '.join(to_microns(value, dbu) for value in rect)} ;")
    section.append(f"{indent}END")
    if not kept:
        section = []

    arguments.target.write_text("\n".join(lines[:start] + section + lines[end + 1:]) + "\n")
    before = sum(len(rects) for rects in layers.values())
    after = sum(len(rects) for rects in kept.values())
    dropped = sorted(set(layers) - set(kept))
    print(f"clip_abstract: {len(pieces)} outline rectangles, {before} obstructions on {len(layers)} layers "
          f"became {after} on {len(kept)}; no obstruction left on {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    main()
