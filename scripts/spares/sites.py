#!/usr/bin/env python3
# =============================================================================
# sites.py : spare group sites from a routed layout's fill
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

FILL_MASTERS = ("sg13g2_fill_1", "sg13g2_fill_2")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")

# Group contents, widest first for packing
GROUP = [("sdfrbpq_1", 2), ("mux2_1", 1), ("xor2_1", 1), ("buf_4", 1), ("a21oi_1", 1),
         ("o21ai_1", 1), ("nand2_1", 2), ("nor2_1", 2), ("inv_2", 2), ("tielo", 4), ("tiehi", 1)]

# Pins that take a wire: the tied inputs, the flops' clock and the ties'
# outputs. Outputs of the spares stay open.
WIRED_PINS = {"sdfrbpq_1": ["D", "SCD", "SCE", "RESET_B", "CLK"], "nand2_1": ["A", "B"], "nor2_1": ["A", "B"],
              "a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"], "mux2_1": ["A0", "A1", "S"],
              "xor2_1": ["A", "B"], "inv_2": ["A"], "buf_4": ["A"], "tielo": ["L_LO"], "tiehi": []}

# A via onto a pin needs this much room from other nets' Metal2, in x and y
PIN_CLEARANCE = (0.46, 0.2)
BIN = 10.0

GUIDE_LAYERS = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


class SiteError(Exception):
    pass


def read_lef(paths):
    """Cell sizes, and the Metal1 shapes of each cell's signal pins."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        master = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif master and pin and layer == "Metal1" and words[:1] == ["RECT"]:
                pins[master].setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
            elif master and pin and words[:2] == ["END", pin]:
                pin = layer = None
            elif master and words[:2] == ["END", master]:
                master = None
    return sizes, pins


def read_wiring(text, units):
    """Metal1 and Metal2 shapes of the routed signal nets, by row band: wire
    boxes at their width and a pad at each via that lands on either layer."""
    widths = {"Metal1": 0.16, "Metal2": 0.2}
    pad = 0.19
    shapes = {"Metal1": [], "Metal2": []}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for statement in re.findall(r"(?:ROUTED|NEW) (Metal\d|TopMetal\d) ([^\n]*)", body):
        layer, rest = statement
        tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) / units for v in tokens[index + 2:close])
                if layer in shapes:
                    shapes[layer].append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL", "+"):
                index += 1
            elif token == ";":
                index += 1
            else:
                via = re.match(r"Via(\d)", token)
                if via:
                    below = f"Metal{via.group(1)}"
                    above = f"Metal{int(via.group(1)) + 1}"
                    for pad_layer in (below, above):
                        if pad_layer in shapes:
                            shapes[pad_layer].append((last[0] - pad, last[1] - pad, last[0] + pad, last[1] + pad))
                index += 1
        if layer in shapes:
            half = widths[layer] / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        rows.append({"name": match.group(1), "x": int(match.group(3)), "y": int(match.group(4)),
                     "orient": match.group(5), "count": int(match.group(6)), "step": int(match.group(7))})
    body = text[text.index("\nCOMPONENTS ") + 1:text.index("\nEND COMPONENTS")]
    components = []
    pending = ""
    for line in body.splitlines()[1:]:
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", pending)
        if not match:
            raise SiteError(f"unparsed component: {pending.strip()}")
        components.append({"name": match.group(1), "master": match.group(2), "x": int(match.group(4)),
                           "y": int(match.group(5)), "orient": match.group(6)})
        pending = ""
    if pending.strip():
        raise SiteError(f"unparsed component: {pending.strip()}")
    return units, die, rows, components


def read_guides(path, units, gcell):
    usage = defaultdict(int)
    net_rects = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in GUIDE_LAYERS:
                x1, y1, x2, y2 = (int(v) / units for v in words[:4])
                net_rects.append((x1, y1, x2, y2, words[4]))
            elif words == [")"]:
                seen = set()
                for x1, y1, x2, y2, layer in net_rects:
                    for gx in range(int(x1 // gcell), int((x2 - 1e-6) // gcell) + 1):
                        for gy in range(int(y1 // gcell), int((y2 - 1e-6) // gcell) + 1):
                            seen.add((gx, gy, layer))
                for key in seen:
                    usage[key] += 1
                net_rects = []
    ratio = defaultdict(float)
    for (gx, gy, layer), count in usage.items():
        tracks = gcell / GUIDE_LAYERS[layer]
        ratio[(gx, gy)] = max(ratio[(gx, gy)], count / tracks)
    return ratio


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=int, required=True,
                        help="groups at least; more are added while a logic cell is over its bound")
    parser.add_argument("--max-groups", type=int, required=True)
    parser.add_argument("--bound", type=float, required=True)
    parser.add_argument("--bound-rule", nargs=3, action="append", default=[],
                        metavar=("X_MIN_UM", "BOUND_UM", "REASON"))
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--channels", action="store_true",
                        help="keep out of the channels inside an array of one master's instances")
    parser.add_argument("--keep-out", nargs=5, action="append", default=[],
                        metavar=("X1", "Y1", "X2", "Y2", "REASON"))
    parser.add_argument("--trial", action="store_true", help="report cells over the bound, but pass")
    parser.add_argument("--box-sites", type=int, default=63)
    parser.add_argument("--box-rows", type=int, default=8)
    parser.add_argument("--congestion-quantile", type=float, default=0.75,
                        help="boxes busier than this share of all boxes are used only where the bound needs them")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="the spare cells and removed fill, for the insertion session")
    args = parser.parse_args()

    sizes, lef_pins = read_lef(args.lef)
    units, die, rows, components = read_def(args.def_path)
    wiring = read_wiring(Path(args.def_path).read_text(), units)
    missing = {c["master"] for c in components} - set(sizes)
    if missing:
        raise SiteError(f"no LEF size for {sorted(missing)}")
    site = rows[0]["step"] / units
    box_width = args.box_sites * site

    # Keep-outs
    exclusions = []
    macros = [c for c in components if not c["master"].startswith("sg13g2_")]
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = macro["x"] / units, macro["y"] / units
        exclusions.append({"rect_um": [x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo],
                           "reason": f"{macro['name']} ({macro['master']}) and its {args.halo:g} um halo"})
    if args.channels:
        by_master = defaultdict(list)
        for macro, exclusion in zip(macros, list(exclusions)):
            by_master[macro["master"]].append(exclusion["rect_um"])
        for master, rects in by_master.items():
            if len(rects) > 1:
                exclusions.append({"rect_um": [min(r[0] for r in rects), min(r[1] for r in rects),
                                               max(r[2] for r in rects), max(r[3] for r in rects)],
                                   "reason": f"the channels between the {master} instances"})
    for x1, y1, x2, y2, reason in args.keep_out:
        exclusions.append({"rect_um": [float(x1), float(y1), float(x2), float(y2)], "reason": reason})

    # Rows and their fill runs
    row_index = {}
    for number, row in enumerate(sorted(rows, key=lambda r: (r["y"], r["x"]))):
        row_index.setdefault(row["y"], []).append(row)
    row_ys = sorted(row_index)
    row_height = (row_ys[1] - row_ys[0]) / units
    cells_by_row = defaultdict(list)
    for cell in components:
        if cell["master"].startswith("sg13g2_") and cell["y"] in row_index:
            cells_by_row[cell["y"]].append(cell)
    runs_by_row = {}
    for y, cells in cells_by_row.items():
        cells.sort(key=lambda c: c["x"])
        runs = []
        current = None
        for cell in cells:
            width = round(sizes[cell["master"]][0] * units)
            if cell["master"] in FILL_MASTERS:
                if current and current["x2"] == cell["x"]:
                    current["x2"] += width
                    current["fills"].append(cell)
                else:
                    current = {"x1": cell["x"], "x2": cell["x"] + width, "fills": [cell]}
                    runs.append(current)
            else:
                current = None
        runs_by_row[y] = runs

    congestion = read_guides(args.guide, units, args.gcell)

    logic = []
    for cell in components:
        if cell["master"].startswith("sg13g2_") and not NOT_LOGIC.match(cell["master"]):
            width, height = sizes[cell["master"]]
            logic.append((cell["x"] / units + width / 2, cell["y"] / units + height / 2, cell["name"]))

    items = []
    for name, count in GROUP:
        master = "sg13g2_" + name
        for index in range(count):
            items.append((name, index, round(sizes[master][0] * units)))
    group_area = sum(sizes["sg13g2_" + n][0] * sizes["sg13g2_" + n][1] * c for n, c in GROUP)

    # Wiring by bin, for the pin access test
    wiring_bins = {layer: defaultdict(list) for layer in wiring}
    for layer, boxes in wiring.items():
        for shape in boxes:
            for bx in range(int(shape[0] // BIN), int(shape[2] // BIN) + 1):
                for by in range(int(shape[1] // BIN), int(shape[3] // BIN) + 1):
                    wiring_bins[layer][(bx, by)].append(shape)

    def wired(layer, area):
        for bx in range(int(area[0] // BIN), int(area[2] // BIN) + 1):
            for by in range(int(area[1] // BIN), int(area[3] // BIN) + 1):
                for shape in wiring_bins[layer].get((bx, by), ()):
                    if overlaps(shape, area):
                        return True
        return False

    def reachable(name, x, y, orient):
        """True if no other net's Metal1 lies on the cell and every pin that
        takes a wire has room for a via."""
        master = "sg13g2_" + name
        width, height = sizes[master]
        left, bottom = x / units, y / units
        if wired("Metal1", (left + 0.05, bottom + 0.3, left + width - 0.05, bottom + height - 0.3)):
            return False
        for pin in WIRED_PINS[name]:
            for x1, y1, x2, y2 in lef_pins[master].get(pin, []):
                if orient in ("FS", "S"):
                    y1, y2 = height - y2, height - y1
                area = (left + x1 - PIN_CLEARANCE[0], bottom + y1 - PIN_CLEARANCE[1],
                        left + x2 + PIN_CLEARANCE[0], bottom + y2 + PIN_CLEARANCE[1])
                if wired("Metal2", area):
                    return False
        return True

    def pack(box):
        """Place the group's cells on fill wholly inside the box, widest
        first, each at the first place in the rows nearest the box's centre
        where its pins can be reached. Returns the places and the fill cells
        covered, or None."""
        x1, y1, x2, y2 = (round(v * units) for v in box)
        free = []
        for y in row_ys:
            if y < y1 or y + row_height * units > y2 + 1:
                continue
            for run in runs_by_row.get(y, []):
                fills = [f for f in run["fills"] if f["x"] >= x1 and
                         f["x"] + round(sizes[f["master"]][0] * units) <= x2]
                if not fills:
                    continue
                pieces = [[fills[0]]]
                for fill in fills[1:]:
                    last = pieces[-1][-1]
                    if last["x"] + round(sizes[last["master"]][0] * units) == fill["x"]:
                        pieces[-1].append(fill)
                    else:
                        pieces.append([fill])
                for piece in pieces:
                    end = piece[-1]["x"] + round(sizes[piece[-1]["master"]][0] * units)
                    free.append({"y": y, "gaps": [[piece[0]["x"], end]], "fills": piece})
        if sum(g[1] - g[0] for r in free for g in r["gaps"]) < sum(i[2] for i in items):
            return None
        centre = ((y1 + y2) / 2)
        free.sort(key=lambda r: (abs(r["y"] - centre), r["gaps"][0][0]))
        places = []
        step = rows[0]["step"]
        for name, index, width in items:
            placed = False
            for run in free:
                orient = row_index[run["y"]][0]["orient"]
                for gap in run["gaps"]:
                    for x in range(gap[0], gap[1] - width + 1, step):
                        if reachable(name, x, run["y"], orient):
                            places.append((name, index, x, run["y"]))
                            run["gaps"].remove(gap)
                            run["gaps"].extend(g for g in ([gap[0], x], [x + width, gap[1]]) if g[1] > g[0])
                            run["gaps"].sort()
                            placed = True
                            break
                    if placed:
                        break
                if placed:
                    break
            if not placed:
                return None
        covered = []
        for run in free:
            for fill in run["fills"]:
                left = fill["x"]
                right = left + round(sizes[fill["master"]][0] * units)
                if any(p[3] == run["y"] and p[2] < right and left < p[2] + round(sizes["sg13g2_" + p[0]][0] * units)
                       for p in places):
                    covered.append(fill)
        return places, covered

    def blocked(box):
        return any(overlaps(box, e["rect_um"]) for e in exclusions)

    def congested(box):
        cells = [congestion.get((gx, gy), 0.0)
                 for gx in range(int(box[0] // args.gcell), int(box[2] // args.gcell) + 1)
                 for gy in range(int(box[1] // args.gcell), int(box[3] // args.gcell) + 1)]
        return sum(cells) / len(cells)

    # Candidate boxes on a coarse grid of the rows
    candidates = []
    x_origin = min(r["x"] for r in rows)
    x_end = max(r["x"] + r["count"] * r["step"] for r in rows)
    step_sites = 16
    for start in range(0, len(row_ys) - args.box_rows + 1, 2):
        y1 = row_ys[start] / units
        y2 = y1 + args.box_rows * row_height
        for x in range(x_origin, x_end - round(box_width * units) + 1, step_sites * rows[0]["step"]):
            box = (x / units, y1, x / units + box_width, y2)
            if blocked(box):
                continue
            candidates.append(box)

    scores = sorted(congested(box) for box in candidates)
    busy = scores[min(len(scores) - 1, int(args.congestion_quantile * len(scores)))]

    def bound_of(x):
        bound = args.bound
        for x_min, value, _ in args.bound_rule:
            if x >= float(x_min):
                bound = float(value)
        return bound

    chosen = []
    packed_boxes = {}
    rejected = defaultdict(int)

    def usable(box):
        if box not in packed_boxes:
            packed_boxes[box] = pack(box)
            if packed_boxes[box] is None:
                rejected["fill"] += 1
        return packed_boxes[box] is not None

    def distance(cell, box):
        return abs(cell[0] - (box[0] + box[2]) / 2) + abs(cell[1] - (box[1] + box[3]) / 2)

    # Each new group serves the logic cell that is farthest from every group
    # so far. Of the usable boxes within that cell's bound, the one that
    # brings the most uncovered cells within theirs is taken, a quiet box
    # before a busy one.
    import numpy
    xs = numpy.array([c[0] for c in logic])
    ys = numpy.array([c[1] for c in logic])
    limits = numpy.array([bound_of(c[0]) for c in logic])

    def reach(box):
        return numpy.abs(xs - (box[0] + box[2]) / 2) + numpy.abs(ys - (box[1] + box[3]) / 2)

    nearest = numpy.full(len(logic), numpy.inf)
    for count in range(args.max_groups):
        covered = nearest <= limits
        if count >= args.groups and covered.all():
            break
        target = int(numpy.argmax(nearest / limits)) if chosen else int(numpy.argmin(xs + ys))
        cell = logic[target]
        bound = limits[target]
        best = {}
        for box in sorted(candidates, key=lambda b: distance(cell, b)):
            if distance(cell, box) > bound and best:
                break
            if any(overlaps(box, other) for other in chosen) or not usable(box):
                continue
            quiet = congested(box) <= busy
            gain = int(((reach(box) <= limits) & ~covered).sum())
            if quiet not in best or gain > best[quiet][0]:
                best[quiet] = (gain, box)
        if True in best:
            chosen.append(best[True][1])
        elif False in best:
            chosen.append(best[False][1])
            rejected["busy box taken"] += 1
        else:
            raise SiteError(f"no usable box for group {count + 1}")
        nearest = numpy.minimum(nearest, reach(chosen[-1]))

    # Groups that no logic cell needs within its bound are taken out again,
    # the least needed first, down to the count asked for.
    reaches = [reach(box) for box in chosen]
    while len(chosen) > args.groups:
        within = numpy.array([r <= limits for r in reaches])
        count = within.sum(axis=0)
        if (count == 0).any():
            break
        sole = [(int((within[g] & (count == 1)).sum()), g) for g in range(len(chosen))]
        needed, spare = min(sole)
        if needed:
            break
        del chosen[spare], reaches[spare]
        rejected["redundant group"] += 1
    nearest = list(numpy.min(numpy.array(reaches), axis=0))

    worst = max(range(len(logic)), key=lambda i: nearest[i] - bound_of(logic[i][0]))
    over = [i for i in range(len(logic)) if nearest[i] > bound_of(logic[i][0])]

    groups = []
    for number, box in enumerate(sorted(chosen, key=lambda b: (-b[1], b[0])), 1):
        places, covered = pack(box)
        cells = []
        for name, index, x, y in places:
            row = row_index[y][0]
            cells.append({"name": f"spare_g{number:02d}_{name}_{index}", "master": "sg13g2_" + name,
                          "x_um": x / units, "y_um": y / units, "orient": row["orient"]})
        groups.append({"group": number, "box_um": [round(v, 3) for v in box],
                       "congestion": round(congested(box), 3), "cells": cells,
                       "removed_fill": sorted(f["name"] for f in covered)})

    plan = {"level": args.level, "box_um": round(box_width, 3), "bound_um": args.bound,
            "bound_rules": [{"x_min_um": float(x), "bound_um": float(b), "reason": r} for x, b, r in args.bound_rule],
            "exclusions": exclusions, "cells_per_group": sum(c for _, c in GROUP),
            "group_area_um2": round(group_area, 2),
            "worst_distance": {"cell": logic[worst][2], "x_um": round(logic[worst][0], 2),
                               "y_um": round(logic[worst][1], 2), "distance_um": round(nearest[worst], 2),
                               "bound_um": bound_of(logic[worst][0])},
            "busy_score": round(busy, 3), "cells_over_bound": len(over), "logic_cells": len(logic), "groups": groups}
    Path(args.out).write_text(json.dumps(plan, indent=1) + "\n")
    with open(args.cells, "w") as table:
        for group in groups:
            for cell in group["cells"]:
                table.write(f"cell {group['group']} {cell['name']} {cell['master']} "
                            f"{round(cell['x_um'] * units)} {round(cell['y_um'] * units)} {cell['orient']}\n")
            for fill in group["removed_fill"]:
                table.write(f"fill {group['group']} {fill}\n")
    print(f"{args.level}: {len(groups)} groups, {len(groups) * plan['cells_per_group']} cells, "
          f"{sum(len(g['removed_fill']) for g in groups)} fill cells taken out, {len(candidates)} candidate boxes, "
          f"rejected {dict(rejected)}")
    print(f"worst distance {nearest[worst]:.1f} um ({logic[worst][2]} at {logic[worst][0]:.1f}, {logic[worst][1]:.1f}), "
          f"{len(over)} of {len(logic)} logic cells over the bound")
    if over and not args.trial:
        print(f"FAIL {len(over)} logic cells over the bound")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SiteError as error:
        print(f"FAIL {error}")
        sys.exit(1)
