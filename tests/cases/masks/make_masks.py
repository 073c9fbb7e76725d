#!/usr/bin/env python3
"""Write the GDS cases of the mask check: a small release, an ECO on Metal2 and Via1 only, and ECOs that touch a base layer or TopMetal1."""

import argparse
import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
TOPMETAL1 = (126, 0)


def block(change=None):
    """A top of three cells and its wiring, with one change drawn on request."""
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, METAL1_TEXT, VIA1, METAL2, TOPMETAL1)}

    cell = layout.create_cell("inverter")
    cell.shapes(layers[ACTIV]).insert(db.Box(200, 300, 1200, 1100))
    cell.shapes(layers[GATPOLY]).insert(db.Box(600, 100, 760, 1300))
    cell.shapes(layers[CONT]).insert(db.Box(300, 600, 460, 760))
    cell.shapes(layers[METAL1]).insert(db.Box(250, 550, 510, 2400))
    cell.shapes(layers[METAL1_TEXT]).insert(db.Text("Y", db.Trans(380, 1500)))

    top = layout.create_cell("block")
    for x in (0, 1920, 3840):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
    top.shapes(layers[METAL2]).insert(db.Box(280, 2000, 480, 6000))
    top.shapes(layers[VIA1]).insert(db.Box(285, 2100, 475, 2290))
    top.shapes(layers[TOPMETAL1]).insert(db.Box(0, 8000, 6000, 10000))

    if change == "metal":
        top.shapes(layers[METAL2]).insert(db.Box(2200, 2000, 2400, 6000))
        top.shapes(layers[VIA1]).insert(db.Box(2205, 2100, 2395, 2290))
    elif change == "base":
        top.shapes(layers[GATPOLY]).insert(db.Box(5000, 100, 5160, 1300))
    elif change == "grid":
        top.shapes(layers[TOPMETAL1]).insert(db.Box(0, 11000, 6000, 13000))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name, change in (("release", None), ("metal", "metal"), ("base", "base"), ("grid", "grid")):
        path = os.path.join(args.folder, f"{name}.gds")
        block(change).write(path)
        print(f"make_masks: {path}")


if __name__ == "__main__":
    main()
