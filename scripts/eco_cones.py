#!/usr/bin/env python3
"""Find the endpoints whose logic a new netlist changes against a layout, and write the patch that brings the new logic into the layout's database."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

WIDTH = 2048
PROOF_SECONDS = 600
SCAN_PORTS = ("scan_out", "scan_in", "scan_en", "scan_mode")
SPARE_PREFIX = "spare_"


class EcoError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = atom()
        while peek() == "^":
            take()
            node = ("xor", node, atom())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise EcoError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else 0
    if kind == "not":
        return ones ^ evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        depth = 0
        pin_stack = []
        for line in Path(path).read_text(errors="replace").splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and "{" in stripped:
                cell = Cell(match[1])
                cells[cell.name] = cell
                depth = 0
            if cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", stripped)
                if match:
                    pin_stack.append([match[2], depth, None, None])
                match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                if match and pin_stack and pin_stack[-1][2] is None:
                    pin_stack[-1][2] = match[1]
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin_stack:
                    pin_stack[-1][3] = match[1]
                if re.match(r"(ff|latch|statetable)\s*\(", stripped) and cell.kind == "logic":
                    cell.kind = "sequential"
                if re.match(r"clock_gating_integrated_cell", stripped):
                    cell.kind = "clock_gate"
                if re.match(r"(type\s*:\s*ram|is_macro_cell\s*:\s*true)", stripped):
                    cell.kind = "macro"
                depth += line.count("{") - line.count("}")
                while pin_stack and depth <= pin_stack[-1][1]:
                    name, _, direction, function = pin_stack.pop()
                    if ":" in name:
                        continue
                    base = name.split("[")[0]
                    if direction == "input" and base not in cell.inputs:
                        cell.inputs.append(base)
                    elif direction == "output":
                        cell.outputs[base] = function
                if depth <= 0:
                    finish_cell(cell)
                    cell = None
    return cells


def finish_cell(cell):
    if cell.kind == "logic" and not cell.outputs:
        cell.kind = "physical"
    if cell.kind != "logic":
        return
    for pin, function in cell.outputs.items():
        if function is None or "IQ" in function:
            cell.kind = "sequential"
            return
        cell.outputs[pin] = parse_function(function)
    if len(cell.outputs) == 1 and not cell.inputs:
        cell.kind = "tie"


# Netlists

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+)"


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def odb_name(name, bus_bits):
    """Database name of a netlist name: escaped brackets, except on bits of a port or declared bus."""
    if name in bus_bits:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.bus_bits = set()
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            raise EcoError(f"{path}: expected one flat module, found {len(modules)}")
        start = text.index(";", text.index("module")) + 1
        end = text.rindex("endmodule")
        for match in re.finditer(r"\s*((?:\\\S+\s|[^;\\])*);", text[start:end]):
            self.statement(match[1].strip(), cells)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise EcoError(f"{path}: no Liberty cell {master} for {name}")
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if pin in cell.outputs:
                        self.drivers[net] = (name, pin_name)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))

    def statement(self, text, cells):
        if not text:
            return
        match = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
        if match:
            names = [plain(one) for one in re.findall(r"\\\S+|[^,\s]+", match[5])]
            bits = []
            for name in names:
                if match[2]:
                    high, low = int(match[3]), int(match[4])
                    for index in range(min(high, low), max(high, low) + 1):
                        bits.append(f"{name}[{index}]")
                else:
                    bits.append(name)
            if match[2]:
                self.bus_bits.update(bits)
            if match[1] == "input":
                self.inputs += bits
            elif match[1] == "output":
                self.outputs += bits
            return
        if text.startswith("assign"):
            found = re.match(rf"^assign\s+({NAME})\s*=\s*({NAME})$", text, re.S)
            if found is None:
                raise EcoError(f"{self.path}: cannot read '{text[:80]}'")
            self.aliases[plain(found[1])] = self.constant(plain(found[2]))
            return
        found = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", text, re.S)
        if found is None:
            raise EcoError(f"{self.path}: cannot read '{text[:80]}'")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", found[3]):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [self.constant(plain(one)) for one in re.findall(NAME, value[1:-1])]
            else:
                nets = [self.constant(plain(value))]
            pins[pin] = nets
        self.instances[plain(found[2])] = (found[1], pins)

    @staticmethod
    def constant(name):
        if re.fullmatch(r"1'b[01]", name):
            return "const" + name[-1]
        return name

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def register_base(name):
    return name.split("$")[0]


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


# Logic model: every net of a netlist becomes a node of a shared graph, whose
# leaves are named (register outputs, ports, macro outputs, constants), so
# that two netlists can be simulated and compared on the same leaves.

class Model:
    def __init__(self, cells):
        self.cells = cells
        self.nodes = []
        self.keys = {}
        self.names = []

    def node(self, key, name):
        if key in self.keys:
            return self.keys[key]
        index = len(self.nodes)
        self.nodes.append(key)
        self.names.append(name)
        self.keys[key] = index
        return index

    def leaf(self, name):
        return self.node(("leaf", name), name)

    def gate(self, function, inputs, name):
        return self.node(("gate", function, tuple(inputs)), name)


FUNCTION_IDS = {}


def function_id(cell, pin):
    key = repr((cell.inputs, cell.outputs[pin]))
    if key not in FUNCTION_IDS:
        FUNCTION_IDS[key] = (len(FUNCTION_IDS), cell.inputs, cell.outputs[pin])
    return FUNCTION_IDS[key][0]


def helper_function(kind):
    trees = {
        "and": (["A", "B"], ("and", ("pin", "A"), ("pin", "B"))),
        "mux": (["S", "A0", "A1"], ("or", ("and", ("not", ("pin", "S")), ("pin", "A0")), ("and", ("pin", "S"), ("pin", "A1")))),
        "not": (["A"], ("not", ("pin", "A"))),
    }
    inputs, tree = trees[kind]
    key = repr((inputs, tree))
    if key not in FUNCTION_IDS:
        FUNCTION_IDS[key] = (len(FUNCTION_IDS), inputs, tree)
    return FUNCTION_IDS[key][0]


class Design:
    """One netlist read into the model: its nets as nodes, registers, gates and endpoints."""

    def __init__(self, label, netlist, model):
        self.label = label
        self.netlist = netlist
        self.model = model
        self.cells = model.cells
        self.net_node = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.spares = []
        self.building = set()
        for name, (master, pins) in netlist.instances.items():
            kind = self.cells[master].kind
            # Spare cells are the metal-only ECO's stock. Their tied clocks
            # cannot be traced, and they have no partner in a synthesized netlist.
            if is_spare(name):
                self.spares.append(name)
                continue
            if kind == "sequential" and "D" in pins:
                base = register_base(name)
                if base in self.registers:
                    raise EcoError(f"{netlist.path}: two registers named {base}")
                self.registers[base] = name
            elif kind == "clock_gate":
                self.gates[name] = name
            elif kind == "macro":
                self.macros[name] = name

    def pin_net(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        nets = pins.get(pin.split("[")[0])
        if nets is None:
            return None
        if "[" in pin:
            bit = int(pin.split("[")[1][:-1])
            return self.netlist.resolve(nets[len(nets) - 1 - bit])
        return self.netlist.resolve(nets[0])

    def net(self, net):
        """Node of a net, built on demand through its drivers."""
        net = self.netlist.resolve(net)
        if net in self.net_node:
            return self.net_node[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_node:
                stack.pop()
                continue
            node, pending = self.try_node(current)
            if pending:
                if current in self.building:
                    raise EcoError(f"{self.netlist.path}: combinational loop through {current}")
                self.building.add(current)
                stack.extend(pending)
                continue
            self.building.discard(current)
            self.net_node[current] = node
            stack.pop()
        return self.net_node[net]

    def try_node(self, net):
        model = self.model
        if net in ("const0", "const1"):
            return model.leaf(net), []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return model.leaf("port:" + net), []
            return model.leaf(f"undriven:{self.label}:{net}"), []
        instance, pin = driver
        master, pins = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.kind == "tie":
            value = evaluate(cell.outputs[pin], {}, 1)
            return model.leaf(f"const{value}"), []
        if cell.kind == "sequential":
            base = register_base(instance)
            if pin == "Q":
                return model.leaf("reg:" + base), []
            if pin == "Q_N":
                inner = model.leaf("reg:" + base)
                return model.gate(helper_function("not"), [inner], f"{base}/Q_N"), []
            return model.leaf(f"seq:{instance}/{pin}"), []
        if cell.kind == "macro":
            return model.leaf(f"macro:{instance}/{pin}"), []
        if cell.kind == "clock_gate":
            return model.leaf(f"clock:{self.label}:{instance}"), []
        inputs = []
        pending = []
        for input_pin in cell.inputs:
            input_net = self.pin_net(instance, input_pin)
            if input_net is None:
                raise EcoError(f"{self.netlist.path}: {instance} has no {input_pin}")
            if input_net in self.net_node:
                inputs.append(self.net_node[input_net])
            else:
                pending.append(input_net)
        if pending:
            return None, pending
        tree = cell.outputs[pin]
        if tree[0] == "pin":
            return inputs[cell.inputs.index(tree[1])], []
        return model.gate(function_id(cell, pin), inputs, f"{self.label}:{net}"), []

    # clocks
    def clock_source(self, net):
        """The clock gate or port behind a clock net, through buffers and inverters."""
        for _ in range(64):
            net = self.netlist.resolve(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return ("port", net)
            instance, pin = driver
            master, _ = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell.kind == "clock_gate":
                return ("gate", instance)
            if cell.kind == "logic" and len(cell.inputs) == 1:
                net = self.pin_net(instance, cell.inputs[0])
                continue
            raise EcoError(f"{self.netlist.path}: clock net {net} comes from {instance} ({master})")
        raise EcoError(f"{self.netlist.path}: clock net {net} is too deep")

    def gate_chain(self, source):
        chain = []
        while source[0] == "gate":
            chain.append(source[1])
            source = self.clock_source(self.pin_net(source[1], "CLK"))
        return chain, source[1]

    def register_clock(self, base):
        return self.clock_source(self.pin_net(self.registers[base], "CLK"))


# Simulation

def leaf_value(name):
    """Random bits for a leaf, the same in every run: a quarter each at a density of 1/2, 1/8, 7/8 and 1/32."""
    quarter = WIDTH // 4
    size = quarter // 8
    digest = hashlib.shake_256(name.encode()).digest(8 * size)
    words = [int.from_bytes(digest[index * size:(index + 1) * size], "little") for index in range(8)]
    dense = words[0]
    sparse = words[1] & words[2] & words[3]
    full = ~(words[4] & words[5] & words[6]) & ((1 << quarter) - 1)
    rare = words[1] & words[3] & words[5] & words[6] & words[7]
    return dense | sparse << quarter | full << 2 * quarter | rare << 3 * quarter


def simulate(model):
    ones = (1 << WIDTH) - 1
    values = [0] * len(model.nodes)
    for index, key in enumerate(model.nodes):
        if key[0] == "leaf":
            name = key[1]
            if name == "const0":
                values[index] = 0
            elif name == "const1":
                values[index] = ones
            else:
                values[index] = leaf_value(name)
        else:
            _, function, inputs = key
            _, pins, tree = FUNCTION_IDS_BY_ID[function]
            values[index] = evaluate(tree, {pin: values[node] for pin, node in zip(pins, inputs)}, ones)
    return values


FUNCTION_IDS_BY_ID = {}


def refresh_functions():
    FUNCTION_IDS_BY_ID.clear()
    for index, pins, tree in FUNCTION_IDS.values():
        FUNCTION_IDS_BY_ID[index] = (index, pins, tree)


# Proof with ABC: each pair of nodes becomes one output of two networks with
# the same inputs, and a counterexample becomes a new simulation pattern.

def cone(model, roots):
    seen = set()
    order = []
    stack = [(root, False) for root in roots]
    while stack:
        node, done = stack.pop()
        if done:
            order.append(node)
            continue
        if node in seen:
            continue
        seen.add(node)
        stack.append((node, True))
        key = model.nodes[node]
        if key[0] == "gate":
            for child in key[2]:
                if child not in seen:
                    stack.append((child, False))
    return order


def write_blif(path, model, outputs, leaves):
    # ABC pairs the two networks' inputs and outputs by name in sorted order.
    lines = [".model eco", ".inputs " + " ".join(f"v{leaf:08d}" for leaf in leaves), ".outputs " + " ".join(f"o{index:07d}" for index in range(len(outputs)))]
    for node in cone(model, outputs):
        key = model.nodes[node]
        if key[0] == "leaf":
            name = key[1]
            if name in ("const0", "const1"):
                lines.append(f".names n{node}")
                if name == "const1":
                    lines.append("1")
            else:
                lines.append(f".names v{node:08d} n{node}\n1 1")
            continue
        _, function, inputs = key
        _, pins, tree = FUNCTION_IDS_BY_ID[function]
        lines.append(".names " + " ".join(f"n{child}" for child in inputs) + f" n{node}")
        for row in range(1 << len(pins)):
            values = {pin: (row >> position) & 1 for position, pin in enumerate(pins)}
            if evaluate(tree, values, 1):
                lines.append("".join(str(values[pin]) for pin in pins) + " 1")
    for index, node in enumerate(outputs):
        lines.append(f".names n{node} o{index:07d}\n1 1")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def run_abc(model, pairs, work):
    """The pairs that ABC proves equal, by SAT sweeping of a miter with an output for each pair."""
    lefts = [left for left, _ in pairs]
    rights = [right for _, right in pairs]
    leaves = sorted({node for node in cone(model, lefts + rights) if model.nodes[node][0] == "leaf"
                     and model.nodes[node][1] not in ("const0", "const1")})
    write_blif(work / "left.blif", model, lefts, leaves)
    write_blif(work / "right.blif", model, rights, leaves)
    script = (f"miter -m {work / 'left.blif'} {work / 'right.blif'}; strash; &get; &fraig; "
              f"&sat -a -z -C 2000; &put; write_blif {work / 'miter.blif'}")
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=PROOF_SECONDS)
    (work / "abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "miter.blif").is_file():
        raise EcoError(f"ABC failed, see {work / 'abc.log'}")
    text = (work / "miter.blif").read_text()
    outputs = re.search(r"^\.outputs\s+(.*?)$", text.replace("\\\n", " "), re.M)[1].split()
    if len(outputs) != len(pairs):
        raise EcoError(f"ABC wrote {len(outputs)} outputs for {len(pairs)} pairs")
    driven = set()
    for match in re.finditer(r"^\.names\s+(.*?)\n((?:[-01 ]+\n)*)", text.replace("\\\n", " "), re.M):
        signals = match[1].split()
        rows = [row.strip() for row in match[2].splitlines() if row.strip()]
        constant_zero = len(signals) == 1 and (not rows or rows == ["0"])
        if not constant_zero:
            driven.add(signals[-1])
    return {pair for pair, output in zip(pairs, outputs) if output not in driven}


def prove_pairs(model, pairs, work, log):
    """The pairs that simulate alike and that ABC proves equal; pairs of one node are equal as they stand."""
    refresh_functions()
    values = simulate(model)
    same = {pair for pair in pairs if pair[0] == pair[1]}
    pending = [pair for pair in dict.fromkeys(pairs) if pair[0] != pair[1] and values[pair[0]] == values[pair[1]]]
    log(f"proof: {len(pairs)} pairs, {len(same)} alike in structure, {len(pending)} alike in simulation")
    if not pending:
        return same, values
    proved = run_abc(model, pending, work)
    log(f"proof: {len(proved)} of {len(pending)} proved equal")
    return same | proved, values


# Endpoints

class Endpoints:
    """Functions that a netlist must keep: next state of each register, reset, gate enables, macro inputs and outputs."""

    def __init__(self, design):
        self.design = design
        self.model = design.model
        netlist = design.netlist
        self.chains = {}
        self.gate_enable = {}
        for gate in design.gates:
            self.gate_enable[gate] = design.net(design.pin_net(gate, "GATE"))
        self.points = {}
        for base, instance in design.registers.items():
            data = design.pin_net(instance, "D")
            self.points[f"{base}/D"] = design.net(data)
            reset = design.pin_net(instance, "RESET_B")
            if reset is not None:
                self.points[f"{base}/RESET_B"] = design.net(reset)
            self.chains[base] = design.gate_chain(design.register_clock(base))
        for macro in design.macros:
            master, pins = netlist.instances[macro]
            cell = design.cells[master]
            for pin, nets in pins.items():
                if pin in cell.outputs or pin.endswith("CLK"):
                    continue
                for bit in range(len(nets)):
                    name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    self.points[f"{macro}/{name}"] = design.net(design.pin_net(macro, name))
        for port in netlist.outputs:
            if port.startswith(SCAN_PORTS):
                continue
            self.points[f"port:{port}"] = design.net(port)

    def enable(self, chain, replaced=None):
        """Node of the AND of the enables of a chain of gates."""
        node = self.model.leaf("const1")
        for gate in chain:
            enable = (replaced or {}).get(gate, self.gate_enable[gate])
            node = enable if node == self.model.leaf("const1") else self.model.gate(helper_function("and"), [node, enable], "")
        return node

    def next_state(self, base, data=None, replaced=None):
        chain, _ = self.chains[base]
        enable = self.enable(chain, replaced)
        data = self.points[f"{base}/D"] if data is None else data
        if enable == self.model.leaf("const1"):
            return data
        return self.model.gate(helper_function("mux"), [enable, self.model.leaf("reg:" + base), data], "")


def majority(items):
    counts = {}
    for item in items:
        counts[item] = counts.get(item, 0) + 1
    return max(counts, key=counts.get) if counts else None


class Plan:
    """How a base design (the layout, or the old netlist) becomes the new one, endpoint by endpoint."""

    def __init__(self, base, new, work, log):
        self.base = base
        self.new = new
        self.model = base.model
        self.work = work
        self.log = log
        self.map_gates()
        self.decide()

    def map_gates(self):
        """New gates to base gates by the registers that they clock, both ways."""
        base_gate = {register: chain[0] for register, (chain, _) in self.base.chains.items() if chain}
        new_gate = {register: chain[0] for register, (chain, _) in self.new.chains.items() if chain}
        members = {}
        for register, gate in base_gate.items():
            members.setdefault(gate, []).append(register)
        self.gate_map = {}
        for gate in self.new.gate_enable:
            registers = [register for register, one in new_gate.items() if one == gate]
            partner = majority(base_gate.get(register) for register in registers if register in base_gate)
            if partner is None:
                continue
            back = majority(new_gate.get(register) for register in members.get(partner, []) if register in new_gate)
            if back == gate:
                self.gate_map[gate] = partner
        self.replaced = {partner: self.new.gate_enable[gate] for gate, partner in self.gate_map.items()}

    def decide(self):
        base, new, model = self.base, self.new, self.model
        checks = {}
        self.changed = {}
        for gate, partner in self.gate_map.items():
            checks[f"gate:{partner}/GATE"] = (base.gate_enable[partner], new.gate_enable[gate])
        # A gate of the new netlist without a partner needs no endpoint of its
        # own: its registers are compared by their next state, which holds the
        # enable either way, and one that must move to it stops the patch.
        self.unpaired = sorted(gate for gate in new.gate_enable if gate not in self.gate_map)
        for point, node in new.points.items():
            register = point.rsplit("/", 1)[0]
            if point.endswith("/D") and register in new.chains:
                if register not in base.chains:
                    self.changed[point] = "new register"
                    continue
                checks[point] = (base.next_state(register, replaced=self.replaced), new.next_state(register))
                data_only = base.next_state(register, data=node, replaced=self.replaced)
                checks[point + " (data only)"] = (data_only, new.next_state(register))
            elif point.endswith("/RESET_B") and register not in base.chains:
                continue
            elif point not in base.points:
                self.changed[point] = "new endpoint"
            else:
                checks[point] = (base.points[point], node)
        self.proved, self.values = prove_pairs(model, list(checks.values()), self.work, self.log)
        self.clock_moves = {}
        for point, pair in checks.items():
            if point.endswith(" (data only)") or pair in self.proved:
                continue
            self.changed[point] = "function"
            register = point[:-2]
            if point.endswith("/D") and register in base.chains:
                if checks[point + " (data only)"] not in self.proved:
                    self.clock_moves[register] = self.gate_of(register)
        self.removed = sorted(set(base.chains) - set(new.chains))
        for register in self.removed:
            self.changed[f"{register}/D"] = "register removed"

    def gate_of(self, register):
        """The base gate, or clock port, that clocks a register of the new netlist."""
        chain, port = self.new.chains[register]
        if not chain:
            return ("port", port)
        gate = chain[0]
        if gate not in self.gate_map:
            raise EcoError(f"{register} is clocked by {gate}, a new clock gate, which this flow does not add")
        return ("gate", self.gate_map[gate])

    def report(self, out):
        kinds = {}
        for reason in self.changed.values():
            kinds[reason] = kinds.get(reason, 0) + 1
        print(f"{len(self.changed)} endpoints changed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())), file=out)
        if self.unpaired:
            print(f"{len(self.unpaired)} clock gates of the new netlist have no partner, and their registers keep their next state: "
                  + " ".join(self.unpaired), file=out)
        for point in sorted(self.changed):
            print(f"  {point}  {self.changed[point]}", file=out)


# Patch: the new logic of every changed endpoint, built from the new netlist's
# cells down to nets that the layout already has

class Patch:
    def __init__(self, plan, layout_names):
        self.plan = plan
        self.base = plan.base
        self.new = plan.new
        self.layout = plan.base.design
        self.design = plan.new.design
        self.model = plan.model
        self.lines = []
        self.memo = {}
        self.count = 0
        self.cells_added = 0
        self.layout_names = layout_names
        self.index_layout()
        self.new_drivers = {}
        for net, node in self.design.net_node.items():
            driver = self.design.netlist.drivers.get(net)
            if driver and self.design.cells[self.design.netlist.instances[driver[0]][0]].kind == "logic":
                master = self.design.netlist.instances[driver[0]][0]
                cell = self.design.cells[master]
                tree = cell.outputs[driver[1]]
                if tree[0] != "pin":
                    self.new_drivers.setdefault(node, driver)

    def index_layout(self):
        self.layout_nets = {}
        netlist = self.layout.netlist
        for net in list(netlist.drivers) + netlist.inputs:
            driver = netlist.drivers.get(net)
            if driver and is_spare(driver[0]):
                continue
            node = self.layout.net(net)
            key = self.model.nodes[node]
            if key[0] == "leaf" and key[1] in ("const0", "const1"):
                continue
            self.layout_nets.setdefault(node, []).append(net)

    def reference(self, kind, value):
        self.count += 1
        self.lines.append(f"{kind} {self.count} {value}")
        return self.count

    def find_reuse(self, targets):
        """Nodes of the new cones that equal a net of the layout, proved in rounds."""
        refresh_functions()
        values = simulate(self.model)
        by_value = {}
        for node in self.layout_nets:
            by_value.setdefault(values[node], node)
        self.reuse = {}
        frontier = list(targets)
        seen = set()
        while frontier:
            candidates = []
            expand = []
            for node in frontier:
                if node in seen:
                    continue
                seen.add(node)
                if node in self.layout_nets or self.model.nodes[node][0] == "leaf":
                    continue
                partner = by_value.get(values[node])
                if partner is not None:
                    candidates.append((partner, node))
                else:
                    expand.append(node)
            proved, _ = prove_pairs(self.model, candidates, self.plan.work, self.plan.log) if candidates else (set(), None)
            for partner, node in candidates:
                if (partner, node) in proved:
                    self.reuse[node] = partner
                else:
                    expand.append(node)
            frontier = [child for node in expand if self.model.nodes[node][0] == "gate" for child in self.model.nodes[node][2]]

    def net_ref(self, node, new_registers):
        if node in self.memo:
            return self.memo[node]
        key = self.model.nodes[node]
        if key[0] == "leaf" and key[1] in ("const0", "const1"):
            return f"tie{key[1][-1]}"
        if key[0] == "leaf" and key[1].startswith("reg:") and key[1][4:] in new_registers:
            return new_registers[key[1][4:]]
        found = node if node in self.layout_nets else self.reuse.get(node)
        if found is not None:
            names = " ".join("{" + self.layout_names(net) + "}" for net in self.layout_nets[found])
            ref = self.reference("class", "{" + names + "}")
        elif key[0] == "gate" and node in self.new_drivers:
            instance, pin = self.new_drivers[node]
            master, pins = self.design.netlist.instances[instance]
            cell = self.design.cells[master]
            inputs = []
            for input_pin in cell.inputs:
                child = self.design.net(self.design.pin_net(instance, input_pin))
                inputs.append(f"{input_pin} {self.net_ref(child, new_registers)}")
            ref = self.reference("wire", "")
            self.cells_added += 1
            self.lines.append(f"cell eco_{self.cells_added} {master} {{{' '.join(inputs)} {pin} {ref}}}")
        elif key[0] == "gate" and FUNCTION_IDS_BY_ID[key[1]][2][0] == "not":
            child = self.net_ref(key[2][0], new_registers)
            ref = self.reference("wire", "")
            self.cells_added += 1
            self.lines.append(f"cell eco_{self.cells_added} sg13g2_inv_1 {{A {child} Y {ref}}}")
        else:
            raise EcoError(f"no cell of the new netlist computes {self.model.names[node]} ({key[0]})")
        self.memo[node] = ref
        return ref

    def build(self):
        plan, base, new = self.plan, self.base, self.new
        targets = []
        actions = []
        new_registers = {}
        if plan.removed:
            raise EcoError(f"{len(plan.removed)} registers of the layout are gone from the new netlist, such as "
                           f"{plan.removed[0]}, and this flow removes no register")
        for point, reason in sorted(plan.changed.items()):
            if point.startswith("gate:"):
                partner = point[5:].rsplit("/", 1)[0]
                gate = next(one for one, other in plan.gate_map.items() if other == partner)
                targets.append(new.gate_enable[gate])
                actions.append(("connect", partner, "GATE", new.gate_enable[gate]))
                continue
            if point.startswith("port:"):
                node = new.points[point]
                targets.append(node)
                actions.append(("port", point[5:], node))
                continue
            register, pin = point.rsplit("/", 1)
            if reason == "new register":
                instance = self.design.registers[register]
                master, _ = self.design.netlist.instances[instance]
                ref = self.reference("wire", "")
                new_registers[register] = ref
                actions.append(("flop", register, instance, master, ref))
                continue
            node = new.points[point]
            targets.append(node)
            if register in base.chains and pin in ("D", "RESET_B"):
                actions.append(("connect", self.layout.registers[register], pin, node))
                if pin == "D" and register in plan.clock_moves:
                    actions.append(("clock", self.layout.registers[register], plan.clock_moves[register]))
            else:
                instance, pin = point.rsplit("/", 1)
                actions.append(("connect", instance, pin, node))
        for action in actions:
            if action[0] == "flop":
                instance = self.design.registers[action[1]]
                for pin in ("D", "RESET_B"):
                    net = self.design.pin_net(instance, pin)
                    if net is not None:
                        targets.append(self.design.net(net))
        self.find_reuse(targets)
        self.plan.log(f"patch: {len(self.reuse)} nodes of the new cones found in the layout")

        for action in actions:
            kind = action[0]
            if kind == "connect":
                _, instance, pin, node = action
                self.lines.append(f"connect {{{self.layout_names(instance)}}} {pin} {self.net_ref(node, new_registers)}")
            elif kind == "port":
                _, port, node = action
                self.lines.append(f"port {{{self.layout_names(port)}}} {self.net_ref(node, new_registers)}")
            elif kind == "clock":
                _, instance, source = action
                self.lines.append(f"clock {{{self.layout_names(instance)}}} {{{' '.join(self.clock_peers(source, instance))}}}")
            elif kind == "flop":
                _, register, instance, master, ref = action
                pins = []
                for pin in ("D", "RESET_B"):
                    net = self.design.pin_net(instance, pin)
                    if net is not None:
                        pins.append(f"{pin} {self.net_ref(self.design.net(net), new_registers)}")
                peers = self.clock_peers(self.plan.gate_of(register), register)
                self.lines.append(f"flop {{{self.layout_names(instance)}}} {master} {{{' '.join(pins)} Q {ref}}} {{{' '.join(peers)}}}")
        return self.lines

    def clock_peers(self, source, register):
        """Layout registers on the same gate or clock port, those that share most of the name first."""
        peers = []
        for other, (chain, port) in self.base.chains.items():
            if other == register:
                continue
            if (source[0] == "gate" and chain and chain[0] == source[1]) or (source[0] == "port" and not chain and port == source[1]):
                shared = 0
                for one, two in zip(other, register):
                    if one != two:
                        break
                    shared += 1
                peers.append((-shared, other))
        if not peers:
            raise EcoError(f"{register}: no register of the layout on the same clock as it")
        peers.sort()
        return ["{" + self.layout_names(self.layout.registers[other]) + "}" for _, other in peers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the first synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed sources")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the patch applies to")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True, help="folder for the proofs")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = open(args.report, "w")

    def log(text):
        print(text)
        print(text, file=report)

    cells = read_liberty(args.liberty)
    model = Model(cells)
    designs = {}
    for label, path in (("old", args.old), ("new", args.new)):
        designs[label] = Design(label, Netlist(path, cells), model)
        if designs[label].spares:
            raise EcoError(f"{path} is a synthesized netlist, but it holds {designs[label].spares[0]}, "
                           f"and the prefix {SPARE_PREFIX} is kept for the layout's spare cells")
    old = Endpoints(designs["old"])
    new = Endpoints(designs["new"])
    layout_netlist = Netlist(args.layout, cells)
    layout_design = Design("layout", layout_netlist, model)
    layout = Endpoints(layout_design)
    spare_flops = sum(1 for name in layout_design.spares
                      if cells[layout_netlist.instances[name][0]].kind == "sequential")
    log(f"layout: {len(layout_design.spares)} spare cells left alone, {spare_flops} of them flops")

    print(f"Synthesis of the changed sources against the first synthesis, {len(new.points)} endpoints", file=report)
    against_old = Plan(old, new, work, log)
    against_old.report(report)

    print("\nThe same against the layout", file=report)
    plan = Plan(layout, new, work, log)
    plan.report(report)
    if sorted(plan.changed) != sorted(against_old.changed):
        extra = sorted(set(plan.changed) ^ set(against_old.changed))
        log(f"note: the layout and the first synthesis differ at {len(extra)} endpoints, such as {extra[0]}")

    patch = Patch(plan, lambda name: odb_name(name, layout_netlist.bus_bits))
    lines = patch.build()
    Path(args.patch).write_text("".join(line + "\n" for line in lines))
    figures = {
        "endpoints_changed": len(plan.changed),
        "registers_added": sum(1 for line in lines if line.startswith("flop ")),
        "registers_removed": len(plan.removed),
        "clock_moves": len(plan.clock_moves),
        "logic_cells_copied": patch.cells_added,
        "layout_nets_reused": sum(1 for line in lines if line.startswith("class ")),
    }
    for name, value in figures.items():
        log(f"{name} {value}")
    report.close()


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
