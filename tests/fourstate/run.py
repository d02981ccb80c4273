#!/usr/bin/env python3
# =============================================================================
# run.py : four-state reset check of wola_top
# =============================================================================
"""Checks that no control output of wola_top is unknown after reset, from
unknown state on the RTL and on a netlist.

Exit 0 when every run, planted faults included, ends as expected, else 1.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_simulation import CheckError, design_files, kit_models, simulate, write_file_list  # noqa: E402

HERE = Path(__file__).resolve().parent
BENCH = HERE / "fourstate_tb.sv"
BENCH_TOP = "fourstate_tb"

# The planted faults act on the register behind mbist_done, which holds its
# value while BIST is idle, so a lost reset leaves it unknown for good.
PLANTED_OUTPUT = "mbist_done"
PLANTED_REGISTER = "u_mbist_controller.done"
PLANTED_MODULE = "wola_mbist_controller.sv"
PLANTED_SIGNAL = "done"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------


def tie_off_reset(netlist, register, target):
    """Copy of a netlist with RESET_B of one register tied high."""
    text = netlist.read_text()
    header = re.compile(r"^\s*(\w+)\s+\\" + re.escape(register) + r"(\$\S*)?\s+\(", re.MULTILINE)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise CheckError(f"{netlist}: {len(matches)} instances of register {register}, expected 1")
    start = matches[0].start()
    end = text.index(");", start) + 2
    instance = text[start:end]
    edited, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", instance)
    if count != 1:
        raise CheckError(f"{netlist}: register {register} ({matches[0].group(1)}) has no RESET_B pin")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:start] + edited + text[end:])
    return matches[0].group(1)


def drop_reset_value(source, signal, target):
    """Copy of an RTL file with one assignment removed from its first reset branch."""
    lines = source.read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(signal) + r"\s*<=\s*[^;]+;\s*$")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"end\s+else", line):
            break
        elif in_reset and assignment.match(line):
            del lines[number]
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("".join(lines))
            return
    raise CheckError(f"{source}: no reset assignment of {signal} found")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def judge(code, text, expect_pass):
    """Outcome of one run against its expectation, as (met, note)."""
    if code is None:
        return False, "timed out"
    passed = "FOURSTATE PASS" in text and code == 0
    failed = "FOURSTATE FAIL" in text
    if not passed and not failed:
        return False, f"no verdict from the bench (exit {code})"
    if expect_pass:
        return passed, "PASS" if passed else "FAIL"
    named = re.search(re.escape(PLANTED_OUTPUT) + r" unknown in \d+ cycles", text)
    if failed and code != 0 and named:
        return True, f"FAIL as expected, {named.group(0)}"
    return False, "the planted fault was not caught" if passed else f"FAIL without {PLANTED_OUTPUT} named"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate-rtl", required=True, help="simulator command template for RTL")
    parser.add_argument("--simulate-netlist", required=True, help="simulator command template for netlists")
    parser.add_argument("--design", required=True, type=Path, help="design description of wola_top")
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--carrier-netlist", required=True, type=Path)
    parser.add_argument("--cell-models", required=True, type=Path, help="kit's cell Verilog folder")
    parser.add_argument("--sram-models", required=True, type=Path, help="kit's SRAM Verilog folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for lists, copies and logs")
    parser.add_argument("--cycles", type=int, default=400, help="idle cycles checked after reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    runs = []
    try:
        sources, macros = design_files(args.design)
        models = kit_models(args.cell_models, args.sram_models, macros)
        netlists = [args.top_netlist, args.carrier_netlist]
        work = args.work
        work.mkdir(parents=True, exist_ok=True)

        # Planted copies
        planted_netlist = work / "planted" / args.top_netlist.name
        cell = tie_off_reset(args.top_netlist, PLANTED_REGISTER, planted_netlist)
        print(f"planted: RESET_B of {PLANTED_REGISTER} ({cell}) tied high in {planted_netlist}")
        planted_source = work / "planted" / PLANTED_MODULE
        original = next((path for path in sources if path.name == PLANTED_MODULE), None)
        if original is None:
            raise CheckError(f"{PLANTED_MODULE} is not among the design's sources")
        drop_reset_value(original, PLANTED_SIGNAL, planted_source)
        print(f"planted: reset value of {PLANTED_SIGNAL} removed in {planted_source}")
        planted_sources = [planted_source if path == original else path for path in sources]

        runs = [
            ("RTL", args.simulate_rtl, models + sources, True),
            ("netlist", args.simulate_netlist, models + netlists, True),
            ("netlist, reset tied off", args.simulate_netlist, models + [planted_netlist, args.carrier_netlist], False),
            ("RTL, reset value removed", args.simulate_rtl, models + planted_sources, False),
        ]
        lists = [write_file_list(work / f"run{index}.f", files + [BENCH]) for index, (_, _, files, _) in enumerate(runs)]
    except CheckError as error:
        print(f"FAIL four-state reset check: can't run: {error}")
        return 1

    print(f"netlists: {args.top_netlist}, {args.carrier_netlist}")
    all_met = True
    for index, (name, template, _, expect_pass) in enumerate(runs):
        log = args.work / f"run{index}.log"
        try:
            code, seconds, text = simulate(template, lists[index], BENCH_TOP, log, seed=args.seed,
                                           plusargs=[f"+cycles={args.cycles}"], timeout=args.timeout)
        except CheckError as error:
            print(f"FAIL four-state reset check: can't run: {error}")
            return 1
        met, note = judge(code, text, expect_pass)
        all_met &= met
        for line in text.splitlines():
            if line.startswith(("unknown ", "checked ", "ifft_ready ", "carrier ")) or " unknown in " in line:
                print(f"    {line}")
        print(f"{name:26s} {note:60s} {seconds:6.1f} s  {log}")

    if all_met:
        print(f"PASS four-state reset check: control outputs known after reset on RTL and netlist, "
              f"both planted faults caught")
        return 0
    print("FAIL four-state reset check: see the runs above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
