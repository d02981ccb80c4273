#!/usr/bin/env python3
# =============================================================================
# run.py : scan shift check of the stitched netlists
# =============================================================================
"""Shifts a pattern through every scan chain of the stitched netlists and
reports each chain's length.

Exit 0 when every run, planted faults included, ends as expected, else 1.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_simulation import CheckError, design_files, kit_models, require, simulate, write_file_list  # noqa: E402

HERE = Path(__file__).resolve().parent
SHIFTER = HERE / "scan_shifter.sv"
LEVELS = {
    "top": {"bench": HERE / "scan_top_tb.sv", "top": "scan_top_tb", "chains": 21},
    "carrier": {"bench": HERE / "scan_carrier_tb.sv", "top": "scan_carrier_tb", "chains": 4},
}
CARRIERS = 4
CARRIER_CHAINS = 4
TOP_CLK_CHAINS = 4

SCAN_CELL = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
SCAN_DATA = re.compile(r"\.SCD\s*\(([^()]*)\)")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) (length (\d+).*|BROKEN: .*)$", re.MULTILINE)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


def scan_cells(text):
    """Scan registers of a netlist, as (match, SCD net) in file order.

    The net keeps its text as written, since an escaped name ends only at
    the space behind it.
    """
    cells = []
    for match in SCAN_CELL.finditer(text):
        data = SCAN_DATA.search(match.group(3))
        cells.append((match, data.group(1) if data and data.group(1).strip() else ""))
    return cells


def chain_name(level, index):
    if level == "carrier" or index < CARRIERS * CARRIER_CHAINS:
        prefix = "" if level == "carrier" else f"u_carrier{index // CARRIER_CHAINS} "
        return f"{prefix}chain {index % CARRIER_CHAINS}"
    if index < CARRIERS * CARRIER_CHAINS + TOP_CLK_CHAINS:
        return f"top clk chain {index - CARRIERS * CARRIER_CHAINS}"
    return "top reg_clk chain"


def plant(netlist, target, kind):
    """Copy of a netlist with two SCD connections swapped, or one tied low."""
    text = netlist.read_text()
    cells = [(match, net) for match, net in scan_cells(text) if net]
    if len(cells) < 3:
        raise CheckError(f"{netlist}: {len(cells)} connected scan registers, too few to plant a fault")
    first = cells[len(cells) // 3]
    second = cells[2 * len(cells) // 3]
    if kind == "swapped":
        edits = [(first, second[1]), (second, first[1])]
        note = f"SCD of {first[0].group(2)} and {second[0].group(2)} swapped"
    else:
        edits = [(first, "1'b0")]
        note = f"SCD of {first[0].group(2)} tied low"
    pieces = []
    position = 0
    for (match, _), net in sorted(edits, key=lambda edit: edit[0][0].start()):
        cell = SCAN_DATA.sub(lambda _: f".SCD({net})", match.group(0), count=1)
        pieces += [text[position:match.start()], cell]
        position = match.end()
    pieces.append(text[position:])
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(pieces))
    return note


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def judge(level, code, text, expected_registers):
    """(intact, lines of the chain report, reason when not intact)."""
    chains = LEVELS[level]["chains"]
    results = {int(number): detail for number, detail, _ in CHAIN_LINE.findall(text)}
    lines = [f"{chain_name(level, index):20s} {results.get(index, 'no report')}" for index in range(chains)]
    if code is None:
        return False, lines, "timed out"
    if len(results) != chains or ("SCAN SHIFT PASS" not in text and "SCAN SHIFT FAIL" not in text):
        return False, lines, f"no complete verdict from the bench (exit {code})"
    broken = [index for index, detail in results.items() if detail.startswith("BROKEN")]
    if broken or code != 0 or "SCAN SHIFT PASS" not in text:
        return False, lines, f"{len(broken)} of {chains} chains broken"
    total = sum(int(re.match(r"length (\d+)", detail).group(1)) for detail in results.values())
    if total != expected_registers:
        return False, lines, f"{total} registers in the chains, {expected_registers} scan registers in the netlists"
    return True, lines, f"{chains} chains, {total} registers, as many as the netlists hold"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command template for netlists")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--design", required=True, type=Path, help="design description of the partition")
    parser.add_argument("--top-netlist", type=Path, help="netlist of wola_top, for --level top")
    parser.add_argument("--carrier-netlist", required=True, type=Path)
    parser.add_argument("--cell-models", required=True, type=Path, help="kit's cell Verilog folder")
    parser.add_argument("--sram-models", required=True, type=Path, help="kit's SRAM Verilog folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for lists, copies and logs")
    parser.add_argument("--max-length", type=int, default=2048, help="longest chain the flush covers")
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    level = LEVELS[args.level]
    try:
        if args.level == "top" and args.top_netlist is None:
            raise CheckError("--level top needs --top-netlist")
        netlists = [args.top_netlist, args.carrier_netlist] if args.level == "top" else [args.carrier_netlist]
        require(netlists)
        _, srams = design_files(args.design)
        models = kit_models(args.cell_models, args.sram_models, srams)

        carrier_registers = len(scan_cells(args.carrier_netlist.read_text()))
        top_registers = len(scan_cells(args.top_netlist.read_text())) if args.level == "top" else 0
        expected = top_registers + carrier_registers * (CARRIERS if args.level == "top" else 1)
        print(f"scan registers: {carrier_registers} in {args.carrier_netlist}"
              + (f", {top_registers} in {args.top_netlist}" if args.level == "top" else "")
              + f", {expected} in all")

        # Two scan connections of the partition swapped, or one cut. A swap
        # inside one chain only shortens it, which the register count shows.
        runs = [("stitched netlists", netlists, True)]
        for kind in ("swapped", "cut"):
            copy = args.work / "planted" / kind / args.carrier_netlist.name
            note = plant(args.carrier_netlist, copy, kind)
            print(f"planted ({kind}): {note} in {copy}")
            runs.append((f"partition netlist, {kind}", [copy if path == args.carrier_netlist else path for path in netlists],
                         False))
        lists = [write_file_list(args.work / f"run{index}.f", models + files + [SHIFTER, level["bench"]])
                 for index, (_, files, _) in enumerate(runs)]
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift check: can't run: {error}")
        return 1

    plusargs = [f"+max_length={args.max_length}", f"+pattern_bits={args.pattern_bits}"]
    all_met = True
    for index, (name, _, expect_intact) in enumerate(runs):
        log = args.work / f"run{index}.log"
        try:
            code, seconds, text = simulate(args.simulate, lists[index], level["top"], log, seed=args.seed,
                                           plusargs=plusargs, timeout=args.timeout)
        except CheckError as error:
            print(f"FAIL scan shift check: can't run: {error}")
            return 1
        intact, lines, reason = judge(args.level, code, text, expected)
        complete = code is not None and ("SCAN SHIFT PASS" in text or "SCAN SHIFT FAIL" in text)
        if expect_intact:
            met = intact
            note = ("PASS, " if intact else "FAIL, ") + reason
            for line in lines:
                print(f"    {line}")
        else:
            met = complete and not intact
            note = f"FAIL as expected, {reason}" if met else f"not caught: {reason}"
            for line in lines:
                if "BROKEN" in line or "no report" in line:
                    print(f"    {line}")
        all_met &= met
        print(f"{name:30s} {note:64s} {seconds:6.1f} s  {log}")

    if all_met:
        print(f"PASS scan shift check: {level['chains']} chains intact at the {args.level} level, "
              f"both planted faults caught")
        return 0
    print("FAIL scan shift check: see the runs above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
