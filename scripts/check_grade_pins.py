#!/usr/bin/env python3
"""Compares the pins of the speed grades' routed layouts.

Each grade, and the long-baseline derivative, must take the same place in the chip,
so the pins of its abstract (views/TOP.lef, gonzales_fsc.lef or gonzales_fsc_deep.lef:
name, direction, use and every port shape) and its pin order (final.def: edge, order,
layer and position) must equal those of the first build given. Exits 1 on any
difference or on a file that can't be read.

    python3 scripts/check_grade_pins.py BUILD_DIR BUILD_DIR [...]

With --order-only, for layouts of different outlines, only the pin order is
compared: each pin's edge, place in the order, direction and layer, and each
abstract pin's name, direction and use.

    python3 scripts/check_grade_pins.py --order-only BUILD_DIR BUILD_DIR
"""
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

# The abstract is the one LEF of the views folder beside the unclipped box.
def abstract_of(build):
    paths = [path for path in glob.glob(os.path.join(build, "views", "*.lef")) if not path.endswith("_box.lef")]
    if len(paths) != 1:
        fail("%s/views holds %d abstracts, not one" % (build, len(paths)))
    return paths[0]


def fail(message):
    print("check_grade_pins: " + message)
    sys.exit(1)


def lef_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        fail("no pins in %s" % path)
    return (size.groups() if size else None), pins


def def_order(path):
    if not os.path.exists(path):
        fail("cannot read %s" % path)
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "notch": 4}
    pins = pin_order.read_pins(path)
    pins.sort(key=lambda pin: (order[pin[0]], pin[1]))
    return [(edge, name, direction, layer, round(x, 4), round(y, 4)) for edge, _, name, direction, layer, x, y in pins]


def main():
    builds = sys.argv[1:]
    order_only = "--order-only" in builds
    builds = [build for build in builds if build != "--order-only"]
    if len(builds) < 2:
        fail("give two build folders or more")
    reference = None
    for build in builds:
        size, pins = lef_pins(abstract_of(build))
        order = def_order(os.path.join(build, "final.def"))
        if order_only:
            size = None
            pins = {name: pin[:2] for name, pin in pins.items()}
            order = [entry[:4] for entry in order]
        print("check_grade_pins: %s has %d abstract pins, %d pins in the DEF, size %s"
              % (build, len(pins), len(order), " x ".join(size) if size else "unknown"))
        if reference is None:
            reference = (build, size, pins, order)
            continue
        first, first_size, first_pins, first_order = reference
        differences = []
        if size != first_size:
            differences.append("abstract size %s against %s" % (size, first_size))
        for name in sorted(set(first_pins) | set(pins)):
            if first_pins.get(name) != pins.get(name):
                differences.append("abstract pin %s differs" % name)
        if len(order) != len(first_order):
            differences.append("%d DEF pins against %d" % (len(order), len(first_order)))
        for index, (a, b) in enumerate(zip(first_order, order)):
            if a != b:
                differences.append("pin order entry %d: %s against %s" % (index + 1, b, a))
        if differences:
            for line in differences[:20]:
                print("check_grade_pins: %s: %s" % (build, line))
            fail("%s differs from %s in %d items" % (build, first, len(differences)))
    if order_only:
        print("check_grade_pins: the pin order of %s is identical" % ", ".join(builds))
    else:
        print("check_grade_pins: the pins of %s are identical" % ", ".join(builds))


if __name__ == "__main__":
    main()
