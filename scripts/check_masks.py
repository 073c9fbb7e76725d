#!/usr/bin/env python3
"""List the layers that differ between the release's GDS and a metal-only ECO's, and fail on any change off Metal1 to Metal5 and Via1 to Via4 (tests/cases/masks/make_masks.py makes failing cases)."""

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = {f"Metal{number}" for number in range(1, 6)} | {f"Via{number}" for number in range(1, 5)}
GRID = {"TopMetal1", "TopVia1", "TopMetal2", "TopVia2"}


def layer_names(path):
    """Names of the layers by (layer, datatype), from a .lyp file."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.strip()
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def kind(name):
    """What the ECO may do to a layer: change its metal, or keep base and grid layers."""
    base = name.split(".")[0]
    if base in METAL:
        return "metal"
    if base in GRID:
        return "grid"
    return "base"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# Layouts that the layer workers share, read once before they fork
LAYOUTS = []


def compare_layer(task):
    """XOR of one layer over the whole hierarchy of both layouts."""
    layer, datatype, name = task
    # Texts take part as small boxes, so that a label that moves or appears
    # shows up too. Their strings are not compared.
    store = db.DeepShapeStore()
    store.text_enlargement = 1
    regions = []
    for layout, top in LAYOUTS:
        index = layout.find_layer(layer, datatype)
        regions.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS[0][0].dbu
    return (f"{layer}/{datatype}", name, kind(name), difference.count(), difference.area() * dbu * dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for the layer names")
    parser.add_argument("--report", help="file for the table of layers")
    parser.add_argument("--jobs", type=int, default=8, help="layers compared at once")
    args = parser.parse_args()
    start = time.time()
    try:
        names = layer_names(args.layers)
        release, release_top = read(args.release)
        eco, eco_top = read(args.eco)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL masks: {error}")
        return 1
    if release_top.name != eco_top.name:
        print(f"FAIL masks: top cell {release_top.name} in {args.release}, {eco_top.name} in {args.eco}")
        return 1
    if abs(release.dbu - eco.dbu) > 1e-12:
        print(f"FAIL masks: database unit {release.dbu} against {eco.dbu}")
        return 1

    LAYOUTS.extend([(release, release_top), (eco, eco_top)])
    layers = sorted({(info.layer, info.datatype)
                     for layout in (release, eco) for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not layers:
        print("FAIL masks: neither GDS holds a layer")
        return 1
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        tasks = [(layer, datatype, names.get((layer, datatype), "unnamed")) for layer, datatype in layers]
        rows = pool.map(compare_layer, tasks, chunksize=1)

    lines = [f"{'layer':8} {'name':24} {'kind':6} {'xor_shapes':>10} {'xor_area_um2':>14}"]
    problems = []
    for layer, name, layer_kind, count, area in rows:
        lines.append(f"{layer:8} {name:24} {layer_kind:6} {count:10d} {area:14.3f}")
        if count and layer_kind != "metal":
            problems.append(f"{layer_kind} layer {name} ({layer}) differs: {count} shapes, {area:.3f} um2")
    changed = [f"{name} ({layer})" for layer, name, _, count, _ in rows if count]
    lines.append(f"layers compared: {len(rows)}, layers that differ: {len(changed)}"
                 + (f" ({', '.join(changed)})" if changed else ""))
    lines.append(f"run time {time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text + "\n")
    for problem in problems:
        print(f"FAIL masks: {problem}")
    if problems:
        return 1
    print("PASS masks: only layers of Metal1 to Metal5 and Via1 to Via4 differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
