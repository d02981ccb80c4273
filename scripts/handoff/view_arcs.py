#!/usr/bin/env python3
# =============================================================================
# view_arcs.py : arcs of one Liberty view against other views
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_arcs(path):
    """{(pin, related pin, timing type, table): [values]} of a written view."""
    arcs = {}
    pin = related = kind = table = None
    values = []
    for line in path.read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()"):
            related = kind = None
            continue
        match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'timing_type\s*:\s*"?(\w+)"?', text)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in TABLES:
            table = match.group(1)
            values = []
            continue
        if table and ("values" in text or text.startswith('"')):
            values += [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", text.split("values", 1)[-1])]
            if ");" in text:
                arcs[(pin, related, kind, table)] = values
                table = None
    if not arcs:
        raise ValueError(f"{path} holds no timing arc")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", type=Path, required=True)
    parser.add_argument("--others", type=Path, nargs="+", required=True)
    parser.add_argument("--quiet-ps", type=float, default=0.2,
                        help="differences up to this size are counted, not listed")
    options = parser.parse_args()

    try:
        view = read_arcs(options.view)
        others = [(path, read_arcs(path)) for path in options.others]
    except (OSError, ValueError) as error:
        print(f"FAIL view arcs: {error}")
        return 1

    print(f"{options.view}: {len(view)} tables against " + ", ".join(f"{path.name} ({len(arcs)})" for path, arcs in others))
    keys = set(view)
    for _, arcs in others:
        keys |= set(arcs)
    quiet = 0
    for key in sorted(keys, key=lambda key: tuple(str(part) for part in key)):
        cells = []
        listed = False
        for _, arcs in others:
            if key not in view or key not in arcs:
                cells.append("only in the view" if key in view else "not in the view" if key in arcs else "-")
                listed = listed or cells[-1] != "-"
                continue
            differences = [(mine - theirs) * 1000 for mine, theirs in zip(view[key], arcs[key])]
            low, high = min(differences), max(differences)
            cells.append(f"{low:+.1f} to {high:+.1f} ps")
            listed = listed or max(abs(low), abs(high)) > options.quiet_ps
        if listed:
            print(" ".join(str(part) for part in key) + ": " + "; ".join(cells))
        else:
            quiet += 1
    print(f"{quiet} tables within {options.quiet_ps} ps of every other view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
