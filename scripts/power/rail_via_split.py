#!/usr/bin/env python3
# =============================================================================
# rail_via_split.py : via stack currents of north-edge rails, two releases
# =============================================================================
"""Compares the current that the via stacks of one supply rail carry in two
sign-off runs, with the cells' current on the segments they serve, and splits
the change of the west stacks' share between the cells and the rail's joined
pin shapes with a model of the rail.

Exit 0 when the model reproduces the solver's west stacks, 1 when it does not,
2 when an input is missing.
"""

import argparse
import csv
import os
import sys
from collections import defaultdict

# The solves are small, so the linear algebra library gets a few threads of
# the shared machine rather than all of its cores.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy  # noqa: E402

from rail_segment_cells import (  # noqa: E402
    CannotRun, placed, read_cells, read_def, read_power, read_tech, via_layers)

JOIN_SIEMENS = 1000.0


# -----------------------------------------------------------------------------
# Inputs of one run
# -----------------------------------------------------------------------------
def run_files(folder, net):
    files = {
        "layout": os.path.join(folder, "layout", "final.def"),
        "current": os.path.join(folder, "ir", f"{net}.current.csv"),
        "voltage": os.path.join(folder, "ir", f"{net}.voltage.csv"),
        "power": os.path.join(folder, "power", "instances.tsv"),
    }
    for path in files.values():
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    return files


def solver_stacks(path, rail_y, half_width):
    """{x of the stack: current} of the solver's Metal1-Metal2 rows on the rail."""
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    stacks = {}
    with open(path) as stream:
        if stream.readline().strip() != header:
            raise CannotRun(f"{path} does not start with the solver's header")
        for row in csv.reader(stream):
            if len(row) != 7:
                raise CannotRun(f"{path}: unreadable row {row}")
            if {row[0], row[3]} != {"Metal1", "Metal2"}:
                continue
            upper = 3 if row[3] == "Metal2" else 0
            x, y = float(row[upper + 1]), float(row[upper + 2])
            if abs(y - rail_y) <= half_width:
                stacks[round(x, 3)] = stacks.get(round(x, 3), 0.0) + float(row[6])
    if not stacks:
        raise CannotRun(f"{path} has no Metal1-Metal2 row on the rail at y = {rail_y:g} um")
    return stacks


def terminal_voltages(path, net, rail_y, half_width):
    """[(x, volts)] of the cells' supply terminals on the rail."""
    points = []
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{path} does not start with the solver's header")
        for row in csv.reader(stream):
            if len(row) < 6:
                raise CannotRun(f"{path}: unreadable row {row}")
            if row[1] == net and abs(float(row[4]) - rail_y) <= 1.5:
                points.append((float(row[3]), float(row[5])))
    if not points:
        raise CannotRun(f"{path} has no {net} terminal beside the rail at y = {rail_y:g} um")
    return sorted(points)


# -----------------------------------------------------------------------------
# Rail, stacks and cells from the layout
# -----------------------------------------------------------------------------
def rail_layout(files, net, rail_y, tech, cell_lefs, scale, supply, window):
    sheet, per_cut, order, tech_vias = tech
    components, wires, via_points, def_vias = read_def(files["layout"], net)
    power = read_power(files["power"])

    rail = None
    for layer, width, (x0, y0), (x1, y1) in wires:
        if layer == "Metal1" and y0 == y1 and abs(y0 - rail_y) < 1e-6:
            if rail is None or x1 - x0 > rail[1] - rail[0]:
                rail = (min(x0, x1), max(x0, x1), width)
    if rail is None:
        raise CannotRun(f"{files['layout']} has no Metal1 rail of {net} at y = {rail_y:g} um")
    x_min, x_max, width = rail

    ohms = defaultdict(float)
    bottoms = set()
    for name, point in via_points:
        bottom, cut_layers = via_layers(name, def_vias, tech_vias, order, per_cut)
        for cut, cuts in cut_layers:
            ohms[point] += per_cut[cut] / cuts
        if bottom == "Metal1":
            bottoms.add(point)
    stacks = sorted((x, ohms[(x, y)]) for x, y in bottoms if abs(y - rail_y) < 1e-6 and x_min <= x <= x_max)
    if not stacks:
        raise CannotRun(f"the rail of {net} at y = {rail_y:g} um has no via stack")

    use = "GROUND" if net.upper().startswith(("VSS", "GND")) else "POWER"
    cells, missing = [], []
    for name, master, x, y, orientation in components:
        if master not in cell_lefs:
            continue
        cell_width, height, kind, pins = cell_lefs[master]
        if abs(y - rail_y) > 1e-6 and abs(y + height - rail_y) > 1e-6:
            continue
        taps, bar = [], None
        for pin_use, shapes in pins.values():
            if pin_use != use:
                continue
            for layer, rect in shapes:
                box = placed(rect, cell_width, height, orientation, x, y)
                if layer != "Metal1" or box[1] > rail_y + width / 2 or box[3] < rail_y - width / 2:
                    continue
                # The solver meets a cell's pin where its stubs cross the rail.
                # The pin's bar along the rail counts as the rail itself.
                if box[2] - box[0] < cell_width - 1e-6:
                    taps.append(round((box[0] + box[2]) / 2, 4))
                else:
                    bar = round((box[0] + box[2]) / 2, 4)
        if not taps and bar is None:
            continue
        taps = sorted(set(taps)) or [bar]
        if name in power:
            watts = power[name]
        elif kind in ("CORE SPACER", "CORE WELLTAP") or "ANTENNACELL" in kind:
            watts = 0.0
        else:
            missing.append(name)
            continue
        cells.append((name, master, taps, watts * scale / supply))
    if missing:
        raise CannotRun(f"{len(missing)} cells on the rail have no power in {files['power']}, first {missing[0]}")

    inside = lambda x, y: x < window[0] and y > window[1]
    shapes = {("wire", layer, width, start, end) for layer, width, start, end in wires
              if inside(*start) or inside(*end)}
    shapes |= {("via", name, point) for name, point in via_points if inside(*point)}
    return (x_min, x_max, width, sheet["Metal1"]), stacks, cells, shapes


# -----------------------------------------------------------------------------
# Rail model
# -----------------------------------------------------------------------------
def solve_rail(rail, stacks, network, loads, joined=True):
    """Current of each stack when the loads [(taps, amperes)] draw from a rail
    whose pins are those of the network cells, joined or left apart."""
    x_min, x_max, width, sheet = rail
    positions = {x_min, x_max, *(x for x, _ in stacks)}
    for _, _, taps, _ in network:
        positions.update(taps)
    for taps, _ in loads:
        positions.update(taps)
    positions = sorted(positions)
    index = {x: i for i, x in enumerate(positions)}
    bridges = [taps for _, _, taps, _ in network if joined and len(taps) > 1]
    size = len(positions) + len(bridges)
    conductance = numpy.zeros((size, size))

    def link(a, b, siemens):
        conductance[a, a] += siemens
        conductance[b, b] += siemens
        conductance[a, b] -= siemens
        conductance[b, a] -= siemens

    per_um = width / sheet
    for i in range(len(positions) - 1):
        link(i, i + 1, per_um / (positions[i + 1] - positions[i]))
    for number, taps in enumerate(bridges):
        for x in taps:
            link(len(positions) + number, index[x], JOIN_SIEMENS)
    for x, ohms in stacks:
        conductance[index[x], index[x]] += 1.0 / ohms

    current = numpy.zeros(size)
    for taps, amperes in loads:
        for x in taps:
            current[index[x]] += amperes / len(taps)
    volts = numpy.linalg.solve(conductance, current)
    return [(x, volts[index[x]] / ohms) for x, ohms in stacks]


def bare_pieces(network, start, end):
    """Pieces of the rail between start and end that no joined pin spans."""
    spans = sorted((taps[0], taps[-1]) for _, _, taps, _ in network if len(taps) > 1)
    pieces, reach = [], start
    for low, high in spans:
        if low > reach and reach < end:
            pieces.append((reach, min(low, end)))
        reach = max(reach, high)
    if reach < end:
        pieces.append((reach, end))
    return pieces



# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def kind(name, master):
    if name.startswith("clkbuf"):
        return "clock tree cells"
    if "_sdf" in master or "_df" in master:
        return "flops"
    return "other cells"


def measure(args, rail, stacks, cells, measured, terminals, source):
    """Figures of one rail in one run."""
    positions = [x for x, _ in stacks]
    edges = [rail[0]] + [(a + b) / 2 for a, b in zip(positions, positions[1:])] + [rail[1]]
    served = [0.0] * len(stacks)
    kinds = defaultdict(float)
    west_cells = east_cells = 0.0
    for name, master, taps, amperes in cells:
        middle = (taps[0] + taps[-1]) / 2
        served[max(i for i, edge in enumerate(edges[:-1]) if edge <= middle)] += amperes
        if middle < args.split:
            west_cells += amperes
            kinds[kind(name, master)] += amperes
        else:
            east_cells += amperes
    stack_rows = {}
    for i, (x, ohms, amperes) in enumerate(measured):
        if x < args.split:
            near = min(terminals, key=lambda point: abs(point[0] - x))
            stack_rows[x] = (ohms, amperes, amperes * ohms, abs(near[1] - source) * args.scale, served[i])
    own = [(taps, amperes) for _, _, taps, amperes in cells]
    first = stacks[0][0]
    return dict(
        stacks=stack_rows, kinds=kinds, west_cells=west_cells, east_cells=east_cells,
        west_stacks=sum(amperes for x, _, amperes in measured if x < args.split),
        joined=solve_rail(rail, stacks, cells, own), apart=solve_rail(rail, stacks, cells, own, joined=False),
        first=first, bare=bare_pieces(cells, first, args.split),
        joined_cells=sum(1 for _, _, taps, _ in cells if len(taps) > 1 and (taps[0] + taps[-1]) / 2 < args.split))


def report(args, data, say):
    older, newer = args.names
    uA = lambda amperes: 1e6 * amperes
    west = lambda split: sum(amperes for x, amperes in split if x < args.split)
    status = 0
    figures = {}
    for net, rail_y in args.rail:
        rail_y = float(rail_y)
        source = 0.0 if net.upper().startswith(("VSS", "GND")) else args.supply
        figures[(net, rail_y)] = {name: measure(args, *data[(net, rail_y, name)][:5], source) for name in args.names}
        # Each run's cells on the other run's rail, which keeps that run's pin joins
        for loads, network in ((older, newer), (newer, older)):
            rail, stacks, cells = data[(net, rail_y, network)][:3]
            split = solve_rail(rail, stacks, cells, [(taps, amperes) for _, _, taps, amperes
                                                     in data[(net, rail_y, loads)][2]])
            figures[(net, rail_y)][(loads, network)] = west(split)

    # -------------------------------------------------------------------------
    # Answer, from the item's rail
    # -------------------------------------------------------------------------
    net, rail_y = args.rail[0][0], float(args.rail[0][1])
    a, b = figures[(net, rail_y)][older], figures[(net, rail_y)][newer]
    same = all(data[(n, float(y), older)][5] == data[(n, float(y), newer)][5] for n, y in args.rail)
    shapes = sum(len(data[(n, float(y), older)][5]) for n, y in args.rail)
    ir_error = max(abs(row[2] - row[3]) for name in args.names for key in figures
                   for row in figures[key][name]["stacks"].values())
    model_old, model_new = west(a["joined"]), west(b["joined"])
    model_error = max(100 * abs(model_old - a["west_stacks"]) / a["west_stacks"],
                      100 * abs(model_new - b["west_stacks"]) / b["west_stacks"])
    cells_part = ((figures[(net, rail_y)][(newer, older)] - model_old)
                  + (model_new - figures[(net, rail_y)][(older, newer)])) / 2
    pins_part = (model_new - model_old) - cells_part
    clock = a["kinds"]["clock tree cells"] - b["kinds"]["clock tree cells"]
    gap_old, gap_new = (sum(high - low for low, high in values["bare"]) for values in (a, b))
    per_um = data[(net, rail_y, older)][0][3] / data[(net, rail_y, older)][0][2]
    less = lambda amperes: f"{uA(abs(amperes)):.1f} uA {'less' if amperes > 0 else 'more'}"
    listed = lambda pieces: ", ".join(f"{low:.1f} to {high:.1f} um" for low, high in pieces if high - low >= 1.0)
    say("")
    say(f"The {net} via stacks west of {args.split:g} um on the Metal1 rail at y = {rail_y:g} um carry "
        f"{uA(a['west_stacks']):.1f} uA in release {older} and {uA(b['west_stacks']):.1f} uA in release {newer} "
        f"at {args.scale:g} x power. "
        + (f"The rails, via stacks and TopMetal1 straps of both layouts are the same ({shapes} special shapes "
           f"west of {args.window[0]:g} um and north of {args.window[1]:g} um, all equal). " if same else
           "The special shapes of the two layouts differ near the north edge. ")
        + f"The straps are the drop analysis' sources, so each stack carries the voltage at its bottom over its "
        f"own resistance, which the cells' terminal voltages beside the stacks confirm within "
        f"{1e6 * ir_error:.0f} uV. The cells west of {args.split:g} um draw "
        f"{less(a['west_cells'] - b['west_cells'])} in release {newer}"
        + (f", {uA(clock):.1f} uA of it in the clock tree's leaf cells on the rail. "
           if clock * (a["west_cells"] - b["west_cells"]) > 0 else
           f", while the clock tree's leaf cells on the rail draw {less(clock)}. ")
        + f"The joined supply pins of the cells leave {gap_old:.1f} um of the rail "
        f"bare ({gap_old * per_um:.1f} ohm of Metal1) between the first west stack and {args.split:g} um in "
        f"release {older} and {gap_new:.1f} um ({gap_new * per_um:.1f} ohm) in release {newer}. "
        + ("Less bare rail lets more of the rows' current run east to the stacks at the 30 um pitch. "
           if gap_new < gap_old else "More bare rail holds more of the rows' current at the west stacks. "
           if gap_new > gap_old else "")
        + f"The west stacks' share of "
        f"the west cells' current is {100 * a['west_stacks'] / a['west_cells']:.1f}% in release {older} and "
        f"{100 * b['west_stacks'] / b['west_cells']:.1f}% in release {newer}. A model of the rail that joins "
        f"each cell's pin shapes as the solver does gives {uA(model_old):.1f} and {uA(model_new):.1f} uA for the "
        f"west stacks. With each release's cells placed on the other release's rail, the model puts "
        f"{uA(-cells_part):.1f} uA of the {uA(model_old - model_new):.1f} uA change on the cells' current and "
        f"{uA(-pins_part):.1f} uA on the joined pins. With the pins left apart, the west stacks would carry "
        f"{uA(west(a['apart'])):.1f} and {uA(west(b['apart'])):.1f} uA, close to the west cells' own current."
        + (f" The model holds only this rail, its stacks and the cells of the rows above and below it, and it "
           f"matches the analysis within {model_error:.1f}%, so no other path carries a share that matters."
           if model_error <= args.tolerance_pct else ""))
    say("")
    say(f"Bare pieces of 1 um or more in release {older}: {listed(a['bare']) or 'none'}.")
    say(f"Bare pieces of 1 um or more in release {newer}: {listed(b['bare']) or 'none'}.")

    # -------------------------------------------------------------------------
    # Tables by rail
    # -------------------------------------------------------------------------
    for net, rail_y in args.rail:
        rail_y = float(rail_y)
        a, b = figures[(net, rail_y)][older], figures[(net, rail_y)][newer]
        say("")
        say(f"The following table gives each {net} stack west of {args.split:g} um on the rail at y = {rail_y:g} um, "
            f"with the voltage at its bottom against the source and the cells on the rail between the midpoints "
            f"to its neighbours.")
        say("")
        say(f"{'stack x um':>10} {'ohm':>5}  {'current uA':>15}  {'bottom mV, I R':>15}  "
            f"{'cell beside, mV':>15}  {'cells served uA':>15}")
        say(f"{'':>10} {'':>5}  {older:>7} {newer:>7}  {older:>7} {newer:>7}  {older:>7} {newer:>7}  "
            f"{older:>7} {newer:>7}")
        for x in sorted(a["stacks"]):
            one, two = a["stacks"][x], b["stacks"][x]
            say(f"{x:10.2f} {one[0]:5.1f}  {uA(one[1]):7.1f} {uA(two[1]):7.1f}  {1e3 * one[2]:7.3f} "
                f"{1e3 * two[2]:7.3f}  {1e3 * one[3]:7.3f} {1e3 * two[3]:7.3f}  {uA(one[4]):7.1f} {uA(two[4]):7.1f}")
        say("")
        say(f"The totals of the rail and the model's figures are given in the following table.")
        say("")
        rows = [
            (f"cells west of {args.split:g} um, uA", uA(a["west_cells"]), uA(b["west_cells"])),
            *((f"  {name}, uA", uA(a["kinds"][name]), uA(b["kinds"][name]))
              for name in ("flops", "clock tree cells", "other cells")),
            (f"cells east of {args.split:g} um, uA", uA(a["east_cells"]), uA(b["east_cells"])),
            ("west stacks in the analysis, uA", uA(a["west_stacks"]), uA(b["west_stacks"])),
            (f"row current east across {args.split:g} um, uA", uA(a["west_cells"] - a["west_stacks"]),
             uA(b["west_cells"] - b["west_stacks"])),
            ("west stacks' share of the west cells, %", 100 * a["west_stacks"] / a["west_cells"],
             100 * b["west_stacks"] / b["west_cells"]),
            ("cells with joined pins in the west part", a["joined_cells"], b["joined_cells"]),
            (f"bare rail, {a['first']:g} to {args.split:g} um, um", sum(high - low for low, high in a["bare"]),
             sum(high - low for low, high in b["bare"])),
            ("model, pins joined, west stacks, uA", uA(west(a["joined"])), uA(west(b["joined"]))),
            ("model, pins apart, west stacks, uA", uA(west(a["apart"])), uA(west(b["apart"]))),
            (f"model, cells of {older} on the rail of {newer}, uA", None, uA(figures[(net, rail_y)][(older, newer)])),
            (f"model, cells of {newer} on the rail of {older}, uA", uA(figures[(net, rail_y)][(newer, older)]), None),
        ]
        say(f"{'':<48} {older:>9} {newer:>9}")
        for label, one, two in rows:
            say(f"{label:<48} " + " ".join(f"{'':>9}" if value is None else f"{value:9d}"
                                           if isinstance(value, int) else f"{value:9.1f}" for value in (one, two)))
        say("")
        for name, values in ((older, a), (newer, b)):
            model, solver = west(values["joined"]), values["west_stacks"]
            difference = 100 * abs(model - solver) / solver
            verdict = "PASS" if difference <= args.tolerance_pct else "FAIL"
            status = status or (verdict == "FAIL")
            say(f"{verdict} {net} model of release {name}: west stacks {uA(model):.1f} uA against the analysis' "
                f"{uA(solver):.1f} uA, {difference:.1f}% apart (tolerance {args.tolerance_pct:g}%)")
    say("")
    say(f"Model: the rail as Metal1 of {data[(net, rail_y, older)][0][3]:g} ohm per square, each via stack to "
        f"the source, each cell's pin met where its stubs cross the rail and those points joined over "
        f"{1e3 / JOIN_SIEMENS:g} mohm as the solver joins them, each cell's current shared over its stubs.")
    return int(status)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", nargs=2, required=True, metavar="FOLDER",
                        help="sign-off folders of the older and the newer partition")
    parser.add_argument("--names", nargs=2, required=True, metavar="NAME", help="release of each run")
    parser.add_argument("--rails", nargs="+", required=True, metavar="NET Y",
                        help="supply net and y in um of each Metal1 rail, the item's first")
    parser.add_argument("--split", type=float, required=True, help="x in um between the west and east stacks")
    parser.add_argument("--window", nargs=2, type=float, default=(600.0, 740.0), metavar=("X", "Y"),
                        help="special shapes west of X and north of Y are compared between the runs")
    parser.add_argument("--lef", required=True, help="technology LEF with resistances")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over that of the analysis")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts")
    parser.add_argument("--tolerance-pct", type=float, default=5.0,
                        help="allowed difference of the model's west stacks from the solver's")
    parser.add_argument("--run", default="", help="words naming the runs, printed in the first line")
    parser.add_argument("--out", help="text written here as well")
    args = parser.parse_args()
    if len(args.rails) % 2:
        parser.error("--rails takes pairs of a net and a y")
    args.rail = list(zip(args.rails[::2], args.rails[1::2]))
    lines = []

    def say(text=""):
        text = text.rstrip()
        print(text)
        lines.append(text)

    def finish(status):
        if args.out:
            with open(args.out, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        return status

    say(f"# generated by scripts/power/rail_via_split.py from layout/final.def, ir/NET.current.csv, "
        f"ir/NET.voltage.csv and power/instances.tsv of "
        + " and ".join(f"{folder} (release {name})" for folder, name in zip(args.runs, args.names))
        + (f", {args.run}" if args.run else ""))
    try:
        for path in [args.lef, *args.lefs]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
        tech = read_tech(args.lef)
        cell_lefs = read_cells(args.lefs)
        data = {}
        for net, rail_y in args.rail:
            rail_y = float(rail_y)
            for folder, name in zip(args.runs, args.names):
                files = run_files(folder, net)
                rail, stacks, cells, shapes = rail_layout(files, net, rail_y, tech, cell_lefs, args.scale,
                                                          args.supply, args.window)
                solver = solver_stacks(files["current"], rail_y, rail[2] / 2)
                terminals = terminal_voltages(files["voltage"], net, rail_y, rail[2] / 2)
                measured = []
                for x, ohms in stacks:
                    near = [amperes for position, amperes in solver.items() if abs(position - x) <= 1.0]
                    if len(near) != 1:
                        raise CannotRun(f"{files['current']}: {len(near)} solver rows at the stack at x = {x:g} um")
                    measured.append((x, ohms, near[0] * args.scale))
                data[(net, rail_y, name)] = (rail, stacks, cells, measured, terminals, shapes)
    except (CannotRun, OSError, ValueError) as error:
        say(f"FAIL via split cannot be traced: {error}")
        return finish(2)
    return finish(report(args, data, say))


if __name__ == "__main__":
    sys.exit(main())
