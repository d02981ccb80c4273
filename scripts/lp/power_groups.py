#!/usr/bin/env python3
# =============================================================================
# power_groups.py : partition power by group and by clock gate
# =============================================================================
"""Split a sign-off power run of the partition into groups and clock gates.

Reads the per-instance power of the run (power/instances.tsv), the netlist
that it judged (layout/final.v) and the activity that it used
(activity/activity.tcl). Groups are the SRAMs, the clock network (clock gates
and the tree's buffers and inverters), the sequential cells and the rest.
For each clock gate the flops behind it, their power and the share of clock
edges that the gate passed on the workload are given.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    pins = {}
    loads = defaultdict(list)
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = unescape(name)
        cells[name] = cell
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            net = unescape(net)
            pins[name][pin] = net
            loads[net].append((name, pin))
    if not cells:
        sys.exit(f"power_groups: no instances read from {path}")
    return cells, pins, loads


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_groups: {path} has no instance power table")
        total = header.index("total_w")
        for line in handle:
            fields = line.split("\t")
            power[fields[0]] = float(fields[total])
    return power


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = float(match.group(2))
    if "clk" not in activity:
        sys.exit(f"power_groups: {path} gives no activity for clk")
    return activity


def register_name(name):
    return name.split("$")[0]


def is_sequential(cell):
    return re.match(r"sg13g2_(s?df|dll|dlh)", cell) is not None


def is_clock_cell(cell):
    return re.match(r"sg13g2_(buf|inv)_", cell) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the partition")
    parser.add_argument("--before", help="run of the release before, whose power of the same flops is given beside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    # Release 1.0 names a register with a load enable $_DFFE_..., so the
    # register's own name is matched.
    before = None
    if args.before:
        before = {register_name(name): value
                  for name, value in read_power(f"{args.before}/power/instances.tsv").items()}

    cells, pins, loads = read_netlist(f"{args.run}/layout/final.v")
    power = read_power(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"power_groups: {len(missing)} instances have no power, first {missing[0]}")

    # Clock network from the port, through gates, buffers and inverters
    owner = {}
    clock_cells = set()
    frontier = [("clk", "clk")]
    while frontier:
        net, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name]
            if cell.startswith("sg13g2_slgcp") and pin == "CLK":
                clock_cells.add(name)
                frontier.append((pins[name]["GCLK"], name))
            elif is_clock_cell(cell) and pin == "A":
                clock_cells.add(name)
                output = pins[name].get("X", pins[name].get("Y"))
                frontier.append((output, gate))
            elif pin == "CLK" or cell.startswith("RM_IHPSG13"):
                owner[name] = gate

    # Groups
    groups = defaultdict(float)
    for name, cell in cells.items():
        if cell.startswith("RM_IHPSG13"):
            group = "SRAMs"
        elif name in clock_cells:
            group = "clock network"
        elif is_sequential(cell):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += power[name]
    total = sum(groups.values())

    # Gates
    clock_rate = activity["clk"]
    gates = sorted({gate for gate in owner.values()})
    with open(args.out, "w") as report:
        report.write(f"# generated by scripts/lp/power_groups.py from {args.run}\n")
        report.write(f"total_mw {total * 1e3:.3f}\n")
        for group in ("sequential", "combinational", "clock network", "SRAMs"):
            report.write(f"group {group:<14} {groups[group] * 1e3:8.3f} mW {100 * groups[group] / total:5.1f}%\n")
        for gate in gates:
            flops = [name for name, source in owner.items()
                     if source == gate and is_sequential(cells[name])]
            macros = [name for name, source in owner.items()
                      if source == gate and cells[name].startswith("RM_IHPSG13")]
            flop_power = sum(power[name] for name in flops)
            before_text = ""
            if before is not None:
                unmatched = [name for name in flops if register_name(name) not in before]
                if unmatched:
                    sys.exit(f"power_groups: {len(unmatched)} flops of {gate} are not in {args.before}, first {unmatched[0]}")
                before_text = f" before {sum(before[register_name(name)] for name in flops) * 1e3:7.3f} mW"
            if gate == "clk":
                passed = 1.0
            else:
                key = f"{gate}.GCLK"
                if key not in activity:
                    sys.exit(f"power_groups: no activity for {key}")
                passed = activity[key] / clock_rate
            report.write(f"gate {gate:<40} flops {len(flops):5d} srams {len(macros):2d} "
                         f"edges {100 * passed:6.2f}% flop_power {flop_power * 1e3:7.3f} mW{before_text}\n")


if __name__ == "__main__":
    main()
