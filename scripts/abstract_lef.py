#!/usr/bin/env python3
"""Redraw the obstructions of the block's abstract LEF: every routing layer
from Metal1 to TopMetal1 is blocked over the die, except around the pins."""

import argparse
import re
import sys
from pathlib import Path

BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


class LefError(Exception):
    pass


def layer_spacings(tech_lef):
    """Widest spacing of each routing layer, from SPACING or SPACINGTABLE."""
    spacings = {}
    layer = None
    routing = False
    in_table = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing, in_table = words[1], False, False
        elif layer and words[0] == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and routing and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and routing and in_table and words[0] == "WIDTH":
            values = [float(word) for word in words[2:] if word != ";"]
            spacings[layer] = max([spacings.get(layer, 0.0)] + values)
            if line.rstrip().endswith(";"):
                in_table = False
        elif layer and routing and words[0] == "SPACING" and re.fullmatch(r"[0-9.]+", words[1]):
            spacings[layer] = max(spacings.get(layer, 0.0), float(words[1]))
    missing = [name for name in BLOCKED_LAYERS if name not in spacings]
    if missing:
        raise LefError(f"{tech_lef} gives no spacing for {', '.join(missing)}")
    return spacings


def read_macro(path):
    """Size, pins (name: direction, use, [(layer, rect)]) and obstructions of the one macro in a LEF."""
    lines = Path(path).read_text().splitlines()
    macro = {"lines": lines, "size": None, "pins": {}, "obs": [], "obs_span": None, "name": None}
    pin = None
    layer = None
    obs_start = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro["name"]:
                raise LefError(f"{path} holds more than one macro")
            macro["name"] = words[1]
        elif words[0] == "SIZE" and macro["name"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif words[0] == "OBS":
            obs_start = number
            pin = None
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if pin is not None:
                pin["shapes"].append((layer, rect))
            elif obs_start is not None:
                macro["obs"].append((layer, rect))
            else:
                raise LefError(f"{path}:{number + 1}: a shape outside any pin or obstruction")
        elif words[0] == "END" and obs_start is not None and len(words) == 1:
            macro["obs_span"] = (obs_start, number)
            obs_start = None
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
    if not macro["name"] or not macro["size"]:
        raise LefError(f"{path} holds no macro with a size")
    if obs_start is not None:
        raise LefError(f"{path}: the obstruction section has no end")
    return macro


def subtract(area, holes):
    """Rectangles that cover area less the holes, found column by column."""
    x_low, y_low, x_high, y_high = area
    cuts = {x_low, x_high}
    for hole in holes:
        cuts.update(min(max(x, x_low), x_high) for x in (hole[0], hole[2]))
    cuts = sorted(cuts)
    columns = []
    for left, right in zip(cuts, cuts[1:]):
        if right <= left:
            continue
        blocked = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        free = []
        bottom = y_low
        for hole_low, hole_high in blocked:
            if hole_low > bottom:
                free.append((bottom, min(hole_low, y_high)))
            bottom = max(bottom, hole_high)
        if bottom < y_high:
            free.append((bottom, y_high))
        # neighbouring columns with the same free spans are joined
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free if high > low]


def obstructions(macro, spacings):
    width, height = macro["size"]
    found = {}
    for layer in BLOCKED_LAYERS:
        clearance = spacings[layer]
        holes = []
        for pin in macro["pins"].values():
            for shape_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if shape_layer == layer:
                    holes.append((x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance))
        found[layer] = subtract((0.0, 0.0, width, height), holes)
    return found


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="the abstract LEF as written from the routed block")
    parser.add_argument("--tech", required=True, help="technology LEF, for the spacing of each layer")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        spacings = layer_spacings(args.tech)
        macro = read_macro(args.lef)
    except (LefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"abstract_lef: FAIL {error}")
    if macro["obs_span"] is None:
        sys.exit(f"abstract_lef: FAIL {args.lef} has no obstruction section")

    # The written obstructions are the block's shapes grown until they merge,
    # which leaves channels that a top router would take; blocking whole
    # layers instead covers the pins too. Both are replaced here.
    section = ["  OBS"]
    counts = []
    for layer, rects in obstructions(macro, spacings).items():
        section.append(f"    LAYER {layer} ;")
        section.extend(f"      RECT {' '.join(number(value) for value in rect)} ;" for rect in rects)
        counts.append(f"{layer} {len(rects)}")
    section.append("  END")

    start, end = macro["obs_span"]
    lines = macro["lines"][:start] + section + macro["lines"][end + 1:]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"abstract_lef: {args.output}, obstruction rectangles: {', '.join(counts)}")


if __name__ == "__main__":
    main()
