#!/usr/bin/env python3
# =============================================================================
# drop_output.py : turn output ports of a netlist into wires
# =============================================================================
"""Usage: drop_output.py IN.v OUT.v PORT [PORT ...]

The equivalence checker compares scan in functional mode only, so the scan
outputs leave the reference and a copy of the routed netlist.
"""

import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S | re.M)
    match = header.search(text)
    if not match:
        raise SystemExit(f"drop_output.py: module {top} not found")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_output.py: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if not count:
            raise SystemExit(f"drop_output.py: no output declaration of {port}")
    head = text[:match.start(1)] + kept + text[match.end(1):match.end()]
    return head + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
