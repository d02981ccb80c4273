#!/usr/bin/env python3
# =============================================================================
# make_fixture.py : spare groups laid over fill of a routed level
# =============================================================================
"""Writes a copy of a routed DEF and netlist with spare groups placed over
fill on a grid of sites, and their spare_plan.json, as input for the spare
check's own tests. The tie and clock pins are added to NETS without wiring.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "spares"))
import check_spares as spares  # noqa: E402

BOX_SITES = 63
BOX_ROWS = 8


def rows_of(text, units):
    """{y: (x0, x1, site width, orient)} in DEF units."""
    rows = {}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = int(match[1]), int(match[2]), match[3], int(match[4]), int(match[5])
        old = rows.get(y)
        low, high = (min(old[0], x), max(old[1], x + count * step)) if old else (x, x + count * step)
        rows[y] = (low, high, step, orient)
    return rows


def pack(runs, widths):
    """First fit of cells, widest first, into (x0, x1) runs. Returns {index: (run, x)} or None."""
    free = [list(run) for run in runs]
    placed = {}
    for index in sorted(range(len(widths)), key=lambda index: -widths[index]):
        for run in free:
            if run[3] - run[2] >= widths[index]:
                placed[index] = (run[0], run[2])
                run[2] += widths[index]
                break
        else:
            return None
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pitch", type=float, default=150.0, help="grid of group centres in um")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--partition", default="wola_carrier")
    parser.add_argument("--bound", type=float, default=150.0)
    parser.add_argument("--bound-rule", action="append", default=[], metavar="X_MIN:UM")
    parser.add_argument("--gated", action="store_true", help="take only leaves behind a clock gate")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    text = args.layout.read_text()
    lef = spares.read_lef(args.lef)
    liberty = spares.read_liberty(args.liberty)
    layout = spares.Layout(args.layout)
    units = layout.units
    rows = rows_of(text, units)
    row_ys = sorted(rows)
    row_height = row_ys[1] - row_ys[0]
    site = rows[row_ys[0]][2]

    # Keep-outs: macros with their halo, channels between partitions
    keepouts = []
    blocks = []
    for name, (master, place) in layout.components.items():
        if lef[master][2] == "BLOCK":
            box = spares.cell_box(layout, lef, name)
            keepouts.append((spares.grown(box, args.halo), f"{name} and its {args.halo:g} um halo"))
            if master == args.partition:
                blocks.append(box)
    keepouts += [(box, "channel between partitions") for box in spares.channels(blocks, 50.0)]

    # Fill cells by row
    fill = defaultdict(list)
    for name, (master, place) in layout.components.items():
        if spares.FILL.match(master):
            fill[place[2]].append((place[1], place[1] + round(lef[master][0] * units), name, place[3]))
    for row in fill.values():
        row.sort()

    # Clock leaves with room, by the place of their driver
    cells, registers = liberty
    drivers = spares.drivers_of(layout, liberty)
    leaves = []
    for net, pins in layout.nets.items():
        driver = drivers.get(net)
        if not driver or not driver[0].startswith(spares.LEAF_DRIVER):
            continue
        sinks = [pin for pin in pins if pin != driver]
        if all(layout.components[instance][0] in registers and cells[layout.components[instance][0]][pin][1]
               for instance, pin in sinks) and (not args.gated or spares.behind_gate(layout, liberty, drivers,
                                                                                      driver[0])):
            place = layout.components[driver[0]][1]
            leaves.append([net, 8 - len(sinks), layout.um(place[1]), layout.um(place[2])])

    masters = [master for master, count in spares.GROUP.items() for _ in range(count)]
    widths = [round(lef[master][0] * units) for master in masters]
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
           .groups()]
    groups = []
    used = []
    step = round(args.pitch * units)
    for centre_y in range(die[1] + step // 2, die[3], step):
        for centre_x in range(die[0] + step // 2, die[2], step):
            found = None
            # Nearest free box to the grid point, searched outwards in box steps
            for radius in range(0, 6):
                candidates = []
                for dy in range(-radius, radius + 1):
                    for dx in range(-radius, radius + 1):
                        if max(abs(dx), abs(dy)) != radius:
                            continue
                        candidates.append((centre_x + dx * BOX_SITES * site // 2, centre_y + dy * BOX_ROWS * row_height // 2))
                for x, y in candidates:
                    first = min((value for value in row_ys if value >= y - BOX_ROWS * row_height // 2), default=None)
                    if first is None or row_ys.index(first) + BOX_ROWS > len(row_ys):
                        continue
                    box_rows = row_ys[row_ys.index(first):row_ys.index(first) + BOX_ROWS]
                    x0 = rows[first][0] + (x - BOX_SITES * site // 2 - rows[first][0]) // site * site
                    box = (x0, first, x0 + BOX_SITES * site, first + BOX_ROWS * row_height)
                    box_um = tuple(value / units for value in box)
                    if any(spares.overlaps(box_um, keepout) for keepout, _ in keepouts) or \
                            any(spares.overlaps(box_um, other) for other in used):
                        continue
                    runs = []
                    for row_y in box_rows:
                        start = None
                        for low, high, name, _ in fill[row_y]:
                            if low < box[0] or high > box[2]:
                                continue
                            if start is not None and low == start[1]:
                                start[1] = high
                            else:
                                if start:
                                    runs.append((row_y, start[0], start[0], start[1]))
                                start = [low, high]
                        if start:
                            runs.append((row_y, start[0], start[0], start[1]))
                    placed = pack(runs, widths)
                    if placed:
                        found = (box, box_um, placed)
                        break
                if found:
                    break
            if found and len(groups) < 99:
                used.append(found[1])
                groups.append(found)

    # Cells, removed and new fill, ties and clocks
    components, removed, net_pins, netlist_cells, plan_groups = [], set(), defaultdict(list), [], []
    for number, (box, box_um, placed) in enumerate(groups, start=1):
        seen = defaultdict(int)
        group_cells, group_removed, tie_load = [], [], 0
        for index, master in enumerate(masters):
            row_y, x = placed[index]
            kind = master[len(spares.PREFIX):]
            name = f"spare_g{number:02d}_{kind}_{seen[master]}"
            seen[master] += 1
            orient = rows[row_y][3]
            components.append(f"    - {name} {master} + SOURCE USER + PLACED ( {x} {row_y} ) {orient} ;")
            group_cells.append({"name": name, "master": master, "x_um": x / units, "y_um": row_y / units,
                                "orient": orient})
            right = x + widths[index]
            for low, high, fill_name, fill_orient in fill[row_y]:
                if low < right and x < high and fill_name not in removed:
                    removed.add(fill_name)
                    group_removed.append(fill_name)
                    for gap_x in list(range(low, x, site)) + list(range(right, high, site)):
                        if not any(other_x <= gap_x < other_x + widths[other] and placed_row == row_y
                                   for other, (placed_row, other_x) in placed.items()):
                            components.append(f"    - FILLER_spare_{number:02d}_{len(components)} sg13g2_fill_1 "
                                              f"+ SOURCE DIST + PLACED ( {gap_x} {row_y} ) {fill_orient} ;")
            pins = {}
            if master == spares.TIE_LOW:
                net = f"spare_g{number:02d}_tie0_{seen[master] - 1}"
                net_pins[net].insert(0, (name, "L_LO"))
                pins["L_LO"] = net
            for pin in spares.TIED[master]:
                net = f"spare_g{number:02d}_tie0_{tie_load % spares.TIES_PER_GROUP}"
                tie_load += 1
                net_pins[net].append((name, pin))
                pins[pin] = net
            if master == spares.FLOP:
                cx, cy = box_um[0] + 15.12, box_um[1] + 15.12
                leaf = min((leaf for leaf in leaves if leaf[1] > 0), key=lambda leaf: abs(leaf[2] - cx) + abs(leaf[3] - cy))
                leaf[1] -= 1
                net_pins[leaf[0]].append((name, "CLK"))
                pins["CLK"] = leaf[0]
            netlist_cells.append((master, name, pins))
        plan_groups.append({"group": number, "box_um": list(box_um), "cells": group_cells, "removed_fill": group_removed})

    # DEF: components, then the new pins and tie nets
    out_lines = []
    components_count = len(layout.components) - len(removed) + len(components)
    in_components = in_nets = False
    nets_count = len(layout.nets) + sum(1 for net in net_pins if net not in layout.nets)
    for line in text.splitlines():
        if line.startswith("COMPONENTS "):
            out_lines.append(f"COMPONENTS {components_count} ;")
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            out_lines += components
            in_components = False
        if in_components and line.startswith("    - ") and line.split()[1] in removed:
            continue
        if line.startswith("NETS "):
            out_lines.append(f"NETS {nets_count} ;")
            in_nets = True
            continue
        if line.startswith("END NETS"):
            for net, pins in net_pins.items():
                if net not in layout.nets:
                    out_lines.append(f"    - {net} " + " ".join(f"( {a} {b} )" for a, b in pins) + " + USE SIGNAL ;")
            in_nets = False
        if in_nets and line.startswith("    - ") and line.split()[1] in net_pins:
            net = line.split()[1]
            line = f"    - {net} " + " ".join(f"( {a} {b} )" for a, b in net_pins[net]) + line[len(f"    - {net}"):]
        out_lines.append(line)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "final.def").write_text("\n".join(out_lines) + "\n")

    # Netlist: tie wires and spare cells before the end of the module
    netlist = args.netlist.read_text()
    end = netlist.rindex("endmodule")
    added = [f" wire {net};" for net in net_pins if net not in layout.nets]
    for master, name, pins in netlist_cells:
        added.append(f" {master} {name} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    (args.out / "final.v").write_text(netlist[:end] + "\n".join(added) + "\n" + netlist[end:])

    plan = {"level": layout.design, "box_um": BOX_SITES * site / units, "bound_um": args.bound,
            "bound_rules": [{"x_min_um": float(rule.split(":")[0]), "bound_um": float(rule.split(":")[1]),
                             "reason": "fixture"} for rule in args.bound_rule],
            "exclusions": [{"rect_um": list(box), "reason": reason} for box, reason in keepouts],
            "groups": plan_groups, "cells_per_group": spares.CELLS_PER_GROUP}
    (args.out / "spare_plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"{len(groups)} groups, {len(removed)} fill cells removed, {len(leaves)} leaves with room, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
