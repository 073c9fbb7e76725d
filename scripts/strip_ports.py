#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_ports.py PORT[,PORT..] NETLIST COPY")
    ports = sys.argv[1].split(",")
    text = Path(sys.argv[2]).read_text()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module header in {sys.argv[2]}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {', '.join(missing)} not among the ports of {sys.argv[2]}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {port}")
    Path(sys.argv[3]).write_text(text)


if __name__ == "__main__":
    main()
