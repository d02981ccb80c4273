#!/usr/bin/env python3
# =============================================================================
# splice.py : routed spare nets spliced into the placed DEF
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section by name, each its list of lines."""
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                raise SpliceError(f"{current} twice in one section")
            found[current] = []
            order.append(current)
        if current is None:
            raise SpliceError(f"unparsed line '{line}'")
        found[current].append(line)
    return found, order


def pins(entry):
    text = " ".join(entry)
    head = text.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = Path(args.placed).read_text().split("\n")
    routed = Path(args.routed).read_text().split("\n")
    names = [n for n in Path(args.nets).read_text().split() if n]

    start, end = section(placed, "NETS")
    placed_nets, order = entries(placed, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)

    for name in names:
        if name not in placed_nets or name not in routed_nets:
            raise SpliceError(f"{name} is missing from the placed or the routed DEF")
        if pins(placed_nets[name]) != pins(routed_nets[name]):
            raise SpliceError(f"{name} has other pins in the routed DEF")
        if "ROUTED" not in " ".join(routed_nets[name]):
            raise SpliceError(f"{name} has no wiring in the routed DEF")
        placed_nets[name] = routed_nets[name]

    # Vias that the router made for the new wiring
    vias_start, vias_end = section(placed, "VIAS")
    routed_vias_start, routed_vias_end = section(routed, "VIAS")
    extra_vias = []
    if routed_vias_start is not None:
        routed_vias, routed_order = entries(routed, routed_vias_start, routed_vias_end)
        placed_vias = {}
        if vias_start is not None:
            placed_vias, _ = entries(placed, vias_start, vias_end)
        used = " ".join(line for name in names for line in placed_nets[name])
        for via in routed_order:
            if via in placed_vias:
                if placed_vias[via] != routed_vias[via]:
                    raise SpliceError(f"via {via} differs between the DEFs")
            elif re.search(rf"\b{re.escape(via)}\b", used):
                extra_vias.append(via)
        if extra_vias and vias_start is None:
            raise SpliceError("the placed DEF has no VIAS section for the router's new vias")

    body = [line for name in order for line in placed_nets[name]]
    result = placed[:start + 1] + body + placed[end:]
    if extra_vias:
        vias_start, vias_end = section(result, "VIAS")
        count = int(result[vias_start].split()[1]) + len(extra_vias)
        added = [line for via in extra_vias for line in routed_vias[via]]
        result = result[:vias_start] + [f"VIAS {count} ;"] + result[vias_start + 1:vias_end] + added + result[vias_end:]
    Path(args.out).write_text("\n".join(result))
    print(f"spliced {len(names)} nets, {len(extra_vias)} new vias")


if __name__ == "__main__":
    try:
        main()
    except SpliceError as error:
        print(f"FAIL {error}")
        sys.exit(1)
