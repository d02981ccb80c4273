#!/usr/bin/env python3
# =============================================================================
# ir_drop_sum.py : partition and top drop summed at 1.25 x power
# =============================================================================
"""Adds each partition's own static drop to the top's drop at that partition's
pins, from sign-off's voltage files of both levels, scales the sum to the
checked power (static drop is linear in current) and holds it, and the top's
own cells, to the drop limit of each rail.

Exit 0 when every rail holds, 1 when one does not, 2 when the check cannot run.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_map  # noqa: E402
from merge_levels import CannotRun, Placement, read_def  # noqa: E402


def drops(path, net, supply):
    """{instance: (drop in volts, x, y)} of one level's voltage file."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    found = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            name = row["Instance"].replace("\\", "")
            if drop >= found.get(name, (-1,))[0]:
                found[name] = (drop, float(row["X location"]), float(row["Y location"]))
    if not found:
        raise CannotRun(f"{path} holds no instance")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition-ir", required=True, help="the partition's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--partition-def", required=True, help="the partition's layout, for its outline")
    parser.add_argument("--top-def", required=True, help="the top's layout, for the partitions' places")
    parser.add_argument("--master", default="wola_carrier", help="the partition's name as a top cell")
    parser.add_argument("--scale", type=float, default=1.25, help="checked power over sign-off's")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="limit of the sum per rail, % of the supply")
    parser.add_argument("--split-pct", nargs=2, type=float, default=(0.75, 1.25), metavar=("PARTITION", "TOP"),
                        help="each level's share of the limit at the checked power, printed")
    parser.add_argument("--out", required=True, help="folder for the maps")
    args = parser.parse_args()
    limit = args.limit_pct / 100 * args.supply

    try:
        top, partition = read_def(args.top_def), read_def(args.partition_def)
        units = top["units"]
        placements = []
        for component in top["COMPONENTS"]:
            words = component.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", component)
            if words[2] == args.master and placed:
                placements.append(Placement(words[1], int(placed[1]), int(placed[2]), placed[3], partition["die"]))
        if not placements:
            raise CannotRun(f"{args.top_def} places no {args.master}")
        rails = {}
        for net in ("VDD", "VSS"):
            rails[net] = (drops(os.path.join(args.partition_ir, f"{net}.voltage.csv"), net, args.supply),
                          drops(os.path.join(args.top_ir, f"{net}.voltage.csv"), net, args.supply))
            lost = [placement.name for placement in placements if placement.name not in rails[net][1]]
            if lost:
                raise CannotRun(f"the top's {net} voltage file has no row for {', '.join(lost)}")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL summed drop cannot be checked: {error}")
        return 2

    # -------------------------------------------------------------------------
    # Sum per rail
    # -------------------------------------------------------------------------
    os.makedirs(args.out, exist_ok=True)
    width, height = (size / units for size in top["die"][2:])
    outlines = []
    for placement in placements:
        box = placement.box(placement.left, placement.bottom,
                            placement.left + placement.width, placement.bottom + placement.height)
        outlines.append(tuple(value / units for value in box))
    failed = False
    for net, (inner, outer) in rails.items():
        partition_worst = max(inner.items(), key=lambda item: item[1][0])
        top_own = {name: value for name, value in outer.items() if name not in {p.name for p in placements}}
        print(f"{net}: partition {1e3 * args.scale * partition_worst[1][0]:.2f} mV at {partition_worst[0]} "
              f"(its share {args.split_pct[0]:g}% = {10 * args.split_pct[0] * args.supply:.1f} mV), "
              f"top at the partition pins " + ", ".join(
                  f"{p.name} {1e3 * args.scale * outer[p.name][0]:.2f} mV" for p in placements)
              + f" (its share {args.split_pct[1]:g}% = {10 * args.split_pct[1] * args.supply:.1f} mV), at 1.25 x")

        points, worst = [], (-1.0, "", 0.0, 0.0, "")
        for placement in placements:
            base = outer[placement.name][0]
            for name, (drop, x, y) in inner.items():
                total = args.scale * (base + drop)
                tx, ty = placement.point(round(x * units), round(y * units))
                points.append((tx / units, ty / units, 1e3 * total))
                if total > worst[0]:
                    worst = (total, f"{placement.name}/{name}", tx / units, ty / units,
                             f"top {1e3 * args.scale * base:.2f} mV + partition {1e3 * args.scale * drop:.2f} mV")
        for name, (drop, x, y) in top_own.items():
            points.append((x, y, 1e3 * args.scale * drop))
            if args.scale * drop > worst[0]:
                worst = (args.scale * drop, name, x, y, "a top cell")

        image = os.path.join(args.out, f"{net}_summed_drop.png")
        grid_map.heat_map(image, (width, height), points, 0.0, 1e3 * limit, outlines=outlines, marks=[worst[2:4]])
        total, name, x, y, parts = worst
        verdict = "PASS" if total <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} summed drop {net} {1e3 * total:.2f} mV ({100 * total / args.supply:.2f}% of the supply, "
              f"limit {args.limit_pct:g}%) at {args.scale:g} x power, worst at {name} ({x:.1f}, {y:.1f}): {parts}; "
              f"map {image} (0 to {1e3 * limit:.0f} mV)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
