#!/usr/bin/env python3
# =============================================================================
# new_cells.py : cells of a layout that its start layout lacks
# =============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section, re.M))


start = components(args.start)
layout = components(args.layout)
new = sorted(name for name, master in layout.items()
             if name not in start and "fill" not in master.lower())
with open(args.out, "w") as out:
    out.write("\n".join(new) + "\n")
print(f"new_cells.py: {len(new)} cells in {args.layout} that {args.start} lacks")
