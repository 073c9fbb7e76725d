#!/usr/bin/env python3
"""Draw a layout (DEF with its LEF views, or GDS) into a PNG with KLayout."""

import argparse
import os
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first (DEF input)")
    parser.add_argument("--map", help="layer map of the LEF/DEF reader (DEF input)")
    parser.add_argument("--layers", help="layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", action="append", default=[], help="layer name to leave out, such as Metal1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    if args.layout.lower().endswith(".def"):
        if not args.lef:
            sys.exit("a DEF needs --lef files")
        load_def(layout, args.layout, args.lef, args.map)
    else:
        layout.read(args.layout)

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
    view.zoom_fit()
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {args.width} x {height} pixels, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
