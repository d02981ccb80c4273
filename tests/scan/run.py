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
from collections import Counter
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

# Registers without a scan input, which no chain reaches, and the spare flops
# for metal-only changes, which are held in reset outside the chains
OTHER_REGISTER = re.compile(r"^\s*(sg13g2_(?:df\w+|dl[hl]r?q?_\d+))\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SPARE_FLOP = re.compile(r"spare_g\d\d_sdfrbpq_1_\d+")
TIE_LOW = re.compile(r"^\s*sg13g2_tielo\s+(?:\\\S+|\w+)\s*\(\s*\.L_LO\(\s*(\\\S+ |[^()\s]+)\s*\)\s*\);", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |[^;\s]+)\s*;", re.MULTILINE)
HELD_PINS = ("D", "SCD", "SCE", "RESET_B")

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


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def spare_flops(netlist):
    """Spare flops of a netlist held in reset outside the chains, as {name: pins},
    and the faults of every register that no chain may hold."""
    text = netlist.read_text()
    tie_low = {plain(net) for net in TIE_LOW.findall(text)}
    uses = Counter(plain(net) for _, net in PIN.findall(text) if net)
    uses.update(plain(net) for pair in ASSIGN.findall(text) for net in pair)
    held, faults = {}, []
    for match in SCAN_CELL.finditer(text):
        name = plain(match.group(2))
        if not SPARE_FLOP.fullmatch(name):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        untied = [f"{pin} on {pins.get(pin) or 'no net'}" for pin in HELD_PINS
                  if pins.get(pin) not in tie_low and pins.get(pin) != "1'b0"]
        if match.group(1) != "sg13g2_sdfrbpq_1":
            faults.append(f"spare flop {name} is a {match.group(1)}")
        elif untied:
            faults.append(f"spare flop {name} is not held: {', '.join(untied)}, not a tie-low net")
        elif pins.get("Q") and uses[pins["Q"]] > 1:
            faults.append(f"spare flop {name} drives {pins['Q']}")
        else:
            held[name] = pins
    for master, name in OTHER_REGISTER.findall(text):
        faults.append(f"{plain(name)} ({master}) has no scan input and lies outside every chain")
    return held, faults


def plant_spare(netlist, target, held):
    """Copy of a netlist with one spare flop's SCE on the scan enable of a design flop."""
    text = netlist.read_text()
    design = next((match for match in SCAN_CELL.finditer(text) if not SPARE_FLOP.fullmatch(plain(match.group(2)))),
                  None)
    enable = design and dict(PIN.findall(design.group(3))).get("SCE")
    name = sorted(held)[0]
    spare = next(match for match in SCAN_CELL.finditer(text) if plain(match.group(2)) == name)
    if not enable:
        raise CheckError(f"{netlist}: no design flop with a scan enable to plant on {name}")
    cell = re.sub(r"\.SCE\s*\([^()]*\)", f".SCE({enable})", spare.group(0), count=1)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:spare.start()] + cell + text[spare.end():])
    return f"SCE of {name} on {plain(enable)}"


def chain_name(level, index):
    if level == "carrier" or index < CARRIERS * CARRIER_CHAINS:
        prefix = "" if level == "carrier" else f"u_carrier{index // CARRIER_CHAINS} "
        return f"{prefix}chain {index % CARRIER_CHAINS}"
    if index < CARRIERS * CARRIER_CHAINS + TOP_CLK_CHAINS:
        return f"top clk chain {index - CARRIERS * CARRIER_CHAINS}"
    return "top reg_clk chain"


def plant(netlist, target, kind):
    """Copy of a netlist with two SCD connections swapped, one tied low, or one
    flop bypassed, its successor taking its scan input."""
    text = netlist.read_text()
    cells = [(match, net) for match, net in scan_cells(text)
             if net and not SPARE_FLOP.fullmatch(plain(match.group(2)))]
    if len(cells) < 3:
        raise CheckError(f"{netlist}: {len(cells)} connected scan registers, too few to plant a fault")
    first = cells[len(cells) // 3]
    second = cells[2 * len(cells) // 3]
    if kind == "swapped":
        edits = [(first, second[1]), (second, first[1])]
        note = f"SCD of {first[0].group(2)} and {second[0].group(2)} swapped"
    elif kind == "cut":
        edits = [(first, "1'b0")]
        note = f"SCD of {first[0].group(2)} tied low"
    else:
        by_scan_input = {net.strip(): (match, net) for match, net in cells}
        for candidate in cells[len(cells) // 3:]:
            output = re.search(r"\.Q\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", candidate[0].group(3))
            successor = output and by_scan_input.get(output.group(1).strip())
            if successor:
                break
        else:
            raise CheckError(f"{netlist}: no scan register whose Q is the next one's SCD")
        edits = [(candidate, "1'b0"), (successor, candidate[1])]
        note = (f"{candidate[0].group(2)} taken out of its chain, SCD of {successor[0].group(2)} "
                f"on {candidate[1].strip()}")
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
        return False, lines, (f"{total} registers in the chains, {expected_registers} scan registers "
                              f"besides the spare flops in the netlists")
    return True, lines, f"{chains} chains, {total} registers, as many as the netlists hold besides the spare flops"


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
        instances = CARRIERS if args.level == "top" else 1

        # Spare flops held in reset stay out of the count that the chains must reach
        carrier_spares, faults = spare_flops(args.carrier_netlist)
        top_spares, top_faults = spare_flops(args.top_netlist) if args.level == "top" else ({}, [])
        faults += top_faults
        expected = top_registers - len(top_spares) + (carrier_registers - len(carrier_spares)) * instances
        print(f"scan registers: {carrier_registers} in {args.carrier_netlist}"
              + (f", {top_registers} in {args.top_netlist}" if args.level == "top" else "")
              + f", {expected} in the chains in all")
        levels = [("u_carrier0..3/" if args.level == "top" else "", carrier_spares)]
        levels += [("", top_spares)] if args.level == "top" else []
        print(f"spare flops outside the chains: {len(carrier_spares)} in {args.carrier_netlist}"
              + (f" (in each of {instances} instances), {len(top_spares)} in {args.top_netlist}"
                 if args.level == "top" else "")
              + ", held in reset with D, SCD, SCE and RESET_B tied low")
        for prefix, held in levels:
            for name, pins in sorted(held.items()):
                print(f"    spare {prefix + name:40s} " + " ".join(f"{pin}={pins[pin]}" for pin in HELD_PINS))

        # A spare flop whose scan enable is a design net must not pass as held
        spare_caught = True
        if carrier_spares:
            copy = args.work / "planted" / "spare" / args.carrier_netlist.name
            spare_note = plant_spare(args.carrier_netlist, copy, carrier_spares)
            _, planted_faults = spare_flops(copy)
            spare_caught = any(fault.startswith(f"spare flop {sorted(carrier_spares)[0]} is not held: SCE")
                               for fault in planted_faults)
            print(f"planted (spare): {spare_note} in {copy}: "
                  + ("FAIL as expected, " + planted_faults[0] if spare_caught else "not caught"))

        # Two scan connections of the partition swapped, one cut, or one flop
        # left out of intact chains. A swap inside one chain and the flop left
        # out only shorten the chains, which the register count shows.
        runs = [("stitched netlists", netlists, True)]
        for kind in ("swapped", "cut", "bypassed"):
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

    for fault in faults:
        print(f"FAIL scan shift check: {fault}")
    all_met &= spare_caught and not faults
    if all_met:
        spares = len(top_spares) + len(carrier_spares) * instances
        print(f"PASS scan shift check: {level['chains']} chains intact at the {args.level} level, "
              f"{spares} spare flops held outside them, "
              + ("all four planted faults caught" if carrier_spares else
                 "the three planted faults caught (no spare flop to plant on)"))
        return 0
    print("FAIL scan shift check: see the runs above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
