#!/usr/bin/env python3
"""Count the routed wires and supply straps that cross the channels between macros and the strips along their edges without pins, on a routed DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef_sizes

CELL_MASTER = re.compile(r"^sg13g2_")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_macros(def_path, sizes):
    """Macro boxes in DEF units, with the edge that holds the pins."""
    units = None
    macros = {}
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "-" and len(words) > 2 and words[2] in sizes and not CELL_MASTER.match(words[2]):
                text = line
                while ";" not in text:
                    text += next(source)
                place = re.search(r"\b(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if not place:
                    raise ValueError(f"macro {words[1]} is not placed")
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                width, height = (round(size * units) for size in sizes[words[2]])
                # the 512x32 SRAM holds its pins on its bottom edge; FS puts it on top
                macros[words[1]] = ((x, y, x + width, y + height), "north" if orient == "FS" else "south")
            elif words[0] == "NETS":
                break
    if units is None or not macros:
        raise ValueError(f"{def_path} has no UNITS or no macro")
    return units, macros


def regions(macros, strip):
    """Channels between macros of a row, and strips along the edges without pins."""
    found = {}
    boxes = sorted(macros.items(), key=lambda item: (item[1][0][1], item[1][0][0]))
    for (name, (box, _)), (other, (next_box, _)) in zip(boxes, boxes[1:]):
        if box[1] == next_box[1] and 0 < next_box[0] - box[2] <= 2 * strip:
            found[f"channel {name} | {other}"] = (box[2], box[1], next_box[0], box[3], "along y")
    for name, (box, pins) in macros.items():
        x1, y1, x2, y2 = box
        sides = {"west": (x1 - strip, y1, x1, y2, "along y"), "east": (x2, y1, x2 + strip, y2, "along y"),
                 "south": (x1, y1 - strip, x2, y1, "along x"), "north": (x1, y2, x2, y2 + strip, "along x")}
        for side, area in sides.items():
            if side == pins:
                continue
            if any(abs(area[0] - channel[0]) < strip and abs(area[1] - channel[1]) < strip for channel in found.values()):
                continue
            found[f"{side} of {name}"] = area
    return found


def count(def_path, areas):
    wires = defaultdict(Counter)
    nets = defaultdict(set)
    section = None
    net = None
    with open(def_path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("SPECIALNETS"):
                section = "special"
                continue
            if text.startswith("NETS"):
                section = "signal"
                continue
            if text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                net = text.split()[1]
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(?:\d+\s+)?(.*)", text)
            if not match:
                continue
            layer = match.group(1)
            points = []
            last = None
            for x, y in POINT.findall(match.group(2)):
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(last)
            if len(points) < 2:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                for name, (a, b, c, d, along) in areas.items():
                    if max(x1, x2) < a or min(x1, x2) > c or max(y1, y2) < b or min(y1, y2) > d:
                        continue
                    runs_along = (x1 == x2) == (along == "along y")
                    kind = "along" if runs_along else "across"
                    wires[name][(section, layer, kind)] += 1
                    if section == "signal":
                        nets[name].add(net)
    return wires, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="the macros' LEF")
    parser.add_argument("--strip", type=float, default=40.0, help="width of a strip along an edge, in um")
    args = parser.parse_args()
    try:
        units, macros = read_macros(args.def_file, read_lef_sizes([args.lef]))
        areas = regions(macros, round(args.strip * units))
        wires, nets = count(args.def_file, areas)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL channel wires: {error}")
        return 1
    print(f"channel wires: {args.def_file}, {len(macros)} macros, strips of {args.strip:g} um")
    print(f"{'signal nets':>11}  {'supply segments':>15}  place")
    for name, area in areas.items():
        supply = sum(number for (section, _, _), number in wires[name].items() if section == "special")
        layers = ", ".join(f"{layer} {kind} {number}" for (section, layer, kind), number in sorted(wires[name].items())
                           if section == "special")
        print(f"{len(nets[name]):11d}  {supply:15d}  {name}" + (f" ({layers})" if layers else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
