#!/usr/bin/env python3
# =============================================================================
# bad_inputs.py : faulty copies of a DEF for the spare check
# =============================================================================
"""Writes a copy of a DEF with one fault:

  drop NAME              the component and all its pins in NETS taken out
  untie NAME PIN         the pin taken off its net
  connect NAME PIN NET   the pin added to an existing net
  move NAME DX DY        the component moved by DX, DY database units
"""

import argparse
import re
import sys
from pathlib import Path


def escaped(name):
    """A name as DEF writes it, bus brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def edit_section(text, section, edit):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}\b", text, re.M | re.S)
    if match is None:
        sys.exit(f"no {section} section")
    body, count = edit(match.group(2), int(match.group(1)))
    return text[:match.start()] + f"{section} {count} ;\n" + body + text[match.end(2):]


def pin_pattern(name, pin):
    return re.compile(rf"\(\s*{re.escape(escaped(name))}\s+{pin}\s*\)\s*")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=["drop", "untie", "connect", "move"])
    parser.add_argument("layout", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("name")
    parser.add_argument("values", nargs="*")
    args = parser.parse_args()

    text = args.layout.read_text()
    name = escaped(args.name)
    component = re.compile(rf"^    - {re.escape(name)} [^;]*;\n", re.M)
    changes = 0

    def drop_component(body, count):
        nonlocal changes
        body, found = component.subn("", body)
        changes += found
        return body, count - found

    def move_component(body, count):
        nonlocal changes

        def moved(match):
            def shifted(point):
                return f"( {int(point[1]) + int(args.values[0])} {int(point[2]) + int(args.values[1])} )"
            return re.sub(r"\( (-?\d+) (-?\d+) \)", shifted, match.group(0), count=1)
        body, found = component.subn(moved, body)
        changes += found
        return body, count

    def drop_pins(pin):
        def edit(body, count):
            nonlocal changes
            body, found = pin_pattern(args.name, pin).subn("", body)
            changes += found
            return body, count
        return edit

    def add_pin(body, count):
        nonlocal changes
        net = re.compile(rf"^(    - {re.escape(escaped(args.values[1]))})(\s)", re.M)
        body, found = net.subn(lambda match: f"{match[1]} ( {name} {args.values[0]} ){match[2]}", body, count=1)
        changes += found
        return body, count

    if args.fault == "drop":
        text = edit_section(text, "COMPONENTS", drop_component)
        text = edit_section(text, "NETS", drop_pins(r"\S+"))
    elif args.fault == "untie":
        text = edit_section(text, "NETS", drop_pins(re.escape(args.values[0])))
    elif args.fault == "connect":
        text = edit_section(text, "NETS", add_pin)
    else:
        text = edit_section(text, "COMPONENTS", move_component)
    if changes == 0:
        sys.exit(f"{args.fault} {args.name}: nothing changed in {args.layout}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.fault} {args.name} {' '.join(args.values)}: {changes} edits, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
