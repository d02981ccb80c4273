#!/usr/bin/env python3
# =============================================================================
# plant_spare_fault.py : netlist copy with one spare cell miswired
# =============================================================================
"""Writes a copy of a netlist with spare cells in which one spare is wired
into the design, for the bad-input run of the spare comparison.

  output  the output of one spare is connected onto a net of the design,
          which then has two drivers
  tie     one input pin of a design gate is moved onto a tie net of the
          spare's group

Exit 2 when the netlist has no such spare, net or gate.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]*)\s*\)")
SPARE_NAME = re.compile(r"^spare_g(\d+)_")

OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}
OUTPUT_OF = {"sdfrbpq": "Q", "mux2": "X", "xor2": "X", "buf": "X"}


def output_pin(master):
    function = master.removeprefix("sg13g2_").rsplit("_", 1)[0]
    return OUTPUT_OF.get(function, "Y")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}


def short_output(text, spare_pattern, net_pattern):
    """The spare's output onto the first net that matches and is read by a cell."""
    spare = next((item for item in instances(text) if spare_pattern.search(item[0].group(2))), None)
    if spare is None:
        raise LookupError(f"no spare instance matches {spare_pattern.pattern}")
    match, pins = spare
    output = output_pin(match.group(1))
    if pins.get(output):
        raise LookupError(f"{match.group(2)}: output {output} is already on {pins[output]}")

    net = next((value for _, connections in instances(text) for pin, value in connections.items()
                if pin not in OUTPUT_PINS and net_pattern.search(value)), None)
    if net is None:
        raise LookupError(f"no cell reads a net matching {net_pattern.pattern}")

    body = match.group(3)
    if re.search(r"\." + output + r"\s*\(\s*\)", body):
        body = re.sub(r"\." + output + r"\s*\(\s*\)", lambda _: f".{output}({net} )", body, count=1)
    else:
        body = f".{output}({net} ),\n    " + body.lstrip()
    planted = text[:match.start(3)] + body + text[match.end(3):]
    return planted, f"{match.group(2)} ({match.group(1)}) output {output} onto {net}"


def move_to_tie(text, spare_pattern, net_pattern):
    """One input of the first design gate that reads a matching net, onto a spare tie."""
    spare = next((item for item in instances(text) if spare_pattern.search(item[0].group(2))), None)
    if spare is None:
        raise LookupError(f"no spare instance matches {spare_pattern.pattern}")
    group = SPARE_NAME.match(spare[0].group(2))
    ties = [net for net in spare[1].values() if re.fullmatch(rf"spare_g{group.group(1)}_tie0_\d+", net)]
    if not ties:
        raise LookupError(f"{spare[0].group(2)} has no input on a tie of its group")

    for match, pins in instances(text):
        if SPARE_NAME.match(match.group(2)) or match.group(1).startswith("sg13g2_sdf"):
            continue
        pin = next((pin for pin, net in pins.items() if pin not in OUTPUT_PINS and net_pattern.search(net)), None)
        if pin is None:
            continue
        body = re.sub(r"\." + pin + r"\s*\((.*?)\)", lambda _: f".{pin}({ties[0]})", match.group(3),
                      count=1, flags=re.DOTALL)
        planted = text[:match.start(3)] + body + text[match.end(3):]
        return planted, f"{match.group(2)} ({match.group(1)}) pin {pin} from {pins[pin]} onto {ties[0]}"
    raise LookupError(f"no gate outside the spares reads a net matching {net_pattern.pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--fault", choices=("output", "tie"), required=True)
    parser.add_argument("--spare", default=r"^spare_g\d+_inv_2_0$", help="pattern of the spare instance")
    parser.add_argument("--net", default=r"u_window\.difference_q\[9\]", help="pattern of the design net")
    args = parser.parse_args()

    text = args.netlist.read_text()
    plant = short_output if args.fault == "output" else move_to_tie
    try:
        planted, change = plant(text, re.compile(args.spare), re.compile(args.net))
    except LookupError as error:
        print(f"{args.netlist}: {error}")
        return 2
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(planted)
    print(f"planted: {change}, in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
