#!/usr/bin/env python3
"""Draw the ECO's added and removed cells over the macros and the outline of the block, as a PNG."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    units = 1000
    die = None
    with open(path) as lines:
        inside = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return cells, units, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", required=True, help="LEF of the macros, for their size")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    before, units, die = read_def(args.start)
    after, _, _ = read_def(args.final)
    added = [after[name] for name in after.keys() - before.keys() if not name.startswith("FILLER")]
    removed = [before[name] for name in before.keys() - after.keys() if not name.startswith("FILLER")]
    sizes = dict(re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+\s+BY\s+[\d.]+)", open(args.lef).read(), re.S))
    macros = [cell for cell in after.values() if cell[0] in sizes]
    if not added:
        sys.exit("eco_picture: the final DEF adds no cell to the start")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "added", "removed"])}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for master, x, y in macros:
        width, height = (float(size) for size in sizes[master].split("BY"))
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
    mark = 6 * units
    for kind, cells in (("added", added), ("removed", removed)):
        for _, x, y in cells:
            top.shapes(layers[kind]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("eco"), index)
    for name, colour, fill in (("die", 0x808080, False), ("macro", 0xd0c000, True),
                               ("removed", 0x2060ff, True), ("added", 0xe02020, True)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1600, 1080)
    print(f"eco_picture: {len(added)} cells added (red), {len(removed)} removed (blue), written to {args.out}")


if __name__ == "__main__":
    main()
