#!/usr/bin/env python3
# =============================================================================
# bad_inputs.py : faulty copies of the power checks' inputs
# =============================================================================
"""Writes a copy of one input with a planted fault, on which its check must
fail:
  voltage  a sign-off ir folder whose first instance drops 30 mV more
  current  a current file whose largest resistor carries 100 times more
  power    a power table with every instance at 20 times its power
  sdc      a mode's constraints with 7 ns of setup uncertainty on clk
"""

import argparse
import csv
import os
import shutil
import sys


def voltage(source, target):
    os.makedirs(target, exist_ok=True)
    victim = None
    for net, sign in (("VDD", -1), ("VSS", 1)):
        with open(os.path.join(source, f"{net}.voltage.csv")) as stream:
            rows = list(csv.reader(stream))
        victim = victim or rows[1][0]
        for row in rows[1:]:
            if row[0] == victim:
                row[5] = f"{float(row[5]) + sign * 0.030:.6f}"
        with open(os.path.join(target, f"{net}.voltage.csv"), "w", newline="") as stream:
            csv.writer(stream).writerows(rows)
        current = os.path.join(source, f"{net}.current.csv")
        if os.path.exists(current):
            shutil.copy(current, target)
    print(f"bad_inputs: {victim} drops 30 mV more on both rails in {target}")


def current(source, target):
    with open(source) as stream:
        rows = list(csv.reader(stream))
    largest = max(range(1, len(rows)), key=lambda index: abs(float(rows[index][6])))
    rows[largest][6] = f"{100 * float(rows[largest][6]):.3e}"
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    print(f"bad_inputs: the resistor at {rows[largest][:3]} carries {rows[largest][6]} A in {target}")


def power(source, target):
    with open(source) as stream:
        lines = stream.read().splitlines()
    header = lines[0].split("\t")
    columns = [index for index, name in enumerate(header) if name.endswith("_w")]
    with open(target, "w") as out:
        out.write(lines[0] + "\n")
        for line in lines[1:]:
            fields = line.split("\t")
            for index in columns:
                fields[index] = f"{20 * float(fields[index]):.6e}"
            out.write("\t".join(fields) + "\n")
    print(f"bad_inputs: every instance of {source} at 20 times its power in {target}")


def sdc(source, target):
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as out:
        out.write(f"source {os.path.abspath(source)}\n")
        out.write("set_clock_uncertainty -setup 7.0 [get_clocks clk]\n")
    print(f"bad_inputs: {target} adds 7 ns of setup uncertainty to {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=("voltage", "current", "power", "sdc"))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    {"voltage": voltage, "current": current, "power": power, "sdc": sdc}[args.kind](args.source, args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
