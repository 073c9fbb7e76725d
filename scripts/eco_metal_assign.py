#!/usr/bin/env python3
"""Map the gates and flops of a metal-only patch onto unused spare cells, and list every connection that the layout stage makes."""

import argparse
import statistics
import sys
from pathlib import Path


class PatchError(Exception):
    pass


def tcl_words(text):
    """Words of one Tcl list: braced words verbatim, backslash escapes in the others."""
    words = []
    index = 0
    size = len(text)
    while True:
        while index < size and text[index].isspace():
            index += 1
        if index >= size:
            return words
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < size and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise PatchError(f"unbalanced braces in '{text}'")
            words.append(text[index + 1:end - 1])
            index = end
            continue
        quoted = text[index] == '"'
        if quoted:
            index += 1
        word = []
        while index < size and (text[index] != '"' if quoted else not text[index].isspace()):
            if text[index] == "\\" and index + 1 < size:
                word.append(text[index + 1])
                index += 2
                continue
            word.append(text[index])
            index += 1
        if quoted:
            index += 1
        words.append("".join(word))


def braced(name):
    return "{" + name + "}"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def nearest(point, points):
    return min(manhattan(point, other) for other in points)


# Patch

def reference(text, where):
    kind, _, value = text.partition(":")
    if kind == "old" and value:
        return ("old", value)
    if kind == "new" and value.isdigit():
        return ("new", int(value))
    if kind == "tie" and value in ("0", "1"):
        return ("tie", int(value))
    raise PatchError(f"{where}: '{text}' is not old:NET, new:N, tie:0 or tie:1")


class Element:
    """A gate or flop of the patch: its inputs as (pin, reference), its output pin and net."""

    def __init__(self, kind, name, master, inputs, output, line):
        self.kind = kind
        self.name = name
        self.master = master
        self.inputs = inputs
        self.output = output
        self.line = line
        self.spare = None

    def label(self):
        return f"{self.kind} {self.name} ({self.master})"


class Patch:
    def __init__(self, path):
        self.nets = set()
        self.elements = []
        self.rewires = []
        self.frees = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            where = f"{path}:{number}"
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = tcl_words(line)
            kind = words[0]
            if kind == "net" and len(words) == 2 and words[1].isdigit():
                if int(words[1]) in self.nets:
                    raise PatchError(f"{where}: net {words[1]} is declared twice")
                self.nets.add(int(words[1]))
            elif kind in ("gate", "flop") and len(words) == 5:
                pins = tcl_words(words[3])
                output = tcl_words(words[4])
                if len(pins) % 2 or len(output) != 2 or not output[1].isdigit():
                    raise PatchError(f"{where}: cannot read the pins of '{line}'")
                inputs = [(pins[index], reference(pins[index + 1], where)) for index in range(0, len(pins), 2)]
                master = words[2] if kind == "gate" else "sg13g2_sdfrbpq_1"
                element = Element(kind, words[1], master, inputs, (output[0], int(output[1])), number)
                if kind == "flop":
                    element.register = words[2]
                self.elements.append(element)
            elif kind == "rewire" and len(words) == 4:
                self.rewires.append((words[1], words[2], reference(words[3], where)))
            elif kind == "free" and len(words) == 2:
                self.frees.append(words[1])
            else:
                raise PatchError(f"{where}: cannot read '{line}'")
        names = [element.name for element in self.elements]
        for name in names:
            if names.count(name) > 1:
                raise PatchError(f"{path}: {name} is named twice")
        self.gates = [element for element in self.elements if element.kind == "gate"]
        self.flops = [element for element in self.elements if element.kind == "flop"]


# Facts of the layout, written by the layout stage

class Facts:
    def __init__(self, path):
        self.masters = {}
        self.spares = {}
        self.nets = {}
        self.cell_pins = {}
        self.cells = {}
        self.ties = {}
        self.leaves = []
        self.branch = None
        self.resets = {}
        self.enables = {}
        self.chains = {}
        self.links = {}
        self.dbu = 1000.0
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            words = tcl_words(line)
            getattr(self, "read_" + words[0])(words[1:])

    def point(self, x, y):
        return (int(x) / self.dbu, int(y) / self.dbu)

    def pins(self, text):
        words = tcl_words(text)
        return [(words[index], words[index + 1], self.point(words[index + 2], words[index + 3]), words[index + 4])
                for index in range(0, len(words), 5)]

    def read_dbu(self, words):
        self.dbu = float(words[0])

    def read_master(self, words):
        self.masters[words[0]] = (tcl_words(words[1]), tcl_words(words[2]))

    def read_spare(self, words):
        name, master, free, places, nets = words
        places = tcl_words(places)
        nets = tcl_words(nets)
        self.spares[name] = {
            "master": master,
            "free": free == "1",
            "pins": {places[index]: self.point(places[index + 1], places[index + 2]) for index in range(0, len(places), 3)},
            "nets": {nets[index]: nets[index + 1] for index in range(0, len(nets), 2)},
        }

    def read_net(self, words):
        self.nets[words[0]] = self.pins(words[1])

    def read_cell(self, words):
        self.cells[words[0]] = {"master": words[1], "sequential": words[2] == "1"}

    def read_cellpin(self, words):
        inst, pin, x, y, net, direction = words
        self.cell_pins[(inst, pin)] = {"point": self.point(x, y), "net": net, "direction": direction}

    def read_tie(self, words):
        net, value, x, y, loads = words
        self.ties[net] = {"value": int(value), "point": self.point(x, y),
                          "loads": {(inst, pin): point for inst, pin, point, role in self.pins(loads)}}

    def read_branch(self, words):
        self.branch = {"buffer": words[0], "ports": int(words[1]), "all_ports": int(words[2]), "sinks": int(words[3])}

    def read_leaf(self, words):
        net, buffer, x, y, sinks, ports = words
        self.leaves.append({"net": net, "buffer": buffer, "point": self.point(x, y), "sinks": int(sinks), "ports": int(ports)})

    def read_reset(self, words):
        flop, root, net, unit_loads, pins = words
        self.resets.setdefault(flop, []).append({"root": root, "net": net, "unit_loads": int(unit_loads), "pins": self.pins(pins)})

    def read_enable(self, words):
        self.enables[words[0]] = self.pins(words[1])

    def read_chain(self, words):
        self.chains[int(words[0])] = {"domain": words[1], "count": int(words[2])}

    def read_link(self, words):
        chain, index, source, target, net, x, y, pins = words
        self.links.setdefault(int(chain), []).append({
            "index": int(index), "from": source, "to": target, "net": net,
            "scan_in": self.point(x, y), "pins": self.pins(pins)})


# Assignment

class Assignment:
    def __init__(self, patch, facts, settings):
        self.patch = patch
        self.facts = facts
        self.settings = settings
        self.used = {}
        self.net_pins = {}
        self.changed_ties = set()
        self.tie_loads = {net: dict(tie["loads"]) for net, tie in facts.ties.items()}
        self.connections = []
        self.notes = []
        self.tie_choices = []
        self.moves = 0
        self.drivers_known = {}
        self.check()

        # rewired pins and the inputs of freed cells leave their nets before any gate is placed
        moved = [(inst, pin, ref) for inst, pin, ref in patch.rewires]
        moved += [(inst, pin, ("tie", 0)) for (inst, pin), entry in facts.cell_pins.items()
                  if inst in patch.frees and entry["direction"] == "INPUT"]
        for inst, pin, ref in moved:
            old = facts.cell_pins[(inst, pin)]["net"]
            if old in facts.nets:
                self.pins_of(("old", old)).pop((inst, pin), None)
            if ref[0] != "tie":
                self.pins_of(ref)[(inst, pin)] = facts.cell_pins[(inst, pin)]["point"]

    # checks of the patch against the layout
    def check(self):
        patch = self.patch
        facts = self.facts
        drivers = {}
        for element in patch.elements:
            if element.master not in facts.masters:
                raise PatchError(f"{element.label()} needs {element.master}, which no spare cell provides")
            inputs, outputs = facts.masters[element.master]
            given = [pin for pin, ref in element.inputs]
            expected = [pin for pin in inputs if element.kind == "gate" or pin in ("D", "RESET_B")]
            if sorted(given) != sorted(expected):
                raise PatchError(f"{element.label()}: inputs {' '.join(given)}, but the patch must give {' '.join(expected)}")
            if element.output[0] not in outputs:
                raise PatchError(f"{element.label()}: {element.output[0]} is no output of {element.master}")
            if element.output[1] in drivers:
                raise PatchError(f"new net {element.output[1]} is driven by {drivers[element.output[1]].name} and {element.name}")
            drivers[element.output[1]] = element
        loads = set()
        for ref in self.all_references():
            if ref[0] == "new":
                if ref[1] not in patch.nets:
                    raise PatchError(f"new net {ref[1]} is not declared")
                loads.add(ref[1])
            elif ref[0] == "old" and ref[1] not in facts.nets:
                raise PatchError(f"net {ref[1]} is not in the layout")
        for net in patch.nets:
            if net not in drivers:
                raise PatchError(f"new net {net} has no driver")
            if net not in loads:
                raise PatchError(f"new net {net} drives nothing")
        for inst in [inst for inst, pin, ref in patch.rewires] + patch.frees:
            if inst in facts.spares:
                raise PatchError(f"{inst} is a spare cell, which the patch takes only through gate and flop lines")
        for inst, pin, ref in patch.rewires:
            if (inst, pin) not in facts.cell_pins:
                raise PatchError(f"rewire: {inst} has no pin {pin} in the layout")
            if facts.cell_pins[(inst, pin)]["direction"] != "INPUT":
                raise PatchError(f"rewire: {inst}/{pin} is not an input")
        for inst in patch.frees:
            if inst not in facts.cells:
                raise PatchError(f"free: no cell {inst} in the layout")
            if facts.cells[inst]["sequential"]:
                raise PatchError(f"free: {inst} is a register, which stays on its scan chain and clock")

    def all_references(self):
        for element in self.patch.elements:
            for pin, ref in element.inputs:
                yield ref
        for inst, pin, ref in self.patch.rewires:
            yield ref

    # pins of the patch's nets
    def pins_of(self, key):
        if key not in self.net_pins:
            pins = {}
            if key[0] == "old":
                for inst, pin, point, role in self.facts.nets[key[1]]:
                    pins[(inst, pin)] = point
            self.net_pins[key] = pins
        return self.net_pins[key]

    def element_nets(self, element):
        """Nets an element joins, as (pin, key), ties and the layout stage's own choices aside."""
        nets = [(pin, ref) for pin, ref in element.inputs if ref[0] != "tie"]
        if element.kind == "flop":
            nets = [(pin, ref) for pin, ref in nets if pin != "RESET_B"]
        nets.append((element.output[0], ("new", element.output[1])))
        return nets

    def place(self, element, spare):
        element.spare = spare
        self.used[spare] = element
        for pin, key in self.element_nets(element):
            self.pins_of(key)[(spare, pin)] = self.facts.spares[spare]["pins"][pin]

    def unplace(self, element):
        spare = element.spare
        for pin, key in self.element_nets(element):
            self.pins_of(key).pop((spare, pin), None)
        del self.used[spare]
        element.spare = None

    def cost(self, element, spare):
        """Half perimeter of the nets the element joins on this spare, or None where a net is out of reach."""
        total = 0.0
        places = self.facts.spares[spare]["pins"]
        for pin, key in self.element_nets(element):
            others = [point for (inst, other), point in self.pins_of(key).items() if inst != spare]
            if not others:
                continue
            # Reach holds against the layout's own pins. A net between two
            # patch elements, such as the flag's output into the read logic,
            # is as long as the distance between the logic that they serve.
            fixed = [point for (inst, other), point in self.pins_of(key).items() if inst != spare and inst not in self.used]
            if fixed and nearest(places[pin], fixed) > self.settings.reach:
                return None
            length = half_perimeter(others + [places[pin]])
            total += length * self.settings.output_weight if pin == element.output[0] else length
        return total

    def candidates(self, master):
        return [name for name, spare in self.facts.spares.items()
                if spare["master"] == master and spare["free"] and name not in self.used]

    def best_spare(self, element, keep=None):
        best = None
        for spare in self.candidates(element.master):
            cost = self.cost(element, spare)
            if cost is not None and (best is None or cost < best[0] - 1e-6 or (abs(cost - best[0]) <= 1e-6 and spare == keep)):
                best = (cost, spare)
        return best

    def unreached(self, element):
        free = self.candidates(element.master)
        if not free:
            return f"{element.label()}: every spare {element.master} is taken"
        points = [point for pin, key in self.element_nets(element) for point in self.pins_of(key).values()]
        closest = min(nearest(self.facts.spares[spare]["pins"][element.output[0]], points) for spare in free) if points else 0.0
        return (f"{element.label()} finds no unused spare of its kind within {self.settings.reach:.0f} um of a layout pin on every net it joins; "
                f"{len(free)} {element.master} are unused, the nearest {closest:.1f} um from its connections")

    # the drop-seen flop first, then the gates in the order of their inputs
    def assign(self):
        for flop in self.patch.flops:
            self.assign_flop(flop)
        placed = {flop.output[1] for flop in self.patch.flops}
        order = []
        waiting = list(self.patch.gates)
        while waiting:
            ready = [gate for gate in waiting
                     if all(ref[0] != "new" or ref[1] in placed for pin, ref in gate.inputs)]
            if not ready:
                raise PatchError("gates " + " ".join(gate.name for gate in waiting) + " form a loop through their new nets")
            for gate in ready:
                best = self.best_spare(gate)
                if best is None:
                    raise PatchError(self.unreached(gate))
                self.place(gate, best[1])
                placed.add(gate.output[1])
                order.append(gate)
                waiting.remove(gate)
        for round_number in range(self.settings.passes):
            moved = 0
            for gate in order:
                current = gate.spare
                before = self.cost(gate, current)
                self.unplace(gate)
                best = self.best_spare(gate, keep=current)
                self.place(gate, best[1])
                if best[1] != current:
                    moved += 1
                    self.notes.append(f"pass {round_number + 1}: {gate.name} from {current} to {best[1]}, "
                                      f"{before:.1f} to {best[0]:.1f} um of half perimeter")
            self.moves += moved
            if not moved:
                break
        for gate in order:
            if self.cost(gate, gate.spare) is None:
                raise PatchError(f"{gate.label()}: a later move left {gate.spare} out of reach of its nets")
        self.order = order

    def anchor(self, flop):
        """Median of the old nets' drivers and the rewired pins that the flop's logic joins."""
        points = []
        seen = set()
        queue = [("new", flop.output[1])] + [ref for pin, ref in flop.inputs if ref[0] == "new"]
        while queue:
            key = queue.pop()
            if key in seen:
                continue
            seen.add(key)
            for element in self.patch.elements:
                refs = [ref for pin, ref in element.inputs] + [("new", element.output[1])]
                if key not in refs or element is flop:
                    continue
                for ref in refs:
                    if ref[0] == "new":
                        queue.append(ref)
                    elif ref[0] == "old":
                        points += [point for inst, pin, point, role in self.facts.nets[ref[1]] if role == "driver"]
            for inst, pin, ref in self.patch.rewires:
                if ref == key:
                    points.append(self.facts.cell_pins[(inst, pin)]["point"])
        if not points:
            return None
        return (statistics.median(point[0] for point in points), statistics.median(point[1] for point in points))

    def assign_flop(self, flop):
        facts = self.facts
        if facts.branch is None:
            raise PatchError(f"{flop.label()}: the layout stage found no port registers' branch")
        anchor = self.anchor(flop)
        options = []
        for leaf in facts.leaves:
            if leaf["sinks"] >= self.settings.leaf_sinks or leaf["ports"] == 0:
                continue
            free = self.candidates("sg13g2_sdfrbpq_1")
            if not free:
                raise PatchError(f"{flop.label()}: every spare flop is taken")
            spare = min(free, key=lambda name: manhattan(leaf["point"], facts.spares[name]["pins"]["CLK"]))
            clock = manhattan(leaf["point"], facts.spares[spare]["pins"]["CLK"])
            logic = manhattan(facts.spares[spare]["pins"]["D"], anchor) if anchor else 0.0
            options.append((clock + logic if clock <= self.settings.clock_reach else None, clock, logic, leaf, spare))
        reachable = sorted((option for option in options if option[0] is not None), key=lambda option: option[0])
        if not reachable:
            if not options:
                raise PatchError(f"{flop.label()}: the port registers' branch has no ungated leaf of port registers "
                                 f"with fewer than {self.settings.leaf_sinks} sinks")
            closest = min(options, key=lambda option: option[1])
            raise PatchError(f"{flop.label()}: no ungated leaf of port registers with fewer than {self.settings.leaf_sinks} sinks "
                             f"has an unused spare flop within {self.settings.clock_reach:.0f} um of its buffer; the nearest is "
                             f"{closest[4]}, {closest[1]:.1f} um from {closest[3]['buffer']}")
        cost, clock, logic, leaf, spare = reachable[0]
        flop.leaf = leaf
        flop.clock_distance = clock
        flop.logic_distance = logic
        flop.anchor = anchor
        flop.options = reachable[:5]
        leaf["sinks"] += 1
        self.place(flop, spare)
        self.choose_reset(flop)
        self.choose_enable(flop)

    def added_length(self, pins, point):
        points = [other for inst, pin, other, role in pins]
        return half_perimeter(points + [point]) - half_perimeter(points), nearest(point, points)

    def note_driver(self, net, pins):
        for inst, pin, point, role in pins:
            if role == "driver":
                self.drivers_known[net] = point

    def choose_reset(self, flop):
        ref = dict(flop.inputs)["RESET_B"]
        flop.reset = None
        if ref[0] != "old":
            return
        point = self.facts.spares[flop.spare]["pins"]["RESET_B"]
        options = []
        for entry in self.facts.resets.get(flop.name, []):
            loads = sum(1 for inst, pin, other, role in entry["pins"] if role == "load")
            if entry["unit_loads"] == 0 or loads >= self.settings.fanout:
                continue
            added, distance = self.added_length(entry["pins"], point)
            options.append((added, distance, entry["net"], entry["root"], loads))
        if not options:
            raise PatchError(f"{flop.label()}: no net of the reset tree of {ref[1]} that feeds its unit's registers has room under the fan-out limit")
        flop.reset = min(options)
        self.note_driver(flop.reset[2], next(entry["pins"] for entry in self.facts.resets[flop.name] if entry["net"] == flop.reset[2]))

    def choose_enable(self, flop):
        point = self.facts.spares[flop.spare]["pins"]["SCE"]
        options = []
        for net, pins in self.facts.enables.items():
            loads = sum(1 for inst, pin, other, role in pins if role == "load")
            if loads >= self.settings.fanout:
                continue
            added, distance = self.added_length(pins, point)
            options.append((added, distance, net, loads))
        if not options:
            raise PatchError(f"{flop.label()}: no net of the scan enable tree has room under the fan-out limit")
        flop.enable = min(options)
        self.note_driver(flop.enable[2], self.facts.enables[flop.enable[2]])

    def link_options(self, flop, chain):
        places = self.facts.spares[flop.spare]["pins"]
        options = []
        for link in self.facts.links.get(chain, []):
            feed = [point for inst, pin, point, role in link["pins"] if (inst, pin) != (link["to"], "SCD")]
            into = nearest(places["SCD"], feed)
            out = manhattan(places[flop.output[0]], link["scan_in"])
            options.append((into + out, into, out, link))
        return sorted(options, key=lambda option: (option[0], option[3]["index"]))

    def choose_link(self, flop):
        """The link of the chosen chain that adds the least wire: into the flop's scan input and out of its Q."""
        facts = self.facts
        core = [chain for chain, entry in facts.chains.items() if entry["domain"] == "clk"]
        nearest_links = {chain: self.link_options(flop, chain)[:1] for chain in core}
        nearest_links = {chain: options[0] for chain, options in nearest_links.items() if options}
        if not nearest_links:
            raise PatchError(f"{flop.label()}: no core scan chain has a link between two flops")
        if self.settings.scan_chain == "shortest":
            chain = min(core, key=lambda number: (facts.chains[number]["count"], number))
        elif self.settings.scan_chain == "nearest":
            chain = min(nearest_links, key=lambda number: nearest_links[number][0])
        else:
            chain = int(self.settings.scan_chain)
        if chain not in nearest_links:
            raise PatchError(f"{flop.label()}: scan chain {chain} has no link between two flops")
        closest = min(nearest_links, key=lambda number: nearest_links[number][0])
        flop.nearest_chain = (closest, nearest_links[closest][0], facts.chains[closest]["count"])
        flop.chain = chain
        flop.link = nearest_links[chain]
        facts.chains[chain]["count"] += 1
        self.note_driver(flop.link[3]["net"], flop.link[3]["pins"])

    def link_buffer(self, near, purpose):
        free = self.candidates("sg13g2_buf_2")
        if not free:
            raise PatchError(f"{purpose}: every spare buf_2 is taken")
        spare = min(free, key=lambda name: manhattan(near, self.facts.spares[name]["pins"]["A"]))
        distance = manhattan(near, self.facts.spares[spare]["pins"]["A"])
        if distance > self.settings.reach:
            raise PatchError(f"{purpose}: the nearest unused spare buf_2 is {distance:.1f} um away, beyond {self.settings.reach:.0f} um")
        self.used[spare] = None
        return spare

    # ties
    def tie_net(self, value, point, purpose):
        """A tie net of the value with room for one more load near the point, preferring nets that change anyway.

        A value of None takes either, low first, as for the inputs of a freed cell.
        """
        settings = self.settings
        options = []
        for net, tie in self.facts.ties.items():
            loads = self.tie_loads[net]
            if (value is not None and tie["value"] != value) or len(loads) >= settings.tie_loads:
                continue
            if ((point[0] - tie["point"][0]) ** 2 + (point[1] - tie["point"][1]) ** 2) ** 0.5 > settings.tie_distance:
                continue
            points = [tie["point"]] + list(loads.values())
            length = half_perimeter(points + [point])
            if length > settings.tie_length:
                continue
            options.append((tie["value"], net not in self.changed_ties, length - half_perimeter(points), net))
        if not options:
            wanted = {None: "tie", 0: "tie-low", 1: "tie-high"}[value]
            raise PatchError(f"{purpose}: no {wanted} net within {settings.tie_distance:.0f} um has room for another load")
        return min(options)[3]

    def leave_tie(self, inst, pin, net):
        if net in self.tie_loads and (inst, pin) in self.tie_loads[net]:
            del self.tie_loads[net][(inst, pin)]
            self.changed_ties.add(net)

    def join_tie(self, inst, pin, net, point):
        self.tie_loads[net][(inst, pin)] = point
        self.changed_ties.add(net)

    # connections
    def new_name(self, number):
        return f"eco_metal_{number}"

    def net_name(self, ref, inst, pin, point, purpose):
        if ref[0] == "old":
            return ref[1]
        if ref[0] == "new":
            return self.new_name(ref[1])
        current = self.facts.spares.get(inst, {}).get("nets", {}).get(pin)
        if current is None and (inst, pin) in self.facts.cell_pins:
            current = self.facts.cell_pins[(inst, pin)]["net"]
        if current in self.facts.ties and self.facts.ties[current]["value"] == ref[1]:
            return current
        net = self.tie_net(ref[1], point, purpose)
        self.join_tie(inst, pin, net, point)
        self.tie_choices.append((inst, pin, net))
        return net

    def connect(self, inst, pin, net):
        self.connections.append(f"connect {braced(inst)} {pin} {braced(net)}")

    def build(self):
        facts = self.facts
        for number in sorted(self.patch.nets):
            self.connections.append(f"net {braced(self.new_name(number))}")
        for element in self.patch.elements:
            self.drivers_known[self.new_name(element.output[1])] = facts.spares[element.spare]["pins"][element.output[0]]
        for flop in self.patch.flops:
            self.drivers_known[flop.leaf["net"]] = flop.leaf["point"]
        # used spares leave their ties first, so that their tie nets have room
        for spare in self.used:
            for pin, net in facts.spares[spare]["nets"].items():
                self.leave_tie(spare, pin, net)
        for flop in self.patch.flops:
            self.choose_link(flop)
        for flop in self.patch.flops:
            self.build_flop(flop)
        for gate in self.order:
            places = facts.spares[gate.spare]["pins"]
            for pin, ref in gate.inputs:
                net = self.net_name(ref, gate.spare, pin, places[pin], f"{gate.label()} input {pin}")
                if net != facts.spares[gate.spare]["nets"].get(pin):
                    self.connect(gate.spare, pin, net)
                elif net in self.tie_loads:
                    self.join_tie(gate.spare, pin, net, places[pin])
            self.connect(gate.spare, gate.output[0], self.new_name(gate.output[1]))
        for inst, pin, ref in self.patch.rewires:
            old = facts.cell_pins[(inst, pin)]["net"]
            self.leave_tie(inst, pin, old)
            net = self.net_name(ref, inst, pin, facts.cell_pins[(inst, pin)]["point"], f"rewire of {inst}/{pin}")
            self.connect(inst, pin, net)
        for inst in self.patch.frees:
            for (cell, pin), entry in sorted(facts.cell_pins.items()):
                if cell != inst or entry["direction"] != "INPUT":
                    continue
                # Where no tie net nearby has room, the input stays on its
                # net: the freed cell then only loads it, and the tie rule
                # of eight loads within 40 um holds.
                try:
                    net = self.tie_net(None, entry["point"], f"free {inst} input {pin}")
                except PatchError as error:
                    self.notes.append(f"{error}, so it stays on {entry['net']}")
                    continue
                self.leave_tie(inst, pin, entry["net"])
                self.join_tie(inst, pin, net, entry["point"])
                self.tie_choices.append((inst, pin, net))
                self.connect(inst, pin, net)

    def build_flop(self, flop):
        facts = self.facts
        spare = flop.spare
        places = facts.spares[spare]["pins"]
        data = dict(flop.inputs)
        self.connect(spare, "CLK", flop.leaf["net"])
        self.connect(spare, "D", self.net_name(data["D"], spare, "D", places["D"], f"{flop.label()} input D"))
        if flop.reset:
            self.connect(spare, "RESET_B", flop.reset[2])
        else:
            net = self.net_name(data["RESET_B"], spare, "RESET_B", places["RESET_B"], f"{flop.label()} input RESET_B")
            if net != facts.spares[spare]["nets"].get("RESET_B"):
                self.connect(spare, "RESET_B", net)
            elif net in self.tie_loads:
                self.join_tie(spare, "RESET_B", net, places["RESET_B"])
        self.connect(spare, "SCE", flop.enable[2])
        output = self.new_name(flop.output[1])
        self.connect(spare, flop.output[0], output)

        # scan link: the net that fed the next flop's scan input, then the new Q into it
        total, into, out, link = flop.link
        flop.link_buffers = []
        scan_in = link["net"]
        if into > self.settings.scan_buffer_span:
            buffer = self.link_buffer(link["scan_in"], f"scan link into {flop.name}")
            scan_in = f"eco_metal_scan_in_{flop.name}"
            self.connections.append(f"net {braced(scan_in)}")
            self.connect(buffer, "A", link["net"])
            self.connect(buffer, "X", scan_in)
            self.drivers_known[scan_in] = facts.spares[buffer]["pins"]["X"]
            flop.link_buffers.append((buffer, "in", link["scan_in"]))
        self.connect(spare, "SCD", scan_in)
        scan_out = output
        if out > self.settings.scan_buffer_span:
            buffer = self.link_buffer(places[flop.output[0]], f"scan link out of {flop.name}")
            scan_out = f"eco_metal_scan_out_{flop.name}"
            self.connections.append(f"net {braced(scan_out)}")
            self.connect(buffer, "A", output)
            self.connect(buffer, "X", scan_out)
            self.drivers_known[scan_out] = facts.spares[buffer]["pins"]["X"]
            flop.link_buffers.append((buffer, "out", places[flop.output[0]]))
        self.connect(link["to"], "SCD", scan_out)
        for buffer, side, point in flop.link_buffers:
            for pin, net in facts.spares[buffer]["nets"].items():
                self.leave_tie(buffer, pin, net)

    # reports
    def driver_point(self, net):
        if net in self.drivers_known:
            return self.drivers_known[net]
        if net in self.facts.ties:
            return self.facts.ties[net]["point"]
        for inst, pin, point, role in self.facts.nets.get(net, []):
            if role == "driver":
                return point
        return None

    def fanin(self, spare):
        """Longest Manhattan distance from an input pin of the spare to the driver of its net."""
        places = self.facts.spares[spare]["pins"]
        outputs = self.facts.masters[self.facts.spares[spare]["master"]][1]
        nets = {pin: net for pin, net in self.facts.spares[spare]["nets"].items() if pin not in outputs}
        for line in self.connections:
            words = tcl_words(line)
            if words[0] == "connect" and words[1] == spare and words[2] not in outputs:
                nets[words[2]] = words[3]
        longest = 0.0
        for pin, net in nets.items():
            driver = self.driver_point(net)
            if driver is not None:
                longest = max(longest, manhattan(places[pin], driver))
        return longest

    def write(self, connections, spares_used, report, source):
        header = f"# generated by scripts/eco_metal_assign.py from {source}"
        Path(connections).write_text("\n".join([header] + self.connections) + "\n")
        lines = [f"{header}: the spare cells that the patch uses",
                 "# instance master serves fanin_um register"]
        for element in self.patch.flops + self.order:
            register = getattr(element, "register", "-")
            lines.append(f"{element.spare} {element.master} {element.kind}:{element.name} {self.fanin(element.spare):.1f} {braced(register) if register != '-' else '-'}")
        for flop in self.patch.flops:
            for buffer, side, point in flop.link_buffers:
                lines.append(f"{buffer} sg13g2_buf_2 scan_{side}:{flop.name} {self.fanin(buffer):.1f} -")
        Path(spares_used).write_text("\n".join(lines) + "\n")

        out = [header]
        kinds = {}
        for element in self.patch.elements:
            kinds[element.master] = kinds.get(element.master, 0) + 1
        out.append("patch: " + ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
                   + f"; {len(self.patch.rewires)} pins rewired, {len(self.patch.frees)} cells freed")
        for flop in self.patch.flops:
            leaf = flop.leaf
            anchor = f"({flop.anchor[0]:.1f}, {flop.anchor[1]:.1f})" if flop.anchor else "none"
            out.append(f"flop {flop.name} {braced(flop.register)}: spare {flop.spare}, leaf {leaf['net']} of buffer {leaf['buffer']} "
                       f"at ({leaf['point'][0]:.1f}, {leaf['point'][1]:.1f}), {leaf['sinks'] - 1} sinks before ({leaf['ports']} port registers), "
                       f"clock route {flop.clock_distance:.1f} um, {flop.logic_distance:.1f} um from its logic's median {anchor}")
            for cost, clock, logic, option, spare in flop.options[1:]:
                out.append(f"  other leaf {option['net']} ({option['sinks']} sinks, {option['ports']} port registers): "
                           f"{spare} {clock:.1f} um from its buffer, {logic:.1f} um from the logic")
            if flop.reset:
                out.append(f"  reset {flop.reset[2]} of the tree of {flop.reset[3]}, {flop.reset[4]} loads before, "
                           f"{flop.reset[1]:.1f} um to its nearest pin")
            out.append(f"  scan enable {flop.enable[2]}, {flop.enable[3]} loads before, {flop.enable[1]:.1f} um to its nearest pin")
            total, into, out_length, link = flop.link
            out.append(f"  scan chain {flop.chain}, link {link['index']} from {link['from']} to {link['to']}: "
                       f"{into:.1f} um into the flop and {out_length:.1f} um out of it")
            for buffer, side, point in flop.link_buffers:
                out.append(f"  scan link {side} through {buffer}")
            chain, length, count = flop.nearest_chain
            out.append(f"  nearest link of any core chain: chain {chain} ({count} flops), {length:.1f} um in and out")
        for gate in self.order:
            out.append(f"gate {gate.name} {gate.master}: {gate.spare}, {self.cost(gate, gate.spare):.1f} um of half perimeter, "
                       f"fan-in {self.fanin(gate.spare):.1f} um")
        for inst, pin, net in self.tie_choices:
            out.append(f"tie {inst}/{pin} on {net}")
        out.append(f"second pass: {self.moves} moves")
        out += self.notes
        Path(report).write_text("\n".join(out) + "\n")
        return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="logical patch of the mapping")
    parser.add_argument("--facts", required=True, help="spares, nets, ties, clock leaves and chains of the layout")
    parser.add_argument("--connections", required=True, help="connections for the layout stage to make")
    parser.add_argument("--spares-used", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--passes", type=int, default=10)
    parser.add_argument("--output-weight", type=float, default=1.0,
                        help="weight of the net that a spare drives against the nets into it")
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--leaf-sinks", type=int, required=True)
    parser.add_argument("--clock-reach", type=float, required=True)
    parser.add_argument("--scan-chain", default="shortest")
    parser.add_argument("--scan-buffer-span", type=float, required=True)
    parser.add_argument("--tie-loads", type=int, required=True)
    parser.add_argument("--tie-distance", type=float, required=True)
    parser.add_argument("--tie-length", type=float, required=True)
    args = parser.parse_args()

    try:
        patch = Patch(args.patch)
        facts = Facts(args.facts)
        assignment = Assignment(patch, facts, args)
        assignment.assign()
        assignment.build()
        lines = assignment.write(args.connections, args.spares_used, args.report, args.patch)
    except PatchError as error:
        print(f"eco_metal: FAIL {error}")
        sys.exit(1)
    for line in lines[1:]:
        print(f"eco_metal: {line}")


if __name__ == "__main__":
    main()
