#!/usr/bin/env python3
# =============================================================================
# derive_change.py : change list of a functional ECO
# =============================================================================
"""Derive the change from the frozen routed netlist to a resynthesized one.

Registers, clock gates, partitions and ports pair by name. Both netlists are
simulated from the same random values on these, and every register input,
partition input and port whose value differs, or that belongs to a new
register, is a changed endpoint. Its logic is copied from the new netlist,
down to nets that the frozen netlist already has with the same values, so
that frozen logic is reused. Where the frozen logic of an endpoint can be
kept whole and the change added by one gate, that is done instead. The
result is checked by simulating the patched netlist against the new one.

The change list is written as a Tcl script of database commands.
"""

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 2048
RARE_ONES = 64
MAX_FANOUT = 8
ATTEMPTS = 20
LOCAL_SPAN = 400.0


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def group_body(text, start):
    """Text of the group whose opening brace lies just before start."""
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return text[start:index - 1]


def top_level(body):
    """A group's own attributes, without its inner groups."""
    while True:
        flat = re.sub(r"\{[^{}]*\}", "", body)
        if flat == body:
            return flat
        body = flat


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            body = group_body(text, match.end())
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                cell.sequential = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                attributes = top_level(group_body(body, pin.end()))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[cell.name] = cell
    return cells


def read_macro_lef(paths, cells):
    """Partitions are black boxes, with pin directions from their LEF."""
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            cell = Cell(macro.group(1))
            cell.sequential = True
            for pin, direction in re.findall(r"\bPIN\s+(\S+)\s+DIRECTION\s+(\w+)", macro.group(2)):
                if direction == "INPUT":
                    cell.inputs.append(pin)
                elif direction == "OUTPUT":
                    cell.outputs[pin] = None
            cells[cell.name] = cell


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = ("or" if operator != "^" else "xor", node, term())
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if node[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells, top):
        if path is None:
            return
        text = open(path).read()
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"derive_change: no module {top} in {path}")
        body = module.group(1)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.alias = {}
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.alias[plain(left)] = plain(right)
        self.instances = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for match in statement.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in connection.findall(pins):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = plain(net)
            self.instances[plain(name)] = (master, connections)
        self.index(cells)

    @classmethod
    def edited(cls, base, instances):
        netlist = cls(None, base.cells, None)
        netlist.inputs = base.inputs
        netlist.outputs = base.outputs
        netlist.alias = base.alias
        netlist.instances = instances
        netlist.index(base.cells)
        return netlist

    def index(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                if cell is not None and pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif cell is None or pin in cell.inputs:
                    self.loads[net].append((name, pin))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def random_word(generator):
    return generator.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=WORDS, dtype=np.uint64)


class Simulation:
    """Values of every net, from the values of the leaves."""

    def __init__(self, netlist, leaf_values):
        self.netlist = netlist
        self.leaf_values = leaf_values
        self.values = {}
        self.functions = {}

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        cell = self.netlist.cells.get(master)
        if cell is None or cell.sequential:
            return ("pin", name, pin)
        return None

    def value(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.leaf_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            cell = self.netlist.cells[master]
            missing = [self.netlist.net(connections[input_pin]) for input_pin in cell.inputs
                       if input_pin in connections and self.netlist.net(connections[input_pin]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = cell.outputs[pin]
            if function is None:
                sys.exit(f"derive_change: {master}.{pin} has no function")
            inputs = {input_pin: self.values[self.netlist.net(connections[input_pin])]
                      for input_pin in cell.inputs if input_pin in connections}
            tree = self.functions.setdefault((master, pin), parse_function(function))
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]


def signature(value):
    return hashlib.blake2b(value.tobytes(), digest_size=16).digest()


def ones(value):
    return int(sum(bin(int(word)).count("1") for word in value[:256])) * WORDS // 256


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
def verilog_expression(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_expression(node[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def cone_module(netlist, name, roots, leaves):
    """A module that computes the roots from the leaves, gate by gate.

    Leaves are named by the register, partition or port that drives them, so
    that two netlists' modules share their inputs."""
    wires = {}
    lines = []
    stack = list(roots)
    while stack:
        net = netlist.net(stack.pop())
        if net in wires:
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            leaf = "port_" + re.sub(r"\W", "_", net)
            wires[net] = leaf
            leaves.add(leaf)
            continue
        instance, pin = driver
        master, connections = netlist.instances[instance]
        cell = netlist.cells[master]
        if cell.sequential:
            leaf = "leaf_" + re.sub(r"\W", "_", instance + "_" + pin)
            wires[net] = leaf
            leaves.add(leaf)
            continue
        wire = f"w{len(wires)}"
        wires[net] = wire
        names = {}
        for input_pin in cell.inputs:
            if input_pin in connections:
                input_net = netlist.net(connections[input_pin])
                names[input_pin] = input_net
                stack.append(input_net)
        lines.append((wire, cell.outputs[pin], names))
    body = []
    for wire, function, names in lines:
        expression = verilog_expression(parse_function(function), {pin: wires[net] for pin, net in names.items()})
        body.append(f"  assign {wire} = {expression};")
    outputs = [f"  assign out{index} = {wires[netlist.net(root)]};" for index, root in enumerate(roots)]
    return name, [f"  wire {wire};" for wire, function, names in lines] + body + outputs


def prove(left, left_roots, right, right_roots, work):
    """True where yosys's SAT solver proves both lists of nets equal."""
    leaves = set()
    modules = [cone_module(left, "gold", left_roots, leaves), cone_module(right, "gate", right_roots, leaves)]
    ports = sorted(leaves) + [f"out{index}" for index in range(len(left_roots))]
    text = []
    for name, body in modules:
        text.append(f"module {name} ({', '.join(ports)});")
        text += [f"  input {leaf};" for leaf in sorted(leaves)]
        text += [f"  output out{index};" for index in range(len(left_roots))]
        text += body
        text.append("endmodule")
    source = Path(work) / "cones.v"
    source.write_text("\n".join(text) + "\n")
    script = f"read_verilog {source}; miter -equiv -flatten -make_assert gold gate miter; " \
             "hierarchy -top miter; sat -verify -prove-asserts miter"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        failed = Path(work) / "failed"
        failed.mkdir(exist_ok=True)
        source.rename(failed / f"cones_{len(list(failed.iterdir()))}.v")
    return result.returncode == 0


# -----------------------------------------------------------------------------
# Derivation
# -----------------------------------------------------------------------------
def escaped(name):
    """A register's name as the database holds those from Verilog, with its
    brackets escaped, so that DEF and parasitics name it as the netlist does."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_locations(path):
    locations = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return locations


def stem(name):
    return name.split("$", 1)[0]


def rename_by_stem(frozen, patched, cells, locations):
    """Frozen registers whose name the patched netlist lacks take the name of
    the one patched register with the same stem (a flop that lost its reset
    or gained an enable keeps its signal name but not its suffix)."""
    def registers(netlist):
        return {name for name, (master, connections) in netlist.instances.items()
                if cells.get(master) is not None and cells[master].sequential}
    frozen_registers = registers(frozen)
    patched_registers = registers(patched)
    by_stem = defaultdict(list)
    for name in patched_registers - frozen_registers:
        by_stem[stem(name)].append(name)
    renames = []
    for name in sorted(frozen_registers - patched_registers):
        matches = by_stem.get(stem(name), [])
        if len(matches) == 1 and stem(name) != name:
            renames.append((name, matches[0]))
    for old_name, new_name in renames:
        frozen.instances[new_name] = frozen.instances.pop(old_name)
        if old_name in locations:
            locations[new_name] = locations.pop(old_name)
    if renames:
        frozen.index(cells)
    return renames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed netlist of the frozen top")
    parser.add_argument("--frozen-def", required=True, help="its DEF, for locations")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--top", default="wola_top")
    parser.add_argument("--skip-port", nargs="*", default=[], help="outputs that scan rewires")
    parser.add_argument("--scan-master", nargs=2, action="append", default=[],
                        metavar=("PLAIN", "SCAN"), help="flop and its scan twin")
    parser.add_argument("--anchor", nargs=2, action="append", default=[],
                        metavar=("PREFIX", "INSTANCE"), help="new registers under PREFIX lie near INSTANCE")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--keep-frozen", nargs="*", default=[], metavar="GLOB",
                        help="frozen registers that the patched netlist lacks and the change leaves alone")
    parser.add_argument("--remove-unread", action="store_true",
                        help="frozen cells that the change leaves without a load are taken out")
    parser.add_argument("--rename-stem", action="store_true",
                        help="a frozen register takes the name of the patched one with its stem")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    read_macro_lef(args.macro_lef, cells)
    frozen = Netlist(args.frozen, cells, args.top)
    patched = Netlist(args.patched, cells, args.top)
    locations = read_locations(args.frozen_def)
    renames = []
    if args.rename_stem:
        renames = rename_by_stem(frozen, patched, cells, locations)
    scan_twin = dict(args.scan_master)
    report = []

    for netlist, label in ((frozen, "frozen"), (patched, "patched")):
        unknown = sorted({master for master, connections in netlist.instances.values()
                          if master not in cells and connections})
        if unknown:
            sys.exit(f"derive_change: {label} netlist has cells without a view: {unknown[:5]}")

    # Leaves pair by instance and pin, or by port
    generator = np.random.default_rng(args.seed)
    leaf_store = {}

    def leaf_values(key):
        if key not in leaf_store:
            leaf_store[key] = random_word(generator)
        return leaf_store[key]

    frozen_sim = Simulation(frozen, leaf_values)
    patched_sim = Simulation(patched, leaf_values)

    def is_register(netlist, name):
        cell = cells.get(netlist.instances[name][0])
        return cell is not None and cell.sequential

    new_registers = sorted(name for name in patched.instances
                           if is_register(patched, name) and name not in frozen.instances)
    gone = [name for name in frozen.instances if is_register(frozen, name) and name not in patched.instances
            and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep_frozen)]
    if gone:
        sys.exit(f"derive_change: registers missing from the patched netlist: {gone[:10]}")
    report.append(f"renamed registers       : {len(renames)}")
    for old_name, new_name in renames:
        report.append(f"  renamed {old_name} to {new_name}")
    report.append(f"new registers and gates : {len(new_registers)}")
    for name in new_registers:
        report.append(f"  new {name} ({patched.instances[name][0]})")

    def anchor_of(name):
        if name in locations:
            return locations[name]
        for prefix, instance in args.anchor:
            if name.startswith(prefix):
                return locations[instance]
        return None

    # Nets of the new netlist that read a new register
    new_outputs = set()
    for name in new_registers:
        master, connections = patched.instances[name]
        for pin, net in connections.items():
            if pin in cells[master].outputs:
                new_outputs.add(patched.net(net))
    reads_new = {}

    def depends_on_new(net):
        net = patched.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_new:
                stack.pop()
                continue
            if current in new_outputs:
                reads_new[current] = True
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None or is_register(patched, driver[0]):
                reads_new[current] = False
                stack.pop()
                continue
            master, connections = patched.instances[driver[0]]
            inputs = [patched.net(connections[pin]) for pin in cells[master].inputs if pin in connections]
            pending = [item for item in inputs if item not in reads_new]
            if pending:
                stack.extend(pending)
                continue
            reads_new[current] = any(reads_new[item] for item in inputs)
            stack.pop()
        return reads_new[net]

    # Endpoints: register, gate and partition inputs, and ports
    changed = []
    for name in sorted(patched.instances):
        if not is_register(patched, name):
            continue
        master, connections = patched.instances[name]
        for pin in cells[master].inputs:
            if pin not in connections:
                continue
            if name not in frozen.instances:
                changed.append((name, pin))
                continue
            frozen_connections = frozen.instances[name][1]
            if pin not in frozen_connections:
                sys.exit(f"derive_change: {name}.{pin} is not connected in the frozen netlist")
            if depends_on_new(connections[pin]) or not np.array_equal(
                    patched_sim.value(connections[pin]), frozen_sim.value(frozen_connections[pin])):
                changed.append((name, pin))
    for port in patched.outputs:
        if any(port.startswith(skip) for skip in args.skip_port):
            continue
        if not np.array_equal(patched_sim.value(port), frozen_sim.value(port)):
            sys.exit(f"derive_change: output {port} changes, which this script does not rewire")
    changed_frozen = [(name, pin) for name, pin in changed if name in frozen.instances]
    report.append(f"changed frozen pins     : {len(changed_frozen)}")
    for name, pin in changed_frozen:
        report.append(f"  changed {name}.{pin}")

    # Frozen nets by value, for reuse. Ties and rare values are left out,
    # because a few random patterns cannot tell rare functions apart.
    frozen_by_value = defaultdict(list)
    for net in sorted(set(frozen.driver) | set(frozen.inputs)):
        driver = frozen.driver.get(net)
        if driver is not None:
            master = frozen.instances[driver[0]][0]
            if master.startswith("sg13g2_tie") or not cells[master].outputs.get(driver[1], "x"):
                continue
        if len(frozen.loads.get(net, [])) >= MAX_FANOUT:
            continue
        value = frozen_sim.value(net)
        count = ones(value)
        if count < RARE_ONES or count > WORDS * 64 - RARE_ONES:
            continue
        frozen_by_value[signature(value)].append(net)

    def net_location(net):
        driver = frozen.driver.get(net)
        if driver and driver[0] in locations:
            return locations[driver[0]]
        return None

    def build(plain, refuted):
        """The change list, with a full copy for the endpoints in plain and no
        added gate that was refuted."""
        lines = []
        chosen = {}
        # Copy of the new logic
        created_instances = {}
        created_nets = {}
        hints = {}
        rewires = []
        reused = set()

        def realize(net, anchor):
            net = patched.net(net)
            if net in created_nets:
                return created_nets[net]
            driver = patched.driver.get(net)
            if driver is not None and driver[0] in new_registers:
                name = args.prefix + "net_" + re.sub(r"\W", "_", net).strip("_")
                created_nets[net] = name
                return name
            if not depends_on_new(net):
                candidates = list(frozen_by_value.get(signature(patched_sim.value(net)), []))
                if driver is not None and is_register(patched, driver[0]):
                    name, pin = driver
                    candidates.append(frozen.net(frozen.instances[name][1][pin]))
                if candidates:
                    def distance(candidate):
                        where = net_location(candidate)
                        if where is None or anchor is None:
                            return 1e9 if where is None else 0.0
                        return abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
                    chosen = min(candidates, key=distance)
                    reused.add(chosen)
                    return chosen
            if driver is None:
                return net
            name, pin = driver
            master, connections = patched.instances[name]
            instance = args.prefix + re.sub(r"\W", "_", name).strip("_")
            output = args.prefix + "net_" + re.sub(r"\W", "_", net).strip("_")
            created_nets[net] = output
            pins = {}
            for input_pin in cells[master].inputs:
                if input_pin in connections:
                    pins[input_pin] = realize(connections[input_pin], anchor)
            pins[pin] = output
            created_instances[instance] = (master, pins)
            hints[instance] = anchor
            return output

        # Logic that only one changed endpoint reads, in the frozen netlist
        def exclusive_cone(name, pin):
            top = frozen.net(frozen.instances[name][1][pin])
            members = []
            nets = [top]
            owned = {(name, pin)}
            while nets:
                net = nets.pop(0)
                driver = frozen.driver.get(net)
                if driver is None or is_register(frozen, driver[0]):
                    continue
                if net in frozen.outputs or any(load not in owned for load in frozen.loads.get(net, [])):
                    continue
                members.append(net)
                master, connections = frozen.instances[driver[0]]
                for input_pin in cells[master].inputs:
                    if input_pin in connections:
                        owned.add((driver[0], input_pin))
                        nets.append(frozen.net(connections[input_pin]))
            return members

        def cone_value(top, members, replaced, replacement):
            values = {}

            def value(net):
                if net == replaced:
                    return replacement
                if net not in members:
                    return frozen_sim.value(net)
                if net not in values:
                    name, pin = frozen.driver[net]
                    master, connections = frozen.instances[name]
                    inputs = {input_pin: value(frozen.net(connections[input_pin]))
                              for input_pin in cells[master].inputs if input_pin in connections}
                    values[net] = evaluate(parse_function(cells[master].outputs[pin]), inputs)
                return values[net]
            return value(top)

        def new_cone(net, limit=400):
            seen = []
            stack = [patched.net(net)]
            while stack and len(seen) < limit:
                current = stack.pop()
                if current in seen or not depends_on_new(current):
                    continue
                seen.append(current)
                driver = patched.driver.get(current)
                if driver is None or is_register(patched, driver[0]):
                    continue
                master, connections = patched.instances[driver[0]]
                stack.extend(connections[pin] for pin in cells[master].inputs if pin in connections)
            return seen

        costs = {}

        def copy_cost(net):
            if net not in costs:
                costs[net] = len(new_cone(net))
            return costs[net]

        # The change added to a frozen net by one gate, where that suffices:
        # the frozen logic stays and reads the new logic at one point.
        GATES = {"or": ("sg13g2_or2_1", lambda a, t: a | t), "and": ("sg13g2_and2_1", lambda a, t: a & t),
                 "xor": ("sg13g2_xor2_1", lambda a, t: a ^ t)}

        def find_injection(name, pin):
            """The cheapest added gate that matches in simulation and has not
            failed its proof before."""
            target = patched_sim.value(patched.instances[name][1][pin])
            top = frozen.net(frozen.instances[name][1][pin])
            members = exclusive_cone(name, pin)
            candidates = sorted(new_cone(patched.instances[name][1][pin]), key=copy_cost)[:40]
            found = []
            for replaced in [top] + members[1:12]:
                old = frozen_sim.value(replaced)
                for net in candidates:
                    value = patched_sim.value(net)
                    for operation, (master, function) in GATES.items():
                        choice = (copy_cost(net), replaced, operation, net)
                        if (name, pin, choice[1:]) in refuted:
                            continue
                        if np.array_equal(cone_value(top, set(members), replaced, function(old, value)), target):
                            found.append(choice)
            return min(found) if found else None

        for name in new_registers:
            master, connections = patched.instances[name]
            pins = {pin: realize(net, anchor_of(name)) for pin, net in connections.items()
                    if pin in cells[master].outputs}
            created_instances[name] = (scan_twin.get(master, master), pins)
            hints[name] = anchor_of(name)
        injections = 0
        for name, pin in changed:
            if name in new_registers:
                created_instances[name][1][pin] = realize(patched.instances[name][1][pin], anchor_of(name))
                continue
            found = None if (name, pin) in plain else find_injection(name, pin)
            chosen[(name, pin)] = found
            if found is None:
                rewires.append((name, pin, realize(patched.instances[name][1][pin], anchor_of(name))))
                continue
            cost, replaced, operation, net = found
            injections += 1
            stem = re.sub(r"\W", "_", name).strip("_")
            gate = f"{args.prefix}{operation}_{stem}_{pin}"
            output = f"{args.prefix}net_{operation}_{stem}_{pin}"
            created_instances[gate] = (GATES[operation][0], {"A": replaced, "B": realize(net, anchor_of(name)),
                                                              "X": output})
            hints[gate] = anchor_of(name)
            lines.append(f"  {name}.{pin}: {operation} of frozen net {replaced} with a copied cone of {cost}")
            loads = [(name, pin)] if replaced == frozen.net(frozen.instances[name][1][pin]) else \
                [load for load in frozen.loads[replaced]]
            for load_name, load_pin in loads:
                rewires.append((load_name, load_pin, output))
        lines.append(f"endpoints kept, one gate added: {injections}")

        # Check: the frozen netlist with the change computes what the new one does
        instances = {name: (master, dict(connections)) for name, (master, connections) in frozen.instances.items()}
        for name, (master, pins) in created_instances.items():
            instances[name] = (master, dict(pins))
        for name, pin, target in rewires:
            instances[name][1][pin] = target
        edited = Netlist.edited(frozen, instances)
        edited_sim = Simulation(edited, leaf_values)
        mismatches = 0
        checked = 0
        for name, (master, connections) in patched.instances.items():
            if not is_register(patched, name):
                continue
            for pin in cells[master].inputs:
                if pin not in connections:
                    continue
                checked += 1
                if not np.array_equal(edited_sim.value(instances[name][1][pin]),
                                      patched_sim.value(connections[pin])):
                    mismatches += 1
                    lines.append(f"  MISMATCH at {name}.{pin}")
        copied = len(created_instances) - len(new_registers)
        lines.append(f"copied or added cells   : {copied}")
        lines.append(f"reused frozen nets      : {len(reused)}")
        lines.append(f"rewired frozen pins     : {len(rewires)}")
        lines.append(f"simulated mismatches    : {mismatches} of {checked} register and block inputs")

        return created_instances, hints, rewires, reused, edited, mismatches, lines, chosen

    # Every changed endpoint is proved by SAT on the logic cones of both
    # netlists. An added gate that fails the proof is refuted and the next one
    # tried. After ATTEMPTS refutations an endpoint takes a full copy of its
    # logic instead.
    plain = set()
    refuted = set()
    attempts = defaultdict(int)
    work = tempfile.mkdtemp(prefix="derive_change_")
    while True:
        created_instances, hints, rewires, reused, edited, mismatches, lines, chosen = build(plain, refuted)
        roots = [(name, pin) for name, pin in changed]
        left = [patched.instances[name][1][pin] for name, pin in roots]
        right = [edited.instances[name][1][pin] for name, pin in roots]
        if prove(patched, left, edited, right, work):
            break
        failing = [(name, pin) for (name, pin), one_left, one_right in zip(roots, left, right)
                   if not prove(patched, [one_left], edited, [one_right], work)]
        if not failing or set(failing) <= plain or any(name in new_registers for name, pin in failing):
            sys.exit(f"derive_change: the change is not proved equal at {failing[:5]}")
        for name, pin in failing:
            attempts[(name, pin)] += 1
            if chosen.get((name, pin)) is None or attempts[(name, pin)] >= ATTEMPTS:
                plain.add((name, pin))
            else:
                refuted.add((name, pin, chosen[(name, pin)][1:]))
        print(f"derive_change: {len(failing)} endpoints failed their proof, {len(refuted)} gates refuted, "
              f"{len(plain)} endpoints copied")
    report.extend(lines)
    report.append(f"proved equal by SAT     : {len(changed)} changed register and block inputs")

    # Frozen cells that the change leaves without a load
    rewired = defaultdict(set)
    for name, pin, target in rewires:
        rewired[frozen.net(frozen.instances[name][1][pin])].add((name, pin))
    read_by_new = {net for master, pins in created_instances.values() for net in pins.values()}
    dead = set()
    growing = True
    while growing:
        growing = False
        for net, (instance, pin) in frozen.driver.items():
            if instance in dead or is_register(frozen, instance):
                continue
            if not frozen.loads.get(net) or net in frozen.outputs or net in read_by_new:
                continue
            loads = [load for load in frozen.loads[net] if load[0] not in dead and load not in rewired[net]]
            if not loads:
                dead.add(instance)
                growing = True
    report.append(f"frozen cells left unread: {len(dead)}")
    for name in sorted(dead):
        report.append(f"  unread {name} ({frozen.instances[name][0]})")

    # Places: a copied cell whose inputs all come from one place goes there,
    # so that logic on bridge registers stays at the bridge and only its
    # result travels. Any other cell stays beside the endpoint that it serves.
    made_by_output = {}
    for instance, (master, pins) in created_instances.items():
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                made_by_output[net] = instance
    supports = {}

    def support(instance):
        if instance in supports:
            return supports[instance]
        supports[instance] = []
        master, pins = created_instances[instance]
        if cells[master].sequential:
            supports[instance] = [hints[instance]]
            return supports[instance]
        points = []
        for pin in cells[master].inputs:
            net = pins.get(pin)
            if net is None:
                continue
            if net in made_by_output:
                points.extend(support(made_by_output[net]))
            else:
                where = net_location(net)
                if where is not None:
                    points.append(where)
        supports[instance] = points
        return points

    local = 0
    for instance, (master, pins) in created_instances.items():
        if cells[master].sequential:
            continue
        points = support(instance)
        if not points:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        if max(xs) - min(xs) + max(ys) - min(ys) < LOCAL_SPAN:
            hints[instance] = (sum(xs) / len(xs), sum(ys) / len(ys))
            local += 1
    report.append(f"cells placed by their inputs: {local}")

    # Change list
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco/derive_change.py from the frozen and patched netlists.\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set db    [ord::get_db]\n\n")
        out.write("# Feedthroughs and partition pins are held by dont_touch, which a new load\n")
        out.write("# lifts only while it is connected.\n")
        out.write("proc connect_pin {instance pin net_name} {\n")
        out.write("    set block [ord::get_db_block]\n")
        out.write("    set iterm [[$block findInst $instance] findITerm $pin]\n")
        out.write("    set net [$block findNet $net_name]\n")
        out.write("    if {$net eq \"NULL\"} {\n")
        out.write("        error \"change list: no net $net_name\"\n")
        out.write("    }\n")
        out.write("    set held [$net isDoNotTouch]\n")
        out.write("    $net setDoNotTouch 0\n")
        out.write("    set old [$iterm getNet]\n")
        out.write("    if {$old ne \"NULL\"} {\n")
        out.write("        set old_held [$old isDoNotTouch]\n")
        out.write("        $old setDoNotTouch 0\n")
        out.write("        $iterm disconnect\n")
        out.write("        $old setDoNotTouch $old_held\n")
        out.write("    }\n")
        out.write("    $iterm connect $net\n")
        out.write("    $net setDoNotTouch $held\n")
        out.write("}\n\n")
        if renames:
            out.write("# Registers that keep their cell and place under the patched netlist's name\n")
            for old_name, new_name in renames:
                out.write(f"[$block findInst {{{escaped(old_name)}}}] rename {{{escaped(new_name)}}}\n")
            out.write("\n")
        out.write("# New nets\n")
        nets = sorted({net for master, pins in created_instances.values() for net in pins.values()
                       if net.startswith(args.prefix)})
        for net in nets:
            out.write(f"odb::dbNet_create $block {{{net}}}\n")
        out.write("\n# New cells\n")
        for instance, (master, pins) in sorted(created_instances.items()):
            out.write(f"odb::dbInst_create $block [$db findMaster {master}] {{{escaped(instance)}}}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"connect_pin {{{escaped(instance)}}} {pin} {{{net}}}\n")
        out.write("\n# Where each new cell belongs: beside the endpoint whose logic it serves\n")
        out.write("set placement_hints {\n")
        for instance in sorted(created_instances):
            where = hints.get(instance)
            if where is None:
                sys.exit(f"derive_change: no place for {instance}")
            out.write(f"    {{{escaped(instance)}}} {{{where[0]:.2f} {where[1]:.2f}}}\n")
        out.write("}\n")
        out.write("\n# Frozen pins moved to new logic\n")
        for name, pin, target in rewires:
            out.write(f"connect_pin {{{name}}} {pin} {{{target}}}\n")
        if args.remove_unread and dead:
            out.write("\n# Frozen cells left without a load, with their output nets\n")
            for name in sorted(dead):
                out.write(f"set inst [$block findInst {{{escaped(name)}}}]\n")
                out.write("foreach iterm [$inst getITerms] {\n")
                out.write("    set net [$iterm getNet]\n")
                out.write("    if {$net ne \"NULL\" && [$iterm isOutputSignal]} {\n")
                out.write("        $iterm disconnect\n")
                out.write("        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {\n")
                out.write("            odb::dbNet_destroy $net\n")
                out.write("        }\n")
                out.write("    }\n")
                out.write("}\n")
                out.write("odb::dbInst_destroy $inst\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  unread")))
    if mismatches:
        sys.exit(f"derive_change: {mismatches} endpoints differ after the change")


if __name__ == "__main__":
    main()
