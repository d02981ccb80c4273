#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare cell groups of one level
# =============================================================================
"""Holds the spare groups of a routed level to their plan and to the frozen
start layout, and writes the level's spare list.

Exit 0 when every item holds, 1 when one fails or an input can't be read.
"""

import argparse
import json
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

# -----------------------------------------------------------------------------
# Spare group
# -----------------------------------------------------------------------------
PREFIX = "sg13g2_"
GROUP = {
    "sg13g2_sdfrbpq_1": 2,
    "sg13g2_nand2_1": 2,
    "sg13g2_nor2_1": 2,
    "sg13g2_a21oi_1": 1,
    "sg13g2_o21ai_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_xor2_1": 1,
    "sg13g2_inv_2": 2,
    "sg13g2_buf_4": 1,
    "sg13g2_tielo": 4,
    "sg13g2_tiehi": 1,
}
CELLS_PER_GROUP = sum(GROUP.values())

# Inputs tied low, by master. The flops' CLK goes to a clock leaf instead.
TIED = {
    "sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "RESET_B"],
    "sg13g2_nand2_1": ["A", "B"],
    "sg13g2_nor2_1": ["A", "B"],
    "sg13g2_a21oi_1": ["A1", "A2", "B1"],
    "sg13g2_o21ai_1": ["A1", "A2", "B1"],
    "sg13g2_mux2_1": ["A0", "A1", "S"],
    "sg13g2_xor2_1": ["A", "B"],
    "sg13g2_inv_2": ["A"],
    "sg13g2_buf_4": ["A"],
    "sg13g2_tielo": [],
    "sg13g2_tiehi": [],
}
FLOP = "sg13g2_sdfrbpq_1"
TIE_LOW = "sg13g2_tielo"
TIES_PER_GROUP = GROUP[TIE_LOW]

SPARE_NAME = re.compile(r"^spare_g(\d\d)_(\w+)_(\d+)$")
TIE_NET = re.compile(r"^spare_g(\d\d)_tie0_(\d+)$")
FILL = re.compile(r"^sg13g2_fill_")
DECAP = re.compile(r"^sg13g2_decap_")
ANTENNA = re.compile(r"^sg13g2_antenna")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
LEAF_DRIVER = "clkbuf_leaf_"

TOLERANCE_UM = 0.0005
ROTATED = {"E", "W", "FE", "FW"}


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
def read_lef(paths):
    """{macro: (width, height in um, class)}."""
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CannotRun(f"can't read LEF {path}: {error}")
        name = None
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name, size, kind = words[1], None, ""
            elif name and words[:1] == ["CLASS"] and not kind:
                kind = words[1].rstrip(";")
            elif name and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise CannotRun(f"{path}: can't read the size of {name}: {line.strip()}")
                size = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words == ["END", name]:
                if size is None:
                    raise CannotRun(f"{path}: {name} has no SIZE")
                macros[name] = (*size, kind)
                name = None
    return macros


def read_liberty(path):
    """{cell: {pin: (direction, is clock)}}, and the cells that hold state."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"can't read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells, registers = {}, set()
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            kinds = [kind for kind, _ in stack]
            if kinds == ["library", "cell"]:
                cells[stack[-1][1]] = {}
            elif kinds[:2] == ["library", "cell"] and len(kinds) == 3 and kinds[2] in ("ff", "latch"):
                registers.add(stack[1][1])
        elif match.group(0) == "}":
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
        else:
            kinds = [kind for kind, _ in stack]
            if kinds == ["library", "cell", "pin"]:
                pins = cells[stack[1][1]]
                direction, clock = pins.get(stack[2][1], ("", False))
                value = match.group(4).strip().strip('"')
                if match.group(3) == "direction":
                    direction = value
                elif match.group(3) == "clock":
                    clock = value == "true"
                pins[stack[2][1]] = (direction, clock)
    if stack:
        raise CannotRun(f"{path}: unbalanced braces")
    if not cells:
        raise CannotRun(f"{path}: no cells")
    return cells, registers


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def plain(name):
    """A name as DEF and Verilog both give it, escapes removed."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if match is None:
        raise CannotRun(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


class Layout:
    """Components and net connections of a DEF."""

    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CannotRun(f"can't read DEF {path}: {error}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not (units and design):
            raise CannotRun(f"{path}: no UNITS or DESIGN line")
        self.units = int(units.group(1))
        self.design = design.group(1)
        self.components = {}
        self.read_components(*section(text, "COMPONENTS", path))
        self.nets = {}
        self.net_of = {}
        self.read_nets(*section(text, "NETS", path))

    def read_components(self, count, body):
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise CannotRun(f"{self.path}: unparsed component: {' '.join(words)[:120]}")
            name, master, place = plain(words[1]), words[2], None
            index = 3
            while index < len(words):
                if words[index] != "+" or index + 1 >= len(words):
                    raise CannotRun(f"{self.path}: unparsed component {name}: {' '.join(words[index:])[:120]}")
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    if len(words) < index + 7 or words[index + 2] != "(" or words[index + 5] != ")":
                        raise CannotRun(f"{self.path}: unparsed place of {name}")
                    place = (keyword, int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                elif keyword == "UNPLACED":
                    index += 2
                elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                    index += 3
                elif keyword == "HALO":
                    index += 7 if words[index + 2] == "SOFT" else 6
                else:
                    raise CannotRun(f"{self.path}: unparsed option + {keyword} of component {name}")
            if name in self.components:
                raise CannotRun(f"{self.path}: component {name} given twice")
            self.components[name] = (master, place)
        if len(self.components) != count:
            raise CannotRun(f"{self.path}: COMPONENTS {count} heads {len(self.components)} components")

    def read_nets(self, count, body):
        statements = 0
        for statement in body.split(";"):
            if not statement.strip():
                continue
            statements += 1
            head = statement
            plus = statement.find("+")
            while plus >= 0:
                if statement[plus - 1:plus].isspace() and statement[plus + 1:plus + 2].isspace():
                    head = statement[:plus]
                    break
                plus = statement.find("+", plus + 1)
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                raise CannotRun(f"{self.path}: unparsed net: {' '.join(words)[:120]}")
            name = plain(words[1])
            pins = []
            index = 2
            while index < len(words):
                if index + 3 >= len(words) or words[index] != "(" or words[index + 3] != ")":
                    raise CannotRun(f"{self.path}: unparsed connection of net {name}: "
                                    f"{' '.join(words[index:index + 4])}")
                pin = (plain(words[index + 1]), words[index + 2])
                if pin in self.net_of and pin[0] != "PIN":
                    raise CannotRun(f"{self.path}: {pin[0]}/{pin[1]} is on {self.net_of[pin]} and on {name}")
                pins.append(pin)
                self.net_of[pin] = name
                index += 4
            if name in self.nets:
                raise CannotRun(f"{self.path}: net {name} given twice")
            self.nets[name] = pins
        if statements != count:
            raise CannotRun(f"{self.path}: NETS {count} heads {statements} nets")

    def um(self, value):
        return value / self.units


def read_netlist(path, module):
    """{instance: (master, {pin: net})} of one module of a Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"can't read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if body is None:
        raise CannotRun(f"{path}: no module {module}")
    cells = {}
    for match in re.finditer(r"(?:\\\S+\s|[^;\\])+;", body.group(1)):
        statement = match.group(0).strip()
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "assign", "supply0", "supply1") or statement.startswith("("):
            continue
        instance = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;$", statement, re.S)
        if instance is None:
            raise CannotRun(f"{path}: unparsed statement: {statement[:120]}")
        pins = {}
        rest = instance.group(3)
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)|(\S)", rest):
            if pin.group(3) is not None:
                if pin.group(3) != ",":
                    raise CannotRun(f"{path}: unparsed connection of {plain(instance.group(2))}: "
                                    f"{rest.strip()[:120]}")
            elif pin.group(2).startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,\s{}]+", pin.group(2))
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = plain(bit)
            elif pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(instance.group(2))] = (instance.group(1), pins)
    if not cells:
        raise CannotRun(f"{path}: module {module} holds no cells")
    return cells


def read_plan(path):
    try:
        plan = json.loads(Path(path).read_text())
        for key in ("level", "box_um", "bound_um", "bound_rules", "exclusions", "groups", "cells_per_group"):
            plan[key]
        for group in plan["groups"]:
            group["group"], group["removed_fill"]
            if len(group["box_um"]) != 4:
                raise ValueError(f"group {group['group']} has a box of {len(group['box_um'])} values")
            for cell in group["cells"]:
                cell["name"], cell["master"], cell["x_um"], cell["y_um"], cell["orient"]
        for rule in plan["bound_rules"]:
            rule["x_min_um"], rule["bound_um"], rule["reason"]
        for exclusion in plan["exclusions"]:
            exclusion["reason"]
            if len(exclusion["rect_um"]) != 4:
                raise ValueError(f"an exclusion has a rectangle of {len(exclusion['rect_um'])} values")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"can't read the plan {path}: {error!r}")
    return plan


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def cell_box(layout, lef, name):
    """(x0, y0, x1, y1) in um of a placed component."""
    master, place = layout.components[name]
    width, height, _ = lef[master]
    _, x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    x, y = layout.um(x), layout.um(y)
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def inside(inner, outer):
    return inner[0] >= outer[0] - TOLERANCE_UM and inner[1] >= outer[1] - TOLERANCE_UM and \
        inner[2] <= outer[2] + TOLERANCE_UM and inner[3] <= outer[3] + TOLERANCE_UM


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def channels(boxes, widest):
    """Gaps of at most widest um between facing partition boxes, crossings included."""
    found = []
    for first, a in enumerate(boxes):
        for b in boxes[first + 1:]:
            left, right = sorted((a, b), key=lambda box: box[0])
            low, high = sorted((a, b), key=lambda box: box[1])
            gap_x = (left[2], right[0]) if right[0] - left[2] > TOLERANCE_UM else None
            gap_y = (low[3], high[1]) if high[1] - low[3] > TOLERANCE_UM else None
            span_x = (max(a[0], b[0]), min(a[2], b[2]))
            span_y = (max(a[1], b[1]), min(a[3], b[3]))
            if gap_x and gap_x[1] - gap_x[0] <= widest and gap_y is None and span_y[1] > span_y[0]:
                found.append((gap_x[0], span_y[0], gap_x[1], span_y[1]))
            elif gap_y and gap_y[1] - gap_y[0] <= widest and gap_x is None and span_x[1] > span_x[0]:
                found.append((span_x[0], gap_y[0], span_x[1], gap_y[1]))
            elif gap_x and gap_y and gap_x[1] - gap_x[0] <= widest and gap_y[1] - gap_y[0] <= widest:
                found.append((gap_x[0], gap_y[0], gap_x[1], gap_y[1]))
    return found


def pin_text(pin):
    return f"port {pin[1]}" if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def place_text(layout, place):
    if place is None:
        return "unplaced"
    return f"{place[0]} at ({layout.um(place[1]):.3f}, {layout.um(place[2]):.3f}) {place[3]}"


def rect_text(box):
    return "(" + ", ".join(f"{value:.2f}" for value in box) + ")"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
class Report:
    """FAIL lines by item. Items that can miss on thousands of cells list the
    first few and count the rest."""

    def __init__(self, limit):
        self.limit = limit
        self.misses = defaultdict(int)
        self.unlisted = defaultdict(int)

    def fail(self, item, text, listed=True):
        self.misses[item] += 1
        if listed or self.misses[item] - self.unlisted[item] <= self.limit:
            print(f"FAIL {item}: {text}")
        else:
            self.unlisted[item] += 1

    def result(self, item, text):
        if self.unlisted.get(item):
            print(f"FAIL {item}: {self.unlisted[item]} more misses, not listed")
        count = self.misses.get(item, 0)
        if count:
            print(f"FAIL {item}: {count} miss{'es' if count > 1 else ''}; {text}")
        else:
            print(f"PASS {item}: {text}")


# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------
def check_groups(args, layout, lef, plan, report):
    """Spare cells by group, and the groups that are complete inside their boxes."""
    item = "groups"
    spares = {}
    groups = defaultdict(list)
    for name, (master, place) in layout.components.items():
        if not name.startswith("spare"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            report.fail(item, f"{name} ({master}) is not named spare_gNN_CELL_K")
            continue
        number, cell, index = int(match.group(1)), match.group(2), int(match.group(3))
        if master != PREFIX + cell:
            report.fail(item, f"{name} is a {master}, its name says {PREFIX + cell}")
        if master not in GROUP:
            report.fail(item, f"{name} is a {master}, which a group does not hold")
            continue
        if place is None or place[0] not in ("PLACED", "FIXED"):
            report.fail(item, f"{name} is not placed")
            continue
        spares[name] = (number, master, index)
        groups[number].append(name)

    planned = {group["group"]: group for group in plan["groups"]}
    if len(planned) != len(plan["groups"]):
        report.fail(item, "the plan gives a group number twice")
    if plan["cells_per_group"] != CELLS_PER_GROUP:
        report.fail(item, f"the plan gives {plan['cells_per_group']} cells a group, a group holds {CELLS_PER_GROUP}")
    if len(planned) != args.groups:
        report.fail(item, f"the plan holds {len(planned)} groups, {args.groups} expected")
    if len(groups) != args.groups:
        report.fail(item, f"the layout holds {len(groups)} groups, {args.groups} expected")
    if sorted(groups) != list(range(1, len(groups) + 1)):
        report.fail(item, "the layout's group numbers do not run from 01 without a gap")
    if len(spares) != args.groups * CELLS_PER_GROUP:
        report.fail(item, f"{len(spares)} spare cells, {args.groups * CELLS_PER_GROUP} expected")
    planned_cells = sum(len(group["cells"]) for group in plan["groups"])
    if planned_cells != len(planned) * CELLS_PER_GROUP:
        report.fail(item, f"the plan lists {planned_cells} cells in {len(planned)} groups")

    complete = {}
    for number in sorted(set(groups) | set(planned)):
        label = f"group {number:02d}"
        members = groups.get(number, [])
        if number not in planned:
            report.fail(item, f"{label} is in the layout, not in the plan")
            continue
        box = tuple(float(value) for value in planned[number]["box_um"])
        whole = True
        if box[2] - box[0] > plan["box_um"] + TOLERANCE_UM or box[3] - box[1] > plan["box_um"] + TOLERANCE_UM:
            report.fail(item, f"{label} box {rect_text(box)} is larger than {plan['box_um']} um")
            whole = False
        counts = Counter(spares[name][1] for name in members)
        for master, count in GROUP.items():
            if counts.get(master, 0) != count:
                report.fail(item, f"{label} holds {counts.get(master, 0)} {master}, a group holds {count}")
                whole = False
        for master in set(counts) - set(GROUP):
            report.fail(item, f"{label} holds {counts[master]} {master}, which a group does not hold")
            whole = False
        for master, count in GROUP.items():
            indices = sorted(spares[name][2] for name in members if spares[name][1] == master)
            if indices and indices != list(range(len(indices))):
                report.fail(item, f"{label} numbers its {master} {indices}, not from 0 without a gap")
                whole = False
        cells = {cell["name"]: cell for cell in planned[number]["cells"]}
        for name in sorted(set(cells) - set(members)):
            report.fail(item, f"{label}: {name} is in the plan, not in the layout")
            whole = False
        for name in sorted(members):
            master, place = layout.components[name]
            bounds = cell_box(layout, lef, name)
            if not inside(bounds, box):
                report.fail(item, f"{label}: {name} at {rect_text(bounds)} lies outside the box {rect_text(box)}")
                whole = False
            cell = cells.get(name)
            if cell is None:
                report.fail(item, f"{label}: {name} is in the layout, not in the plan")
                whole = False
                continue
            x, y = layout.um(place[1]), layout.um(place[2])
            if cell["master"] != master or abs(cell["x_um"] - x) > TOLERANCE_UM or \
                    abs(cell["y_um"] - y) > TOLERANCE_UM or cell["orient"] != place[3]:
                report.fail(item, f"{label}: {name} is a {master} at ({x:.3f}, {y:.3f}) {place[3]}, the plan gives "
                                  f"a {cell['master']} at ({cell['x_um']:.3f}, {cell['y_um']:.3f}) {cell['orient']}")
                whole = False
        if whole:
            complete[number] = box
    report.result(item, f"{len(complete)} of {args.groups} groups complete, {len(spares)} spare cells")
    return spares, complete


def check_netlist(netlist, layout, spares, report):
    """The netlist's spares against the layout's: names, masters and every pin's net."""
    item = "netlist"
    listed = {name for name in netlist if name.startswith("spare")}
    for name in sorted(listed - set(layout.components)):
        report.fail(item, f"{name} is in the netlist, not in the layout")
    for name in sorted(set(spares) - listed):
        report.fail(item, f"{name} is in the layout, not in the netlist")
    pins_of = defaultdict(dict)
    for (instance, pin), net in layout.net_of.items():
        if instance in spares:
            pins_of[instance][pin] = net
    for name in sorted(listed & set(spares)):
        master, pins = netlist[name]
        if master != layout.components[name][0]:
            report.fail(item, f"{name} is a {master} in the netlist, a {layout.components[name][0]} in the layout")
        connected = {pin: net for pin, net in pins.items() if not re.fullmatch(r"\d+'b[01xz]", net)}
        for pin in sorted(set(connected) | set(pins_of[name])):
            if connected.get(pin) != pins_of[name].get(pin):
                report.fail(item, f"{name}/{pin} is on {connected.get(pin, 'no net')} in the netlist, "
                                  f"on {pins_of[name].get(pin, 'no net')} in the layout")
        for pin in sorted(set(pins) - set(connected)):
            report.fail(item, f"{name}/{pin} is on the constant {pins[pin]} in the netlist, not on a tie net")
    report.result(item, f"{len(listed)} spare cells in the netlist agree with the layout")


def check_masters(liberty, report):
    """Each master's Liberty inputs are its tied pins and its clock."""
    item = "masters"
    cells, _ = liberty
    for master in GROUP:
        if master not in cells:
            report.fail(item, f"{master} is not in the Liberty")
            continue
        inputs = {pin for pin, (direction, clock) in cells[master].items() if direction == "input" and not clock}
        clocks = {pin for pin, (direction, clock) in cells[master].items() if clock}
        if inputs != set(TIED[master]):
            report.fail(item, f"{master} has the data inputs {sorted(inputs)}, the tie list gives {TIED[master]}")
        if clocks != ({"CLK"} if master == FLOP else set()):
            report.fail(item, f"{master} has the clock pins {sorted(clocks)}")
    report.result(item, f"the Liberty's inputs of {len(GROUP)} masters match the tie list")


def check_ties(args, layout, liberty, spares, report):
    """Every tied input on a tie net of its own group, with spare loads only."""
    item = "ties"
    cells, _ = liberty
    tied = {}
    for name, (number, master, _) in spares.items():
        for pin in TIED[master]:
            net = layout.net_of.get((name, pin))
            tied[(name, pin)] = net
            if net is None:
                report.fail(item, f"{name}/{pin} is on no net")
                continue
            match = TIE_NET.match(net)
            if match is None or int(match.group(1)) != number:
                report.fail(item, f"{name}/{pin} is on {net}, not on a tie net of group {number:02d}")
    nets = 0
    for net, pins in sorted(layout.nets.items()):
        match = TIE_NET.match(net)
        if match is None:
            continue
        nets += 1
        number, index = int(match.group(1)), int(match.group(2))
        driver = f"spare_g{number:02d}_tielo_{index}"
        drivers = [pin for pin in pins if pin[0] == "PIN" or cells.get(layout.components.get(pin[0], ("",))[0], {})
                   .get(pin[1], ("",))[0] == "output"]
        if drivers != [(driver, "L_LO")]:
            report.fail(item, f"{net} is driven by {', '.join(map(pin_text, drivers)) or 'nothing'}, "
                              f"not by {driver}/L_LO")
        loads = [pin for pin in pins if pin not in drivers]
        if len(loads) > args.tie_fanout:
            report.fail(item, f"{net} has {len(loads)} loads, {args.tie_fanout} at most")
        for load in loads:
            owner = spares.get(load[0])
            if owner is None or owner[0] != number or load[1] not in TIED[owner[1]]:
                report.fail(item, f"{net} reaches {load[0]}/{load[1]}, which is not a tied input of group {number:02d}")
    for number in sorted({number for number, _, _ in spares.values()}):
        for index in range(TIES_PER_GROUP):
            if f"spare_g{number:02d}_tie0_{index}" not in layout.nets:
                report.fail(item, f"group {number:02d} has no net spare_g{number:02d}_tie0_{index}")
    report.result(item, f"{len(tied)} tied inputs on {nets} tie nets, {args.tie_fanout} loads at most each")
    return tied


def drivers_of(layout, liberty):
    """{net: (instance, pin)} of every net with one driving cell pin or port."""
    cells, _ = liberty
    found = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                found.setdefault(net, (instance, pin))
                continue
            master = layout.components.get(instance, ("",))[0]
            if cells.get(master, {}).get(pin, ("",))[0] == "output":
                found[net] = (instance, pin)
    return found


def behind_gate(layout, liberty, drivers, instance):
    """Whether the clock path into a leaf cell passes a clock gate before the port."""
    cells, _ = liberty
    for _ in range(64):
        master = layout.components[instance][0]
        if CLOCK_GATE.match(master):
            return True
        inputs = [pin for pin, (direction, _) in cells.get(master, {}).items() if direction == "input"]
        if len(inputs) != 1:
            return False
        net = layout.net_of.get((instance, inputs[0]))
        driver = drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return False
        instance = driver[0]
    return False


def check_clocks(args, layout, start, liberty, spares, report):
    """Each spare flop's CLK on a leaf net of the tree that gains only spare flops."""
    item = "clocks"
    cells, registers = liberty
    drivers = drivers_of(layout, liberty)
    clock_of = {}
    leaves = defaultdict(list)
    for name, (number, master, _) in sorted(spares.items()):
        if master != FLOP:
            continue
        net = layout.net_of.get((name, "CLK"))
        clock_of[name] = net
        if net is None:
            report.fail(item, f"{name}/CLK is on no net")
            continue
        leaves[net].append(name)
    for net, flops in sorted(leaves.items()):
        pins = layout.nets[net]
        driver = drivers.get(net)
        sinks = [pin for pin in pins if pin != driver]
        if driver is None or driver[0] == "PIN" or not driver[0].startswith(LEAF_DRIVER):
            source = pin_text(driver) if driver else "nothing"
            report.fail(item, f"{net} ({', '.join(flops)}) is driven by {source}, not by a {LEAF_DRIVER}* cell")
            continue
        others = [pin for pin in sinks if pin[0] not in spares]
        for instance, pin in others:
            master = layout.components.get(instance, ("",))[0]
            if master not in registers or not cells[master].get(pin, ("", False))[1]:
                report.fail(item, f"{net} also reaches {instance}/{pin} ({master}), not a register's clock pin")
        if len(sinks) > args.leaf_fanout:
            report.fail(item, f"{net} has {len(sinks)} sinks, {args.leaf_fanout} at most")
        if args.behind_gate and not behind_gate(layout, liberty, drivers, driver[0]):
            report.fail(item, f"{net} is not behind a clock gate")
        before = start.nets.get(net)
        if before is None:
            report.fail(item, f"{net} is not a net of the start layout")
        elif sorted(pin for pin in before if pin[0] not in spares) != sorted(pin for pin in pins if pin[0] not in spares):
            report.fail(item, f"{net} gains or loses pins other than spare flops against the start layout")
        print(f"     leaf {net:40s} {len(sinks):3d} sinks, spare flops {' '.join(flops)}")
    report.result(item, f"{len(clock_of)} spare flops on {len(leaves)} leaf nets")
    return clock_of


def check_outputs(layout, liberty, spares, report):
    """No spare output connected, tie outputs aside."""
    item = "outputs"
    cells, _ = liberty
    pins_of = defaultdict(set)
    for instance, pin in layout.net_of:
        if instance in spares:
            pins_of[instance].add(pin)
    count = 0
    for name, (number, master, _) in sorted(spares.items()):
        for pin, (direction, _) in sorted(cells.get(master, {}).items()):
            if direction != "output":
                continue
            count += 1
            net = layout.net_of.get((name, pin))
            if master == TIE_LOW and pin == "L_LO":
                index = spares[name][2]
                if net != f"spare_g{number:02d}_tie0_{index}":
                    report.fail(item, f"{name}/L_LO is on {net or 'no net'}, not on spare_g{number:02d}_tie0_{index}")
            elif net is not None:
                report.fail(item, f"{name}/{pin} is connected to {net}")
        for pin in sorted(pins_of[name]):
            if pin not in cells.get(master, {}):
                report.fail(item, f"{name}/{pin} is not a pin of {master} in the Liberty")
    report.result(item, f"{count} spare outputs, only the tie outputs connected")


def check_keepouts(args, layout, lef, plan, spares, report):
    """No spare over an SRAM, a halo or a partition channel."""
    item = "keepouts"
    keepouts = [(tuple(float(value) for value in exclusion["rect_um"]), f"plan: {exclusion['reason']}")
                for exclusion in plan["exclusions"]]
    blocks = []
    for name, (master, place) in layout.components.items():
        if lef.get(master, (0, 0, ""))[2] == "BLOCK":
            box = cell_box(layout, lef, name)
            keepouts.append((grown(box, args.halo), f"{name} ({master}) grown by {args.halo:g} um"))
            if master == args.partition:
                blocks.append(box)
    for box in channels(blocks, args.channel):
        keepouts.append((box, "channel between partitions"))
    for name in sorted(spares):
        bounds = cell_box(layout, lef, name)
        for box, reason in keepouts:
            if overlaps(bounds, box):
                report.fail(item, f"{name} at {rect_text(bounds)} lies over {rect_text(box)}, {reason}")

    # Legal sites: a spare shares its rows with no other cell
    by_row = defaultdict(list)
    for name, (master, place) in layout.components.items():
        if place and lef.get(master, (0, 0, ""))[2] != "BLOCK":
            by_row[place[2]].append(name)
    for name in sorted(spares):
        bounds = cell_box(layout, lef, name)
        for other in by_row[layout.components[name][1][2]]:
            if other != name and overlaps(bounds, cell_box(layout, lef, other)):
                report.fail(item, f"{name} overlaps {other} ({layout.components[other][0]})")
    report.result(item, f"{len(spares)} spare cells clear of {len(keepouts)} keep-outs "
                        f"({len(plan['exclusions'])} from the plan, {len(blocks)} partitions, "
                        f"{len(keepouts) - len(plan['exclusions'])} from the layout) and of every other cell")


def counted(master, name, lef, spares):
    """Whether a component is a logic cell for the distance bound."""
    if name in spares or FILL.match(master) or DECAP.match(master) or ANTENNA.match(master):
        return False
    return lef.get(master, (0, 0, ""))[2] != "BLOCK"


def check_distance(args, layout, lef, plan, spares, complete, report):
    """Every logic cell within its bound of a complete group."""
    item = "distance"
    allowed = {}
    for text in args.bound_rule:
        x_min, bound = text.split(":")
        allowed[float(x_min)] = float(bound)
    if abs(plan["bound_um"] - args.bound) > TOLERANCE_UM:
        report.fail(item, f"the plan's bound is {plan['bound_um']} um, {args.bound:g} um expected")
    rules = []
    for rule in plan["bound_rules"]:
        x_min, bound = float(rule["x_min_um"]), float(rule["bound_um"])
        if abs(allowed.get(x_min, -1) - bound) > TOLERANCE_UM:
            report.fail(item, f"the plan's rule of {bound:g} um east of {x_min:g} um is not an allowed rule")
        elif not str(rule["reason"]).strip():
            report.fail(item, f"the plan's rule east of {x_min:g} um gives no reason")
        else:
            rules.append((x_min, bound))
    rules.sort(reverse=True)
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in complete.values()]
    if not centres:
        report.fail(item, "no complete group to measure from")
        report.result(item, "no distances measured")
        return

    measured = []
    for name, (master, place) in layout.components.items():
        if not counted(master, name, lef, spares):
            continue
        if place is None:
            report.fail(item, f"{name} is not placed")
            continue
        box = cell_box(layout, lef, name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        bound = next((rule_bound for x_min, rule_bound in rules if x > x_min), args.bound)
        measured.append((distance - bound, distance, bound, name, master, x, y))

    # Worst first, the listing capped
    measured.sort(reverse=True)
    over = [cell for cell in measured if cell[0] > TOLERANCE_UM]
    for _, distance, bound, name, master, x, y in over:
        report.fail(item, f"{name} ({master}) at ({x:.1f}, {y:.1f}) lies {distance:.1f} um from the nearest "
                          f"complete group, bound {bound:g} um", listed=False)
    _, distance, bound, name, _, _, _ = measured[0]
    nearest = max(measured, key=lambda cell: cell[1])
    report.result(item, f"{len(measured)} logic cells (every cell but fill, decap, antenna diodes, spares and "
                        f"macros) measured to {len(centres)} complete groups, {len(over)} over their bound, "
                        f"worst against its bound {name} at {distance:.1f} um of {bound:g} um, farthest "
                        f"{nearest[3]} at {nearest[1]:.1f} um of {nearest[2]:g} um")


def check_start(layout, start, lef, plan, spares, report, scope="all"):
    """Every start component kept, decaps counted, fill removed only where planned."""
    item = "start"
    decaps = [sum(1 for master, _ in level.components.values() if DECAP.match(master)) for level in (start, layout)]
    if decaps[0] != decaps[1]:
        report.fail(item, f"{decaps[1]} decap cells, {decaps[0]} in the start layout")

    # A later change on a layout with spares keeps every spare of its start.
    if scope == "spares":
        kept = 0
        for name, (master, place) in start.components.items():
            if not name.startswith("spare_"):
                continue
            now = layout.components.get(name)
            if now is None:
                report.fail(item, f"spare {name} ({master}) of the start layout is missing")
            elif now != (master, place):
                report.fail(item, f"spare {name} was a {master} {place_text(layout, place)}, now a {now[0]} "
                                  f"{place_text(layout, now[1])}")
            else:
                kept += 1
        if kept == 0:
            report.fail(item, "the start layout holds no spare cell")
        report.result(item, f"{kept} spare cells of the start layout kept in place, "
                            f"{decaps[1]} decap cells against {decaps[0]}")
        return
    removed = set()
    for group in plan["groups"]:
        box = tuple(float(value) for value in group["box_um"])
        for name in group["removed_fill"]:
            removed.add(name)
            master = start.components.get(name, ("none",))[0]
            if not FILL.match(master):
                report.fail(item, f"the plan removes {name}, which is a {master} in the start layout, not a fill cell")
            elif not overlaps(cell_box(start, lef, name), box):
                report.fail(item, f"the plan removes {name}, which lies outside the box of group {group['group']:02d}")
    kept = moved = 0
    for name, (master, place) in start.components.items():
        if name in removed:
            continue
        now = layout.components.get(name)
        if now is None:
            report.fail(item, f"{name} ({master}) of the start layout is missing", listed=False)
            moved += 1
        elif now != (master, place):
            report.fail(item, f"{name} was a {master} {place_text(layout, place)}, now a {now[0]} "
                              f"{place_text(layout, now[1])}", listed=False)
            moved += 1
        else:
            kept += 1
    added = [name for name in layout.components if name not in start.components and name not in spares]
    refill = [name for name in added if FILL.match(layout.components[name][0])]
    for name in sorted(set(added) - set(refill)):
        report.fail(item, f"{name} ({layout.components[name][0]}) is new and neither a spare nor a fill cell")
    report.result(item, f"{kept} start components kept in place, {moved} missing or changed, "
                        f"{len(removed)} fill cells removed by the plan, "
                        f"{len(refill)} new fill cells, {decaps[1]} decap cells against {decaps[0]}")


def write_list(path, args, layout, spares, tied, clock_of):
    rows = [f"# Generated by scripts/spares/check_spares.py from {args.layout}",
            "instance\tcell\tx_um\ty_um\torientation\tgroup\ttied_pins\tclock_net"]
    for name in sorted(spares):
        number, master, _ = spares[name]
        _, place = layout.components[name]
        pins = ",".join(f"{pin}={tied.get((name, pin)) or '-'}" for pin in TIED[master]) or "-"
        rows.append(f"{name}\t{master}\t{layout.um(place[1]):.3f}\t{layout.um(place[2]):.3f}\t{place[3]}\t"
                    f"{number:02d}\t{pins}\t{clock_of.get(name) or '-'}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(rows) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="design name, wola_carrier or wola_top")
    parser.add_argument("--layout", required=True, type=Path, help="final DEF with the spares")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist with the spares")
    parser.add_argument("--plan", required=True, type=Path, help="spare_plan.json of the level")
    parser.add_argument("--start", required=True, type=Path, help="final DEF of the frozen start")
    parser.add_argument("--lef", required=True, nargs="+", help="cell, SRAM and partition LEF")
    parser.add_argument("--liberty", required=True, help="the kit's cell Liberty")
    parser.add_argument("--groups", required=True, type=int, help="expected group count")
    parser.add_argument("--bound", required=True, type=float, help="distance bound in um")
    parser.add_argument("--bound-rule", action="append", default=[], metavar="X_MIN:UM",
                        help="a bound that the plan may give to cells east of X_MIN")
    parser.add_argument("--halo", type=float, default=0.0, help="halo around every macro in um")
    parser.add_argument("--partition", default="wola_carrier", help="partition master at the top")
    parser.add_argument("--channel", type=float, default=50.0, help="widest gap between partitions held a channel")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--leaf-fanout", type=int, default=8)
    parser.add_argument("--behind-gate", action="store_true", help="each leaf must lie behind a clock gate")
    parser.add_argument("--start-scope", choices=["all", "spares"], default="all",
                        help="keep every start component (the spare stage) or the start's spares alone (a later change)")
    parser.add_argument("--list", required=True, type=Path, help="spare list to write")
    parser.add_argument("--max-listed", type=int, default=20, help="misses listed for each long item")
    args = parser.parse_args()

    report = Report(args.max_listed)
    try:
        lef = read_lef(args.lef)
        liberty = read_liberty(args.liberty)
        layout = Layout(args.layout)
        start = Layout(args.start)
        netlist = read_netlist(args.netlist, layout.design)
        plan = read_plan(args.plan)
        if layout.design != args.level or start.design != args.level or plan["level"] != args.level:
            raise CannotRun(f"the layout, start and plan are of {layout.design}, {start.design} and "
                            f"{plan['level']}, not of {args.level}")
        unknown = sorted({master for master, _ in layout.components.values() if master not in lef})
        if unknown:
            raise CannotRun(f"no LEF for {', '.join(unknown[:5])}")
    except (CannotRun, IndexError, ValueError) as error:
        print(f"FAIL inputs: {error if isinstance(error, CannotRun) else repr(error)}")
        print(f"FAIL spare check {args.level}: can't run")
        return 1
    print(f"inputs: {args.layout} ({len(layout.components)} components, {len(layout.nets)} nets), "
          f"start {args.start}, plan {args.plan}")

    # A fault of the check itself still ends in the verdict line
    try:
        spares, complete = check_groups(args, layout, lef, plan, report)
        check_netlist(netlist, layout, spares, report)
        check_masters(liberty, report)
        tied = check_ties(args, layout, liberty, spares, report)
        clock_of = check_clocks(args, layout, start, liberty, spares, report)
        check_outputs(layout, liberty, spares, report)
        check_keepouts(args, layout, lef, plan, spares, report)
        check_distance(args, layout, lef, plan, spares, complete, report)
        check_start(layout, start, lef, plan, spares, report, args.start_scope)
        write_list(args.list, args, layout, spares, tied, clock_of)
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"FAIL spare check {args.level}: stopped on {error!r}")
        return 1
    print(f"spare list: {args.list}")

    misses = sum(report.misses.values())
    if misses:
        items = ", ".join(f"{item} {count}" for item, count in report.misses.items())
        print(f"FAIL spare check {args.level}: {misses} miss{'es' if misses > 1 else ''} ({items})")
        return 1
    print(f"PASS spare check {args.level}: {len(complete)} complete groups, {len(spares)} spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
