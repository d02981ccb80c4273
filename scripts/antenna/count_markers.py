#!/usr/bin/env python3
# =============================================================================
# count_markers.py : markers of a KLayout report database by rule
# =============================================================================
"""Counts the items of a KLayout report database by category. Exit 0 with no
item, 1 with any, 2 when the report cannot be read."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL {args.label}: cannot read {args.report}: {error}")
        return 2
    if root.tag != "report-database" or root.find("categories") is None:
        print(f"FAIL {args.label}: {args.report} is no report database")
        return 2
    items = root.find("items")
    rules = Counter((item.findtext("category") or "?").strip("'") for item in (items if items is not None else []))
    for rule, count in sorted(rules.items()):
        print(f"  {rule:<24} {count}")
    if rules:
        print(f"FAIL {args.label}: {sum(rules.values())} markers")
        return 1
    print(f"PASS {args.label}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
