#!/usr/bin/env python3
# =============================================================================
# tap_currents.py : current through each supply tap of the flat grid
# =============================================================================
"""Current of every supply tap of a grid analysis: the sum over the solver's
resistors that join one of the tap's source nodes (the nodes on the pin's
layer inside the square of the tap's voltage source) to any other node. The
taps' sum must equal the rail's total current within 2%, so that a tap missed
or counted twice fails the check (exit 1)."""

import argparse
import csv
import os
import re
import sys

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


class CannotRun(Exception):
    pass


def read_taps(path, net):
    """Pin shapes of one special net, as (layer, x0, y0, x1, y1) in um."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        raise CannotRun(f"{path} has no units or no PINS section")
    scale = float(units.group(1))
    taps = []
    for block in re.split(r"\n\s*- ", pins.group(1)):
        if not re.match(rf"{re.escape(net)} \+ NET {re.escape(net)}\b", block.strip()):
            continue
        for port in block.split("+ PORT")[1:]:
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shape or not place:
                raise CannotRun(f"{path}: a port of {net} without a shape or a location")
            if place.group(3) != "N":
                raise CannotRun(f"{path}: a port of {net} in orientation {place.group(3)}")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            taps.append((shape.group(1), (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale))
    if not taps:
        raise CannotRun(f"{path} has no pin shape of {net}")
    return taps


def read_sources(path):
    """Voltage sources of the solver, as (x, y, size) in um."""
    sources = []
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            try:
                x, y, size, _ = (float(value) for value in line.split(","))
            except ValueError:
                raise CannotRun(f"{path}: unreadable line {line.strip()!r}")
            sources.append((x, y, size))
    if not sources:
        raise CannotRun(f"{path} holds no source")
    return sources


def source_of(layer, x, y, sources, layer_name):
    if layer != layer_name:
        return None
    for index, (source_x, source_y, size) in enumerate(sources):
        if abs(x - source_x) <= size / 2 + 1e-6 and abs(y - source_y) <= size / 2 + 1e-6:
            return index
    return None


def tap_currents(path, sources, layer_name):
    currents = [0.0] * len(sources)
    with open(path) as stream:
        if stream.readline().strip() != HEADER:
            raise CannotRun(f"{path} does not start with the solver's header")
        for row in csv.reader(stream):
            try:
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: unreadable row {row}")
            first = source_of(layer0, x0, y0, sources, layer_name)
            second = source_of(layer1, x1, y1, sources, layer_name)
            if first is not None and second is None:
                currents[first] += amperes
            elif second is not None and first is None:
                currents[second] += amperes
    return currents


def tap_shape(source, taps):
    x, y, _ = source
    for tap in taps:
        if tap[1] <= x <= tap[3] and tap[2] <= y <= tap[4]:
            return tap
    raise CannotRun(f"the source at ({x:g}, {y:g}) lies on no pin shape")


def read_power(path):
    total = 0.0
    with open(path) as stream:
        if stream.readline().split() != ["instance", "watts"]:
            raise CannotRun(f"{path} does not start with 'instance watts'")
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise CannotRun(f"{path}: unreadable line {line.strip()!r}")
            total += float(fields[1])
    if total <= 0.0:
        raise CannotRun(f"{path} gives no power")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout whose pins are the taps")
    parser.add_argument("--current", action="append", required=True, metavar="NET=CSV",
                        help="the solver's current file; its sources are read from NET.vsrc beside it")
    parser.add_argument("--power", required=True, help="the analysis's instance power table (instance, watts)")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--label", default="flat grid")
    args = parser.parse_args()

    status = 0
    try:
        power_w = read_power(args.power)
        expected_ma = power_w / args.supply * 1e3
        for item in args.current:
            net, path = item.split("=", 1)
            taps = read_taps(args.def_path, net)
            sources = read_sources(os.path.join(os.path.dirname(path), f"{net}.vsrc"))
            shapes = [tap_shape(source, taps) for source in sources]
            if len({shape[0] for shape in shapes}) != 1:
                raise CannotRun(f"the taps of {net} lie on more than one layer")
            currents = tap_currents(path, sources, shapes[0][0])
            total_ma = sum(currents) * 1e3
            print(f"{args.label} {net}: {len(sources)} taps, {total_ma:.2f} mA in all against {expected_ma:.2f} mA "
                  f"({power_w * 1e3:.1f} mW at {args.supply:g} V)")
            print(f"  {'pin layer':<10} {'x0 um':>9} {'y0 um':>9} {'x1 um':>9} {'y1 um':>9} {'mA':>8}")
            for tap, amperes in zip(shapes, currents):
                layer, x0, y0, x1, y1 = tap
                print(f"  {layer:<10} {x0:9.2f} {y0:9.2f} {x1:9.2f} {y1:9.2f} {amperes * 1e3:8.2f}")
            if abs(total_ma - expected_ma) > 0.02 * expected_ma:
                print(f"FAIL {args.label} {net}: the taps carry {total_ma:.2f} mA, the cells draw {expected_ma:.2f} mA")
                status = 1
            elif min(currents) <= 0.0:
                print(f"FAIL {args.label} {net}: a tap carries no current")
                status = 1
            else:
                print(f"PASS {args.label} {net}: the taps' currents add up to the rail's")
    except (OSError, CannotRun, ValueError) as error:
        print(f"FAIL {args.label}: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
