#!/usr/bin/env python3
# =============================================================================
# tight_pins.py : partition pins whose port budget margin is small
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--budgets", required=True, help="port_budgets.tsv of the port budget check")
parser.add_argument("--lef", required=True, help="the partition's abstract, for pin directions")
parser.add_argument("--margin", type=float, default=0.050)
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

directions = {}
pin = None
for line in Path(args.lef).read_text().splitlines():
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif pin and words[:1] == ["DIRECTION"]:
        directions[pin] = words[1].lower()

tight = {}
rows = Path(args.budgets).read_text().splitlines()
if not rows or not rows[0].startswith("run\tpin\tside"):
    sys.exit(f"FAIL {args.budgets}: no header")
for line in rows[1:]:
    fields = line.split("\t")
    if len(fields) != 10:
        sys.exit(f"FAIL {args.budgets}: unreadable line '{line}'")
    run, name, side, margin = fields[0], fields[1], fields[2], fields[7]
    if margin == "-":
        continue
    value = float(margin)
    if value < args.margin:
        base = re.sub(r"\[\d+\]$", "", name)
        if name not in directions and base not in directions:
            sys.exit(f"FAIL {name}: not a pin of {args.lef}")
        key = name
        if key not in tight or value < tight[key][0]:
            tight[key] = (value, run, side, directions.get(name, directions.get(base)))

with open(args.out, "w") as out:
    out.write(f"# {args.title}\n# pin direction worst_margin_ns run side\n")
    for name in sorted(tight):
        value, run, side, direction = tight[name]
        out.write(f"{name} {direction} {value:.3f} {run} {side}\n")
print(f"{len(tight)} pins within {args.margin * 1000:.0f} ps of their budget")
