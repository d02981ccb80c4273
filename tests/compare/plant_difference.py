#!/usr/bin/env python3
# =============================================================================
# plant_difference.py : netlist copy with one gate's function changed
# =============================================================================
"""Writes a copy of a netlist in which one two-input gate that reads a
chosen net takes the opposite function (AND and OR, NAND and NOR, XOR and
XNOR swapped), for the comparison's bad-input run.

Exit 2 when no such gate is found.
"""

import argparse
import re
import sys
from pathlib import Path

OPPOSITES = {
    "and2": "or2",
    "or2": "and2",
    "nand2": "nor2",
    "nor2": "nand2",
    "xor2": "xnor2",
    "xnor2": "xor2",
}

INSTANCE = re.compile(r"^(\s*)sg13g2_(" + "|".join(OPPOSITES) + r")_(\d+)(\s+)(\\\S+|\w+)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
INPUT_PIN = re.compile(r"\.([AB])\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--reads", default=r"u_window\.difference_q\[9\]",
                        help="pattern of the net that the changed gate reads")
    args = parser.parse_args()

    text = args.netlist.read_text()
    pattern = re.compile(args.reads)
    for match in INSTANCE.finditer(text):
        nets = [net.strip() for _, net in INPUT_PIN.findall(match.group(6))]
        read = next((net for net in nets if pattern.search(net)), None)
        if read is None:
            continue
        function, drive = match.group(2), match.group(3)
        changed = f"sg13g2_{OPPOSITES[function]}_{drive}"
        start = match.start() + len(match.group(1))
        end = start + len(f"sg13g2_{function}_{drive}")
        args.copy.parent.mkdir(parents=True, exist_ok=True)
        args.copy.write_text(text[:start] + changed + text[end:])
        print(f"planted: {match.group(5)} sg13g2_{function}_{drive} -> {changed}, reads {read}, in {args.copy}")
        return 0

    print(f"no two-input gate of {', '.join(OPPOSITES)} in {args.netlist} reads a net matching {args.reads}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
