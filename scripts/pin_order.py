#!/usr/bin/env python3
"""Writes the pin order of a placed block: each signal pin with its edge, layer and
position, ordered along each edge, as a CSV file for chip integration."""

import argparse
import csv
import re
import sys


def fail(message):
    print("pin_order: " + message, file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        fail("%s has no units, die area or pin section" % path)
    scale = float(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)

    pins = []
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not layer or not place:
            fail("pin %s has no direction, layer or place" % name)
        x, y = int(place.group(1)), int(place.group(2))
        # A pin's place is its centre, which lies just inside the die edge.
        margin = scale
        if x <= margin:
            edge, along = "west", y
        elif x >= width - margin:
            edge, along = "east", y
        elif y <= margin:
            edge, along = "south", x
        elif y >= height - margin:
            edge, along = "north", x
        else:
            edge, along = "notch", x + y
        pins.append((edge, along, name, direction.group(1).lower(), layer.group(1), x / scale, y / scale))
    if not pins:
        fail("no signal pins in %s" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    arguments = parser.parse_args()

    pins = read_pins(arguments.def_file)
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "notch": 4}
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))

    with open(arguments.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for edge, _, name, direction, layer, x, y in pins:
            index[edge] = index.get(edge, 0) + 1
            writer.writerow([edge, index[edge], name, direction, layer, "%.3f" % x, "%.3f" % y])

    counts = ", ".join("%s %d" % (edge, count) for edge, count in index.items())
    print("pin_order: %d pins (%s)" % (len(pins), counts))
    if "notch" in index or "north" in index:
        fail("pins on the north edge or facing the notch")


if __name__ == "__main__":
    main()
