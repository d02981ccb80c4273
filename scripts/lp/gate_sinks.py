#!/usr/bin/env python3
# =============================================================================
# gate_sinks.py : flip-flops and macros behind each clock gate
# =============================================================================
"""Count the clock sinks of every clock gate in a flat netlist.

Each gate's output net is followed to the clock pins of flip-flops and
macros. Clock buffers and inverters on the way are passed through, so that
the count also holds on a netlist with a clock tree. A gate output that
reaches anything else, or no sink at all, fails the run.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
FLOP_CLOCK = "CLK"
MACRO_CLOCKS = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")


def read_instances(path):
    with open(path) as handle:
        text = handle.read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        yield cell, name.lstrip("\\").strip(), pins


def register_group(name):
    """Register name without its bit index and the synthesis suffix."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--registers", action="store_true", help="list the registers behind each gate")
    args = parser.parse_args()

    gates = {}
    loads = defaultdict(list)
    for cell, name, pins in read_instances(args.netlist):
        if GATE_CELL.match(cell):
            gates[name] = pins.get("GCLK")
        for pin, net in pins.items():
            if pin in ("GCLK", "Q", "Q_N", "X", "Y"):
                continue
            loads[net].append((cell, name, pin, pins))

    if not gates:
        sys.exit(f"gate_sinks: no clock gate in {args.netlist}")

    failed = False
    print(f"{'gate':<36}{'flops':>7}{'macros':>8}")
    for gate in sorted(gates):
        flops = []
        macros = []
        strays = []
        nets = [gates[gate]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for cell, name, pin, pins in loads[net]:
                if FLOP_CELL.match(cell) and pin == FLOP_CLOCK:
                    flops.append(name)
                elif pin in MACRO_CLOCKS:
                    macros.append(name)
                elif BUFFER_CELL.match(cell) and pin == "A":
                    nets.append(pins.get("X", pins.get("Y")))
                else:
                    strays.append(f"{cell} {name}/{pin}")
        print(f"{gate:<36}{len(flops):>7}{len(set(macros)):>8}")
        if args.registers:
            for group, count in sorted(Counter(register_group(flop) for flop in flops).items()):
                print(f"    {group:<50}{count:>5}")
        if strays:
            failed = True
            for stray in strays:
                print(f"    not a clock sink: {stray}")
        if not flops and not macros:
            failed = True
            print("    drives no clock sink")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
