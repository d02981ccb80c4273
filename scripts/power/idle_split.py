#!/usr/bin/env python3
# =============================================================================
# idle_split.py : idle standard-cell power split by instance class
# =============================================================================
"""Idle standard-cell power of both levels, split by instance class.

Logic with a synthesis or repair name goes to the unit of the nearest
register, SRAM or port in its fan-out. The split must sum to check-idle's
figure of the same run. Exit 0 when it does, and 1 with a FAIL line when it
does not or when an input is missing or cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import idle_power  # noqa: E402

TOLERANCE_W = 1e-5
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dlh|dll)")
GATE = re.compile(r"sg13g2_s?lgcp_")
STAGE = re.compile(r"sg13g2_(buf|inv|dlygate)")
DIODE = re.compile(r"sg13g2_antenna")
RESET_OR_SCAN_TREE = re.compile(r"^(reset_|scan_enable_tree)")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
STAGE_INPUTS = {"A"}
POWER_PARTS = ("internal", "switching", "leakage", "total")
SMALL_W = 5e-7
KINDS = ("clock trees ahead of the gates", "clock gates", "clock trees behind the gates", "flops on free clocks",
         "flops behind gates", "logic", "reset and scan-enable trees, diodes", "SRAMs")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Timer dump
# -----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.clocks = {}
        self.ports = {}
        self.cells = {}
        self.kind = {}
        self.power = {}
        self.pins = defaultdict(dict)
        self.hier_pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.hier_loads = defaultdict(list)


def read_dump(path):
    design = Design()
    fields_of = {"CLOCK": 4, "PORT": 3, "HPIN": 5, "INST": 8, "PIN": 8, "END": 2}
    ended = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
                raise CannotRun(f"{path}:{number} cannot be parsed: {line.strip()[:120]}")
            try:
                if fields[0] == "CLOCK":
                    design.clocks[fields[1]] = (float(fields[2]), fields[3].split())
                elif fields[0] == "PORT":
                    design.ports[fields[1]] = fields[2]
                elif fields[0] == "HPIN":
                    _, inst, pin, direction, net = fields
                    design.hier_pins.append((inst, pin, direction, net))
                    if direction == "input" and net:
                        design.hier_loads[net].append(pin)
                elif fields[0] == "INST":
                    _, name, cell, kind, *power = fields
                    design.cells[name] = cell
                    design.kind[name] = kind
                    design.power[name] = dict(zip(POWER_PARTS, map(float, power)))
                elif fields[0] == "PIN":
                    _, inst, pin, direction, net, density, duty, source = fields
                    design.pins[inst][pin] = (net, float(density), float(duty), source)
                    if not net:
                        continue
                    if direction == "output":
                        design.driver[net] = (inst, pin)
                    elif direction == "input":
                        design.loads[net].append((inst, pin))
                else:
                    ended = int(fields[1])
            except ValueError as error:
                raise CannotRun(f"{path}:{number} cannot be parsed: {error}")
    if ended is None:
        raise CannotRun(f"{path} stops before its END line")
    if ended != len(design.cells) or not design.cells:
        raise CannotRun(f"{path} ends on {ended} instances and holds {len(design.cells)}")
    return design


def run_timer(args, activity, dump):
    env = dict(os.environ, SPLIT_LIBS=" ".join(args.libs), SPLIT_NETLISTS=" ".join(args.netlists),
               SPLIT_TOP=args.top, SPLIT_SDC=args.sdc, SPLIT_ACTIVITY=activity, SPLIT_SCOPE=args.scope,
               SPLIT_OUT=dump)
    log = os.path.join(args.out, "timer.log")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(HERE, "idle_split.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode != 0 or "idle_split: " not in text or re.search(r"^Error", text, re.M):
        raise CannotRun(f"the timer stopped (exit {result.returncode}); see {log}")
    match = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    if not match or int(match[1]) == 0:
        raise CannotRun(f"the timer annotated no activity from {activity} (scope {args.scope}); see {log}")
    return log


# -----------------------------------------------------------------------------
# Levels, units and the clock trees
# -----------------------------------------------------------------------------
def level_of(name, partitions):
    head = name.split("/", 1)[0]
    return head if head in partitions and "/" in name else "top"


def local_name(name, level):
    return name if level == "top" else name[len(level) + 1:]


def unit_of(name, level):
    local = local_name(name, level)
    if "." in local and local.startswith("u_"):
        return local.split(".", 1)[0]
    return None


def gate_class(name, level):
    """u_carrier2/u_window_stage1_gate.u_cell gives u_window_stage1_gate, u_input3.u_fifo_gate.u_cell u_input*.u_fifo_gate."""
    local = re.sub(r"\.u_cell$", "", local_name(name, level))
    return re.sub(r"(?<=[a-z])\d+(?=\.)", "*", local)


def output_net(design, inst):
    for pin, (net, *_rest) in design.pins[inst].items():
        if net and design.driver.get(net) == (inst, pin):
            return net
    return None


def trace_clocks(design, roots):
    """Walks each clock root through buffers, inverters and gates to the clock pins of flops and SRAMs."""
    stage, domain_of, gate_domain, other = {}, {}, {}, []
    queue = deque((net, 0, domain) for net, domain in roots)
    seen = set()
    while queue:
        net, depth, domain = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            cell = design.cells[inst]
            if GATE.match(cell) and pin == "CLK":
                gate_domain[inst] = (domain, depth)
                queue.append((design.pins[inst]["GCLK"][0], depth, inst))
            elif STAGE.match(cell) and pin in STAGE_INPUTS:
                stage[inst] = (depth + 1, domain)
                queue.append((output_net(design, inst), depth + 1, domain))
            elif SEQUENTIAL.match(cell) and pin in CLOCK_PINS or design.kind[inst] == "macro":
                domain_of[inst] = domain
            else:
                other.append((inst, pin, domain))
    return stage, domain_of, gate_domain, other


def free_tree_reach(design, classes):
    """What each buffer ahead of the gates drives in the end: gates, flops or SRAMs, partitions."""
    reach = {}

    def walk(inst):
        if inst not in reach:
            reach[inst] = set()
            net = output_net(design, inst)
            for load, _pin in design.loads.get(net, []):
                label = classes[load]
                if label.startswith("clock tree free"):
                    reach[inst] |= walk(load)
                elif label.startswith("clock gate"):
                    reach[inst].add("gates")
                else:
                    reach[inst].add("flops and SRAMs" if label.startswith(("flops", "SRAMs")) else "other pins")
            if design.hier_loads.get(net):
                reach[inst].add("partition clock pins")
        return reach[inst]

    for name, label in classes.items():
        if label.startswith("clock tree free"):
            walk(name)
    return reach


def assign_logic(design, candidates, seeds):
    """Gives each unnamed logic cell the unit of the nearest seed in its fan-out."""
    unit = {}
    queue = deque(seeds)
    while queue:
        inst, label = queue.popleft()
        for net, *_rest in design.pins[inst].values():
            driver = design.driver.get(net)
            if not driver or driver[0] not in candidates or driver[0] in unit:
                continue
            unit[driver[0]] = label
            queue.append((driver[0], label))
    return unit


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
def classify(design, partition_clock):
    partitions = sorted({inst for inst, *_ in design.hier_pins})
    roots = []
    for name, (_period, sources) in sorted(design.clocks.items()):
        for source in sources:
            if design.ports.get(source) == "input":
                roots.append((source, f"free {source}"))
    if not roots:
        raise CannotRun("no clock of the constraints starts at a top input port")
    for partition in partitions:
        net = f"{partition}/{partition_clock}"
        if net not in design.loads:
            raise CannotRun(f"{net} has no loads; the partition clock {partition_clock} is not found")
        roots.append((net, f"free {partition_clock}"))
    stage, domain_of, gate_domain, other = trace_clocks(design, roots)
    untraced = [name for name, cell in design.cells.items() if GATE.match(cell) and name not in gate_domain]
    if untraced:
        raise CannotRun(f"{len(untraced)} clock gates lie on no traced clock, first {untraced[0]}")

    def domain_label(domain, level):
        return domain if domain.startswith("free ") else f"gate {gate_class(domain, level)}"

    classes = {}
    named_units = {}
    endpoints = []
    for name, cell in design.cells.items():
        level = level_of(name, partitions)
        if design.kind[name] == "macro":
            label = "SRAMs"
            endpoints.append((name, "SRAMs"))
        elif name in gate_domain:
            label = f"clock gate {gate_class(name, level)}"
        elif name in stage:
            depth, domain = stage[name]
            label = (f"clock tree {domain}, stage {depth}" if domain.startswith("free ")
                     else f"clock tree behind {domain_label(domain, level)}")
        elif SEQUENTIAL.match(cell):
            domain = domain_of.get(name)
            label = f"flops on {domain_label(domain, level)}" if domain else "flops on no traced clock"
            endpoints.append((name, unit_of(name, level) or "module's own registers"))
        elif DIODE.match(cell):
            label = "antenna diodes"
        elif RESET_OR_SCAN_TREE.match(local_name(name, level)):
            label = "reset and scan-enable trees"
        else:
            label = None
            if unit_of(name, level):
                named_units[name] = unit_of(name, level)
        classes[name] = label

    # Top outputs and partition inputs at the top, partition outputs inside
    for net, loads in design.hier_loads.items():
        driver = design.driver.get(net)
        if driver and classes.get(driver[0]) is None and driver[0] not in named_units:
            named_units[driver[0]] = "partition inputs"
    for port, direction in design.ports.items():
        driver = design.driver.get(port)
        if direction == "output" and driver and classes.get(driver[0]) is None and driver[0] not in named_units:
            named_units[driver[0]] = "top outputs"
    for inst, pin, direction, net in design.hier_pins:
        inner = design.driver.get(pin)
        if direction == "output" and inner and classes.get(inner[0]) is None and inner[0] not in named_units:
            named_units[inner[0]] = "partition outputs"
    candidates = {name for name, label in classes.items() if label is None and name not in named_units}
    logic = assign_logic(design, candidates, endpoints + list(named_units.items()))
    logic.update(named_units)
    for name, label in classes.items():
        if label is None:
            classes[name] = f"logic {logic.get(name, 'driving no register')}"
    return partitions, classes, gate_domain, domain_of, other


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def sums(design, partitions, classes):
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for name, label in classes.items():
        level = level_of(name, partitions)
        for part in POWER_PARTS:
            table[label][(level, part)] += design.power[name][part]
        counts[label] += 1
    return table, counts


def kind_of(label):
    for prefix, kind in (("clock tree free", KINDS[0]), ("clock gate", KINDS[1]), ("clock tree behind", KINDS[2]),
                         ("flops on free", KINDS[3]), ("flops on", KINDS[4]), ("logic", KINDS[5]),
                         ("SRAMs", KINDS[7])):
        if label.startswith(prefix):
            return kind
    return KINDS[6]


def class_order(label):
    stage = re.search(r"stage (\d+)$", label)
    for rank, prefix in enumerate(("clock tree free", "clock gate", "clock tree behind", "flops", "logic",
                                   "reset", "antenna", "SRAMs")):
        if label.startswith(prefix):
            return (rank, label[:stage.start()] if stage else label, int(stage[1]) if stage else 0)
    return (9, label, 0)


def write_classes_tsv(path, table, counts, partitions):
    with open(path, "w") as out:
        out.write("class\tcells\tlevel\t" + "\t".join(f"{part}_w" for part in POWER_PARTS) + "\n")
        for label in sorted(table, key=class_order):
            for level in ["top", *partitions]:
                values = [table[label][(level, part)] for part in POWER_PARTS]
                out.write(f"{label}\t{counts[label]}\t{level}\t" + "\t".join(f"{value:.9e}" for value in values) + "\n")


def read_classes_tsv(path):
    table = defaultdict(lambda: defaultdict(float))
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["class", "cells", "level"]:
            raise CannotRun(f"{path} is no class table of idle_split.py")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 + len(POWER_PARTS):
                raise CannotRun(f"{path}:{number} cannot be parsed")
            for part, value in zip(POWER_PARTS, fields[3:]):
                table[fields[0]][(fields[2], part)] = float(value)
    return table


def read_instances_tsv(path):
    power = {}
    with open(path) as stream:
        if not stream.readline().startswith("instance\tcell\tclass"):
            raise CannotRun(f"{path} is no instance table of idle_split.py")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CannotRun(f"{path}:{number} cannot be parsed")
            power[fields[0]] = (fields[1], fields[2], float(fields[3]))
    return power


def mw(value):
    return f"{1e3 * value:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner, cells first")
    parser.add_argument("--netlists", nargs="+", required=True, help="final netlists of both levels")
    parser.add_argument("--top", default="wola_top")
    parser.add_argument("--sdc", default="constraints/wola_top_func.sdc")
    parser.add_argument("--idle", required=True, help="VCD of the idle run")
    parser.add_argument("--idle-log", required=True, help="log with the FIGURE idle window")
    parser.add_argument("--scope", required=True, help="the top's scope in the VCD, with /")
    parser.add_argument("--partition-clock", default="clk")
    parser.add_argument("--check-log", required=True, help="check-idle's timer log of the idle run")
    parser.add_argument("--before", help="output folder of the split of the release before")
    parser.add_argument("--title", required=True, help="first line of the table: generator, inputs and runs")
    parser.add_argument("--table", required=True, help="text table to write")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in [args.idle, args.idle_log, args.check_log, *args.netlists, *args.libs]:
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        check = re.findall(r"^CELL_POWER standard_w (\S+)$", open(args.check_log).read(), re.M)
        if len(check) != 1:
            raise CannotRun(f"{args.check_log} gives no CELL_POWER standard_w line")
        check_w = float(check[0])
        start_ns, end_ns = idle_power.window(args.idle_log)
        window_vcd = os.path.join(args.out, "idle_window.vcd")
        idle_power.cut_vcd(args.idle, window_vcd, start_ns, end_ns)
        dump = os.path.join(args.out, "dump.tsv")
        run_timer(args, window_vcd, dump)
        os.remove(window_vcd)
        design = read_dump(dump)
        partitions, classes, gate_domain, domain_of, other = classify(design, args.partition_clock)
        before = before_instances = None
        if args.before:
            before = read_classes_tsv(os.path.join(args.before, "classes.tsv"))
            before_instances = read_instances_tsv(os.path.join(args.before, "instances.tsv"))
    except (CannotRun, OSError, ValueError, KeyError, idle_power.CannotRun) as error:
        print(f"FAIL idle split cannot be made: {error}")
        return 1

    table, counts = sums(design, partitions, classes)
    write_classes_tsv(os.path.join(args.out, "classes.tsv"), table, counts, partitions)
    with open(os.path.join(args.out, "instances.tsv"), "w") as out:
        out.write("instance\tcell\tclass\ttotal_w\n")
        for name in sorted(classes):
            out.write(f"{name}\t{design.cells[name]}\t{classes[name]}\t{design.power[name]['total']:.9e}\n")

    macro_w = sum(design.power[name]["total"] for name in classes if design.kind[name] == "macro")
    split_w = sum(value for label in table if label != "SRAMs"
                  for (level, part), value in table[label].items() if part == "total")
    window_s = (end_ns - start_ns) * 1e-9
    levels = ["top", *partitions]
    lines = [args.title if args.title.startswith("#") else f"# {args.title}", ""]

    # Summary
    lines.append(f"Idle window {start_ns:g} to {end_ns:g} ns ({window_s * 1e6:.1f} us), "
                 f"{len(classes)} leaf instances, partitions {' '.join(partitions)}.")
    lines.append(f"Standard cells: split {1e3 * split_w:.4f} mW, check-idle {1e3 * check_w:.4f} mW, "
                 f"difference {1e3 * (split_w - check_w):+.4f} mW. SRAMs apart: {1e3 * macro_w:.4f} mW.")
    lines.append("")

    # Kinds and classes by level
    def kind_sums(source):
        sums_by_kind = defaultdict(lambda: defaultdict(float))
        for label, row in source.items():
            for key, value in row.items():
                sums_by_kind[kind_of(label)][key] += value
        return sums_by_kind

    def level_row(row):
        return " ".join(mw(row[(level, "total")]) for level in levels) + \
            f" {mw(sum(row[(level, 'total')] for level in levels))}"

    level_header = " ".join(f"{level.replace('u_carrier', 'carrier'):>8}" for level in levels) + f" {'total':>8}"
    lines.append("Power by kind and level, mW")
    header = f"{'kind':<44} {level_header}"
    lines += [header, "-" * len(header)]
    kinds = kind_sums(table)
    for kind in KINDS:
        if kind in kinds:
            lines.append(f"{kind:<44} {level_row(kinds[kind])}")
    totals = [sum(table[label][(level, "total")] for label in table if label != "SRAMs") for level in levels]
    lines.append(f"{'standard cells':<44} " + " ".join(mw(value) for value in totals) + f" {mw(sum(totals))}")
    lines.append("")

    lines.append(f"Power by class and level, mW (classes under {1e3 * SMALL_W:g} mW taken together)")
    header = f"{'class':<52} {'cells':>6} {'intern':>8} {'switch':>8} {'leak':>8} {level_header}"
    lines += [header, "-" * len(header)]
    small = defaultdict(float)
    small_classes = 0
    for label in sorted(table, key=class_order):
        row = table[label]
        parts = [sum(row[(level, part)] for level in levels) for part in POWER_PARTS]
        if parts[3] < SMALL_W:
            small_classes += 1
            for key, value in row.items():
                small[key] += value
            continue
        lines.append(f"{label:<52} {counts[label]:>6} {mw(parts[0])} {mw(parts[1])} {mw(parts[2])} {level_row(row)}")
    if small_classes:
        parts = [sum(small[(level, part)] for level in levels) for part in POWER_PARTS]
        lines.append(f"{f'{small_classes} smaller classes':<52} {'':>6} {mw(parts[0])} {mw(parts[1])} {mw(parts[2])} "
                     f"{level_row(small)}")
    lines.append("")

    # Free trees by what they reach, and the gates and their clock pins, the
    # four partitions taken together
    def side(level):
        return "top" if level == "top" else "partitions"

    lines.append("Clock trees ahead of the gates by what each buffer or inverter reaches, mW")
    header = f"{'reaches':<52} {'level':<10} {'cells':>5} {'intern':>8} {'switch':>8} {'total':>8}"
    lines += [header, "-" * len(header)]
    reached = defaultdict(list)
    for name, targets in free_tree_reach(design, classes).items():
        reached[(side(level_of(name, partitions)), " and ".join(sorted(targets)) or "nothing")].append(name)
    for (level, targets), names in sorted(reached.items(), key=lambda item: (item[0][0] != "top", item[0])):
        parts = [sum(design.power[name][part] for name in names) for part in POWER_PARTS]
        lines.append(f"{targets:<52} {level:<10} {len(names):>5} {mw(parts[0])} {mw(parts[1])} {mw(parts[3])}")
    lines.append("")

    lines.append("Clock gates: rising edges at CLK and GCLK in the window, per gate, and GCLK edges as a share of CLK edges")
    header = f"{'gate':<44} {'level':<10} {'gates':>5} {'CLK edges':>10} {'GCLK edges':>11} {'share':>7} {'mW':>8}"
    lines += [header, "-" * len(header)]
    gates = defaultdict(list)
    for name in gate_domain:
        level = level_of(name, partitions)
        gates[(side(level), gate_class(name, level))].append(name)
    for (level, label), names in sorted(gates.items(), key=lambda item: (item[0][0] != "top", item[0])):
        clk = [design.pins[name]["CLK"][1] / 2 * window_s for name in names]
        gclk = [design.pins[name]["GCLK"][1] / 2 * window_s for name in names]
        spread = f"{min(gclk):.0f}" if round(min(gclk)) == round(max(gclk)) else f"{min(gclk):.0f}-{max(gclk):.0f}"
        share = 100 * sum(gclk) / sum(clk) if sum(clk) else 0.0
        lines.append(f"{label:<44} {level:<10} {len(names):>5} {sum(clk) / len(clk):>10.0f} {spread:>11} "
                     f"{share:>6.2f}% {mw(sum(design.power[name]['total'] for name in names))}")
    lines.append("")

    # Flops by group: clock pin edges and output toggles
    lines.append("Flops by clock group: mean rising edges at the clock pin and Q toggles per flop in the window")
    header = f"{'group':<44} {'level':<10} {'flops':>6} {'clock':>10} {'Q':>10} {'mW':>8}"
    lines += [header, "-" * len(header)]
    groups = defaultdict(list)
    for name, label in classes.items():
        if label.startswith("flops on"):
            groups[(side(level_of(name, partitions)), label[len("flops on "):])].append(name)
    for (level, group), names in sorted(groups.items(), key=lambda item: (item[0][0] != "top", item[0])):
        clock = [design.pins[name][pin][1] / 2 * window_s for name in names for pin in CLOCK_PINS
                 if pin in design.pins[name]]
        outputs = [design.pins[name]["Q"][1] * window_s for name in names if "Q" in design.pins[name]]
        lines.append(f"{group:<44} {level:<10} {len(names):>6} "
                     f"{sum(clock) / max(len(clock), 1):>10.1f} {sum(outputs) / max(len(outputs), 1):>10.1f} "
                     f"{mw(sum(design.power[name]['total'] for name in names))}")
    if other:
        lines.append(f"Clock nets also reach {len(other)} other pins, which are not followed, for example "
                     f"{other[0][0]}/{other[0][1]} ({design.cells[other[0][0]]}).")
    lines.append("")

    # Against the release before
    if before is not None:
        def change_row(label, old, now):
            top_old, top_now = old[("top", "total")], now[("top", "total")]
            part_old = sum(value for (level, part), value in old.items() if level != "top" and part == "total")
            part_now = sum(now[(level, "total")] for level in partitions)
            return (f"{label:<52} {mw(top_old):>10} {mw(top_now)} {mw(top_now - top_old)} {mw(part_old):>11} "
                    f"{mw(part_now)} {mw(part_now - part_old)} {mw(top_now + part_now - top_old - part_old):>9}",
                    top_now + part_now - top_old - part_old)

        header = f"{'':<52} {'top before':>10} {'top now':>8} {'change':>8} " \
                 f"{'part before':>11} {'part now':>8} {'change':>8} {'total chg':>9}"
        lines.append("Change by kind against the earlier split, mW (partitions summed over all four)")
        lines += [header, "-" * len(header)]
        kinds_before = kind_sums(before)
        for kind in KINDS:
            if kind in kinds or kind in kinds_before:
                lines.append(change_row(kind, kinds_before[kind], kinds[kind])[0])
        lines.append("")

        lines.append(f"Change by class, mW (classes that change by less than {1e3 * SMALL_W:g} mW taken together)")
        lines += [header, "-" * len(header)]
        small_before, small_now = defaultdict(float), defaultdict(float)
        small_classes = 0
        for label in sorted(set(before) | set(table), key=class_order):
            row, change = change_row(label, before[label], table[label])
            if abs(change) < SMALL_W:
                small_classes += 1
                for key, value in before[label].items():
                    small_before[key] += value
                for key, value in table[label].items():
                    small_now[key] += value
                continue
            lines.append(row)
        if small_classes:
            lines.append(change_row(f"{small_classes} other classes", small_before, small_now)[0])
        lines.append("")

        # An instance counts as the same only under the same name and class, since
        # the partitions' synthesis and tree names repeat for other cells. The
        # same instance of the four partitions is taken together.
        def pooled(name):
            return re.sub(r"^(u_carrier)\d+/", r"\1*/", name)

        entries = defaultdict(lambda: [None, set(), 0.0, 0.0])
        for name, label in classes.items():
            entry = entries[(pooled(name), label)]
            entry[0] = design.cells[name]
            entry[1].add(name)
            entry[3] += design.power[name]["total"]
        for name, (cell, label, watts) in before_instances.items():
            entry = entries[(pooled(name), label)]
            entry[0] = entry[0] or cell
            entry[1].add(name)
            entry[2] += watts
        for kind, rank, sign in (("rises", "new", 1), ("falls", "gone", -1)):
            lines.append(f"Largest {kind} by instance, mW: before, now, change (the four partitions' copies taken "
                         f"together, and an instance {rank} under its name and class counted as zero on the other side)")
            ranked = sorted(entries.items(), key=lambda item: sign * (item[1][2] - item[1][3]))
            for (name, _label), (cell, copies, old, now) in ranked[:20 if sign > 0 else 10]:
                if sign * (now - old) <= 0:
                    break
                lines.append(f"  {name:<50} {cell:<16} {len(copies):>2} {mw(old)} {mw(now)} {mw(now - old)}")
        lines.append("")

    verdict = abs(split_w - check_w) <= TOLERANCE_W
    lines.append(f"{'PASS' if verdict else 'FAIL'} idle split sums to {1e3 * split_w:.4f} mW against "
                 f"check-idle's {1e3 * check_w:.4f} mW (tolerance 0.01 mW)")
    with open(args.table, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
