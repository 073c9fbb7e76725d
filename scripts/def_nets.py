"""Sections and net entries of a DEF file as the layout tool writes it."""

import re

SECTION = re.compile(r"^([A-Z]+) \d+ ;$")
WIRING = re.compile(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


class NetEntry:
    """One entry of the NETS section, split into its connections and its wiring."""

    def __init__(self, text):
        self.text = text
        words = text.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"net entry does not start with '- NAME': {text[:80]!r}")
        self.name = words[1]
        found = WIRING.search(text)
        if found:
            self.head = text[:found.start()]
            self.wiring = text[found.start():].rstrip().removesuffix(";").rstrip()
        else:
            self.head = text.rstrip().removesuffix(";").rstrip()
            self.wiring = ""

    def terminals(self):
        # Statements such as + USE follow the terminals on the head.
        return TERMINAL.findall(self.head.split(" + ", 1)[0])


class DefFile:
    """A DEF as a list of parts: plain lines and sections, with NETS split by net."""

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        with open(path) as text:
            lines = text.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            header = SECTION.match(line)
            if not header:
                self.parts.append(("line", line))
                index += 1
                continue
            kind = header.group(1)
            end = f"END {kind}"
            body = []
            index += 1
            while index < len(lines) and lines[index] != end:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise DefError(f"{path}: section {kind} has no {end}")
            index += 1
            if kind in self.sections:
                raise DefError(f"{path}: section {kind} appears twice")
            self.sections[kind] = (line, body)
            self.parts.append(("section", kind))
        if "NETS" not in self.sections:
            raise DefError(f"{path} has no NETS section")
        header, body = self.sections["NETS"]
        self.nets = split_nets(path, body)
        count = int(header.split()[1])
        if count != len(self.nets):
            raise DefError(f"{path}: NETS says {count} nets, the section holds {len(self.nets)}")
        self.net_index = {}
        for entry in self.nets:
            if entry.name in self.net_index:
                raise DefError(f"{path}: net {entry.name} appears twice")
            self.net_index[entry.name] = entry

    def section_text(self, kind):
        header, body = self.sections[kind]
        return "\n".join([header] + body)

    def other_parts(self):
        """Every part but the NETS section, in order, as (label, text) for comparison."""
        return [(f"line {value!r}", value) if kind == "line" else (f"section {value}", self.section_text(value))
                for kind, value in self.parts if not (kind == "section" and value == "NETS")]

    def write(self, path, nets):
        lines = []
        for kind, value in self.parts:
            if kind == "line":
                lines.append(value)
            elif value == "NETS":
                lines += [f"NETS {len(nets)} ;"] + [entry.text for entry in nets] + ["END NETS"]
            else:
                header, body = self.sections[value]
                lines += [header] + body + [f"END {value}"]
        with open(path, "w") as out:
            out.write("\n".join(lines))


def split_nets(path, body):
    nets = []
    pending = []
    for number, line in enumerate(body, 1):
        if not pending and not line.lstrip().startswith("- "):
            raise DefError(f"{path}: NETS line {number} is outside any net entry: {line[:80]!r}")
        pending.append(line)
        if line.rstrip().endswith(";"):
            nets.append(NetEntry("\n".join(pending)))
            pending = []
    if pending:
        raise DefError(f"{path}: the last net entry has no ';'")
    return nets


def read_names(path):
    with open(path) as text:
        names = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        raise DefError(f"{path} lists a net twice")
    return names
