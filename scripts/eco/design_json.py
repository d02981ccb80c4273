#!/usr/bin/env python3
# =============================================================================
# design_json.py : design file of the patched top copy
# =============================================================================
"""Write the design file of the patched copy under build/eco.

Every source, bench file and data folder of the frozen design file is taken
from the copy. Files that the patch adds are placed ahead of the top module,
and each bench run reads its cases from the copy.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="frozen design file")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--add", nargs="*", default=[], help="sources that the patch adds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.exists(copied):
            sys.exit(f"design_json: {copied} is missing from the copy")
        return copied

    # Sources, the added ones before the top
    files = [moved(path) for path in design["files"]]
    top_file = files.pop()
    files += [moved(path) for path in args.add] + [top_file]
    design["files"] = files

    # Bench and its cases
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = bench["data"][0]
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"]]

    design["model"] = moved(design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
