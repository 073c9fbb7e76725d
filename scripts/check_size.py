#!/usr/bin/env python3
"""Fail if the synthesized netlist has more logic cells than the planned size allows."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PLANNED_CELLS = 105000
SIZE_RATIO = 1.5
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def liberty_cells(path):
    """{cell: (input pins, {output pin: function})} of a Liberty file."""
    cells = {}
    text = path.read_text(errors="replace")
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        start = match.end()
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end]
        inputs = []
        outputs = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin[2])
            function = re.search(r"[^_]function\s*:\s*\"([^\"]*)\"", pin[2])
            if direction and direction[1] == "input":
                inputs.append(pin[1])
            elif direction and direction[1] == "output":
                outputs[pin[1]] = function[1].strip() if function else None
        cells[match[1]] = (inputs, outputs)
    return cells


def only_drives(inputs, outputs):
    """A buffer passes one input through, and a tie drives a constant."""
    if len(outputs) != 1:
        return False
    function = next(iter(outputs.values()))
    if not inputs:
        return function in ("0", "1", "1'b0", "1'b1")
    return len(inputs) == 1 and function == inputs[0]


def count_netlist(path):
    counts = Counter()
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match[1] not in KEYWORDS:
            counts[match[1]] += 1
    return counts


def count_table(path):
    """Rows of count, area and cell, as in a cell usage table."""
    counts = Counter()
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+([A-Za-z_][\w$]*)\s*$", line)
        if match and match[2] != "cells":
            counts[match[2]] += int(match[1])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="synthesized netlist (.v) or its cell usage table")
    parser.add_argument("--liberty", type=Path, required=True, help="the standard cell Liberty")
    parser.add_argument("--limit", type=int, default=int(PLANNED_CELLS * SIZE_RATIO), help="most logic cells allowed")
    args = parser.parse_args()

    for path in (args.design, args.liberty):
        if not path.is_file():
            print(f"check_size: {path} is missing, so the size cannot be checked")
            sys.exit(2)

    library = liberty_cells(args.liberty)
    counts = count_netlist(args.design) if args.design.suffix in (".v", ".sv") else count_table(args.design)
    if not counts:
        print(f"check_size: no cells found in {args.design}")
        sys.exit(2)

    total = macros = drivers = 0
    unknown = set()
    for cell, number in counts.items():
        if cell not in library:
            if cell.startswith("RM_IHPSG13_"):
                macros += number
            else:
                unknown.add(cell)
            continue
        total += number
        if only_drives(*library[cell]):
            drivers += number
    if unknown:
        print(f"check_size: cells without Liberty: {', '.join(sorted(unknown))}")
        sys.exit(2)

    logic = total - drivers
    print(f"check_size: {total} cells, {drivers} buffers and ties, {logic} logic cells, {macros} macros")
    if logic > args.limit:
        print(f"check_size: FAIL, {logic} logic cells is over the limit of {args.limit}")
        sys.exit(1)
    print(f"check_size: PASS, {logic} logic cells is within the limit of {args.limit}")


if __name__ == "__main__":
    main()
