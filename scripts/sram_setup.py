#!/usr/bin/env python3
"""Make the run-time copy of the kit's SRAM views, less the 512x64 macro."""

import argparse
import filecmp
import os
import shutil
import sys
from pathlib import Path

VIEWS = ("lef", "lib", "gds", "verilog", "cdl")
EXCLUDED = "RM_IHPSG13_1P_512x64"


def wanted_files(kit):
    files = {}
    for view in VIEWS:
        folder = kit / view
        if not folder.is_dir():
            sys.exit(f"sram_setup: the kit has no folder {folder}")
        for path in sorted(folder.iterdir()):
            if path.is_file() and EXCLUDED not in path.name:
                files[Path(view) / path.name] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    default_kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    parser.add_argument("--kit", type=Path, default=default_kit, help="the kit's sg13g2_sram folder")
    parser.add_argument("--out", type=Path, default=Path("build/kit/sram"), help="the run-time copy")
    args = parser.parse_args()

    files = wanted_files(args.kit)
    copied = 0
    for relative, source in files.items():
        target = args.out / relative
        if target.is_file() and filecmp.cmp(source, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        copied += 1

    # stale and foreign files
    removed = 0
    for path in sorted(args.out.rglob("*")):
        if path.is_file() and path.relative_to(args.out) not in files:
            path.unlink()
            removed += 1
    for path in sorted(args.out.rglob("*"), reverse=True):
        if path.is_dir() and not any(path.iterdir()):
            path.rmdir()

    held = sorted(path.relative_to(args.out) for path in args.out.rglob("*") if path.is_file())
    if held != sorted(files):
        sys.exit(f"sram_setup: {args.out} does not match the kit less {EXCLUDED}")
    print(f"sram_setup: {args.out} holds {len(held)} files ({copied} copied, {removed} removed), none of {EXCLUDED}")


if __name__ == "__main__":
    main()
