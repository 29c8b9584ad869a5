#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the layouts of the standard cells, by KLayout."""

import argparse
import sys

import klayout.db as db


def lefdef_options(technology, lefs):
    """The platform's LEF/DEF reader settings, with its layer map, and the LEF files given."""
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    # never draw a cell from its LEF view: cells come from their GDS, macros without one stay empty
    config.macro_resolution_mode = 2
    return options


def read_cells(paths):
    layouts = []
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    return layouts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the standard cells' layouts")
    parser.add_argument("--empty", default="fake", help="prefix of the macros that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    options = lefdef_options(arguments.technology, arguments.lef)
    cells = read_cells(arguments.gds)
    options.lefdef_config.macro_layouts = cells
    known = {cell.name for layout in cells for cell in layout.each_cell()}

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    missing = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in known and not name.startswith(arguments.empty) and instance.cell.bbox().empty():
            missing.add(name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    layout.write(arguments.out)
    print(f"{arguments.out}: top cell {top.name}, {len(list(top.each_inst()))} instances, "
          f"{layout.cells()} cells")


if __name__ == "__main__":
    main()
