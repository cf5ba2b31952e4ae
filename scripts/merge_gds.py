"""Streams a routed DEF to GDS with the kit's cell layouts, keeping each cell as an instance."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("merge_gds: FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        sys.exit(f"merge_gds: {path} is missing")
    return path


def parse_arguments(platform):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--tech", type=Path, default=platform / "KLayout" / "asap7.lyt",
                        help="KLayout technology whose layer map is used")
    parser.add_argument("--lef", type=Path, action="append",
                        help="LEF files, technology first (default: the kit's LVT and SLVT cells and the SRAMs)")
    parser.add_argument("--cells", type=Path, action="append",
                        help="GDS files of the cells (default: every GDS of the platform)")
    parser.add_argument("--allow-empty", default=r"fakeram.*",
                        help="cells that may have no layout and are kept as black boxes")
    arguments = parser.parse_args()
    if arguments.lef is None:
        lef_dir = platform / "lef"
        arguments.lef = [lef_dir / "asap7_tech_1x_201209.lef"]
        arguments.lef += [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "SL", "R")]
        arguments.lef += sorted(lef_dir.glob("fakeram*.lef"))
    if arguments.cells is None:
        arguments.cells = sorted((platform / "gds").glob("*.gds"))
    for path in [arguments.def_file, arguments.tech, *arguments.lef, *arguments.cells]:
        if not path.is_file():
            sys.exit(f"merge_gds: {path} is missing")
    return arguments


def read_def(arguments):
    technology = db.Technology()
    technology.load(str(arguments.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to the DEF's folder, and a LEF that is
    # not found costs the vias with only a warning, so every path is given in full.
    config.lef_files = [str(path.resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    # Cells come in empty and take their layout from the kit's GDS below.
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    return layout


def count_components(def_file):
    with open(def_file) as source:
        for line in source:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    sys.exit(f"merge_gds: {def_file} has no COMPONENTS section")


def load_libraries(paths):
    layouts, libraries = [], {}
    for path in paths:
        library = db.Layout()
        library.read(str(path))
        layouts.append(library)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, cell)
    return layouts, libraries


def main():
    platform = platform_dir()
    arguments = parse_arguments(platform)
    layout = read_def(arguments)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {[cell.name for cell in top_cells]}")
    top = top_cells[0]

    # CELL LAYOUTS
    # The layouts must live as long as their cells are used.
    library_layouts, libraries = load_libraries(arguments.cells)
    allowed_empty = re.compile(arguments.allow_empty)
    missing, black_boxes, macro_cells = [], [], set()
    # The macros are the ghost cells. Vias that the DEF defines come with their shapes.
    for cell in list(layout.each_cell()):
        if not cell.is_ghost_cell():
            continue
        macro_cells.add(cell.cell_index())
        source = libraries.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            cell.ghost_cell = False
        elif allowed_empty.fullmatch(cell.name):
            cell.ghost_cell = False
            black_boxes.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # PINS
    # The ports come in on the pin datatype only. The kit's rules read the drawn
    # datatype, so each port shape is copied there as well.
    pin_datatype, drawn_datatype = 251, 0
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == pin_datatype and info.layer >= 0:
            target = layout.layer(info.layer, drawn_datatype)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(target).insert(shapes)

    # Layers that the map names but gives no number, such as regions and
    # blockages, can't go into a GDS.
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    # CHECKS
    placed = sum(1 for instance in top.each_inst() if instance.cell_index in macro_cells)
    expected = count_components(arguments.def_file)
    if placed != expected:
        sys.exit(f"merge_gds: {placed} instances in the top cell, {expected} components in the DEF")

    arguments.gds_file.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(str(arguments.gds_file), options)
    print(f"merge_gds: {placed} instances, {copied} port shapes copied to the drawn layers, "
          f"black boxes: {', '.join(sorted(black_boxes)) or 'none'}")
    print(f"merge_gds: wrote {arguments.gds_file}")


if __name__ == "__main__":
    main()
