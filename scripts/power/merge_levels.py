#!/usr/bin/env python3
# =============================================================================
# merge_levels.py : one flat supply layout from the top and its partitions
# =============================================================================
"""Writes a DEF that holds the top's supply pins, wires and cells with every
instance of the partition replaced by the partition's own cells and supply
wires, moved and mirrored to the instance's place, and the power table of all
those cells. Signal nets are left out, since only the supply grid is analysed.
"""

import argparse
import os
import re
import sys

ORIENTATIONS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ROTATED = {"E", "W", "FE", "FW"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "SHAPE", "MASK", "RECT", "POLYGON", "VIA", "STYLE"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


class CannotRun(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def masters(lefs):
    """{macro: (width, height in um, class)} from LEF files."""
    found, name = {}, None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name, size, kind = words[1], None, ""
                elif name and words[:1] == ["CLASS"]:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    if size:
                        found[name] = (*size, kind)
                    name = None
    return found


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    if not (units and die and design):
        raise CannotRun(f"{path} lacks UNITS, DIEAREA or DESIGN")
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        statements = [" ".join(part.split()) for part in match[1].split(";")] if match else []
        sections[name] = [statement for statement in statements if statement]
    return {"design": design[1], "units": int(units[1]), "die": tuple(map(int, die.groups())), **sections}


def statement_name(statement):
    return statement.split()[1]


# -----------------------------------------------------------------------------
# Placement of a partition
# -----------------------------------------------------------------------------
class Placement:
    def __init__(self, name, x, y, orientation, die):
        if orientation not in ORIENTATIONS:
            raise CannotRun(f"{name} is placed {orientation}; only N, S, FN and FS are handled")
        self.name, self.x, self.y = name, x, y
        self.flip_x, self.flip_y = ORIENTATIONS[orientation]
        self.left, self.bottom, right, top = die
        self.width, self.height = right - self.left, top - self.bottom

    def point(self, x, y):
        x, y = x - self.left, y - self.bottom
        return (self.x + (self.width - x if self.flip_x else x),
                self.y + (self.height - y if self.flip_y else y))

    def axis(self, value, index):
        if value == "*":
            return "*"
        offset = int(value) - (self.left, self.bottom)[index]
        size, flip, origin = (self.width, self.flip_x, self.x) if index == 0 else (self.height, self.flip_y, self.y)
        return str(origin + (size - offset if flip else offset))

    def orientation(self, child):
        if child in ROTATED:
            if self.flip_x or self.flip_y:
                raise CannotRun(f"a cell placed {child} inside the mirrored {self.name} is not handled")
            return child
        flips = ORIENTATIONS[child]
        combined = (flips[0] ^ self.flip_x, flips[1] ^ self.flip_y)
        return next(key for key, value in ORIENTATIONS.items() if value == combined)

    def box(self, x0, y0, x1, y1):
        (ax, ay), (bx, by) = self.point(x0, y0), self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)

    def wiring(self, text, renamed):
        """Moves every point of a special net's wiring, keeping its '*' repeats."""
        text = POINT.sub(lambda match: f"( {self.axis(match[1], 0)} {self.axis(match[2], 1)} )", text)

        def rect(match):
            x0, y0, x1, y1 = map(int, match.group(2, 3, 4, 5))
            return f"+ RECT {match[1]} ( {min(x0, x1)} {min(y0, y1)} ) ( {max(x0, x1)} {max(y0, y1)} )"
        text = re.sub(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rect, text)

        def step(match):
            dx, dy = int(match[3]), int(match[4])
            return f"DO {match[1]} BY {match[2]} STEP {-dx if self.flip_x else dx} {-dy if self.flip_y else dy}"
        text = re.sub(r"DO (\d+) BY (\d+) STEP (-?\d+) (-?\d+)", step, text)
        return " ".join(renamed.get(word, word) for word in text.split())


def wiring_part(statement, path):
    """The wiring of a special net statement, from its first + ROUTED, FIXED or COVER."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", statement)
    if not match:
        return ""
    wiring = statement[match.start():]
    unknown = set(re.findall(r"\+ (\w+)", wiring)) - WIRING_KEYWORDS
    if unknown:
        raise CannotRun(f"{path}: special wiring with {', '.join(sorted(unknown))} is not handled")
    return wiring


# -----------------------------------------------------------------------------
# Power tables
# -----------------------------------------------------------------------------
def power_table(path):
    watts = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise CannotRun(f"{path} is not a power table (instance ... total_w)")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            watts[fields[0]] = float(fields[column])
    if not watts:
        raise CannotRun(f"{path} holds no instance")
    return watts


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--partition", required=True, help="DEF of the partition")
    parser.add_argument("--master", default="wola_carrier", help="the partition's name as a top cell")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and SRAM LEFs, for sizes and classes")
    parser.add_argument("--top-power", required=True, help="power table of the top")
    parser.add_argument("--partition-power", required=True, help="power table of the partition")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on every instance's power")
    parser.add_argument("--out", required=True, help="folder for flat.def, flat_power.tsv and partitions.tsv")
    args = parser.parse_args()

    try:
        cells = masters(args.lefs)
        top, partition = read_def(args.top), read_def(args.partition)
        if top["units"] != partition["units"]:
            raise CannotRun("the two DEFs have different units")
        top_power, partition_power = power_table(args.top_power), power_table(args.partition_power)

        # Via definitions, partition ones renamed where a name means another via
        vias, renamed = {statement_name(v): v for v in top["VIAS"]}, {}
        for via in partition["VIAS"]:
            name = statement_name(via)
            if re.search(r"\+ (ORIGIN|OFFSET|RECT|POLYGON|PATTERN)\b", via):
                raise CannotRun(f"the partition's via {name} is not symmetric about its origin, which mirroring needs")
            if name in vias and vias[name] != via:
                renamed[name] = f"{name}_{args.master}"
                via = via.replace(f"- {name} ", f"- {renamed[name]} ", 1)
            vias[statement_name(via)] = via

        # Partition instances of the top
        placements = []
        for component in top["COMPONENTS"]:
            words = component.split()
            if words[2] != args.master:
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", component)
            if not placed:
                raise CannotRun(f"{words[1]} is not placed")
            placements.append(Placement(words[1], int(placed[1]), int(placed[2]), placed[3], partition["die"]))
        if not placements:
            raise CannotRun(f"the top has no instance of {args.master}")

        # Cells
        components, power, dropped, unknown = [], {}, 0, set()
        for component in top["COMPONENTS"]:
            words = component.split()
            if words[2] == args.master:
                continue
            components.append(component)
            if plain(words[1]) in top_power:
                power[plain(words[1])] = top_power[plain(words[1])] * args.scale
        for placement in placements:
            for component in partition["COMPONENTS"]:
                words = component.split()
                name, master = words[1], words[2]
                if master not in cells:
                    unknown.add(master)
                    continue
                if cells[master][2] == "CORE SPACER":
                    dropped += 1
                    continue
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", component)
                if not placed:
                    raise CannotRun(f"{name} of the partition is not placed")
                orientation = placement.orientation(placed[4])
                width, height = (round(size * top["units"]) for size in cells[master][:2])
                if placed[4] in ROTATED:
                    width, height = height, width
                x, y = int(placed[2]), int(placed[3])
                x0, y0, _, _ = placement.box(x, y, x + width, y + height)
                flat_name = f"{placement.name}/{name}"
                components.append(f"- {flat_name} {master} + {placed[1]} ( {x0} {y0} ) {orientation}")
                if plain(name) in partition_power:
                    power[plain(flat_name)] = partition_power[plain(name)] * args.scale
        if unknown:
            raise CannotRun(f"no LEF gives the size of {', '.join(sorted(unknown)[:5])}")

        # Supply pins and wiring
        pins = [pin for pin in top["PINS"] if re.search(r"\+ USE (POWER|GROUND)\b", pin)]
        special = []
        partition_nets = {statement_name(net): net for net in partition["SPECIALNETS"]}
        for net in top["SPECIALNETS"]:
            name = statement_name(net)
            wiring = wiring_part(partition_nets.get(name, ""), args.partition)
            if not wiring:
                raise CannotRun(f"the partition has no wiring of {name}")
            for placement in placements:
                net = re.sub(rf"\( {re.escape(placement.name)} \S+ \) ?", "", net)
            moved = [placement.wiring(wiring, renamed) for placement in placements]
            special.append(" ".join([net, *moved]))
        if {statement_name(net) for net in top["SPECIALNETS"]} != set(partition_nets):
            raise CannotRun("the two levels have different supply nets")
    except (CannotRun, OSError, ValueError) as error:
        print(f"merge_levels: cannot merge: {error}")
        return 2

    # -------------------------------------------------------------------------
    # Writing
    # -------------------------------------------------------------------------
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "flat.def"), "w") as out:
        out.write(f"VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN {top['design']} ;\n")
        out.write(f"UNITS DISTANCE MICRONS {top['units']} ;\n")
        out.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*top["die"]))
        for name, statements in (("VIAS", list(vias.values())), ("COMPONENTS", components),
                                 ("PINS", pins), ("SPECIALNETS", special)):
            out.write(f"{name} {len(statements)} ;\n")
            out.writelines(f"    {statement} ;\n" for statement in statements)
            out.write(f"END {name}\n")
        out.write("END DESIGN\n")
    with open(os.path.join(args.out, "flat_power.tsv"), "w") as out:
        out.write("instance\twatts\n")
        out.writelines(f"{name}\t{watts:.6e}\n" for name, watts in power.items())
    units = top["units"]
    with open(os.path.join(args.out, "partitions.tsv"), "w") as out:
        for placement in placements:
            x0, y0, x1, y1 = placement.box(placement.left, placement.bottom,
                                           placement.left + placement.width, placement.bottom + placement.height)
            out.write(f"{placement.name}\t{x0 / units}\t{y0 / units}\t{x1 / units}\t{y1 / units}\n")

    partition_total = sum(watts for name, watts in power.items() if "/" in name)
    print(f"merge_levels: {len(components)} cells ({dropped} fillers left out), {len(placements)} partitions, "
          f"{1e3 * sum(power.values()):.2f} mW at {args.scale:g} x, of which the partitions "
          f"{1e3 * partition_total:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
