#!/usr/bin/env python3
"""Map the changed cones of a new netlist onto the spare cell kinds of a routed layout, and write the logical patch of a metal-only ECO."""

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy

import eco_cones as cones
import spare_cells

RANDOM_WIDTH = 4096
DIRECTED_WIDTH = 6144
WIDTH = RANDOM_WIDTH + DIRECTED_WIDTH
ONES = (1 << WIDTH) - 1
FLOP_KIND = "sg13g2_sdfrbpq_1"
FANOUT_LIMIT = 4000
CANDIDATE_LIMIT = 6000
IMPLEMENTED_CANDIDATES = 40
ABC_CANDIDATES = 6
DECOMPOSITION_DEPTH = 4
DECOMPOSITION_LITERALS = 8
SMALL_POOL = 48
ATTEMPTS = 5
PROOF_SECONDS = 600

# Each slice of the patterns takes every leaf at one density of ones, so that
# wide decodes and full counters are reached as often as balanced logic.
SLICES = ((True, 1), (True, 1), (True, 3), (False, 3), (True, 5), (False, 5), (True, 7), (False, 7))


class MapError(Exception):
    pass


# Patterns after the random ones come from the SAT solver: counterexamples
# of the proofs, each with its neighbours at a distance of one leaf, so that
# a rare case such as one address of a full decode or a counter one short
# of full has patterns on both sides. Leaves that a pattern leaves open are
# random.
DIRECTED_ONES = {}
DIRECTED_ZEROS = {}
DIRECTED_COUNT = [0]


def leaf_pattern(name):
    directed = directed_default(name) | DIRECTED_ONES.get(name, 0)
    directed &= ~DIRECTED_ZEROS.get(name, 0)
    return random_pattern(name) | directed << RANDOM_WIDTH


def directed_default(name):
    digest = hashlib.shake_256(("directed " + name).encode()).digest(DIRECTED_WIDTH // 8)
    return int.from_bytes(digest, "little")


def add_pattern(assignment):
    """One pattern from leaf names to 0 or 1; False once the directed patterns are full."""
    index = DIRECTED_COUNT[0]
    if index >= DIRECTED_WIDTH:
        return False
    DIRECTED_COUNT[0] += 1
    for name, bit in assignment.items():
        table = DIRECTED_ONES if bit else DIRECTED_ZEROS
        table[name] = table.get(name, 0) | 1 << index
    return True


def add_neighbourhood(assignment, limit=256):
    """A counterexample and its neighbours that differ from it in one leaf; the number of patterns added."""
    added = 0
    if add_pattern(assignment):
        added += 1
    for name in sorted(assignment)[:limit]:
        flipped = dict(assignment)
        flipped[name] ^= 1
        if not add_pattern(flipped):
            break
        added += 1
    return added


def random_pattern(name):
    bits = RANDOM_WIDTH // len(SLICES)
    size = bits // 8
    digest = hashlib.shake_256(("metal " + name).encode()).digest(size * 7 * len(SLICES))
    full = (1 << bits) - 1
    value = 0
    position = 0
    for index, (sparse, count) in enumerate(SLICES):
        word = full
        for _ in range(count):
            word &= int.from_bytes(digest[position:position + size], "little")
            position += size
        if not sparse:
            word ^= full
        value |= word << (index * bits)
    # Pattern 0 holds every leaf low and pattern 1 every leaf high.
    return (value & ~3) | 2


def run_abc(script):
    try:
        return subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=PROOF_SECONDS)
    except subprocess.TimeoutExpired:
        raise MapError(f"ABC did not finish within {PROOF_SECONDS} s: {script[:120]}")


def counterexample(model, left, right, work):
    """Leaf values on which two nodes differ, from ABC's SAT solver; None when it finds none."""
    cones.refresh_functions()
    leaves = sorted({node for node in cones.cone(model, [left, right]) if model.nodes[node][0] == "leaf"
                     and model.nodes[node][1] not in ("const0", "const1")})
    cones.write_blif(work / "cex_left.blif", model, [left], leaves)
    cones.write_blif(work / "cex_right.blif", model, [right], leaves)
    result_file = work / "cex.txt"
    result_file.unlink(missing_ok=True)
    script = (f"miter {work / 'cex_left.blif'} {work / 'cex_right.blif'}; sat -C 200000; "
              f"write_cex -n {result_file}")
    result = run_abc(script)
    (work / "cex.log").write_text(result.stdout + result.stderr)
    if "SATISFIABLE" not in result.stdout or "UNSATISFIABLE" in result.stdout or not result_file.is_file():
        return None
    assignment = {}
    for name, bit in re.findall(r"^v(\d+)=([01])", result_file.read_text(), re.M):
        assignment[model.nodes[int(name)][1]] = int(bit)
    return assignment or None


def kind_cost(kind):
    # A kind that a group holds once costs 1.5, one that it holds twice 1.0.
    return 3.0 / (spare_cells.GROUP.get(kind, 1) + 1)


def drive_strength(master):
    """The drive of a library cell from its name's last field (sg13g2_inv_4: 4), 1 if it has none."""
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 1


# The strongest spare kind (buf_2). A point that takes a net away from a
# stronger driver leaves a drive-1 spare gate on wiring sized for that
# driver; it is charged the spare buffers that would restore the drive, one
# for each doubling above this.
SPARE_DRIVE = 2
DRIVE_BUFFER = "sg13g2_buf_2"


def words(value):
    return numpy.frombuffer(value.to_bytes(WIDTH // 8, "little"), dtype="<u8")


def matching(matrix, want, mask):
    return numpy.flatnonzero(~((matrix ^ want) & mask).any(axis=1))


def verilog_name(name, bus_bits=()):
    if name in ("const0", "const1"):
        return "1'b" + name[-1]
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or name in bus_bits:
        return name
    return "\\" + name + " "


def common_prefix(one, two):
    count = 0
    for left, right in zip(one, two):
        if left != right:
            break
        count += 1
    return count


# Simulation of the shared model on the patterns

class Simulator:
    def __init__(self, model):
        self.model = model
        self.values = []

    def value(self, node):
        if node >= len(self.values):
            self.extend()
        return self.values[node]

    def extend(self):
        cones.refresh_functions()
        model = self.model
        for index in range(len(self.values), len(model.nodes)):
            key = model.nodes[index]
            if key[0] == "leaf":
                name = key[1]
                if name == "const0":
                    value = 0
                elif name == "const1":
                    value = ONES
                else:
                    value = leaf_pattern(name)
            else:
                _, function, inputs = key
                _, pins, tree = cones.FUNCTION_IDS_BY_ID[function]
                value = cones.evaluate(tree, {pin: self.values[node] for pin, node in zip(pins, inputs)}, ONES)
            self.values.append(value)


def substitute(model, root, leaf, replacement):
    """The node of root's function with one leaf replaced."""
    memo = {leaf: replacement}
    for node in cones.cone(model, [root]):
        if node in memo:
            continue
        key = model.nodes[node]
        if key[0] == "leaf":
            memo[node] = node
        else:
            memo[node] = model.gate(key[1], [memo[child] for child in key[2]], "")
    return memo[root]


def sensitizing_patterns(model, node, work):
    """For each leaf of a function, a pattern on which the leaf decides the value, and the same with the leaf flipped."""
    cones.refresh_functions()
    added = 0
    leaves = [one for one in cones.cone(model, [node]) if model.nodes[one][0] == "leaf"
              and model.nodes[one][1] not in ("const0", "const1")]
    for leaf in leaves:
        flipped = substitute(model, node, leaf, model.gate(cones.helper_function("not"), [leaf], ""))
        found = counterexample(model, node, flipped, work)
        if found is None:
            continue
        name = model.nodes[leaf][1]
        found.setdefault(name, 0)
        other = dict(found)
        other[name] ^= 1
        if not (add_pattern(found) and add_pattern(other)):
            break
        added += 2
    return added


def cone_values(model, roots):
    """Values of the nodes of a cone on the current patterns."""
    cones.refresh_functions()
    values = {}
    for node in cones.cone(model, roots):
        key = model.nodes[node]
        if key[0] == "leaf":
            values[node] = 0 if key[1] == "const0" else ONES if key[1] == "const1" else leaf_pattern(key[1])
        else:
            _, pins, tree = cones.FUNCTION_IDS_BY_ID[key[1]]
            values[node] = cones.evaluate(tree, {pin: values[child] for pin, child in zip(pins, key[2])}, ONES)
    return values


def leaves_of(model, roots):
    return {model.nodes[node][1] for node in cones.cone(model, roots) if model.nodes[node][0] == "leaf"}


# Implementations: a small network of spare kinds that gives a wanted value
# on the patterns where it matters

class Implementation:
    def __init__(self, gates, output, text):
        # gates: (kind, [(pin, source)]), a source being a net name or ("gate", index)
        self.gates = gates
        self.output = output
        self.text = text
        self.cost = sum(kind_cost(kind) for kind, _ in gates)
        self.source = "search"

    def key(self):
        return self.text


class Entry:
    def __init__(self, net, value, label):
        self.net = net
        self.value = value
        self.label = label


class Implementer:
    """Cheapest network of the allowed kinds over a pool of nets, by masked signatures."""

    def __init__(self, cells, kinds):
        self.cells = cells
        self.kinds = [kind for kind in kinds if kind != FLOP_KIND]
        self.shapes = {}
        for kind in self.kinds:
            cell = cells[kind]
            (output, tree), = cell.outputs.items()
            self.shapes[kind] = (list(cell.inputs), output, tree)
        self.by_function = {}
        for kind in self.kinds:
            self.by_function.setdefault(self.function_of(kind), kind)

    def function_of(self, kind):
        """The kind's role, from its truth table, so that the search needs no cell names."""
        pins, _, tree = self.shapes[kind]
        table = []
        for row in range(1 << len(pins)):
            values = {pin: (row >> position) & 1 for position, pin in enumerate(pins)}
            table.append(cones.evaluate(tree, values, 1))
        roles = {
            1: {(1, 0): "inv", (0, 1): "buf"},
            2: {(1, 1, 1, 0): "nand2", (1, 0, 0, 0): "nor2", (0, 1, 1, 0): "xor2"},
        }
        role = roles.get(len(pins), {}).get(tuple(table))
        if role:
            return role
        if len(pins) == 3:
            named = {pin.upper(): pin for pin in pins}
            expected = {
                "a21oi": (("A1", "A2", "B1"), lambda a1, a2, b1: 1 - ((a1 & a2) | b1)),
                "mux2": (("S", "A0", "A1"), lambda s, a0, a1: a1 if s else a0),
            }
            for role, (order, function) in expected.items():
                if sorted(named) != sorted(order):
                    continue
                rows = range(1 << 3)
                if all(cones.evaluate(tree, {named[name]: (row >> index) & 1 for index, name in enumerate(order)}, 1)
                       == function(*((row >> index) & 1 for index in range(3))) for row in rows):
                    return role
        return "other:" + kind

    def has(self, role):
        return role in self.by_function

    def gate(self, role, sources):
        """A gate of the kind with the role, its pins in the role's order: a21oi (A1, A2, B1), mux2 (S, A0, A1)."""
        kind = self.by_function[role]
        pins, _, _ = self.shapes[kind]
        if role == "a21oi":
            order = {pin.upper(): pin for pin in pins}
            pins = [order["A1"], order["A2"], order["B1"]]
        elif role == "mux2":
            order = {pin.upper(): pin for pin in pins}
            pins = [order["S"], order["A0"], order["A1"]]
        return kind, list(zip(pins, sources))

    def find(self, target, mask, pool):
        """Cheapest implementation of target on mask over the pool, or None."""
        if mask == 0:
            return Implementation([], "const0", "0 (no pattern cares)")
        if target & mask == 0:
            return Implementation([], "const0", "0")
        if target & mask == mask:
            return Implementation([], "const1", "1")
        matrix = numpy.stack([words(entry.value) for entry in pool])
        want = words(target & ONES)
        care = words(mask)
        rows = matching(matrix, want, care)
        if len(rows):
            entry = pool[rows[0]]
            return Implementation([], entry.net, entry.label)
        rows = matching(matrix, ~want, care)
        if len(rows) and self.has("inv"):
            entry = pool[rows[0]]
            return Implementation([self.gate("inv", [entry.net])], ("gate", 0), f"inv({entry.label})")
        single = self.one_gate(matrix, want, care, pool)
        if single:
            return single
        options = []
        if self.has("inv"):
            inner = self.one_gate(matrix, ~want, care, pool)
            if inner:
                gates = inner.gates + [self.gate("inv", [("gate", len(inner.gates) - 1)])]
                options.append(Implementation(gates, ("gate", len(gates) - 1), f"inv({inner.text})"))
            options.append(self.with_inverted_inputs(matrix, want, care, pool))
        options.append(self.two_gates(want, care, pool[:SMALL_POOL]))
        options = [option for option in options if option]
        if not options:
            return None
        return min(options, key=lambda option: option.cost)

    def with_inverted_inputs(self, matrix, want, care, pool):
        inverted = [Entry(("not", entry.net), ONES ^ entry.value, f"inv({entry.label})") for entry in pool
                    if entry.net not in ("const0", "const1")]
        extended = pool + inverted
        if not inverted:
            return None
        return self.one_gate(numpy.concatenate([matrix, numpy.stack([words(entry.value) for entry in inverted])]),
                             want, care, extended, inverter_cost=True)

    def one_gate(self, matrix, want, care, pool, inverter_cost=False):
        found = []
        for role in ("nand2", "nor2", "xor2", "a21oi", "mux2"):
            if not self.has(role):
                continue
            result = getattr(self, "search_" + role)(matrix, want, care)
            if result is None:
                continue
            kind, sources = self.gate(role, [pool[index].net for index in result])
            labels = ", ".join(pool[index].label for index in result)
            gates = []
            wired = []
            for pin, source in sources:
                if isinstance(source, tuple) and source[0] == "not":
                    gates.append(self.gate("inv", [source[1]]))
                    wired.append((pin, ("gate", len(gates) - 1)))
                else:
                    wired.append((pin, source))
            gates.append((kind, wired))
            found.append(Implementation(gates, ("gate", len(gates) - 1), f"{role}({labels})"))
            if not inverter_cost:
                break
        if not found:
            return None
        return min(found, key=lambda option: option.cost)

    def search_nand2(self, matrix, want, care):
        zero = care & ~want
        first = numpy.flatnonzero(~(zero & ~matrix).any(axis=1))
        for x in first:
            rows = matching(matrix, ~want, care & matrix[x])
            rows = rows[rows != x]
            if len(rows):
                return [x, rows[0]]
        return None

    def search_nor2(self, matrix, want, care):
        one = care & want
        first = numpy.flatnonzero(~(one & matrix).any(axis=1))
        for x in first:
            rows = matching(matrix, ~want, care & ~matrix[x])
            rows = rows[rows != x]
            if len(rows):
                return [x, rows[0]]
        return None

    def search_xor2(self, matrix, want, care):
        keys = {}
        masked = matrix & care
        for index in range(len(matrix)):
            keys.setdefault(masked[index].tobytes(), index)
        for x in range(len(matrix)):
            other = keys.get(((want ^ matrix[x]) & care).tobytes())
            if other is not None and other != x:
                return [x, other]
        return None

    def search_a21oi(self, matrix, want, care):
        one = care & want
        zero = care & ~want
        third = numpy.flatnonzero(~(one & matrix).any(axis=1) & (zero & matrix).any(axis=1))
        for b in third:
            rest = care & ~matrix[b]
            if not (rest & ~want).any():
                continue
            pair = self.search_nand2(matrix, want, rest)
            if pair:
                return [pair[0], pair[1], b]
        return None

    def search_mux2(self, matrix, want, care):
        for s in range(len(matrix)):
            low = care & ~matrix[s]
            high = care & matrix[s]
            if not low.any() or not high.any():
                continue
            zeros = matching(matrix, want, low)
            if not len(zeros):
                continue
            ones = matching(matrix, want, high)
            if not len(ones):
                continue
            if zeros[0] == ones[0]:
                continue
            return [s, zeros[0], ones[0]]
        return None

    def two_gates(self, want, care, pool):
        """g2(g1(...), z) for a 2-input g2 and any single gate g1, over a small pool."""
        if not pool:
            return None
        matrix = numpy.stack([words(entry.value) for entry in pool])
        best = None
        for role in ("nand2", "nor2", "xor2"):
            if not self.has(role):
                continue
            for z in range(len(matrix)):
                column = matrix[z]
                if role == "nand2":
                    if (care & ~want & ~column).any():
                        continue
                    inner_want, inner_care = ~want, care & (~want | column)
                elif role == "nor2":
                    if (care & want & column).any():
                        continue
                    inner_want, inner_care = ~want, care & (want | ~column)
                else:
                    inner_want, inner_care = want ^ column, care
                inner = self.one_gate(matrix, inner_want, inner_care, pool)
                if inner is None:
                    continue
                kind, sources = self.gate(role, [("gate", len(inner.gates) - 1), pool[z].net])
                gates = inner.gates + [(kind, sources)]
                option = Implementation(gates, ("gate", len(gates) - 1), f"{role}({inner.text}, {pool[z].label})")
                if best is None or option.cost < best.cost:
                    best = option
                break
        return best


# library of the allowed kinds for ABC's mapper

def genlib(cells, kinds, path):
    lines = []
    for kind in kinds:
        cell = cells[kind]
        if cell.kind != "logic" or len(cell.outputs) != 1:
            continue
        (output, tree), = cell.outputs.items()

        def text(node):
            if node[0] == "pin":
                return node[1]
            if node[0] == "const":
                return f"CONST{node[1]}"
            if node[0] == "not":
                return f"!({text(node[1])})"
            operator = {"and": "*", "or": "+"}.get(node[0])
            if operator:
                return f"({text(node[1])}{operator}{text(node[2])})"
            left, right = text(node[1]), text(node[2])
            return f"(({left}*!({right}))+(!({left})*{right}))"

        lines.append(f"GATE {kind} {kind_cost(kind):.2f} {output}={text(tree)};")
        lines.append("PIN * UNKNOWN 1 999 1 0 1 0")
    lines.append("GATE tie_low 0 Y=CONST0;")
    lines.append("GATE tie_high 0 Y=CONST1;")
    Path(path).write_text("\n".join(lines) + "\n")


# The layout as the patch changes it

class Layout:
    def __init__(self, plan, simulator, log):
        self.plan = plan
        self.base = plan.base
        self.new = plan.new
        self.design = plan.base.design
        self.netlist = self.design.netlist
        self.cells = self.design.cells
        self.model = plan.model
        self.simulator = simulator
        self.log = log
        self.moved = {}
        self.added = {}
        self.added_loads = {}
        self.removed_loads = set()
        self.new_count = 0
        self.new_nets = {}
        self.new_gates = []
        self.new_flops = []
        self.rewires = []
        self.points = []
        self.base_loads = {}
        for net, loads in self.netlist.loads.items():
            self.base_loads.setdefault(self.netlist.resolve(net), []).extend(loads)
        self.values = {}
        for net in list(self.netlist.drivers) + self.netlist.inputs:
            net = self.netlist.resolve(net)
            driver = self.netlist.drivers.get(net)
            if driver and cones.is_spare(driver[0]):
                continue
            self.values[net] = simulator.value(self.design.net(net))
        self.endpoint_pins = {}
        for base, instance in self.design.registers.items():
            self.endpoint_pins[(instance, "D")] = f"{base}/D"
            if self.design.pin_net(instance, "RESET_B") is not None:
                self.endpoint_pins[(instance, "RESET_B")] = f"{base}/RESET_B"
        for partner in plan.gate_map.values():
            self.endpoint_pins[(partner, "GATE")] = f"gate:{partner}/GATE"
        for point in self.base.points:
            if "/" in point and not point.startswith(("port:", "gate:")):
                instance, pin = point.rsplit("/", 1)
                if instance in self.design.macros:
                    self.endpoint_pins[(instance, pin)] = point
        self.port_points = {self.netlist.resolve(port): f"port:{port}" for port in self.netlist.outputs
                            if not port.startswith(cones.SCAN_PORTS)}
        self.point_sources = {name: key for key, name in self.endpoint_pins.items()}
        self.enable_values = {}
        self.targets = {}
        for point in plan.changed:
            node = self.target_node(point)
            if node is not None:
                self.targets[point] = node

    # structure with the patch applied
    def master(self, instance):
        if instance in self.added:
            return self.added[instance][0]
        return self.netlist.instances[instance][0]

    def kind(self, instance):
        if cones.is_spare(instance):
            return "spare"
        return self.cells[self.master(instance)].kind

    def pin_net(self, instance, pin):
        if (instance, pin) in self.moved:
            return self.moved[(instance, pin)]
        if instance in self.added:
            return self.added[instance][1].get(pin)
        return self.design.pin_net(instance, pin)

    def loads(self, net):
        loads = [load for load in self.base_loads.get(net, ()) if load not in self.removed_loads]
        return loads + self.added_loads.get(net, [])

    def driver(self, net):
        if net in self.new_nets:
            return self.new_nets[net]
        return self.netlist.drivers.get(net)

    def net_value(self, net):
        if net == "const0":
            return 0
        if net == "const1":
            return ONES
        value = self.values.get(net)
        if value is None:
            raise MapError(f"no simulated value for net {net}")
        return value

    # endpoints
    def target_node(self, point):
        new = self.new
        register = point.rsplit("/", 1)[0]
        if point.endswith("/D") and register in new.chains:
            return new.next_state(register)
        if point.startswith("gate:"):
            partner = point[5:].rsplit("/", 1)[0]
            for gate, other in self.plan.gate_map.items():
                if other == partner:
                    return new.gate_enable[gate]
            return None
        return new.points.get(point)

    def point_value(self, point, value):
        if point.endswith("/D") and not point.startswith(("port:", "gate:")):
            register = point[:-2]
            if register in self.base.chains:
                if register not in self.enable_values:
                    chain, _ = self.base.chains[register]
                    enable = self.base.enable(chain, self.plan.replaced)
                    state = self.model.leaf("reg:" + register)
                    self.enable_values[register] = (self.simulator.value(enable), self.simulator.value(state))
                enable, state = self.enable_values[register]
                return (enable & value) | (~enable & state & ONES)
        return value

    def current(self, point):
        if point.startswith("port:"):
            return self.net_value(self.netlist.resolve(point[5:]))
        if point not in self.point_sources:
            return None
        instance, pin = self.point_sources[point]
        return self.point_value(point, self.net_value(self.pin_net(instance, pin)))

    def wrong(self):
        return sorted(point for point, node in self.targets.items()
                      if self.current(point) is not None and self.current(point) != self.simulator.value(node))

    # fan-out of a set of sink pins, and its values with those pins forced
    def fanout(self, sinks, limit=FANOUT_LIMIT):
        instances = set()
        reached = {}
        nets = set()
        stack = []
        for instance, pin in sinks:
            point = self.endpoint_pins.get((instance, pin))
            if point:
                reached[point] = (instance, pin)
            elif self.kind(instance) == "logic":
                if instance not in instances:
                    instances.add(instance)
                    stack.append(instance)
        while stack:
            instance = stack.pop()
            cell = self.cells[self.master(instance)]
            for output in cell.outputs:
                net = self.pin_net(instance, output)
                if net is None:
                    continue
                nets.add(net)
                if net in self.port_points:
                    reached[self.port_points[net]] = ("port", net)
                for load in self.loads(net):
                    point = self.endpoint_pins.get(load)
                    if point:
                        reached[point] = load
                    elif load[0] not in instances and self.kind(load[0]) == "logic":
                        instances.add(load[0])
                        stack.append(load[0])
            if len(instances) > limit:
                return None
        return Fanout(self, instances, reached, nets)

    def evaluate(self, fanout, sinks, forced):
        values = {}
        for instance in fanout.order:
            cell = self.cells[self.master(instance)]
            inputs = {}
            for pin in cell.inputs:
                if (instance, pin) in sinks:
                    inputs[pin] = forced
                    continue
                net = self.pin_net(instance, pin)
                inputs[pin] = values[net] if net in values else self.net_value(net)
            for output, tree in cell.outputs.items():
                net = self.pin_net(instance, output)
                if net is not None:
                    values[net] = cones.evaluate(tree, inputs, ONES)
        results = {}
        for point, source in fanout.reached.items():
            if source[0] == "port":
                value = values.get(source[1], self.net_value(source[1]))
            elif source in sinks:
                value = forced
            else:
                net = self.pin_net(*source)
                value = values[net] if net in values else self.net_value(net)
            results[point] = self.point_value(point, value)
        return values, results

    # changes
    def new_net(self, value, driver):
        self.new_count += 1
        net = f"eco_net_{self.new_count}"
        self.new_nets[net] = driver
        self.values[net] = value
        return net

    def add_gate(self, kind, wiring, serves):
        cell = self.cells[kind]
        (output, tree), = cell.outputs.items()
        value = cones.evaluate(tree, {pin: self.net_value(net) for pin, net in wiring}, ONES)
        name = f"eco_gate_{len(self.new_gates) + 1}"
        net = self.new_net(value, (name, output))
        self.added[name] = (kind, dict(wiring + [(output, net)]))
        for pin, source in wiring:
            if source not in ("const0", "const1"):
                self.added_loads.setdefault(source, []).append((name, pin))
        self.new_gates.append((name, kind, wiring, output, net, serves))
        return net

    def build(self, implementation, serves):
        """Gates of an implementation; the net that carries its output."""
        first = len(self.new_gates)
        outputs = []
        for kind, wiring in implementation.gates:
            resolved = []
            for pin, source in wiring:
                if isinstance(source, tuple):
                    source = outputs[source[1]]
                resolved.append((pin, source))
            outputs.append(self.add_gate(kind, resolved, serves))
        self.built = [gate[0] for gate in self.new_gates[first:]]
        if isinstance(implementation.output, tuple):
            return outputs[implementation.output[1]]
        return implementation.output

    def rewire(self, sinks, net):
        fanout = self.fanout(sinks)
        for instance, pin in sinks:
            old = self.pin_net(instance, pin)
            if (instance, pin) in self.base_loads.get(old, ()):
                self.removed_loads.add((instance, pin))
            elif (instance, pin) in self.added_loads.get(old, []):
                self.added_loads[old].remove((instance, pin))
            self.moved[(instance, pin)] = net
            if net not in ("const0", "const1"):
                self.added_loads.setdefault(net, []).append((instance, pin))
            self.rewires.append((instance, pin, old, net))
        values, _ = self.evaluate(fanout, set(), 0)
        self.values.update(values)

    def free_cells(self):
        """Layout cells whose outputs drive nothing once the patch is in, swept back from the rewired pins."""
        freed = []
        gone = set()
        frontier = [old for _, _, old, _ in self.rewires]
        while frontier:
            later = []
            for net in frontier:
                driver = self.driver(net)
                if driver is None or driver[0] in gone or driver[0] in self.added:
                    continue
                instance = driver[0]
                if self.kind(instance) != "logic":
                    continue
                cell = self.cells[self.master(instance)]
                outputs = [self.pin_net(instance, pin) for pin in cell.outputs]
                if any(net in self.port_points for net in outputs if net):
                    continue
                if any(load[0] not in gone for net in outputs if net for load in self.loads(net)):
                    continue
                gone.add(instance)
                freed.append(instance)
                later.extend(self.pin_net(instance, pin) for pin in cell.inputs)
            frontier = [net for net in later if net and net not in ("const0", "const1")]
        return freed


class Fanout:
    def __init__(self, layout, instances, reached, nets):
        self.instances = instances
        self.reached = reached
        self.nets = nets
        inside = {}
        for instance in instances:
            for pin in layout.cells[layout.master(instance)].inputs:
                net = layout.pin_net(instance, pin)
                driver = layout.driver(net)
                if driver and driver[0] in instances:
                    inside.setdefault(instance, set()).add(driver[0])
        self.order = []
        done = set()
        waiting = {instance: set(drivers) for instance, drivers in inside.items()}
        ready = sorted(instance for instance in instances if not waiting.get(instance))
        users = {}
        for instance, drivers in inside.items():
            for driver in drivers:
                users.setdefault(driver, []).append(instance)
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            done.add(instance)
            for user in users.get(instance, ()):
                waiting[user].discard(instance)
                if not waiting[user] and user not in done:
                    ready.append(user)
        if len(self.order) != len(instances):
            raise MapError("combinational loop in the fan-out of a rectification point")


# Mapping

class Mapper:
    def __init__(self, plan, kinds, work, log, drive_charge=True):
        self.plan = plan
        self.kinds = kinds
        self.charge_drive = drive_charge
        self.work = work
        self.log = log
        self.cells = plan.base.design.cells
        self.model = plan.model
        self.simulator = Simulator(self.model)
        self.implementer = Implementer(self.cells, kinds)
        self.rejected = set()
        self.mapped = {}
        self.leaf_cache = {}
        self.pool_cache = {}
        self.proof_round = 0

    def start(self):
        self.layout = Layout(self.plan, self.simulator, self.log)
        layout = self.layout
        self.changed = set(self.plan.changed)
        self.new_registers = sorted(point[:-2] for point, reason in self.plan.changed.items() if reason == "new register")
        self.register_nets = {}
        for register in self.new_registers:
            state = self.model.leaf("reg:" + register)
            self.register_nets[register] = layout.new_net(self.simulator.value(state), None)
        self.pool_cache = {}

    # leaves and pools
    def leaves(self, nodes):
        key = tuple(sorted(set(nodes)))
        if key not in self.leaf_cache:
            self.leaf_cache[key] = leaves_of(self.model, list(key))
        return self.leaf_cache[key]

    def leaf_nets(self, names):
        layout = self.layout
        nets = set()
        for name in names:
            if name.startswith("reg:"):
                register = name[4:]
                if register in self.register_nets:
                    nets.add(self.register_nets[register])
                    continue
                instance = layout.design.registers.get(register)
                if instance is None:
                    raise MapError(f"the new logic reads register {register}, which the layout lacks")
                for pin in ("Q", "Q_N"):
                    net = layout.pin_net(instance, pin)
                    if net:
                        nets.add(net)
            elif name.startswith("port:"):
                nets.add(layout.netlist.resolve(name[5:]))
            elif name.startswith("macro:"):
                instance, pin = name[6:].rsplit("/", 1)
                net = layout.pin_net(instance, pin)
                if net:
                    nets.add(net)
            elif name in ("const0", "const1"):
                continue
            else:
                raise MapError(f"the new logic reads {name}, which has no net in the layout")
        return nets

    def closure(self, nets):
        """Every net of the layout computed from these nets alone, new gates included."""
        layout = self.layout
        inside = set(nets)
        stack = list(nets)
        checked = set()
        while stack:
            net = stack.pop()
            for instance, _ in layout.loads(net):
                if instance in checked or layout.kind(instance) != "logic":
                    continue
                cell = layout.cells[layout.master(instance)]
                sources = [layout.pin_net(instance, pin) for pin in cell.inputs]
                if not all(source in inside or source in ("const0", "const1") or self.is_tie(source) for source in sources):
                    continue
                checked.add(instance)
                for output in cell.outputs:
                    out = layout.pin_net(instance, output)
                    if out and out not in inside:
                        inside.add(out)
                        stack.append(out)
            if len(inside) > 20000:
                break
        return inside

    def is_tie(self, net):
        driver = self.layout.driver(net)
        return bool(driver) and driver[0] in self.layout.netlist.instances and self.layout.kind(driver[0]) == "tie"

    def pool(self, leaf_names, excluded, serves, cone_nets):
        key = tuple(sorted(leaf_names))
        if key not in self.pool_cache:
            self.pool_cache[key] = self.closure(self.leaf_nets(leaf_names))
        layout = self.layout
        ranked = []
        for net in self.pool_cache[key]:
            if net in excluded or net in ("const0", "const1"):
                continue
            driver = layout.driver(net)
            if driver and driver[0] in layout.netlist.instances and layout.kind(driver[0]) in ("clock_gate", "spare"):
                continue
            loads = layout.loads(net)
            if not loads and net not in layout.new_nets and net not in layout.port_points:
                continue
            names = [instance for instance, _ in loads[:64]] + ([driver[0]] if driver else [])
            affinity = max((common_prefix(name, serves) for name in names), default=0)
            ranked.append(((0 if net in layout.new_nets else 1, 0 if net in cone_nets else 1, -affinity, len(loads), net), net))
        ranked.sort()
        entries = []
        seen = set()
        for rank, net in ranked:
            value = layout.net_value(net)
            if value in seen or value in (0, ONES):
                continue
            seen.add(value)
            entries.append(Entry(net, value, self.label(net)))
        entries.append(Entry("const0", 0, "0"))
        entries.append(Entry("const1", ONES, "1"))
        return entries

    def label(self, net):
        if net.startswith("eco_net_"):
            for register, other in self.register_nets.items():
                if other == net:
                    return register
            return "n" + net[8:]
        return net

    def tfi(self, point):
        """Nets of the layout in the fan-in of a point, nearest first."""
        layout = self.layout
        if point.startswith("port:"):
            start = [layout.netlist.resolve(point[5:])]
        else:
            instance, pin = layout.point_sources[point]
            start = [layout.pin_net(instance, pin)]
        order = []
        seen = set(start)
        frontier = start
        while frontier and len(order) < CANDIDATE_LIMIT:
            later = []
            for net in frontier:
                order.append(net)
                driver = layout.driver(net)
                if driver is None or net in ("const0", "const1"):
                    continue
                instance = driver[0]
                if layout.kind(instance) != "logic":
                    continue
                for pin in layout.cells[layout.master(instance)].inputs:
                    source = layout.pin_net(instance, pin)
                    if source not in seen and source not in ("const0", "const1") and not self.is_tie(source):
                        seen.add(source)
                        later.append(source)
            frontier = later
        return order

    # rectification points
    def eligible(self, load):
        instance, pin = load
        if instance in self.layout.added or load in self.layout.moved:
            return False
        kind = self.layout.kind(instance)
        if kind == "logic":
            return True
        if kind == "sequential":
            return pin == "D"
        return False

    def endpoint_reach(self, load, memo):
        """Points that a sink pin reaches, or None past the limit."""
        layout = self.layout
        point = layout.endpoint_pins.get(load)
        if point:
            return frozenset([point])
        if load in memo:
            return memo[load]
        fanout = layout.fanout([load], limit=600)
        memo[load] = None if fanout is None or len(fanout.reached) > 400 else frozenset(fanout.reached)
        return memo[load]

    def is_buffer(self, instance):
        layout = self.layout
        if instance in layout.added or layout.kind(instance) != "logic":
            return False
        cell = layout.cells[layout.master(instance)]
        return len(cell.inputs) == 1 and all(tree == ("pin", cell.inputs[0]) for tree in cell.outputs.values())

    def buffered(self, net):
        """A net's source through buffers, and every net that buffers copy it to."""
        layout = self.layout
        source = net
        for _ in range(64):
            driver = layout.driver(source)
            if driver is None or not self.is_buffer(driver[0]):
                break
            source = layout.pin_net(driver[0], layout.cells[layout.master(driver[0])].inputs[0])
        copies = [source]
        index = 0
        while index < len(copies):
            for instance, _ in layout.loads(copies[index]):
                if self.is_buffer(instance):
                    for output in layout.cells[layout.master(instance)].outputs:
                        out = layout.pin_net(instance, output)
                        if out and out not in copies:
                            copies.append(out)
            index += 1
        return source, copies

    def candidates(self, wrong):
        layout = self.layout
        nets = []
        seen = set()
        for point in wrong:
            for net in self.tfi(point):
                if net in layout.new_nets:
                    continue
                source, copies = self.buffered(net)
                if source not in seen:
                    seen.add(source)
                    nets.append((source, copies))
        memo = {}
        options = []
        for net, copies in nets:
            # A buffer tree is one point: its sinks move together, and the
            # buffers that lose every load are freed.
            loads = [load for copy in copies for load in layout.loads(copy)
                     if self.eligible(load) and not self.is_buffer(load[0])]
            if not loads or len(loads) > 64:
                continue
            sets = [tuple(sorted(loads))]
            inside = []
            for load in loads:
                reach = self.endpoint_reach(load, memo)
                if reach is not None and reach <= self.changed:
                    inside.append(load)
            if inside and len(inside) < len(loads):
                sets.append(tuple(sorted(inside)))
            for sinks in sets:
                options.append((net, sinks))
        return options, nets

    def rectify(self, net, sinks, wrong):
        layout = self.layout
        fanout = layout.fanout(sinks)
        if fanout is None:
            return None
        sink_set = set(sinks)
        _, low = layout.evaluate(fanout, sink_set, 0)
        _, high = layout.evaluate(fanout, sink_set, ONES)
        fits_low = ONES
        fits_high = ONES
        for point in fanout.reached:
            if point in layout.targets:
                want = self.simulator.value(layout.targets[point])
            else:
                want = layout.current(point)
                if want is None:
                    return None
            fits_low &= ~(low[point] ^ want)
            fits_high &= ~(high[point] ^ want)
            if (fits_low | fits_high) & ONES != ONES:
                return None
        covered = sorted(point for point in fanout.reached if point in wrong)
        if not covered:
            return None
        fits_low &= ONES
        fits_high &= ONES
        care = (fits_low ^ fits_high) & ONES
        return Point(net, sinks, fanout, covered, fits_high & ~fits_low & ONES, care)

    def point_pool(self, point):
        layout = self.layout
        roots = [layout.targets[name] for name in point.covered]
        for name in point.fanout.reached:
            if name.startswith("port:"):
                roots.append(layout.design.net(name[5:]))
            else:
                instance, pin = layout.point_sources[name]
                net = layout.pin_net(instance, pin)
                if net in layout.new_nets:
                    continue
                roots.append(layout.design.net(net))
        names = self.leaves(roots)
        excluded = set(point.fanout.nets)
        excluded |= self.depending_on(excluded)
        cone_nets = set()
        for name in point.covered:
            cone_nets.update(self.tfi(name)[:400])
        return self.pool(names, excluded, point.covered[0], cone_nets)

    def depending_on(self, nets):
        """New nets whose gates read any of these nets."""
        layout = self.layout
        found = set()
        for name, _, wiring, _, net, _ in layout.new_gates:
            if any(source in nets or source in found for _, source in wiring):
                found.add(net)
        return found

    def implementations(self, target, mask, pool, roots, serves, prove):
        """Implementations worth comparing: the signature search, the decomposition over the pool, and the new cone."""
        found = []
        quick = self.implementer.find(target, mask, pool)
        if quick is not None:
            found.append(quick)
        if quick is None or quick.cost > 1.5:
            trees = []
            for mode in ("and", "or"):
                for plain in (False, True):
                    tree = self.decompose(target, mask, pool, DECOMPOSITION_DEPTH, mode, plain)
                    if tree is not None and tree not in trees:
                        trees.append(tree)
            for tree in trees:
                mapped = self.map_expression(tree)
                if mapped is not None:
                    found.append(mapped)
            mapped = self.abc_implement(target, mask, pool, roots, serves, prove)
            if mapped is not None:
                found.append(mapped)
        good = []
        for implementation in found:
            implementation = self.fold_inverters(implementation)
            if implementation.key() in self.rejected:
                continue
            if (self.value_of(implementation) ^ target) & mask:
                self.log(f"note: {implementation.text} does not simulate as wanted, dropped")
                continue
            good.append(implementation)
        return sorted(good, key=lambda implementation: implementation.cost)

    def inverter_input(self, net):
        """The input net of the inverter that drives a net, or None."""
        layout = self.layout
        driver = layout.driver(net)
        if driver is None or layout.kind(driver[0]) != "logic":
            return None
        cell = layout.cells[layout.master(driver[0])]
        if len(cell.inputs) == 1 and list(cell.outputs.values()) == [("not", ("pin", cell.inputs[0]))]:
            return layout.pin_net(driver[0], cell.inputs[0])
        return None

    def fold_inverters(self, implementation):
        """An inverter of an inverted signal becomes the signal itself, and gates left without loads go."""
        gates = list(implementation.gates)
        alias = {}

        def resolve(source):
            while isinstance(source, tuple) and source in alias:
                source = alias[source]
            return source

        for index, (kind, wiring) in enumerate(gates):
            wiring = [(pin, resolve(source)) for pin, source in wiring]
            gates[index] = (kind, wiring)
            if self.implementer.function_of(kind) != "inv":
                continue
            source = wiring[0][1]
            if isinstance(source, tuple):
                inner_kind, inner_wiring = gates[source[1]]
                if self.implementer.function_of(inner_kind) == "inv":
                    alias[("gate", index)] = inner_wiring[0][1]
            else:
                inner = self.inverter_input(source)
                if inner is not None:
                    alias[("gate", index)] = inner
        output = resolve(implementation.output)
        if not alias:
            return implementation
        final, output = Mapper.prune(gates, output)
        folded = Implementation(final, output, implementation.text)
        folded.source = implementation.source
        if hasattr(implementation, "cuts"):
            folded.cuts = implementation.cuts
        return folded

    def value_of(self, implementation):
        outputs = []
        for kind, wiring in implementation.gates:
            inputs = {pin: outputs[source[1]] if isinstance(source, tuple) else self.layout.net_value(source)
                      for pin, source in wiring}
            (tree,) = self.cells[kind].outputs.values()
            outputs.append(cones.evaluate(tree, inputs, ONES))
        output = implementation.output
        return outputs[output[1]] if isinstance(output, tuple) else self.layout.net_value(output)

    @staticmethod
    def score(point, implementation):
        # A point counts as two gates, so that one point for many endpoints
        # wins over several cheaper ones that cover the same endpoints.
        return len(point.covered) / (implementation.cost + point.drive_charge + 0.1 * len(point.sinks) + 2.0)

    def drive_charge(self, point):
        """Spare buffers (as cost) that the sinks of a point would need to keep the drive of the layout cells that the point frees."""
        layout = self.layout
        if not self.charge_drive:
            return 0.0
        _, copies = self.buffered(point.net)
        sinks = set(point.sinks)
        gone = set()
        charge = 0.0
        # deepest copies first, so that a buffer whose loads all move counts as gone for the net above it
        for net in reversed(copies):
            if not all(load in sinks or load[0] in gone for load in layout.loads(net)):
                continue
            driver = layout.driver(net)
            if driver is None or driver[0] in layout.added or layout.kind(driver[0]) != "logic":
                continue
            gone.add(driver[0])
            strength = drive_strength(layout.master(driver[0]))
            doublings = 0
            while strength > SPARE_DRIVE << doublings:
                doublings += 1
            charge += doublings * kind_cost(DRIVE_BUFFER)
        return charge

    def choose(self, wrong):
        options, _ = self.candidates(wrong)
        points = []
        for net, sinks in options:
            point = self.rectify(net, sinks, set(wrong))
            if point is not None:
                points.append(point)
        self.log(f"rectification: {len(options)} candidate points, {len(points)} valid")
        if not points:
            raise MapError(f"no net of the layout can be rectified for {wrong[0]}")
        # Among equals the point nearest its endpoints wins, since it leaves
        # more of the old logic intact for later points to reuse.
        points.sort(key=lambda point: (-len(point.covered), len(point.sinks), len(point.fanout.instances), point.net))
        scored = []
        for rank, point in enumerate(points[:IMPLEMENTED_CANDIDATES]):
            point.pool = self.point_pool(point)
            point.drive_charge = self.drive_charge(point)
            point.roots = [self.layout.targets[name] for name in point.covered]
            if rank < ABC_CANDIDATES:
                options = self.implementations(point.target, point.care, point.pool, point.roots, point.covered[0], False)
            else:
                quick = self.implementer.find(point.target, point.care, point.pool)
                options = [quick] if quick is not None and quick.key() not in self.rejected else []
            for implementation in options:
                if (point.net, point.sinks, implementation.key()) in self.rejected:
                    continue
                scored.append((-self.score(point, implementation), rank, implementation.cost, point, implementation))
        scored.sort(key=lambda item: item[:3])
        for _, _, _, point, implementation in scored:
            if implementation.source == "cone":
                implementation = self.abc_implement(point.target, point.care, point.pool, point.roots, point.covered[0], True)
                if implementation is None or implementation.key() in self.rejected:
                    continue
            point.implementation = implementation
            return point
        raise MapError(f"{wrong[0]} needs a cell kind that no spare has: nothing over the kinds "
                       f"{' '.join(self.kinds)} computes its rectified logic")

    # AND and OR of pool nets, each step covering the patterns that the
    # wanted value rules out with the nets that it implies
    def decompose(self, target, mask, pool, depth, mode, plain):
        ones = target & mask
        zeros = mask & ~target & ONES
        for entry in pool:
            if (entry.value ^ target) & mask == 0:
                return ("literal", entry.net, False)
            if (entry.value ^ ONES ^ target) & mask == 0:
                return ("literal", entry.net, True)
        if depth == 0:
            return None
        literals = []
        uncovered = zeros if mode == "and" else ones
        while uncovered and len(literals) < DECOMPOSITION_LITERALS:
            best = None
            for entry in pool:
                if entry.net in ("const0", "const1"):
                    continue
                for inverted in (False, True):
                    value = entry.value ^ ONES if inverted else entry.value
                    if mode == "and":
                        if ones & ~value:
                            continue
                        gain = (uncovered & ~value).bit_count()
                    else:
                        if zeros & value:
                            continue
                        gain = (uncovered & value).bit_count()
                    # With plain, a net wins over an inverted one of the same gain.
                    better = best is None or gain > best[0] or (plain and gain == best[0] and best[2] and not inverted)
                    if gain and better:
                        best = (gain, entry.net, inverted, value)
            if best is None:
                break
            literals.append(("literal", best[1], best[2]))
            uncovered &= best[3] if mode == "and" else ~best[3]
        if uncovered:
            other = "or" if mode == "and" else "and"
            if mode == "and":
                rest = self.decompose(ones, ones | uncovered, pool, depth - 1, other, plain)
            else:
                rest = self.decompose(uncovered, zeros | uncovered, pool, depth - 1, other, plain)
            if rest is None:
                return None
            literals.append(rest)
        if not literals:
            return None
        return (mode, literals) if len(literals) > 1 else literals[0]

    def map_expression(self, tree):
        inputs = {}
        body = []
        names = {}

        def emit(node):
            if node[0] == "literal":
                _, net, inverted = node
                if net not in names:
                    names[net] = f"i{len(names)}"
                    inputs[names[net]] = (net, False)
                if not inverted:
                    return names[net]
                signal = f"t{len(body)}"
                body.append(f".names {names[net]} {signal}\n0 1")
                return signal
            children = [emit(child) for child in node[1]]
            signal = f"t{len(body)}"
            rows = ["1" * len(children) + " 1"] if node[0] == "and" else \
                ["-" * index + "1" + "-" * (len(children) - index - 1) + " 1" for index in range(len(children))]
            body.append(f".names {' '.join(children)} {signal}\n" + "\n".join(rows))
            return signal

        root = emit(tree)
        body.append(f".names {root} out\n1 1")
        implementation = self.map_network(inputs, body)
        if implementation is not None:
            implementation.source = "decomposition"
            implementation.text = "decomposed " + self.expression_text(tree)
        return implementation

    def expression_text(self, node):
        if node[0] == "literal":
            return ("!" if node[2] else "") + self.label(node[1])
        joiner = " & " if node[0] == "and" else " | "
        return "(" + joiner.join(self.expression_text(child) for child in node[1]) + ")"

    def silent(self):
        """Changed endpoints of the layout that the patterns do not tell apart from their new function."""
        layout = self.layout
        wrong = set(layout.wrong())
        return sorted(point for point in layout.targets if layout.current(point) is not None and point not in wrong)

    def run(self):
        layout = self.layout
        wrong = layout.wrong()
        if self.silent():
            raise MapError(f"{self.silent()[0]} changed but simulates alike on every pattern")
        while wrong:
            point = self.choose(wrong)
            net = layout.build(point.implementation, point.covered[0])
            point.gates = layout.built
            point.nets = sorted({layout.pin_net(*sink) for sink in point.sinks})
            layout.rewire(list(point.sinks), net)
            point.output = net
            layout.points.append(point)
            self.log(f"point {len(layout.points)}: {point.net}, {len(point.sinks)} sinks, {len(point.covered)} endpoints, "
                     f"drive charge {point.drive_charge:.1f}, r' = {point.implementation.text}")
            remaining = layout.wrong()
            if set(remaining) & set(point.covered):
                raise MapError(f"point {point.net} left {sorted(set(remaining) & set(point.covered))[0]} wrong")
            wrong = remaining
        for register in self.new_registers:
            self.map_register(register)

    def map_register(self, register):
        layout = self.layout
        new = self.plan.new
        instance = new.design.registers[register]
        nets = {}
        for pin in ("D", "RESET_B"):
            if pin == "D":
                node = new.next_state(register)
            else:
                net = new.design.pin_net(instance, pin)
                if net is None:
                    nets[pin] = "const1"
                    continue
                node = new.design.net(net)
            target = self.simulator.value(node)
            pool = self.pool(self.leaves([node]), set(), register, set())
            found = self.implementations(target, ONES, pool, [node], register, True)
            implementation = found[0] if found else None
            if pin == "RESET_B" and implementation is not None and not implementation.gates:
                implementation = self.peer_reset(register, implementation)
            if implementation is None:
                raise MapError(f"{register}/{pin} needs a cell kind that no spare has: nothing over the kinds "
                               f"{' '.join(self.kinds)} computes it")
            nets[pin] = layout.build(implementation, register)
            self.log(f"flop {register}: {pin} = {implementation.text}")
            point = Point(f"{register}/{pin}", (), None, [f"{register}/{pin}"], target, ONES,
                          implementation=implementation, output=nets[pin])
            point.gates = layout.built
            layout.points.append(point)
        chain, port = new.chains[register]
        layout.new_flops.append((register, instance, nets, self.register_nets[register], port, chain))

    def peer_reset(self, register, implementation):
        """The reset net of the layout register that lends the new one its clock, where it is the same function."""
        layout = self.layout
        _, port = self.plan.new.chains[register]
        peer = peer_register(layout, register, port)
        net = layout.pin_net(layout.design.registers[peer], "RESET_B")
        if net is None or layout.net_value(net) != layout.net_value(implementation.output):
            return implementation
        others = sum(1 for other in layout.values if other != net and layout.values[other] == layout.values[net])
        return Implementation([], net, f"{net}, the reset of {peer} ({others} other nets carry the same)")

    # ABC fallback: a node of the new netlist that gives the wanted value,
    # cut at nodes proved equal to pool nets, and mapped onto the kinds
    def abc_implement(self, target, mask, pool, roots, serves, prove):
        if not self.implementer.has("inv") or not (self.implementer.has("nand2") or self.implementer.has("nor2")):
            return None
        model = self.model
        nodes = cones.cone(model, roots)
        matches = []
        for node in nodes:
            value = self.simulator.value(node)
            if (value ^ target) & mask == 0:
                matches.append((len(cones.cone(model, [node])), node))
        if not matches:
            return None
        matches.sort()
        root = matches[0][1]
        by_value = {}
        for entry in pool:
            if entry.net not in ("const0", "const1"):
                by_value.setdefault(entry.value, entry)
        cuts = {}
        frontier = [root]
        seen = set()
        while frontier:
            pending = []
            expand = []
            for node in frontier:
                if node in seen:
                    continue
                seen.add(node)
                key = model.nodes[node]
                if key[0] == "leaf":
                    name = key[1]
                    if name in ("const0", "const1"):
                        cuts[node] = (name, False, "structure")
                        continue
                    nets = sorted(self.leaf_nets([name]))
                    direct = [net for net in nets if self.layout.net_value(net) == self.simulator.value(node)]
                    if not direct:
                        raise MapError(f"leaf {name} has no net of the same value in the layout")
                    cuts[node] = (direct[0], False, "leaf")
                    continue
                value = self.simulator.value(node)
                entry = by_value.get(value)
                inverted = False
                if entry is None:
                    entry = by_value.get(ONES ^ value)
                    inverted = True
                if entry is not None and node != root:
                    pending.append((node, entry, inverted))
                else:
                    expand.append(node)
            pairs = []
            for node, entry, inverted in pending:
                partner = self.net_node(entry.net)
                if inverted:
                    partner = model.gate(cones.helper_function("not"), [partner], "")
                pairs.append((partner, node))
            proved = set(pairs)
            if pairs and prove:
                proved, _ = cones.prove_pairs(model, pairs, self.work, self.log)
            for (node, entry, inverted), pair in zip(pending, pairs):
                if pair in proved:
                    cuts[node] = (entry.net, inverted, "proved")
                else:
                    expand.append(node)
            frontier = [child for node in expand if model.nodes[node][0] == "gate" for child in model.nodes[node][2]]
        return self.abc_map(root, cuts, serves)

    def net_node(self, net):
        layout = self.layout
        if net in layout.new_nets:
            if not hasattr(self, "new_nodes"):
                self.new_nodes = {}
            if net in self.new_nodes:
                return self.new_nodes[net]
            for register, other in self.register_nets.items():
                if other == net:
                    return self.model.leaf("reg:" + register)
            name, kind, wiring, output, _, _ = next(gate for gate in layout.new_gates if gate[4] == net)
            cell = self.cells[kind]
            inputs = dict(wiring)
            node = self.model.gate(cones.function_id(cell, output),
                                   [self.net_node(inputs[pin]) if inputs[pin] not in ("const0", "const1")
                                    else self.model.leaf(inputs[pin]) for pin in cell.inputs], name)
            self.new_nodes[net] = node
            return node
        return layout.design.net(net)

    def abc_map(self, root, cuts, serves):
        model = self.model
        cones.refresh_functions()
        order = []
        stack = [(root, False)]
        done = set()
        while stack:
            node, ready = stack.pop()
            if node in done:
                continue
            if ready or node in cuts:
                done.add(node)
                order.append(node)
                continue
            stack.append((node, True))
            for child in model.nodes[node][2]:
                if child not in done:
                    stack.append((child, False))
        body = []
        for node in order:
            if node in cuts:
                body.append(f".names c{node} n{node}\n1 1")
                continue
            _, function, children = model.nodes[node]
            _, pins, tree = cones.FUNCTION_IDS_BY_ID[function]
            rows = []
            for row in range(1 << len(pins)):
                values = {pin: (row >> position) & 1 for position, pin in enumerate(pins)}
                if cones.evaluate(tree, values, 1):
                    rows.append("".join(str(values[pin]) for pin in pins) + " 1")
            body.append(".names " + " ".join(f"n{child}" for child in children) + f" n{node}" + "".join("\n" + row for row in rows))
        body.append(f".names n{root} out\n1 1")
        implementation = self.map_network({f"c{node}": (net, inverted) for node, (net, inverted, _) in cuts.items()}, body)
        if implementation is not None:
            implementation.source = "cone"
            names = {"proved": "a cut of the new cone, proved equal by ABC", "leaf": "a register output, port or macro output",
                     "structure": "a constant"}
            implementation.cuts = {net: names[how] + (", inverted" if inverted else "") for net, inverted, how in cuts.values()}
            labels = ", ".join(sorted({self.label(net) for net, _, _ in cuts.values() if net not in ("const0", "const1")}))
            implementation.text = f"the new cone over {labels}, mapped by ABC"
        return implementation

    def map_network(self, inputs, body):
        """Map a small network onto the kinds with ABC; inputs maps each input signal to (net, inverted)."""
        self.proof_round += 1
        folder = self.work / f"map_{self.proof_round}"
        folder.mkdir(parents=True, exist_ok=True)
        lines = [".model cone", ".inputs " + " ".join(sorted(inputs)), ".outputs out"] + body + [".end"]
        (folder / "cone.blif").write_text("\n".join(lines) + "\n")
        genlib(self.cells, self.implementer.kinds, folder / "kinds.genlib")
        key = "\n".join(lines)
        if key not in self.mapped:
            self.mapped[key] = []
            for script in ("strash; map -a", "strash; dch -f; map -a", "strash; resyn2; dch -f; map -a"):
                out = folder / "mapped.blif"
                out.unlink(missing_ok=True)
                command = f"read_library {folder / 'kinds.genlib'}; read_blif {folder / 'cone.blif'}; {script}; write_blif {out}"
                result = run_abc(command)
                (folder / "abc.log").write_text(result.stdout + result.stderr)
                if result.returncode == 0 and out.is_file():
                    self.mapped[key].append(out.read_text())
        best = None
        for text in self.mapped[key]:
            implementation = self.read_mapped(text, inputs)
            if implementation and (best is None or implementation.cost < best.cost):
                best = implementation
        return best

    def read_mapped(self, text, cuts):
        lines = text.replace("\\\n", " ").splitlines()
        records = []
        index = 0
        while index < len(lines):
            fields = lines[index].split()
            index += 1
            if not fields:
                continue
            if fields[0] == ".gate":
                records.append(("gate", fields[1], dict(item.split("=", 1) for item in fields[2:])))
            elif fields[0] == ".names":
                rows = []
                while index < len(lines) and lines[index].strip() and not lines[index].lstrip().startswith("."):
                    rows.append(lines[index].split())
                    index += 1
                records.append(("names", fields[1:], rows))
        gates = []
        source = {}
        for signal, (net, inverted) in cuts.items():
            if inverted:
                if not self.implementer.has("inv"):
                    return None
                gates.append(self.implementer.gate("inv", [net]))
                source[signal] = ("gate", len(gates) - 1)
            else:
                source[signal] = net
        pending = records
        while pending:
            later = []
            for record in pending:
                if record[0] == "gate":
                    _, kind, pins = record
                    if kind in ("tie_low", "tie_high"):
                        (output,) = pins.values()
                        source[output] = "const0" if kind == "tie_low" else "const1"
                        continue
                    if kind not in self.implementer.kinds:
                        return None
                    cell = self.cells[kind]
                    (output_pin,) = cell.outputs
                    if any(pins[pin] not in source for pin in cell.inputs):
                        later.append(record)
                        continue
                    gates.append((kind, [(pin, source[pins[pin]]) for pin in cell.inputs]))
                    source[pins[output_pin]] = ("gate", len(gates) - 1)
                    continue
                _, signals, rows = record
                if len(signals) == 1:
                    source[signals[0]] = "const1" if rows == [["1"]] else "const0"
                elif len(signals) == 2 and rows in ([["1", "1"]], [["0", "1"]]):
                    if signals[0] not in source:
                        later.append(record)
                        continue
                    if rows == [["1", "1"]]:
                        source[signals[1]] = source[signals[0]]
                    elif self.implementer.has("inv"):
                        gates.append(self.implementer.gate("inv", [source[signals[0]]]))
                        source[signals[1]] = ("gate", len(gates) - 1)
                    else:
                        return None
                else:
                    return None
            if len(later) == len(pending):
                return None
            pending = later
        if "out" not in source:
            return None
        final, output = self.prune(gates, source["out"])
        return Implementation(final, output, "")

    @staticmethod
    def prune(gates, output):
        if not isinstance(output, tuple):
            return [], output
        keep = set()
        stack = [output[1]]
        while stack:
            index = stack.pop()
            if index in keep:
                continue
            keep.add(index)
            for _, source in gates[index][1]:
                if isinstance(source, tuple):
                    stack.append(source[1])
        renumber = {}
        result = []
        for index, (kind, wiring) in enumerate(gates):
            if index not in keep:
                continue
            renumber[index] = len(result)
            result.append((kind, [(pin, ("gate", renumber[source[1]]) if isinstance(source, tuple) else source)
                                  for pin, source in wiring]))
        return result, ("gate", renumber[output[1]])


class Point:
    def __init__(self, net, sinks, fanout, covered, target, care, implementation=None, output=None):
        self.net = net
        self.sinks = sinks
        self.fanout = fanout
        self.covered = covered
        self.target = target
        self.care = care
        self.implementation = implementation
        self.output = output
        self.pool = None
        self.roots = None
        self.drive_charge = 0.0
        self.gates = []
        self.nets = [net]


# Patched netlist and its proof

def patched_netlist(layout, source, destination, odb):
    """The layout netlist with the patch in it: rewired pins, the gates and the flops as new instances."""
    text = Path(source).read_text(errors="replace")
    bus_bits = layout.netlist.bus_bits
    changes = {}
    for instance, pin, _, net in layout.rewires:
        changes.setdefault(instance, {})[pin] = net
    pieces = []
    position = 0
    spans = []
    for instance, pins in changes.items():
        match = re.search(r"\s" + re.escape(verilog_name(instance).rstrip()) + r"\s*\(", text)
        if match is None:
            raise MapError(f"{source}: cannot find instance {instance}")
        end = text.index(";", match.end())
        spans.append((match.end(), end, pins))
    for start, end, pins in sorted(spans):
        statement = text[start:end]
        for pin, net in pins.items():
            statement, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()\s]+)\s*\)",
                                       lambda _: f".{pin}({verilog_name(net, bus_bits)})", statement)
            if count != 1:
                raise MapError(f"{source}: cannot find pin {pin} of an instance")
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    wires = [f"  wire {net};" for net in layout.new_nets]
    instances = []
    for name, kind, wiring, output, net, _ in layout.new_gates:
        pins = ", ".join(f".{pin}({verilog_name(source, bus_bits)})" for pin, source in wiring)
        instances.append(f"  {kind} {name} ({pins}, .{output}({net}));")
    for register, instance, nets, q_net, port, chain in layout.new_flops:
        clock = peer_clock(layout, register, port)
        instances.append(f"  {FLOP_KIND} {verilog_name(instance)} (.CLK({verilog_name(clock, bus_bits)}), "
                         f".D({verilog_name(nets['D'], bus_bits)}), .RESET_B({verilog_name(nets['RESET_B'], bus_bits)}), "
                         f".SCD(1'b0), .SCE(1'b0), .Q({q_net}));")
    header_end = text.index(";", text.index("module")) + 1
    end = text.rindex("endmodule")
    text = (text[:header_end] + "\n// patch written by scripts/eco_metal_map.py\n" + "\n".join(wires) + "\n" + text[header_end:end]
            + "\n".join(instances) + "\n" + text[end:])
    Path(destination).write_text(text)


def peer_register(layout, register, port):
    """The ungated layout register on the same clock port that shares most of the name, first by name on a tie."""
    best = None
    for other, (chain, other_port) in sorted(layout.base.chains.items()):
        if chain or other_port != port:
            continue
        score = common_prefix(other, register)
        if best is None or score > best[0]:
            best = (score, other)
    if best is None:
        raise MapError(f"{register}: no ungated register of the layout on clock {port}")
    return best[1]


def peer_clock(layout, register, port):
    peer = peer_register(layout, register, port)
    return layout.design.pin_net(layout.design.registers[peer], "CLK")


def final_proof(layout, plan, path, cells, work, log):
    """Every changed endpoint and every endpoint behind a rewired pin, patched layout against the new netlist."""
    model = plan.model
    netlist = cones.Netlist(path, cells)
    patched = cones.Design("patched", netlist, model)
    points = set(plan.changed)
    sinks = [(instance, pin) for instance, pin, _, _ in layout.rewires]
    for instance, pin in sinks:
        fanout = layout.fanout([(instance, pin)])
        if fanout is None:
            raise MapError(f"the fan-out of {instance}/{pin} is too large to prove")
        points.update(fanout.reached)
    new = plan.new
    pairs = {}
    for point in sorted(points):
        register = point.rsplit("/", 1)[0]
        if point.startswith("port:"):
            left = patched.net(point[5:])
            right = new.points[point]
        elif point.startswith("gate:"):
            partner = point[5:].rsplit("/", 1)[0]
            left = patched.net(patched.pin_net(partner, "GATE"))
            right = layout.target_node(point)
        elif point.endswith("/D") and register in plan.base.chains:
            data = patched.net(patched.pin_net(patched.registers[register], "D"))
            left = plan.base.next_state(register, data=data, replaced=plan.replaced)
            right = new.next_state(register)
        elif point.endswith("/D"):
            instance = patched.registers.get(register)
            if instance is None:
                raise MapError(f"the patched netlist has no register {register}")
            left = patched.net(patched.pin_net(instance, "D"))
            right = new.next_state(register)
        elif point.endswith("/RESET_B") and register in patched.registers:
            left = patched.net(patched.pin_net(patched.registers[register], "RESET_B"))
            right = new.points[point]
        else:
            instance, pin = point.rsplit("/", 1)
            left = patched.net(patched.pin_net(instance, pin))
            right = new.points[point]
        pairs[point] = (left, right)
    for register, instance, _, _, _, _ in layout.new_flops:
        point = f"{register}/RESET_B"
        if point not in pairs and f"{register}/RESET_B" in new.points:
            left = patched.net(patched.pin_net(patched.registers[register], "RESET_B"))
            pairs[point] = (left, new.points[point])
    proved, _ = cones.prove_pairs(model, list(pairs.values()), work, log)
    failed = sorted(point for point, pair in pairs.items() if pair not in proved)
    return pairs, failed


def plan_pair(plan, point):
    """The layout's and the new netlist's function of a changed endpoint, as the plan compared them."""
    register = point.rsplit("/", 1)[0]
    if point.startswith("gate:"):
        partner = point[5:].rsplit("/", 1)[0]
        gate = next(one for one, other in plan.gate_map.items() if other == partner)
        return plan.base.gate_enable[partner], plan.new.gate_enable[gate]
    if point.endswith("/D") and register in plan.base.chains:
        return plan.base.next_state(register, replaced=plan.replaced), plan.new.next_state(register)
    return plan.base.points[point], plan.new.points[point]


# Patch and report

def odb_net(layout, net, numbers, odb):
    if net in ("const0", "const1"):
        return "{tie:" + net[-1] + "}"
    if net in numbers:
        return "{new:" + str(numbers[net]) + "}"
    return "{old:" + odb(net) + "}"


def write_patch(layout, path, odb, header):
    numbers = {}
    lines = [f"# {line}" for line in header]
    gate_names = {}
    for net in layout.new_nets:
        numbers[net] = int(net.rsplit("_", 1)[1])
    for register, instance, nets, q_net, port, chain in layout.new_flops:
        lines.append(f"# Q of the new register {register}: its D holds the next state, so it takes an ungated leaf of {port}")
        lines.append(f"net {numbers[q_net]}")
    for name, kind, wiring, output, net, serves in layout.new_gates:
        gate_names[name] = "g" + name.rsplit("_", 1)[1]
        lines.append(f"net {numbers[net]}")
        pins = " ".join(f"{pin} {odb_net(layout, source, numbers, odb)}" for pin, source in wiring)
        lines.append(f"gate {gate_names[name]} {kind} {{{pins}}} {{{output} {numbers[net]}}}")
    for instance, pin, _, net in layout.rewires:
        lines.append(f"rewire {{{odb(instance)}}} {pin} {odb_net(layout, net, numbers, odb)}")
    for index, (register, instance, nets, q_net, port, chain) in enumerate(layout.new_flops, 1):
        lines.append(f"flop f{index} {{{instance}}} {{D {odb_net(layout, nets['D'], numbers, odb)} "
                     f"RESET_B {odb_net(layout, nets['RESET_B'], numbers, odb)}}} {{Q {numbers[q_net]}}}")
    for instance in layout.freed:
        lines.append(f"free {{{odb(instance)}}}")
    Path(path).write_text("\n".join(lines) + "\n")
    return gate_names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed sources")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout that the patch applies to")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--kinds", help="cell kinds that the patch may use, separated by commas (default: the kinds of the layout's spare cells)")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="the layout netlist with the patch in it, for the proof")
    parser.add_argument("--work", required=True, help="folder for the proofs and the mapping runs")
    parser.add_argument("--no-drive-charge", action="store_true",
                        help="score points without the charge for a freed strong driver, for comparison")
    args = parser.parse_args()

    started = time.time()
    Path(args.patch).unlink(missing_ok=True)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = open(args.report, "w")

    def log(text):
        print(f"[{time.time() - started:5.0f} s] {text}", flush=True)
        print(text, file=report)
        report.flush()

    cells = cones.read_liberty(args.liberty)
    model = cones.Model(cells)
    new_netlist = cones.Netlist(args.new, cells)
    new_design = cones.Design("new", new_netlist, model)
    if new_design.spares:
        raise MapError(f"{args.new} is a synthesized netlist, but it holds {new_design.spares[0]}, "
                       f"and the prefix {cones.SPARE_PREFIX} is kept for the layout's spare cells")
    new = cones.Endpoints(new_design)
    layout_netlist = cones.Netlist(args.layout, cells)
    layout_design = cones.Design("layout", layout_netlist, model)
    base = cones.Endpoints(layout_design)

    stock = {}
    for name in layout_design.spares:
        master = layout_netlist.instances[name][0]
        stock[master] = stock.get(master, 0) + 1
    log(f"layout: {len(layout_design.spares)} spare cells, " + ", ".join(f"{count} {kind}" for kind, count in sorted(stock.items())))
    kinds = args.kinds.split(",") if args.kinds else sorted(kind for kind in stock if kind in spare_cells.GROUP)
    for kind in kinds:
        if kind not in cells:
            raise MapError(f"kind {kind} is not in the Liberty")
    log("kinds: " + " ".join(kinds))

    plan = cones.Plan(base, new, work, log)
    plan.report(report)
    if plan.removed:
        raise MapError(f"{len(plan.removed)} registers of the layout are gone from the new netlist, such as {plan.removed[0]}, "
                       f"and a metal-only patch removes no register")
    new_registers = [point for point, reason in plan.changed.items() if reason == "new register"]
    if new_registers and FLOP_KIND not in kinds:
        raise MapError(f"{new_registers[0][:-2]} is a new register and needs a cell kind that no spare has ({FLOP_KIND})")
    if not plan.changed:
        log("no endpoint changed")

    odb = lambda name: cones.odb_name(name, layout_netlist.bus_bits)
    mapper = Mapper(plan, kinds, work, log, drive_charge=not args.no_drive_charge)
    mapper.start()
    for point in sorted(mapper.layout.targets):
        if mapper.layout.current(point) is None:
            continue
        left, right = plan_pair(plan, point)
        values = cone_values(model, [left, right])
        if ((values[left] ^ values[right]) >> RANDOM_WIDTH).bit_count() >= 16:
            continue
        found = counterexample(model, left, right, work)
        if found is None:
            raise MapError(f"{point} changed, but the SAT solver finds no pattern that tells its two functions apart")
        log(f"patterns: {add_neighbourhood(found)} around a counterexample of {point}")
    # One endpoint for each set of leaves: the bits of a counter share theirs.
    functions = {}
    for point in sorted(mapper.layout.targets):
        node = mapper.layout.targets[point]
        functions.setdefault(frozenset(mapper.leaves([node])), (point, node))
    for register in mapper.new_registers:
        instance = new.design.registers[register]
        functions.setdefault(("D", register), (f"{register}/D", new.next_state(register)))
        reset = new.design.pin_net(instance, "RESET_B")
        if reset is not None:
            functions.setdefault(("RESET_B", register), (f"{register}/RESET_B", new.design.net(reset)))
    for point, node in functions.values():
        log(f"patterns: {sensitizing_patterns(model, node, work)} sensitizing the leaves of {point}")
    log(f"patterns: {RANDOM_WIDTH} random, {DIRECTED_COUNT[0]} from the SAT solver")
    for attempt in range(1, ATTEMPTS + 1):
        mapper.simulator.values = []
        mapper.start()
        mapper.run()
        layout = mapper.layout
        layout.freed = layout.free_cells()
        patched_netlist(layout, args.layout, args.netlist, odb)
        pairs, failed = final_proof(layout, plan, args.netlist, cells, work, log)
        if not failed:
            break
        log(f"attempt {attempt}: {len(failed)} endpoints not proved, such as {failed[0]}")
        added = 0
        for point in failed:
            found = counterexample(model, *pairs[point], work)
            if found is not None:
                count = add_neighbourhood(found)
                added += count
                log(f"patterns: {count} around a counterexample of {point}")
        if added:
            continue
        for point in layout.points:
            reached = set(point.covered) if point.fanout is None else set(point.fanout.reached)
            if reached & set(failed):
                mapper.rejected.add((point.net, point.sinks, point.implementation.key()))
                mapper.rejected.add(point.implementation.key())
    else:
        raise MapError(f"final proof: {len(failed)} of {len(pairs)} endpoints not proved equal after {ATTEMPTS} attempts, "
                       f"such as {failed[0]}")

    gates = {}
    for _, kind, _, _, _, _ in layout.new_gates:
        gates[kind] = gates.get(kind, 0) + 1
    for kind, count in sorted(gates.items()):
        if kind not in kinds:
            raise MapError(f"the patch uses {kind}, a kind that no spare has")
        if count > stock.get(kind, 0):
            raise MapError(f"the patch needs {count} {kind}, and the layout has {stock.get(kind, 0)} spares of that kind")
    if len(layout.new_flops) > stock.get(FLOP_KIND, 0):
        raise MapError(f"the patch needs {len(layout.new_flops)} {FLOP_KIND}, and the layout has {stock.get(FLOP_KIND, 0)} spares of that kind")
    header = [f"Metal-only patch written by scripts/eco_metal_map.py",
              f"new netlist {args.new}", f"layout {args.layout}",
              f"gates {len(layout.new_gates)}, new flops {len(layout.new_flops)}, rewired pins {len(layout.rewires)}, "
              f"freed cells {len(layout.freed)}"]
    gate_names = write_patch(layout, args.patch, odb, header)

    print("\nPoints", file=report)
    reused = {}
    for index, point in enumerate(layout.points, 1):
        implementation = point.implementation
        if point.sinks:
            sinks = f"{len(point.sinks)} sink" + ("s" if len(point.sinks) > 1 else "")
            where = point.net if len(point.nets) == 1 else f"{point.net}, on {len(point.nets)} nets through its buffers"
            endpoints = f"{len(point.covered)} endpoint" + ("s" if len(point.covered) > 1 else "")
            print(f"  {index}. {sinks} of {where}, {endpoints}", file=report)
        else:
            print(f"  {index}. {point.net} of the new register", file=report)
        print(f"     r' = {implementation.text}", file=report)
        if point.gates:
            print(f"     gates {' '.join(gate_names[name] for name in point.gates)}", file=report)
        for instance, pin in point.sinks:
            print(f"     sink {instance}/{pin}", file=report)
        for name in point.covered:
            print(f"     endpoint {name}", file=report)
        nets = [source for _, wiring in implementation.gates for _, source in wiring]
        nets.append(implementation.output)
        for net in nets:
            if isinstance(net, str) and net not in ("const0", "const1") and net not in layout.new_nets:
                how = getattr(implementation, "cuts", {}).get(net, "an input of the point's logic")
                reused.setdefault(net, {})[index] = how
    print("\nLayout nets reused (every one also in the final proof)", file=report)
    for net in sorted(reused):
        uses = "; ".join(f"point {index}: {how}" for index, how in sorted(reused[net].items()))
        print(f"  {net}  {uses}", file=report)
    print("\nGates by kind", file=report)
    for kind in sorted(gates):
        print(f"  {kind} {gates[kind]} of {stock.get(kind, 0)} spares", file=report)
    print(f"  {FLOP_KIND} {len(layout.new_flops)} of {stock.get(FLOP_KIND, 0)} spares", file=report)
    print("\nGates", file=report)
    for name, kind, wiring, output, net, serves in layout.new_gates:
        pins = " ".join(f"{pin}={source}" for pin, source in wiring)
        print(f"  {gate_names[name]} {kind} {pins} {output}={net}", file=report)
    print("\nCells freed", file=report)
    for instance in layout.freed:
        print(f"  {instance}", file=report)
    if not layout.freed:
        print("  none", file=report)
    log(f"final proof: {len(pairs)} endpoints, {len(pairs) - len(failed)} proved equal")
    figures = {
        "endpoints_changed": len(plan.changed),
        "points": len([point for point in layout.points if point.sinks]),
        "gates": len(layout.new_gates),
        "flops": len(layout.new_flops),
        "rewired_pins": len(layout.rewires),
        "cells_freed": len(layout.freed),
    }
    for kind in sorted(gates):
        figures["gates_" + kind] = gates[kind]
    for name, value in figures.items():
        log(f"{name} {value}")
    log(f"run time {time.time() - started:.0f} s")
    report.close()


if __name__ == "__main__":
    try:
        main()
    except (MapError, cones.EcoError) as error:
        print(f"eco_metal_map: {error}", file=sys.stderr)
        sys.exit(1)
