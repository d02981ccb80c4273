#!/usr/bin/env python3
# =============================================================================
# port_budgets.py : hand-off port budgets against sign-off's, by corner
# =============================================================================

import argparse
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


class BudgetError(Exception):
    pass


def read_budgets(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"{path} is missing or empty")
    budgets = {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# reference\t") and len(fields) == 3:
            references[fields[1]] = fields[2]
            continue
        if line.startswith("#"):
            continue
        if len(fields) != 7:
            raise BudgetError(f"{path}:{number}: unreadable line '{line}'")
        try:
            budgets[tuple(fields[:6])] = float(fields[6])
        except ValueError:
            raise BudgetError(f"{path}:{number}: unreadable time '{fields[6]}'")
    if not budgets:
        raise BudgetError(f"{path} holds no port budget")
    return budgets, references


def written_references(sdc):
    references = {}
    words_before = "-reference_pin [get_pins {"
    for line in sdc.read_text().splitlines():
        if words_before not in line or "-clock [get_clocks {" not in line:
            continue
        clock = line.split("-clock [get_clocks {", 1)[1].split("}", 1)[0]
        pin = line.split(words_before, 1)[1].split("}]", 1)[0]
        references.setdefault(clock, set()).add(pin)
    return references


def compare(folder, handoff_dir, level, mode, corner):
    sourced, signoff_pins = read_budgets(folder / f"{level}_{mode}_{corner}_sourced.tsv")
    written, _ = read_budgets(folder / f"{level}_{mode}_{corner}_written.tsv")
    if not signoff_pins:
        raise BudgetError(f"{level} {mode} {corner}: the sourced constraints picked no reference pin")

    only_sourced = sorted(set(sourced) - set(written))
    only_written = sorted(set(written) - set(sourced))
    if only_sourced or only_written:
        first = (only_sourced + only_written)[0]
        raise BudgetError(f"{level} {mode} {corner}: {len(only_sourced)} budgets only in the sourced "
                          f"constraints and {len(only_written)} only in the written ones, first {' '.join(first)}")

    differences = []
    for key, time in sourced.items():
        signed = round((written[key] - time) * 1000.0, 2)
        differences.append((abs(signed), signed, key))
    differences.sort(key=lambda item: (-item[0], item[2]))
    sdc = handoff_dir / level / f"{level}_{mode}.sdc"
    handoff_pins = written_references(sdc) if sdc.is_file() else {}
    return differences, signoff_pins, handoff_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, type=Path, help="folder of the timed budgets")
    parser.add_argument("--handoff", required=True, type=Path, help="hand-off folder of the written SDCs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--out", type=Path, help="table of the largest difference at each mode and corner")
    args = parser.parse_args()

    rows = []
    worst = {}
    try:
        for level in args.levels:
            for mode in args.modes:
                for corner in args.corners:
                    differences, signoff_pins, handoff_pins = compare(args.budgets, args.handoff, level, mode, corner)
                    size, signed, key = differences[0]
                    at_size = len({item[2][0] for item in differences if item[0] == size})
                    port, direction, clock, _, side, _ = key
                    rows.append((level, mode, corner, port, direction, clock, SIDES[side], signed, at_size,
                                 signoff_pins.get(clock, "-"), " ".join(sorted(handoff_pins.get(clock, {"-"})))))
                    if level not in worst or size > abs(worst[level][7]):
                        worst[level] = rows[-1]
    except BudgetError as error:
        print(f"FAIL port budgets: {error}")
        return 1

    header = "level         mode   corner  port                  dir     clock    check  diff_ps    ports  signoff_reference  handoff_reference"
    lines = [header]
    for row in rows:
        lines.append(f"{row[0]:<13} {row[1]:<6} {row[2]:<7} {row[3]:<21} {row[4]:<7} {row[5]:<8} {row[6]:<6} "
                     f"{row[7]:+8.2f} {row[8]:>8}  {row[9]}  {row[10]}")
    print("\n".join(lines))
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")

    failed = False
    for level in args.levels:
        row = worst[level]
        verdict = "PASS" if abs(row[7]) <= args.limit_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {level}: largest budget difference {row[7]:+.2f} ps at {row[3]} ({row[4]}, {row[6]}), "
              f"{row[1]} at {row[2]}, limit {args.limit_ps:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
