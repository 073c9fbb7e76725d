#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level unit, from the module path in each instance name."""

import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def unit_of(instance):
    """The path up to the first instance of the top (u_name), or the top level itself."""
    name = instance.lstrip("\\")
    parts = re.split(r"[./]", name)
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top level"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    cells = Counter()
    macros = Counter()
    for line in Path(sys.argv[1]).read_text(errors="replace").splitlines():
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if not match or match[1] in KEYWORDS:
            continue
        unit = unit_of(match[2])
        if match[1].startswith("RM_IHPSG13_"):
            macros[unit] += 1
        else:
            cells[unit] += 1
    width = max(len(unit) for unit in cells)
    print(f"{'unit':<{width}}  {'cells':>8}  macros")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<{width}}  {count:>8}  {macros[unit] or ''}")
    print(f"{'total':<{width}}  {sum(cells.values()):>8}  {sum(macros.values())}")


if __name__ == "__main__":
    main()
