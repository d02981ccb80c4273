#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# =============================================================================
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Exit 0 when every target holds, 1 when one fails, 2 when an input can't be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAMS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
}
PARTITION = "wola_carrier"

# Targets of the specification's floorplan. The outline is frozen from the
# first placed cell area, and repair and the clock tree add cells after global
# placement, so a placed partition is held to 52% within 3 points.
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
ROW_CHANNEL_UM = 40.0
TOP_CHANNEL_UM = 30.0
TOP_ASPECT = (1.1, 1.3)
MAX_ROUTING_LAYER = {"partition": "Metal5", "top": "TopMetal1"}
PARTITION_CHAINS = 4
TOP_CHAINS = 21
MANUFACTURING_GRID_UM = 0.005

# Partition orientations at the top: north row R0, south row MX
TOP_ORIENTATION = {"u_carrier0": "N", "u_carrier1": "N", "u_carrier2": "FS", "u_carrier3": "FS"}
ROTATED = {"E", "W", "FE", "FW"}

SCAN_FLOP = re.compile(r"sg13g2_sdf")
CHAIN_BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
CHAIN_INVERTER = re.compile(r"sg13g2_inv_")

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------


class InputError(Exception):
    pass


def read_lef(paths):
    """Size, class and supply pins of each LEF macro, and the layer order."""
    macros = {}
    layers = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"can't read LEF {path}: {error}")
        macro = None
        pin = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = {"size": None, "class": None, "supplies": set()}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif macro is not None and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                macro["supplies"].add(pin)
    return macros, layers


def statements(section_text):
    """Splits a DEF section into its '- name ... ;' statements."""
    for chunk in re.split(r"^\s*-\s+", section_text, flags=re.M)[1:]:
        yield chunk.rsplit(";", 1)[0]


def section(text, name):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name, text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"can't read DEF {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    design = {
        "scale": scale,
        "die": (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special": {},
        "blockages": [],
    }

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    for body in statements(section(text, "COMPONENTS")):
        words = body.split()
        name, master = words[0], words[1]
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", body)
        design["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    for body in statements(section(text, "PINS")):
        name = body.split()[0]
        net = re.search(r"\+\s*NET\s+(\S+)", body)
        use = re.search(r"\+\s*USE\s+(\S+)", body)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", body)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
        }

    for body in statements(section(text, "BLOCKAGES")):
        if not body.strip().startswith("PLACEMENT") or re.search(r"\+\s*(SOFT|PARTIAL)", body):
            continue
        for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            design["blockages"].append((int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    for key, name in (("nets", "NETS"), ("special", "SPECIALNETS")):
        for body in statements(section(text, name)):
            net = body.split()[0]
            head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|USE|SOURCE|WEIGHT)\b", body)[0]
            design[key][net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def read_config(path, values=None):
    """Plain assignments of a make file and of the files it includes; later
    ones win, except ?= over a set value. In an include line, a variable set
    to the folder of a make file stands for the including file's folder."""
    values = {} if values is None else values
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        raise InputError(f"can't read flow settings {path}: {error}")
    folder = os.path.dirname(os.path.abspath(path))
    for line in text.splitlines():
        include = re.match(r"\s*include\s+(\S+)\s*$", line)
        if include:
            target = re.sub(r"\$\([A-Z_]+_DIR\)", folder, include.group(1))
            if "$" in target:
                raise InputError(f"{path}: can't resolve the include {include.group(1)}")
            read_config(os.path.join(folder, target), values)
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*([:?+]?=)\s*(.*?)\s*(?:#.*)?$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        else:
            values[name] = value
    return values


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------


def box(design, lef, name):
    component = design["components"][name]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    """Horizontal and vertical distance between two boxes (0 where they overlap in that axis)."""
    horizontal = max(second[0] - first[2], first[0] - second[2], 0.0)
    vertical = max(second[1] - first[3], first[1] - second[3], 0.0)
    return horizontal, vertical


def core_box(design, lef_sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = step_x * count_x if count_x > 1 else lef_sites.get(site, (step_x, 0))[0]
        height = step_y * count_y if count_y > 1 else lef_sites.get(site, (0, 3.78))[1]
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def on_grid(value):
    steps = value / MANUFACTURING_GRID_UM
    return abs(steps - round(steps)) < 1e-6


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = []

    def check(self, group, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {group:<13} {text}")
        if not passed:
            self.failures.append(group)


def check_layers(report, level, config, design, layers):
    wanted = MAX_ROUTING_LAYER[level]
    setting = config.get("MAX_ROUTING_LAYER")
    report.check("layers", setting == wanted, f"MAX_ROUTING_LAYER is {setting}, the target is {wanted}")
    if wanted in layers:
        allowed = set(layers[: layers.index(wanted) + 1])
        above = sorted(name for name, pin in design["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND") and set(pin["layers"]) - allowed)
        report.check("layers", not above, f"signal pins above {wanted}: {len(above)} {' '.join(above[:8])}")


def check_macros(report, design, lef, core, expected):
    found = defaultdict(list)
    for name, component in design["components"].items():
        if component["master"] in expected:
            found[component["master"]].append(name)
    for master, count in expected.items():
        report.check("macros", len(found[master]) == count, f"{master}: {len(found[master])} placed, {count} expected")

    names = [name for names in found.values() for name in names]
    for name in names:
        component = design["components"][name]
        if component["status"] == "UNPLACED":
            report.check("macros", False, f"{name} is not placed")
            continue
        inside = core and box(design, lef, name)[0] >= core[0] - 1e-6 and box(design, lef, name)[1] >= core[1] - 1e-6 \
            and box(design, lef, name)[2] <= core[2] + 1e-6 and box(design, lef, name)[3] <= core[3] + 1e-6
        report.check("macros", bool(inside), f"{name} lies inside the core")
        report.check("macros", on_grid(component["x"]) and on_grid(component["y"]), f"{name} origin on the {MANUFACTURING_GRID_UM} um grid")
        report.check("macros", component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}, FIXED expected")
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if design["components"][first]["x"] is None or design["components"][second]["x"] is None:
                continue
            report.check("macros", not overlap(box(design, lef, first), box(design, lef, second)), f"{first} and {second} do not overlap")
    return names


def check_srams(report, design, lef, srams, config, core):
    for name in srams:
        orient = design["components"][name]["orient"]
        report.check("orientation", orient not in ROTATED, f"{name} is not rotated ({orient})")
        report.check("orientation", orient == "FS", f"{name} is in MX, its pin edge facing the logic ({orient})")

    # SRAMs stacked in two rows leave the specification's row channel.
    for index, first in enumerate(srams):
        for second in srams[index + 1:]:
            horizontal, vertical = gap(box(design, lef, first), box(design, lef, second))
            if horizontal == 0.0 and vertical > 0.0:
                report.check("keep-outs", vertical >= ROW_CHANNEL_UM - 1e-6,
                             f"channel between {first} and {second} is {vertical:.2f} um, at least {ROW_CHANNEL_UM:.0f} um")

    # Each SRAM has a hard keep-out, from the DEF's placement blockages or
    # halos, else from MACRO_PLACE_HALO, and no standard cell stands in it.
    halo_setting = config.get("MACRO_PLACE_HALO", "").split()
    for name in srams:
        sram = box(design, lef, name)
        covering = [rect for rect in design["blockages"]
                    if rect[0] <= sram[0] + 1e-6 and rect[1] <= sram[1] + 1e-6
                    and rect[2] >= sram[2] - 1e-6 and rect[3] >= sram[3] - 1e-6]
        halo = design["components"][name]["halo"]
        if covering:
            keep_out = max(covering, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        elif halo:
            keep_out = (sram[0] - halo[0], sram[1] - halo[1], sram[2] + halo[2], sram[3] + halo[3])
        elif len(halo_setting) == 2:
            keep_out = (sram[0] - float(halo_setting[0]), sram[1] - float(halo_setting[1]),
                        sram[2] + float(halo_setting[0]), sram[3] + float(halo_setting[1]))
        else:
            report.check("keep-outs", False, f"{name} has no keep-out: no placement blockage, halo or MACRO_PLACE_HALO")
            continue
        margins = [sram[0] - keep_out[0], sram[1] - keep_out[1], keep_out[2] - sram[2], keep_out[3] - sram[3]]
        at_core = [core is not None and abs(edge - limit) < 1e-3
                   for edge, limit in zip(sram, core or (0, 0, 0, 0))]
        open_sides = [side for side, margin, edge in zip(("west", "south", "east", "north"), margins, at_core)
                      if margin <= 0 and not edge]
        report.check("keep-outs", not open_sides,
                     f"{name}: keep-out of {'/'.join(f'{margin:g}' for margin in margins)} um (west/south/east/north)"
                     + (f", none on {' '.join(open_sides)}" if open_sides else ""))
        inside = [cell for cell, item in design["components"].items()
                  if lef.get(item["master"], {}).get("class") == "CORE" and item["x"] is not None
                  and overlap(keep_out, box(design, lef, cell))]
        report.check("keep-outs", not inside,
                     f"{name}: {len(inside)} standard cells in its keep-out {' '.join(inside[:4])}")


def check_utilization(report, design, lef, core):
    if core is None:
        report.check("utilization", False, "no rows, so no core area")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = lef.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE":
            cell_area += area
    report.check("utilization", not unknown, f"cells without a LEF size: {len(unknown)} {' '.join(sorted(unknown)[:6])}")
    percent = 100.0 * (cell_area + macro_area) / core_area
    low = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report.check("utilization", low <= percent <= high,
                 f"{percent:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2), "
                 f"target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points")


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    return min(distances, key=distances.get), min(distances.values())


def wanted_side(level, name):
    if level == "partition":
        return "north"
    if name.startswith("ifft"):
        return "west"
    if name.startswith("dac_"):
        return "east"
    return "north"


def check_pins(report, level, design):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check("pins", bool(signal), f"{len(signal)} signal pins")
    wrong = []
    for name, pin in sorted(signal.items()):
        if pin["x"] is None:
            wrong.append(f"{name} (unplaced)")
            continue
        side, distance = pin_side(pin, die)
        if side != wanted_side(level, name) or distance > 1.0:
            wrong.append(f"{name} ({side})")
    report.check("pins", not wrong, f"signal pins off their side: {len(wrong)} {' '.join(wrong[:8])}")

    if level == "partition":
        groups = defaultdict(list)
        for name, pin in signal.items():
            if pin["x"] is not None:
                prefix = "in" if name.startswith("in_") else "out" if name.startswith("out_") else "middle"
                groups[prefix].append(pin["x"])
        if groups["in"] and groups["out"] and groups["middle"]:
            report.check("pins", max(groups["in"]) < min(groups["middle"]) and max(groups["middle"]) < min(groups["out"]),
                         "in_ pins at the west end, out_ pins at the east end of the north edge")
        else:
            report.check("pins", False, "in_, out_ or the other pin groups are missing")


def check_supplies(report, design, lef):
    connected = defaultdict(set)
    wildcard = defaultdict(set)
    for net, members in design["special"].items():
        for instance, pin in members:
            if instance == "*":
                wildcard[net].add(pin)
            elif instance != "PIN":
                connected[instance].add(pin)
    missing = []
    for name, component in design["components"].items():
        supplies = lef.get(component["master"], {}).get("supplies", set())
        loose = [pin for pin in supplies if pin not in connected[name]
                 and not any(pin in pins for pins in wildcard.values())]
        if loose:
            missing.append(f"{name}/{','.join(sorted(loose))}")
    report.check("supplies", not missing, f"instances with an unconnected supply pin: {len(missing)} {' '.join(missing[:6])}")
    for net in ("VDD", "VSS"):
        pins = [name for name, pin in design["pins"].items() if pin["net"] == net]
        report.check("supplies", net in design["special"] and bool(pins), f"{net} is a special net with {len(pins)} block pins")


def chain_graph(design):
    """Readers of each net, and the net on each instance pin."""
    readers = defaultdict(list)
    net_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
            readers[net].append((instance, pin))
    return readers, net_of


def scan_terminals(design, readers, net_of, net, end, blocks):
    """Scan inputs and ports that a net reaches through buffers and inverters,
    each with the number of inversions on the way."""
    terminals = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or (current, inversions % 2) in visited:
            continue
        visited.add((current, inversions % 2))
        for instance, pin in readers.get(current, []):
            if instance == "PIN":
                if pin == end:
                    terminals.append(("PIN", pin, inversions))
                continue
            master = design["components"].get(instance, {}).get("master", "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                terminals.append((instance, pin, inversions))
            elif master in blocks and pin.startswith("scan_in"):
                terminals.append((instance, pin, inversions))
            elif CHAIN_BUFFER.match(master) and pin == "A":
                pending.append((net_of.get((instance, "X")), inversions))
            elif CHAIN_INVERTER.match(master) and pin == "A":
                pending.append((net_of.get((instance, "Y")), inversions + 1))
    return terminals


def trace_chain(design, readers, net_of, start, end, blocks):
    """Scan flops from port start to port end, and the fault that stopped the trace if any."""
    net = design["pins"].get(start, {}).get("net")
    if net is None:
        return [], f"no port {start}"
    flops = []
    seen = set()
    while True:
        if net in seen:
            return flops, f"loop at net {net}"
        seen.add(net)
        terminals = scan_terminals(design, readers, net_of, net, end, blocks)
        if len(terminals) != 1:
            return flops, f"{len(terminals)} scan inputs reached from net {net}"
        instance, pin, inversions = terminals[0]
        if inversions % 2:
            return flops, f"the path from net {net} to {instance}/{pin} inverts"
        if instance == "PIN":
            return flops, None
        if pin == "SCD":
            flops.append(instance)
            net = net_of.get((instance, "Q"))
        else:
            net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
        if net is None:
            return flops, f"{instance} drives no net"


def check_chains(report, level, design, allow_unstitched):
    scan_flops = {name for name, item in design["components"].items() if SCAN_FLOP.match(item["master"])}
    if not scan_flops and allow_unstitched:
        print("NOTE  chains        no scan flop yet; chains not checked (--allow-unstitched)")
        return
    report.check("chains", bool(scan_flops), f"{len(scan_flops)} scan flops")
    readers, net_of = chain_graph(design)
    count = PARTITION_CHAINS if level == "partition" else TOP_CHAINS
    on_chain = defaultdict(int)
    for chain in range(count):
        flops, fault = trace_chain(design, readers, net_of, f"scan_in[{chain}]", f"scan_out[{chain}]", {PARTITION})
        for flop in flops:
            on_chain[flop] += 1
        report.check("chains", fault is None, f"chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}]"
                     + (f", broken: {fault}" if fault else ""))
    off_chain = sorted(scan_flops - set(on_chain))
    twice = sorted(flop for flop, times in on_chain.items() if times > 1)
    report.check("chains", not off_chain, f"scan flops on no chain: {len(off_chain)} {' '.join(off_chain[:4])}")
    report.check("chains", not twice, f"scan flops on more than one chain: {len(twice)} {' '.join(twice[:4])}")


def check_top(report, design, lef):
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check("outline", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"aspect {aspect:.2f}:1, target about 1.2:1")
    boxes = {}
    for name, orient in TOP_ORIENTATION.items():
        component = design["components"].get(name)
        if component is None or component["master"] != PARTITION:
            report.check("partitions", False, f"{name} is not an instance of {PARTITION}")
            continue
        report.check("partitions", component["orient"] == orient, f"{name} is {component['orient']}, {orient} expected")
        boxes[name] = box(design, lef, name)
    for first, second in (("u_carrier0", "u_carrier1"), ("u_carrier2", "u_carrier3"),
                          ("u_carrier0", "u_carrier2"), ("u_carrier1", "u_carrier3")):
        if first in boxes and second in boxes:
            channel = max(gap(boxes[first], boxes[second]))
            report.check("partitions", 0.0 < channel <= TOP_CHANNEL_UM + 1e-6,
                         f"channel between {first} and {second} is {channel:.2f} um, at most {TOP_CHANNEL_UM:.0f} um")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="pass over the chains while the design has no scan flop")
    arguments = parser.parse_args()

    try:
        lef, layers = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        config = read_config(arguments.config)
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    sites = {}
    for path in arguments.lef:
        for match in re.finditer(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S | re.M):
            sites[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    core = core_box(design, sites)

    report = Report()
    print(f"{arguments.def_file}: die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um, "
          f"{len(design['components'])} instances")
    check_layers(report, arguments.level, config, design, layers)
    if arguments.level == "partition":
        srams = check_macros(report, design, lef, core, {master: 1 for master in SRAMS})
        check_srams(report, design, lef, srams, config, core)
        check_utilization(report, design, lef, core)
    else:
        check_macros(report, design, lef, core, {PARTITION: 4})
        check_top(report, design, lef)
    check_pins(report, arguments.level, design)
    check_supplies(report, design, lef)
    check_chains(report, arguments.level, design, arguments.allow_unstitched)

    if report.failures:
        groups = sorted(set(report.failures))
        print(f"FLOORPLAN FAIL: {len(report.failures)} items in {', '.join(groups)}")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
