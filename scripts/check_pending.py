#!/usr/bin/env python3
"""Print the project's own open items of the pending list; fail if the list is missing or a row has no text (as tests/cases/checks/pending_no_text.txt has)."""

import sys
from pathlib import Path


def main():
    path = Path(sys.argv[1] if len(sys.argv) > 1 else "tb/pending")
    if not path.is_file():
        print(f"FAIL missing file: {path}")
        return 1
    own = []
    signoff_rows = 0
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        key = words[0]
        text = words[1].strip() if len(words) > 1 else ""
        if not text:
            problems.append(f"{path}:{number}: row {key} gives no reason or figure")
        if ":" in key:
            signoff_rows += 1
        else:
            own.append((key, text))

    print(f"{len(own)} open items of the project's own, {signoff_rows} sign-off rows, in {path}")
    width = max([len(key) for key, _ in own] + [4])
    for key, text in own:
        print(f"  {key:{width}}  {text}")
    for problem in problems:
        print("FAIL " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
