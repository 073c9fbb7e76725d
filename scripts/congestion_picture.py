#!/usr/bin/env python3
"""Draw the gcell grid of scripts/congestion_map.tcl as a PNG: each gcell is coloured by its usage over its capacity on all layers together, and red where any layer overflows."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

# usage over capacity, upper bound of each step, and its colour
STEPS = [
    (0.50, (30, 40, 110)),
    (0.70, (40, 110, 190)),
    (0.80, (40, 170, 120)),
    (0.90, (190, 200, 50)),
    (1.00, (240, 140, 30)),
    (float("inf"), (230, 20, 20)),
]
BLOCKED = (120, 120, 120)


def colour(ratio):
    for bound, rgb in STEPS:
        if ratio <= bound:
            return rgb
    return STEPS[-1][1]


def read_grid(path):
    lines = Path(path).read_text().splitlines()
    if not lines or "scripts/congestion_map.tcl" not in lines[0]:
        raise ValueError(f"{path} was not written by scripts/congestion_map.tcl")
    header = {}
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if words[0] in ("layers", "die", "x", "y"):
            header[words[0]] = words[1:]
        elif words[0] == "g":
            values = [float(word) for word in words[3:]]
            if len(values) != 2 * len(header.get("layers", [])):
                raise ValueError(f"{path}:{number}: {len(values)} values for {len(header['layers'])} layers")
            cells[(int(words[1]), int(words[2]))] = values
        else:
            raise ValueError(f"{path}:{number}: unknown line {words[0]}")
    for key in ("layers", "die", "x", "y"):
        if key not in header:
            raise ValueError(f"{path} has no {key} line")
    columns, rows = len(header["x"]), len(header["y"])
    if len(cells) != columns * rows:
        raise ValueError(f"{path} holds {len(cells)} gcells, not {columns} x {rows}")
    return columns, rows, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grid")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    args = parser.parse_args()
    try:
        columns, rows, cells = read_grid(args.grid)
    except (OSError, ValueError) as error:
        print(f"congestion_picture: {error}", file=sys.stderr)
        return 1
    counts = [0] * (len(STEPS) + 1)
    pixels = []
    for j in reversed(range(rows)):
        row = []
        for i in range(columns):
            values = cells[(i, j)]
            capacity = sum(values[0::2])
            usage = sum(values[1::2])
            overflow = any(use > cap for cap, use in zip(values[0::2], values[1::2]))
            if capacity <= 0:
                rgb = BLOCKED
                counts[-1] += 1
            else:
                ratio = float("inf") if overflow else usage / capacity
                rgb = colour(ratio)
                counts[next(index for index, (bound, _) in enumerate(STEPS) if ratio <= bound)] += 1
            row.extend(rgb * args.scale)
        for _ in range(args.scale):
            pixels.append(row)
    write_png(args.output, columns * args.scale, rows * args.scale, pixels)
    labels = ["<=50%", "<=70%", "<=80%", "<=90%", "<=100%", "overflow on a layer", "no capacity"]
    print(f"congestion_picture: wrote {args.output}, {columns} x {rows} gcells: "
          + ", ".join(f"{label} {count}" for label, count in zip(labels, counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
