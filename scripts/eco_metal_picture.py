#!/usr/bin/env python3
"""Draw a metal-only ECO as PNGs: the used spares and the rerouted nets' wiring over the cells.

The whole block is drawn once, with the macros, the rerouted wiring and the
used spares; a second picture zooms in on the used logic spares, with every
cell's outline, the layout cells on the rerouted nets (the logic the patch
serves) filled, and each spare labelled with the patch gate that it holds.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
WIRE_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
COLOURS = {
    "die": 0x808080, "macro": 0xd0c000, "cell": 0xb0b0b0, "served": 0x20a040, "spare": 0xe02020,
    "Metal1": 0x3050ff, "Metal2": 0x00a0e0, "Metal3": 0x9040e0, "Metal4": 0xff40c0, "Metal5": 0xff8000,
    "label": 0x000000,
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, wanted_nets):
    """Components (name -> master, x, y, orientation), units, die, and the routing and pins of the wanted nets."""
    cells = {}
    units = 1000
    die = None
    wires = {}
    pins = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = numbers[:2] + numbers[-2:]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    current = name if name in wanted_nets else None
                    if current:
                        wires[current] = []
                        pins[current] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
                    continue
                if current is None:
                    continue
                if stripped.startswith("("):
                    pins[current] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
                    continue
                match = re.match(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
                if match:
                    layer, rest = match.groups()
                    rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
                    points = []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                        last = points[-1] if points else (None, None)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    if len(points) >= 2 and layer in WIRE_LAYERS:
                        wires[current].append((layer, points))
                if stripped.endswith(";"):
                    current = None
    if die is None:
        sys.exit(f"eco_metal_picture: no DIEAREA in {path}")
    return cells, units, die, wires, pins


def read_used(path):
    used = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        used.append((fields[0], fields[1], fields[2]))
    return used


def cell_box(cell, sizes, units):
    master, x, y, orient = cell
    width, height = sizes.get(master, (0.48, 3.78))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def draw(layout, top, layers, out, window, pixels, text_size):
    view = lay.LayoutView()
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(text_size))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name(top.name), index)
    for name, number in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = COLOURS[name]
        properties.frame_color = COLOURS[name]
        properties.text_color = COLOURS[name]
        properties.dither_pattern = 1 if name in ("die", "cell") else 0
        properties.width = 2 if name in WIRE_LAYERS else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if window is None:
        view.zoom_fit()
    else:
        view.zoom_box(window.to_dtype(layout.dbu))
    view.save_image(out, *pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and macros' sizes (repeat)")
    parser.add_argument("--used", required=True, help="the assignment's list of used spares")
    parser.add_argument("--rerouted", required=True, help="the list of rerouted nets")
    parser.add_argument("--margin", type=float, default=40.0, help="um around the used logic spares in the zoom")
    parser.add_argument("-o", "--out", required=True, help="PNG of the whole block; the zoom goes beside it as NAME_zoom.png")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    used = read_used(args.used)
    rerouted = {line.strip() for line in Path(args.rerouted).read_text().splitlines() if line.strip() and not line.startswith("#")}
    if not used or not rerouted:
        sys.exit("eco_metal_picture: no used spare or no rerouted net to draw")
    cells, units, die, wires, pins = read_def(args.final, rerouted)
    missing = sorted(rerouted - wires.keys())
    if missing:
        sys.exit(f"eco_metal_picture: rerouted net {missing[0]} is not in {args.final}")
    for name, _, _ in used:
        if name not in cells:
            sys.exit(f"eco_metal_picture: used spare {name} is not in {args.final}")

    spare_names = {name for name, _, _ in used}
    served = {inst for net in pins.values() for inst, _ in net if inst in cells and inst not in spare_names and inst != "PIN"}
    macros = {name: cell for name, cell in cells.items() if cell[0].startswith("RM_")}

    # the zoom covers the used spares that hold logic or the flop, not the scan buffers far along the chain
    core = [cells[name] for name, _, serves in used if not serves.startswith("scan")]
    boxes = [cell_box(cell, sizes, units) for cell in core]
    margin = round(args.margin * units)
    window = db.Box(min(b.left for b in boxes) - margin, min(b.bottom for b in boxes) - margin,
                    max(b.right for b in boxes) + 2 * margin, max(b.top for b in boxes) + margin)

    for zoom in (False, True):
        layout = db.Layout()
        layout.dbu = 1.0 / units
        top = layout.create_cell("eco_metal")
        names = ["die", "macro", "cell", "served", "spare", *WIRE_LAYERS, "label"]
        layers = {name: layout.layer(number, 0) for number, name in enumerate(names)}
        top.shapes(layers["die"]).insert(db.Box(*die))
        for cell in macros.values():
            top.shapes(layers["macro"]).insert(cell_box(cell, sizes, units))
        if zoom:
            for name, cell in cells.items():
                box = cell_box(cell, sizes, units)
                if not box.overlaps(window) or name in macros:
                    continue
                kind = "spare" if name in spare_names else "served" if name in served else "cell"
                top.shapes(layers[kind]).insert(box)
        mark = round(1.5 * units) if zoom else 8 * units
        groups = {}
        for name, master, serves in used:
            box = cell_box(cells[name], sizes, units).enlarged(mark, mark)
            top.shapes(layers["spare"]).insert(box)
            group = re.match(r"spare_(\d+_\d+)_", name)
            key = group.group(1) if group else name
            role = serves.split(":")[1] if not serves.startswith("scan") else serves.split(":")[0]
            labels, area = groups.setdefault(key, ([], db.Box()))
            labels.append(role)
            groups[key] = (labels, area + box)
        if zoom:
            # one label a spare group, above it: the patch gates that its spares hold
            for key, (labels, area) in sorted(groups.items()):
                if area.overlaps(window):
                    text = f"{key}: " + " ".join(sorted(labels, key=lambda item: (len(item), item)))
                    top.shapes(layers["label"]).insert(db.Text(text, db.Trans(area.left, area.top + 2 * units)))
        for net in wires.values():
            for layer, points in net:
                path = db.Path([db.Point(x, y) for x, y in points], round(0.4 * units) if zoom else round(3 * units))
                top.shapes(layers[layer]).insert(path)
        out = args.out if not zoom else str(Path(args.out).with_name(Path(args.out).stem + "_zoom.png"))
        draw(layout, top, layers, out, window if zoom else None, (1600, 1080) if not zoom else (1600, 1600), 3)
        print(f"eco_metal_picture: {'zoom on' if zoom else 'whole block with'} {len(used)} used spares, "
              f"{len(rerouted)} rerouted nets, {len(served)} layout cells on them, written to {out}")


if __name__ == "__main__":
    main()
