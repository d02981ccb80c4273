#!/usr/bin/env python3
# =============================================================================
# current_density.py : supply current density against the LEF limits
# =============================================================================
"""Current of every supply strap and via, scaled to the analysed power, against
a share of the technology LEF's DC current limits.

Reads the grid solver's current files (one row per resistor, in amperes) and
the supply shapes of the same layout, written by supply_shapes.tcl. A metal
segment's density is its current over the width of the shape that holds it; a
via's is the current of all its rows over its cuts. Exit 0 when every item is
within the limit, 1 when one is not, 2 when the check cannot run.
"""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import grid_map  # noqa: E402

BIN_UM = 20.0
# The solver merges nodes up to 10 um apart, so a via's row can sit that far
# from the via itself.
VIA_REACH_UM = 10.0


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def lef_limits(path):
    """{layer: (kind, DC limit)}, in mA per um of width for metal and mA per cut for cuts."""
    limits, layer, kind = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and len(words) == 2:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1].rstrip(";")
            elif layer and words[0] == "DCCURRENTDENSITY":
                if len(words) < 3 or words[1] != "AVERAGE" or not re.fullmatch(r"[\d.]+", words[2]):
                    raise CannotRun(f"{path}: DCCURRENTDENSITY of {layer} is a table, which this check does not read")
                limits[layer] = (kind, float(words[2]))
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not limits:
        raise CannotRun(f"{path} states no DCCURRENTDENSITY")
    return limits


def dump_shapes(layout, lefs, out):
    env = dict(os.environ, SHAPES_DEF=layout, SHAPES_LEFS=" ".join(lefs), SHAPES_OUT=out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "supply_shapes.tcl")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        raise CannotRun(f"the supply shapes of {layout} could not be read:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


class Shapes:
    """Supply wires, pins and vias of one net, binned for lookup."""

    def __init__(self):
        self.boxes = defaultdict(list)
        self.bins = defaultdict(list)
        self.vias = []
        self.via_bins = defaultdict(list)

    def keys(self, x0, y0, x1, y1):
        for column in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for row in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                yield column, row

    def add_box(self, layer, box):
        index = len(self.boxes[layer])
        self.boxes[layer].append(box)
        for key in self.keys(*box):
            self.bins[layer, key].append(index)

    def add_via(self, cut, bottom, top, box, cuts):
        index = len(self.vias)
        self.vias.append([cut, box, cuts, 0.0])
        x0, y0, x1, y1 = box
        for key in self.keys(x0 - VIA_REACH_UM, y0 - VIA_REACH_UM, x1 + VIA_REACH_UM, y1 + VIA_REACH_UM):
            self.via_bins[bottom, top, key].append(index)

    def width(self, layer, x0, y0, x1, y1):
        """Width of the shape that carries a segment, or None where no shape holds its middle."""
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        key = (int(middle[0] // BIN_UM), int(middle[1] // BIN_UM))
        holding, both = [], []
        for index in self.bins.get((layer, key), ()):
            box = self.boxes[layer][index]
            if inside(middle, box):
                holding.append(box)
                if inside((x0, y0), box) and inside((x1, y1), box):
                    both.append(box)
        if not holding:
            return None
        return max(min(box[2] - box[0], box[3] - box[1]) for box in (both or holding))

    def via(self, bottom, top, points):
        """The via of these layers nearest to the row's nodes."""
        best, best_distance = None, VIA_REACH_UM
        for x, y in points:
            key = (int(x // BIN_UM), int(y // BIN_UM))
            for index in self.via_bins.get((bottom, top, key), ()):
                distance = gap((x, y), self.vias[index][1])
                if distance <= best_distance:
                    best, best_distance = index, distance
        return best


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


def gap(point, box):
    return math.hypot(max(box[0] - point[0], 0, point[0] - box[2]), max(box[1] - point[1], 0, point[1] - box[3]))


def read_shapes(path):
    nets, pairs = defaultdict(Shapes), set()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("wire", "viametal", "pin") and len(fields) == 7:
                nets[fields[1]].add_box(fields[2], tuple(map(float, fields[3:7])))
            elif fields[0] == "cellpin" and len(fields) == 7:
                nets[fields[1]].add_box("cell " + fields[2], tuple(map(float, fields[3:7])))
            elif fields[0] == "via" and len(fields) == 10:
                nets[fields[1]].add_via(fields[2], fields[3], fields[4], tuple(map(float, fields[5:9])), int(fields[9]))
                pairs.add((fields[3], fields[4]))
            else:
                raise CannotRun(f"{path}: unreadable line {line.strip()!r}")
    if not nets:
        raise CannotRun(f"{path} holds no supply shape")
    return nets, pairs


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def judge(net, path, shapes, pairs, limits, scale, items, skipped):
    """Adds an item for every metal segment and via of one current file."""
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    unplaced = []
    with open(path) as stream:
        if stream.readline().strip() != header:
            raise CannotRun(f"{path} does not start with the solver's header")
        rows = 0
        for row in csv.reader(stream):
            rows += 1
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: unreadable row {row}")
            milliamperes = abs(amperes) * scale * 1e3
            if layer0 == layer1:
                if x0 == x1 and y0 == y1:
                    skipped["terminal"] += 1
                    continue
                width = shapes.width(layer0, x0, y0, x1, y1)
                if width is None and shapes.width("cell " + layer0, x0, y0, x1, y1):
                    # inside a standard cell's own pin, which is the cell's metal
                    skipped["cell pin"] += 1
                    continue
                if width is None or width <= 0:
                    unplaced.append((milliamperes, f"{layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"))
                    continue
                if layer0 not in limits:
                    raise CannotRun(f"the technology LEF states no DC limit for {layer0}")
                density = milliamperes / width
                items.append((density / limits[layer0][1], net, layer0, (x0 + x1) / 2, (y0 + y1) / 2,
                              f"{density:.3f} mA/um over {width:g} um"))
            elif (layer0, layer1) in pairs or (layer1, layer0) in pairs:
                bottom, top = (layer0, layer1) if (layer0, layer1) in pairs else (layer1, layer0)
                index = shapes.via(bottom, top, [(x0, y0), (x1, y1)])
                if index is None:
                    unplaced.append((milliamperes, f"{layer0}-{layer1} at ({x0:g}, {y0:g})"))
                    continue
                shapes.vias[index][3] += milliamperes
            else:
                # an instance's pins joined to its own node, not metal
                skipped["terminal"] += 1
    if rows == 0:
        raise CannotRun(f"{path} holds no resistor")
    for cut, box, cuts, milliamperes in shapes.vias:
        if cut not in limits:
            raise CannotRun(f"the technology LEF states no DC limit for {cut}")
        per_cut = milliamperes / cuts
        items.append((per_cut / limits[cut][1], net, cut, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                      f"{per_cut:.3f} mA per cut, {cuts} cuts"))
    return unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--current", action="append", required=True, metavar="NET=FILE",
                        help="the solver's current file of one net")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--shapes", help="supply shapes written by supply_shapes.tcl")
    source.add_argument("--layout", help="DEF of the analysed layout; its shapes are read here")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEFs for --layout, technology first")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the analysis")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF limit allowed")
    parser.add_argument("--power", help="words for the analysed power; default: the scale")
    parser.add_argument("--worst", type=int, default=15, help="items listed")
    parser.add_argument("--map", help="PNG of the worst share of the limit at each place")
    parser.add_argument("--work", default=".", help="folder for the shapes of --layout")
    parser.add_argument("--label", default="", help="name printed with the result")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""
    power = args.power or f"{args.scale:g} x power"

    try:
        limits = lef_limits(args.lef)
        shapes_file = args.shapes
        if args.layout:
            os.makedirs(args.work, exist_ok=True)
            shapes_file = os.path.join(args.work, "supply_shapes.tsv")
            dump_shapes(args.layout, args.lefs or [args.lef], shapes_file)
        nets, pairs = read_shapes(shapes_file)
        items, unplaced, skipped = [], [], defaultdict(int)
        for entry in args.current:
            net, _, path = entry.partition("=")
            if not path or not os.path.exists(path):
                raise CannotRun(f"no current file for {net}: {path or entry}")
            if net not in nets:
                raise CannotRun(f"the layout has no supply shapes of {net}")
            unplaced += judge(net, path, nets[net], pairs, limits, args.scale, items, skipped)
        if not items:
            raise CannotRun("no strap or via carries current")
    except (CannotRun, OSError) as error:
        print(f"FAIL {label}current density cannot be checked: {error}")
        return 2

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    items.sort(key=lambda item: -item[0])
    print(f"{label}{len(items)} straps and vias at {power}; left out: "
          f"{skipped['terminal']} joints of a pin to its instance, {skipped['cell pin']} segments inside cell pins")
    print(f"{'share':>7}  {'net':<4} {'layer':<10} {'x um':>9} {'y um':>9}  current")
    for share, net, layer, x, y, text in items[:args.worst]:
        print(f"{100 * share:6.1f}%  {net:<4} {layer:<10} {x:9.2f} {y:9.2f}  {text}")
    print("LEF DC limits: " + ", ".join(
        f"{layer} {limit:g} {'mA per cut' if kind == 'CUT' else 'mA/um'}" for layer, (kind, limit) in limits.items()))
    worst_by_layer = {}
    for share, net, layer, *_ in items:
        worst_by_layer.setdefault(layer, share)
    print("worst by layer: " + ", ".join(f"{layer} {100 * share:.1f}%" for layer, share in sorted(worst_by_layer.items())))

    if args.map:
        width = max(item[3] for item in items) * 1.02
        height = max(item[4] for item in items) * 1.02
        points = [(x, y, share) for share, _, _, x, y, _ in items]
        grid_map.heat_map(args.map, (width, height), points, 0.0, args.share,
                          marks=[(items[0][3], items[0][4])])
        print(f"map: {args.map} (colour scale 0 to {100 * args.share:.0f}% of the LEF limit, worst item marked)")

    if unplaced:
        unplaced.sort(reverse=True)
        print(f"FAIL {label}{len(unplaced)} resistors lie on no supply shape, largest {unplaced[0][0]:.3g} mA "
              f"at {unplaced[0][1]}")
        return 2
    share, net, layer, x, y, text = items[0]
    verdict = "PASS" if share <= args.share else "FAIL"
    print(f"{verdict} {label}current density {100 * share:.1f}% of the LEF limit "
          f"(limit {100 * args.share:.0f}%) at {power}, {net} {layer} ({x:.1f}, {y:.1f}) {text}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
