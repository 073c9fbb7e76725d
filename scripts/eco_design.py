#!/usr/bin/env python3
"""Write the design description of the patched sources, with their paths seen from the project's root."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design.json of the patched copy")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    root = args.source.parent
    design = json.loads(args.source.read_text())

    # The bench reads its cases from tests/cases at the root, which holds the
    # 1.1 cases too, so data and the specification keep their paths.
    def moved(path):
        where = root / path
        if not where.exists():
            sys.exit(f"eco_design: {where} is missing")
        return str(where)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    design["flow"]["config"] = moved(design["flow"]["config"])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
