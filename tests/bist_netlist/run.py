#!/usr/bin/env python3
# =============================================================================
# run.py : memory BIST on the netlists of both levels
# =============================================================================
"""Runs memory BIST on the netlists of wola_top and its four partitions.

Exit 0 when every run, planted faults included, ends as expected, else 1.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_simulation import CheckError, design_files, kit_models, simulate, write_file_list  # noqa: E402

HERE = Path(__file__).resolve().parent
BENCH = HERE / "bist_tb.sv"
BENCH_TOP = "bist_tb"
PLANTER = HERE / "plant_fault.py"

CARRIERS = 4

# Fail bit 3k + offset of carrier k
MEMORIES = {"u_input_buffer": 0, "u_tail_buffer": 1, "u_ramp_table": 2}

STATUS_LINE = re.compile(r"^((?:BIST mbist_done at|BIST register|mbist_|unknown BIST|no acknowledge|reg_ack|before BIST)"
                         r".*)$", re.MULTILINE)
PLANTED_LINE = re.compile(r"^FAULT planted: (.*)$", re.MULTILINE)


def judge(code, text, fault, expect_pass):
    """(met, note) of one run; fault is None or (carrier, memory)."""
    if code is None:
        return False, "timed out"
    passed = "BIST NETLIST PASS" in text and code == 0
    failed = "BIST NETLIST FAIL" in text
    if not passed and not failed:
        return False, f"no verdict from the bench (exit {code})"
    if fault is not None:
        planted = PLANTED_LINE.findall(text)
        if len(planted) != 1 or not all(word in planted[0] for word in fault):
            return False, f"fault planted in {len(planted)} SRAMs: {planted}"
    if not expect_pass:
        met = failed and code != 0
        return met, "FAIL as expected" if met else "PASS on a faulty SRAM"
    if fault is None:
        return passed, "PASS" if passed else "FAIL"
    return passed, "PASS, fault caught" if passed else "FAIL, fault missed or misplaced"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command template for netlists")
    parser.add_argument("--design", required=True, type=Path, help="design description of wola_top")
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--carrier-netlist", required=True, type=Path)
    parser.add_argument("--cell-models", required=True, type=Path, help="kit's cell Verilog folder")
    parser.add_argument("--sram-models", required=True, type=Path, help="kit's SRAM Verilog folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for lists, copies and logs")
    parser.add_argument("--fault-bit", type=int, default=5, help="read data bit stuck at 1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    try:
        _, srams = design_files(args.design)
        netlists = [args.top_netlist, args.carrier_netlist]
        good_list = write_file_list(args.work / "good.f",
                                    kit_models(args.cell_models, args.sram_models, srams) + netlists + [BENCH])

        # SRAM models with the planted fault
        faulty = args.work / "faulty_models"
        result = subprocess.run([sys.executable, str(PLANTER), "--sram-models", str(args.sram_models),
                                 "--out", str(faulty)], capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(result.stderr.strip() or "the fault planter failed")
        cores = [Path(line) for line in result.stdout.split()]
        fault_list = write_file_list(args.work / "fault.f",
                                     kit_models(args.cell_models, args.sram_models, srams, cores) + netlists + [BENCH])
    except (CheckError, OSError) as error:
        print(f"FAIL memory BIST check: can't run: {error}")
        return 1

    # A stuck bit in each SRAM in turn must show at its own fail bit, and the
    # intact run's expectation, no fail bit, must reject a faulty SRAM.
    def fault_plusargs(carrier, memory, expected):
        return [f"+fault_carrier=u_carrier{carrier}", f"+fault_memory={memory}", f"+fault_bit={args.fault_bit}",
                f"+expect_fail={expected:03x}"]

    runs = [
        ("all SRAMs intact", good_list, None, ["+expect_fail=000"], True),
        ("fault in u_carrier2.u_ramp_table, no fail expected", fault_list, ("u_carrier2", "u_ramp_table"),
         fault_plusargs(2, "u_ramp_table", 0), False),
    ]
    for carrier in range(CARRIERS):
        for memory, offset in MEMORIES.items():
            runs.append((f"fault in u_carrier{carrier}.{memory}", fault_list, (f"u_carrier{carrier}", memory),
                         fault_plusargs(carrier, memory, 1 << (3 * carrier + offset)), True))

    print(f"netlists: {args.top_netlist}, {args.carrier_netlist}")
    all_met = True
    for index, (name, file_list, fault, plusargs, expect_pass) in enumerate(runs):
        log = args.work / f"run{index}.log"
        try:
            code, seconds, text = simulate(args.simulate, file_list, BENCH_TOP, log, seed=args.seed,
                                           plusargs=plusargs, timeout=args.timeout)
        except CheckError as error:
            print(f"FAIL memory BIST check: can't run: {error}")
            return 1
        met, note = judge(code, text, fault, expect_pass)
        all_met &= met
        if fault is None or not met or not expect_pass:
            for line in STATUS_LINE.findall(text):
                print(f"    {line}")
        else:
            register = re.search(r"^BIST register (\w+)", text, re.MULTILINE)
            note += f", register {register.group(1) if register else '?'}"
        print(f"{name:52s} {note:44s} {seconds:6.1f} s  {log}")

    if all_met:
        print(f"PASS memory BIST check: all 12 SRAMs pass, and a stuck bit in each is caught at its own fail bit")
        return 0
    print("FAIL memory BIST check: see the runs above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
