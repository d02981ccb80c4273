#!/usr/bin/env python3
# =============================================================================
# flat_grid.py : drop and current density of the flat grid
# =============================================================================
"""Analyses one grid from the top's supply taps through the partitions'
TopMetal1 straps to every cell, at the power of the given tables times the
scale, and holds its static drop and its current density to their limits.

Exit 0 when both hold, 1 when one fails, 2 when the analysis cannot run.
"""

import argparse
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
import grid_map  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))


class CannotRun(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    if result.returncode != 0:
        raise CannotRun(f"{' '.join(command[:3])} ... failed (exit {result.returncode}); see {log}:\n{text[-1500:]}")
    return text


def partitions(path):
    found = []
    with open(path) as stream:
        for line in stream:
            name, *box = line.split("\t")
            found.append((name, tuple(map(float, box))))
    return found


def unlanded(shapes_path, blocks):
    """TopVia2 arrays over a partition that no TopMetal1 strap of their net holds, as (net, x, y)."""
    straps, vias = [], []
    with open(shapes_path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "wire" and fields[2] == "TopMetal1":
                straps.append((fields[1], *map(float, fields[3:7])))
            elif fields[0] == "via" and fields[3] == "TopMetal1":
                vias.append((fields[1], *map(float, fields[5:9])))
    lost = []
    for net, x0, y0, x1, y1 in vias:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box in blocks):
            continue
        if not any(strap[0] == net and strap[1] <= x0 + 0.01 and x1 <= strap[3] + 0.01
                   and strap[2] <= y0 + 0.01 and y1 <= strap[4] + 0.01 for strap in straps):
            lost.append((net, x, y))
    return lost


def drops(path, net, supply):
    """[(drop in volts, instance, x, y)] of one rail's voltage file."""
    found = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            found.append((drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"])))
    if not found:
        raise CannotRun(f"{path} holds no instance")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="DEF of the top, routed or placed")
    parser.add_argument("--partition", required=True, help="DEF of the partition")
    parser.add_argument("--top-power", required=True, help="power table of the top")
    parser.add_argument("--partition-power", required=True, help="power table of the partition")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the tables' power")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop limit per rail, % of the supply")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF current limit allowed")
    parser.add_argument("--taps", type=int, default=5, help="taps of each rail")
    parser.add_argument("--basis", default="", help="words on where the power comes from, printed")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()
    limit_volts = args.limit_pct / 100 * args.supply

    # -------------------------------------------------------------------------
    # Flat layout and analysis
    # -------------------------------------------------------------------------
    try:
        os.makedirs(args.out, exist_ok=True)
        for name in ("VDD.voltage.csv", "VSS.voltage.csv", "VDD.current.csv", "VSS.current.csv", "supply_shapes.tsv"):
            if os.path.exists(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))
        run([sys.executable, os.path.join(HERE, "merge_levels.py"), "--top", args.top, "--partition", args.partition,
             "--lefs", *args.lefs, "--top-power", args.top_power, "--partition-power", args.partition_power,
             "--scale", str(args.scale), "--out", args.out], os.path.join(args.out, "merge.log"))
        print(open(os.path.join(args.out, "merge.log")).read().strip())
        env = dict(os.environ, FLAT_LEFS=" ".join([args.lef, *args.lefs]), FLAT_DEF=os.path.join(args.out, "flat.def"),
                   FLAT_POWER=os.path.join(args.out, "flat_power.tsv"), FLAT_SUPPLY=str(args.supply),
                   FLAT_TAPS=str(args.taps), FLAT_OUT=args.out)
        env.pop("SHAPES_DEF", None)
        log = run(["openroad", "-no_init", "-exit", os.path.join(HERE, "flat_ir.tcl")],
                  os.path.join(args.out, "flat_ir.log"), env)
        if match := re.search(r"^FLAT_UNPOWERED (\d+) (.*)$", log, re.M):
            raise CannotRun(f"{match[1]} instances have no power in the tables, first {match[2]}")
        for net, count in re.findall(r"^FLAT_TAPS (\S+) (\d+)$", log, re.M):
            if int(count) != args.taps:
                raise CannotRun(f"{net} has {count} taps, not {args.taps}")
        if match := re.search(r"^FLAT_GRID_OPEN (\S+) (.*)$", log, re.M):
            raise CannotRun(f"{match[1]} is not in one piece: {match[2]}; see {args.out}/{match[1]}.open.rpt")
        if re.search(r"\[ERROR PSM|PSM-007[123]\]", log):
            raise CannotRun(f"the grid solver reported an error; see {args.out}/flat_ir.log")
        blocks = partitions(os.path.join(args.out, "partitions.tsv"))
        # A top floorplanned on another version of the partition lands its
        # TopVia2 arrays beside the straps.
        if lost := unlanded(os.path.join(args.out, "supply_shapes.tsv"), blocks):
            raise CannotRun(f"the levels do not match: {len(lost)} TopVia2 arrays over the partitions land on no "
                            f"TopMetal1 strap, first {lost[0][0]} at ({lost[0][1]:.1f}, {lost[0][2]:.1f})")
        rails = {net: drops(os.path.join(args.out, f"{net}.voltage.csv"), net, args.supply) for net in ("VDD", "VSS")}
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"FAIL flat grid cannot be analysed: {error}")
        return 2

    # -------------------------------------------------------------------------
    # Drop
    # -------------------------------------------------------------------------
    width = max(box[2] for _, box in blocks) * 1.05
    height = max(box[3] for _, box in blocks) * 1.15
    failed = False
    print(f"flat grid at {args.scale:g} x power{' (' + args.basis + ')' if args.basis else ''}, "
          f"limit {1e3 * limit_volts:.1f} mV ({args.limit_pct:g}% of {args.supply:g} V)")
    for net, found in rails.items():
        regions = {}
        for drop, instance, x, y in found:
            region = instance.split("/")[0] if "/" in instance else "top cells"
            if drop > regions.get(region, (-1,))[0]:
                regions[region] = (drop, instance, x, y)
        print(f"  {net}: " + ", ".join(f"{region} {1e3 * worst[0]:.2f} mV" for region, worst in sorted(regions.items())))
        drop, instance, x, y = max(found)
        image = os.path.join(args.out, f"{net}_drop.png")
        grid_map.heat_map(image, (width, height), [(x1, y1, 1e3 * d) for d, _, x1, y1 in found],
                          0.0, 1e3 * limit_volts, outlines=[box for _, box in blocks], marks=[(x, y)])
        verdict = "PASS" if drop <= limit_volts else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} flat drop {net} {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}% of the supply, "
              f"limit {args.limit_pct:g}%) at {instance} ({x:.1f}, {y:.1f}); map {image} (0 to {1e3 * limit_volts:.0f} mV)")

    # -------------------------------------------------------------------------
    # Current density, at the power already scaled
    # -------------------------------------------------------------------------
    density = [sys.executable, os.path.join(HERE, "current_density.py"), "--lef", args.lef,
               "--shapes", os.path.join(args.out, "supply_shapes.tsv"), "--scale", "1.0", "--share", str(args.share),
               "--map", os.path.join(args.out, "current_density.png"), "--label", "flat grid",
               "--power", f"{args.scale:g} x power"]
    for net in ("VDD", "VSS"):
        density += ["--current", f"{net}={os.path.join(args.out, net + '.current.csv')}"]
    result = subprocess.run(density)
    if result.returncode == 2:
        return 2
    return 1 if failed or result.returncode else 0


if __name__ == "__main__":
    sys.exit(main())
