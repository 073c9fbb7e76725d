#!/usr/bin/env python3
"""Stream a routed DEF into GDS, with the layout of every cell and SRAM taken from the kit's GDS."""

import argparse
import os
import re
import sys

import klayout.db as db


def die_area(def_file):
    """The DEF's die box in microns."""
    with open(def_file) as text:
        head = text.read(1 << 20)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not units or not die:
        sys.exit(f"gds_merge: {def_file} has no units or die area")
    scale = float(units.group(1))
    return db.DBox(*(int(value) / scale for value in die.groups()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS with the layout of cells or macros")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # DEF with the cells' LEF abstracts
    # The reader looks for LEF files from the DEF's folder. A LEF it misses
    # becomes an empty macro without a size, which it then places wrongly
    # when flipped, so every path is made absolute and checked first.
    lef_files = [os.path.abspath(path) for path in args.lef]
    for path in lef_files + args.gds + [args.map, args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: {path} does not exist")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_file, options)

    # Each abstract is replaced by the cell's layout from the kit's GDS
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds_merge: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        for source in library.top_cells():
            target = layout.cell(source.name)
            if target is None or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)

    top = layout.top_cell()
    if top.name != args.top:
        sys.exit(f"gds_merge: the top cell is {top.name}, not {args.top}")

    # Every placed cell must take its layout from the GDS
    masters = {instance.cell.name for instance in top.each_inst()}
    missing = sorted(name for name in masters
                     if name not in replaced and (name.startswith(("sg13g2_", "RM_IHPSG13")) or layout.cell(name).is_empty()))
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout in the GDS, such as {', '.join(missing[:5])}")

    die = die_area(args.def_file)
    if not top.dbbox().enlarged(-0.001, -0.001).inside(die):
        sys.exit(f"gds_merge: the layout spans {top.dbbox()}, outside the die {die}")

    layout.write(args.output)
    print(f"{args.output}: top {top.name}, {len(list(top.each_inst()))} instances, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")


if __name__ == "__main__":
    main()
