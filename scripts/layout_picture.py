#!/usr/bin/env python3
"""Draw a layout (DEF with its LEF views, or GDS) into a PNG with KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def load_def(layout, def_file, lef_files, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    if map_file:
        config.map_file = os.path.abspath(map_file)
    config.produce_cell_outlines = True
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_via_geometry = False
    layout.read(def_file, options)


def mark_groups(layout, def_file, prefix, margin):
    """Boxes on a layer of their own around the instances named prefix<column>_<row>_..., one a group."""
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = layout.dbu * (float(units.group(1)) if units else 1000.0)
    corners = {}
    for name, x, y in re.findall(rf"^\s*-\s+({re.escape(prefix)}\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        key = tuple(name[len(prefix):].split("_")[:2])
        x, y = int(x) / scale, int(y) / scale
        low_x, low_y, high_x, high_y = corners.get(key, (x, y, x, y))
        corners[key] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    layer = layout.layer(db.LayerInfo(1000, 0, "marked"))
    grow = int(margin / layout.dbu)
    for low_x, low_y, high_x, high_y in corners.values():
        layout.top_cell().shapes(layer).insert(db.Box(int(low_x) - grow, int(low_y) - grow, int(high_x) + grow, int(high_y) + grow))
    return len(corners)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (DEF input)")
    parser.add_argument("--map", help="layer map of the LEF/DEF reader (DEF input)")
    parser.add_argument("--layers", help="layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", action="append", default=[], help="layer name to leave out, such as Metal1")
    parser.add_argument("--mark", help="name prefix of instance groups to draw as solid boxes, such as spare_ (DEF input)")
    parser.add_argument("--mark-margin", type=float, default=12.0, help="microns added around each marked group")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    if args.layout.lower().endswith(".def"):
        if not args.lef:
            sys.exit("a DEF needs --lef files")
        load_def(layout, args.layout, args.lef, args.map)
    else:
        layout.read(args.layout)

    marked = mark_groups(layout, args.layout, args.mark, args.mark_margin) if args.mark and args.layout.lower().endswith(".def") else 0

    top = layout.top_cell()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("min-inst-label-size", "100000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    if args.layers:
        view.load_layer_props(args.layers)
    else:
        view.add_missing_layers()
    if args.hide:
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            if any(name in props.source or name == props.name for name in args.hide):
                props.visible = False
            node.next()
    if marked:
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            if props.source_layer == 1000:
                props.fill_color = 0x0060ff
                props.frame_color = 0x0060ff
                props.dither_pattern = 0
                props.width = 2
            node.next()
    view.zoom_fit()
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um"
          + (f", {marked} groups of {args.mark}* marked" if marked else ""))


if __name__ == "__main__":
    main()
