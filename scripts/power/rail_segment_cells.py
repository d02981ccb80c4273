#!/usr/bin/env python3
# =============================================================================
# rail_segment_cells.py : cells that feed one supply rail segment
# =============================================================================
"""Names the cells whose supply pins draw their current through one item of
the current density check, a point on a horizontal rail, and holds their sum
against the grid solver's current there.

Exit 0 when both checks hold, 1 when one fails, 2 when an input is missing.
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

SPAN_LISTED = 1
ORIENTATIONS = ("N", "S", "FN", "FS")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def read_tech(path):
    """Sheet resistance of routing layers, resistance per cut of cut layers, layer order, and
    the rectangles of each via by layer."""
    sheet, per_cut, order, vias = {}, {}, [], {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and via is None and len(words) == 2:
                layer = words[1]
                order.append(layer)
            elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
                sheet[layer] = float(words[2])
            elif layer and words[0] == "RESISTANCE":
                per_cut[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and layer is None and via is None:
                via = words[1]
                vias[via] = defaultdict(int)
                via_layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer:
                vias[via][via_layer] += 1
            elif via and words[:2] == ["END", via]:
                via = None
    if not sheet:
        raise CannotRun(f"{path} states no RESISTANCE RPERSQ")
    return sheet, per_cut, order, vias


def read_cells(paths):
    """{master: (width, height, class, {pin: (use, [(layer, rect)])})}"""
    cells = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    cells[macro] = [0.0, 0.0, "", {}]
                elif macro and words[0] == "CLASS" and pin is None:
                    cells[macro][2] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "SIZE":
                    cells[macro][0], cells[macro][1] = float(words[1]), float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro][3][pin] = ["", []]
                elif macro and pin and words[0] == "USE":
                    cells[macro][3][pin][0] = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    cells[macro][3][pin][1].append((layer, tuple(map(float, words[1:5]))))
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return cells


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def statements(path, section):
    """The statements of one DEF section, each joined onto one line."""
    inside, text = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []
    if not inside:
        raise CannotRun(f"{path} has no {section} section")


def read_def(path, net_name):
    units = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if not units:
        raise CannotRun(f"{path} states no UNITS DISTANCE MICRONS")

    vias = {}
    try:
        for text in statements(path, "VIAS"):
            words = text.split()
            name = words[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if layers:
                cuts = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
                vias[name] = (layers[1], layers[2], layers[3], cuts)
            else:
                rects = defaultdict(int)
                for layer in re.findall(r"\+ RECT (\S+)", text):
                    rects[layer] += 1
                vias[name] = ("", "", "", dict(rects))
    except CannotRun:
        pass

    components = []
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            components.append((match[1].replace("\\", ""), match[2], int(match[3]) / units,
                               int(match[4]) / units, match[5]))

    wires, via_points = [], []
    for text in statements(path, "SPECIALNETS"):
        if not text.startswith(f"- {net_name} "):
            continue
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
            words = piece.replace("+ SHAPE", "").split()
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1]) / units
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
            after = piece.rsplit(")", 1)[-1].split()
            coordinates, last = [], None
            for x, y in points:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                coordinates.append((x, y))
                last = (x, y)
            if after and after[0] not in (";", "+") and coordinates:
                via_points.append((after[0], coordinates[-1]))
            elif len(coordinates) >= 2:
                for start, end in zip(coordinates, coordinates[1:]):
                    wires.append((layer, width, start, end))
    if not wires:
        raise CannotRun(f"{path} has no special wires of {net_name}")
    return components, wires, via_points, vias


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def placed(rect, width, height, orientation, x, y):
    x0, y0, x1, y1 = rect
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        box = (x0, height - y1, x1, height - y0)
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def via_layers(name, def_vias, tech_vias, order, per_cut):
    """(bottom, [(cut layer, cuts)]) of one via."""
    if name in def_vias and def_vias[name][0]:
        bottom, cut, _, cuts = def_vias[name]
        return bottom, [(cut, cuts)]
    if name in def_vias:
        layers = def_vias[name][3]
    elif name in tech_vias:
        layers = tech_vias[name]
    else:
        raise CannotRun(f"via {name} is defined in neither the DEF nor the technology LEF")
    cut_layers = [(layer, count) for layer, count in layers.items() if layer in per_cut]
    if not cut_layers:
        raise CannotRun(f"via {name} has no cut on a layer with a resistance")
    lowest = min(order.index(layer) for layer, _ in cut_layers)
    return order[lowest - 1], cut_layers


# -----------------------------------------------------------------------------
# Rail as a line of resistors
# -----------------------------------------------------------------------------
def solve_tridiagonal(lower, diagonal, upper, right):
    size = len(diagonal)
    c, d = [0.0] * size, [0.0] * size
    c[0], d[0] = upper[0] / diagonal[0], right[0] / diagonal[0]
    for i in range(1, size):
        pivot = diagonal[i] - lower[i] * c[i - 1]
        c[i] = upper[i] / pivot if i < size - 1 else 0.0
        d[i] = (right[i] - lower[i] * d[i - 1]) / pivot
    result = [0.0] * size
    result[-1] = d[-1]
    for i in range(size - 2, -1, -1):
        result[i] = d[i] - c[i] * result[i + 1]
    return result


def transfer(positions, conductance_per_um, grounds, edge):
    """Part of a unit current fed into each node that crosses one edge towards +x."""
    size = len(positions)
    lower, diagonal, upper = [0.0] * size, [0.0] * size, [0.0] * size
    for i in range(size - 1):
        conductance = conductance_per_um / (positions[i + 1] - positions[i])
        diagonal[i] += conductance
        diagonal[i + 1] += conductance
        upper[i] = -conductance
        lower[i + 1] = -conductance
    for i, conductance in grounds.items():
        diagonal[i] += conductance
    right = [0.0] * size
    right[edge], right[edge + 1] = 1.0, -1.0
    response = solve_tridiagonal(lower, diagonal, upper, right)
    conductance = conductance_per_um / (positions[edge + 1] - positions[edge])
    return [conductance * value for value in response]


# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------
def analysis_currents(path, layer, upper_layer, rail, query):
    """The solver's current in the rail at the query point, and the sum over the rail's vias."""
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    x_min, x_max, y, width = rail
    best, via_currents = None, []
    with open(path) as stream:
        if stream.readline().strip() != header:
            raise CannotRun(f"{path} does not start with the solver's header")
        for row in csv.reader(stream):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], \
                    *map(float, row[4:7])
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: unreadable row {row}")
            if layer0 == layer1 == layer and abs(y0 - y) <= width / 2 and abs(y1 - y) <= width / 2:
                low, high = min(x0, x1), max(x0, x1)
                if low <= query <= high and high > low:
                    distance = abs((low + high) / 2 - query)
                    if best is None or distance < best[0]:
                        best = (distance, amperes, low, high)
            elif {layer0, layer1} == {layer, upper_layer}:
                # The solver can merge the rail's end of a via into a cell pin's
                # node beside the rail, so the via is found by its upper end.
                x_via, y_via = (x1, y1) if layer0 == layer else (x0, y0)
                if abs(y_via - y) <= width / 2 and x_min <= x_via <= x_max:
                    via_currents.append((x_via, amperes))
    if best is None:
        raise CannotRun(f"{path} has no {layer} resistor at x = {query:g} um on the rail at y = {y:g} um")
    if not via_currents:
        raise CannotRun(f"{path} has no {layer}-{upper_layer} row on the rail at y = {y:g} um")
    return best, via_currents


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if "instance" not in header or not ({"total_w", "watts"} & set(header)):
            raise CannotRun(f"{path} has neither a total_w nor a watts column")
        name_column = header.index("instance")
        power_column = header.index("total_w" if "total_w" in header else "watts")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_column].replace("\\", "")] = float(fields[power_column])
    if not power:
        raise CannotRun(f"{path} holds no instance")
    return power


def unit(name):
    split = max(name.rfind("/"), name.rfind("."))
    return name[:split] if split > 0 and "[" not in name[:split] else "-"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", required=True, help="technology LEF with resistances")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--net", required=True, help="supply net of the item")
    parser.add_argument("--layer", required=True, help="routing layer of the item")
    parser.add_argument("--at", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="location of the item in um, as current_density.py prints it")
    parser.add_argument("--current", required=True, help="the solver's current file of the net")
    parser.add_argument("--power", required=True, help="instance power table of the analysis")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the analysis")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--limit", type=float, default=1.0, help="DC limit of the layer in mA per um of width")
    parser.add_argument("--tolerance-pct", type=float, default=15.0,
                        help="allowed difference of the cells' current at the item from the solver's")
    parser.add_argument("--row-tolerance-pct", type=float, default=2.0,
                        help="allowed difference of the rail's cells from its vias' current")
    parser.add_argument("--run", default="", help="words naming the run, printed in the first line")
    parser.add_argument("--out", help="table written here as well")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    say(f"# generated by scripts/power/rail_segment_cells.py from {args.layout}, {args.current} and "
        f"{args.power}{' (' + args.run + ')' if args.run else ''}")
    try:
        for path in [args.layout, args.lef, *args.lefs, args.current, args.power]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        sheet, per_cut, order, tech_vias = read_tech(args.lef)
        if args.layer not in sheet:
            raise CannotRun(f"the technology LEF gives no sheet resistance of {args.layer}")
        upper_layer = order[order.index(args.layer) + 2]
        cells = read_cells(args.lefs)
        components, wires, via_points, def_vias = read_def(args.layout, args.net)
        power = read_power(args.power)

        # ---------------------------------------------------------------------
        # Rail and via stacks
        # ---------------------------------------------------------------------
        x, y = args.at
        rail = None
        for layer, width, (x0, y0), (x1, y1) in wires:
            if layer == args.layer and y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and abs(y - y0) <= width / 2:
                if rail is None or width > rail[3]:
                    rail = (min(x0, x1), max(x0, x1), y0, width)
        if rail is None:
            raise CannotRun(f"no horizontal {args.layer} wire of {args.net} holds ({x:g}, {y:g})")
        x_min, x_max, rail_y, rail_width = rail

        stacks = defaultdict(float)
        bottoms = set()
        for name, point in via_points:
            bottom, cut_layers = via_layers(name, def_vias, tech_vias, order, per_cut)
            for cut, cuts in cut_layers:
                if cut not in per_cut:
                    raise CannotRun(f"the technology LEF gives no resistance of {cut}")
                stacks[point] += per_cut[cut] / cuts
            if bottom == args.layer:
                bottoms.add(point)
        vias = sorted((px, stacks[(px, py)]) for px, py in bottoms
                      if abs(py - rail_y) <= rail_width / 2 and x_min <= px <= x_max)
        if not vias:
            raise CannotRun(f"the rail at y = {rail_y:g} um has no via")

        # ---------------------------------------------------------------------
        # Cells on the rail
        # ---------------------------------------------------------------------
        use = "GROUND" if args.net.upper().startswith("VSS") or args.net.upper().startswith("GND") else "POWER"
        rail_box = (x_min, rail_y - rail_width / 2, x_max, rail_y + rail_width / 2)
        on_rail, missing = [], []
        for name, master, cx, cy, orientation in components:
            if cy > rail_y + 1e-6 or master not in cells:
                continue
            width, height, kind, pins = cells[master]
            if cy + height < rail_y - 1e-6:
                continue
            if orientation not in ORIENTATIONS:
                raise CannotRun(f"{name} is placed {orientation}, which this script does not turn")
            bar = None
            for pin_use, shapes in pins.values():
                if pin_use != use:
                    continue
                for layer, rect in shapes:
                    box = placed(rect, width, height, orientation, cx, cy)
                    if layer == args.layer and box[0] < rail_box[2] and box[2] > rail_box[0] \
                            and box[1] < rail_box[3] and box[3] > rail_box[1]:
                        if bar is None or box[2] - box[0] > bar[2] - bar[0]:
                            bar = box
            if bar is None:
                continue
            if name in power:
                watts = power[name]
            elif kind in ("CORE SPACER", "CORE WELLTAP") or "ANTENNACELL" in kind:
                watts = 0.0
            else:
                missing.append(name)
                continue
            amperes = watts * args.scale / args.supply
            on_rail.append([name, master, (bar[0] + bar[2]) / 2, cy, watts, amperes, 0.0])
        if missing:
            raise CannotRun(f"{len(missing)} cells on the rail have no power in {args.power}, first {missing[0]}")
        if not on_rail:
            raise CannotRun(f"no cell draws from the rail at y = {rail_y:g} um")

        (_, solver_amperes, low, high), via_currents = analysis_currents(
            args.current, args.layer, upper_layer, rail, x)
    except (CannotRun, OSError, ValueError) as error:
        say(f"FAIL rail segment cannot be traced: {error}")
        if args.out:
            with open(args.out, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        return 2

    # -------------------------------------------------------------------------
    # Shares of the cells at the item
    # -------------------------------------------------------------------------
    positions = sorted({x_min, x_max, x, *(via[0] for via in vias), *(cell[2] for cell in on_rail)})
    index = {position: i for i, position in enumerate(positions)}
    grounds = defaultdict(float)
    for position, ohms in vias:
        grounds[index[position]] += 1.0 / ohms
    conductance_per_um = rail_width / sheet[args.layer]
    edge = index[x] if index[x] < len(positions) - 1 else index[x] - 1
    shares = transfer(positions, conductance_per_um, grounds, edge)
    for cell in on_rail:
        cell[6] = cell[5] * shares[index[cell[2]]]
    model = sum(cell[6] for cell in on_rail)
    solver = solver_amperes * args.scale
    cells_total = sum(cell[5] for cell in on_rail)
    vias_total = sum(amperes for _, amperes in via_currents) * args.scale
    # The rail meets only its cells and its vias, so whatever the solver does
    # with the cells' pin shapes, this much crosses the item in all.
    crossing = sum(cell[5] for cell in on_rail if cell[2] < x) \
        - args.scale * sum(amperes for position, amperes in via_currents if position < x)

    west = max((i for i, via in enumerate(vias) if via[0] <= x), default=None)
    east = min((i for i, via in enumerate(vias) if via[0] > x), default=None)
    span = (vias[west][0] if west is not None else x_min, vias[east][0] if east is not None else x_max)
    listed_from = vias[west - SPAN_LISTED][0] if west is not None and west >= SPAN_LISTED else x_min
    listed_to = vias[east + SPAN_LISTED][0] if east is not None and east + SPAN_LISTED < len(vias) else x_max

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    stack_ohms = sorted({round(ohms, 3) for _, ohms in vias})
    say(f"Rail: {args.net} {args.layer} at y = {rail_y:g} um, {x_min:g} to {x_max:g} um, {rail_width:g} um wide, "
        f"{len(vias)} via stacks of {', '.join(f'{ohms:g}' for ohms in stack_ohms)} ohm, "
        f"{len(on_rail)} cells on it")
    say(f"Segment: between the via stacks at {span[0]:g} and {span[1]:g} um "
        f"({span[1] - span[0]:.2f} um), item at x = {x:g} um")
    say(f"Current at {args.scale:g} x power. A share is the part of a cell's current that crosses the item, "
        f"positive for cells on its -x side.")
    say("")
    say(f"{'instance':<46} {'master':<20} {'unit':<14} {'x um':>9} {'power uW':>9} {'current uA':>10} "
        f"{'share uA':>9}")
    listed = [cell for cell in on_rail if listed_from <= cell[2] <= listed_to]
    for name, master, position, row_y, watts, amperes, share in sorted(listed, key=lambda cell: cell[2]):
        side = "" if row_y >= rail_y - 1e-6 else " (row below)"
        say(f"{name + side:<46} {master:<20} {unit(name):<14} {position:9.2f} {1e6 * watts:9.3f} "
            f"{1e6 * amperes:10.3f} {1e6 * share:9.3f}")
    rest = [cell for cell in on_rail if not listed_from <= cell[2] <= listed_to]
    say(f"{'rest of the rail, ' + str(len(rest)) + ' cells':<46} {'':<20} {'':<14} {'':>9} "
        f"{1e6 * sum(cell[4] for cell in rest):9.3f} {1e6 * sum(cell[5] for cell in rest):10.3f} "
        f"{1e6 * sum(cell[6] for cell in rest):9.3f}")
    say("")
    say("Largest shares:")
    for name, master, position, _, _, amperes, share in sorted(on_rail, key=lambda cell: -abs(cell[6]))[:8]:
        say(f"  {name:<44} {master:<20} {position:9.2f} um {1e6 * share:8.3f} uA of {1e6 * amperes:.3f} uA")
    say("")

    limit_share = lambda amperes: 100 * 1e3 * abs(amperes) / rail_width / args.limit
    say(f"Cells through the item:  {1e6 * model:9.3f} uA, {limit_share(model):5.1f}% of the LEF limit")
    say(f"Solver at the item:      {1e6 * solver:9.3f} uA, {limit_share(solver):5.1f}% of the LEF limit "
        f"(resistor {low:g} to {high:g} um)")
    say(f"Solver across the rail:  {1e6 * abs(crossing):9.3f} uA, {limit_share(crossing):5.1f}% of the LEF limit "
        f"(cells on the -x side less the current of their vias, rail and pin shapes together)")
    say(f"Cells on the rail:       {1e6 * cells_total:9.3f} uA; solver through its {len(via_currents)} via rows: "
        f"{1e6 * vias_total:.3f} uA")
    say(f"Model: the rail as {args.layer} of {sheet[args.layer]:g} ohm per square, each cell drawing at the "
        f"middle of its supply bar, each via stack to an ideal strap")

    row_difference = 100 * abs(vias_total - cells_total) / vias_total if vias_total else 100.0
    row_verdict = "PASS" if row_difference <= args.row_tolerance_pct else "FAIL"
    say(f"{row_verdict} rail sum: the cells on the rail draw {1e6 * cells_total:.3f} uA and its vias carry "
        f"{1e6 * vias_total:.3f} uA in the solver, {row_difference:.1f}% apart (tolerance {args.row_tolerance_pct:g}%)")
    difference = 100 * abs(abs(solver) - abs(model)) / abs(solver) if solver else 100.0
    verdict = "PASS" if difference <= args.tolerance_pct else "FAIL"
    say(f"{verdict} segment sum: the cells give {1e6 * abs(model):.3f} uA at ({x:g}, {y:g}) and the solver "
        f"{1e6 * abs(solver):.3f} uA, {difference:.1f}% apart (tolerance {args.tolerance_pct:g}%)")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 0 if verdict == row_verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
