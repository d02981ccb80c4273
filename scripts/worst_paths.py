#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst setup and hold path of a sign-off run
# =============================================================================
"""Prints the worst path of a timing report written by the sign-off command,
with its start, end, group, logic depth, clock arrival at both ends and the
slowest stages, and the report's own lines from the launch flop to the
endpoint. Exit 1 when the report holds no path or a path cannot be read."""

import argparse
import re
import sys

ARC = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
PIN = re.compile(r"^\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class Unreadable(Exception):
    pass


def split_paths(text):
    paths = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        raise Unreadable("the report holds no path")
    return paths


def read_path(block):
    fields = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+)", block, re.M)
        if not match:
            raise Unreadable(f"a path without '{key}'")
        fields[key] = match.group(1)
    slack = None
    for line in block.splitlines():
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise Unreadable(f"the path to {fields['Endpoint']} has no slack line")

    # The data path runs from the launch flop's clock pin to the arrival line.
    lines = block.splitlines()
    arrival = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival is None:
        raise Unreadable(f"the path to {fields['Endpoint']} has no arrival line")
    start_name = fields["Startpoint"]
    launch = next((index for index, line in enumerate(lines[:arrival])
                   if f" {start_name}/" in line or line.rstrip().endswith(f" {start_name} (in)")), None)
    if launch is None:
        launch = next((index for index, line in enumerate(lines[:arrival]) if "(in)" in line), 0)
    stages, clock_arrival = [], None
    for line in lines[launch:arrival]:
        arc, pin = ARC.match(line), PIN.match(line)
        if arc:
            delay, time = float(arc.group(4)), float(arc.group(5))
            if clock_arrival is None:
                clock_arrival = time - delay
            stages.append((delay, arc.group(7), arc.group(8), float(arc.group(2)), float(arc.group(3))))
        elif pin and clock_arrival is None:
            clock_arrival = float(pin.group(3))
    capture = None
    for line in lines[arrival + 1:]:
        match = PIN.match(line)
        if match and fields["Endpoint"] in match.group(5):
            capture = float(match.group(3))
    return {
        "start": start_name, "end": fields["Endpoint"], "group": fields["Path Group"],
        "type": fields["Path Type"], "slack": slack, "stages": stages,
        "launch_clock": clock_arrival, "capture_clock": capture,
        "lines": lines[launch:arrival + 1],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--label", default="")
    parser.add_argument("--lines", type=int, default=8, help="report lines to print from the launch flop on")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            paths = [read_path(block) for block in split_paths(stream.read())]
    except (OSError, Unreadable) as error:
        print(f"FAIL {args.label or args.report}: {error}")
        return 1

    worst = min(paths, key=lambda path: path["slack"])
    slowest = sorted(worst["stages"], key=lambda stage: -stage[0])[:3]
    print(f"{args.label or args.report}: worst {worst['type']} path, slack {worst['slack']:+.3f} ns, group {worst['group']}")
    print(f"  start  {worst['start']}")
    print(f"  end    {worst['end']}")
    print(f"  depth  {max(len(worst['stages']) - 1, 0)} cells after the launch flop")
    if worst["launch_clock"] is not None and worst["capture_clock"] is not None:
        print(f"  clock  launch {worst['launch_clock']:.3f} ns, capture {worst['capture_clock']:.3f} ns")
    print("  slowest stages: " + ", ".join(f"{name} ({cell}) {delay:.3f} ns into {load:.1f} fF, {slew:.3f} ns slew"
                                           for delay, name, cell, load, slew in slowest))
    for line in worst["lines"][:args.lines]:
        print("  | " + line)
    if len(worst["lines"]) > args.lines:
        print(f"  | ... {len(worst['lines']) - args.lines} lines more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
