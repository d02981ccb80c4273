#!/usr/bin/env python3
# =============================================================================
# run.py : two partition netlists compared under a testbench
# =============================================================================
"""Runs every test of a testbench on two netlists of wola_carrier side by
side and compares all their outputs at every edge. The bench is the
partition's own, or the top's with the top's RTL around every partition.

Exit 0 when every test passes with no difference, 1 on a difference or a
failed test, 2 when the comparison can't run.
"""

import argparse
import json
import re
import shlex
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_simulation import CheckError, design_files, kit_models, require, simulate, write_file_list  # noqa: E402

HERE = Path(__file__).resolve().parent
WRAPPER = HERE / "wola_carrier_compare.sv"
SIDES = ("reference", "candidate")

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
                              re.MULTILINE)

COMPARE_START = re.compile(r"^COMPARE start in (\S+)$", re.MULTILINE)
COMPARE_FAIL = re.compile(r"^COMPARE FAIL .*$", re.MULTILINE)
COMPARE_PASS = re.compile(r"^COMPARE PASS in (\S+): (\d+) edges, (\d+) comparisons, no difference, (\d+) pin values",
                          re.MULTILINE)
COMPARE_MODES = re.compile(r"^COMPARE modes in \S+: rst_n 0 at (\d+) edges, clk_en 0 at (\d+), scan_mode 1 at (\d+), "
                           r"bist_enable 1 at (\d+)", re.MULTILINE)
COMPARE_PIN = re.compile(r"^COMPARE pin (\w+) in \S+ compared (\d+) times, (\d+) changes", re.MULTILINE)
BENCH_FAIL = re.compile(r"^BENCH FAIL .*$", re.MULTILINE)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------


def module_text(text, name, where):
    """Text of one module, from its keyword to its endmodule."""
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{where} defines no module {name}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise CheckError(f"{where}: module {name} has no endmodule")
    return text[match.start():end]


def ansi_ports(text, name, where):
    """{port: (direction, msb, lsb)} of an ANSI header."""
    body = module_text(text, name, where)
    header = body[:body.find(");")]
    header = header[header.rfind("(", 0, header.find("input")):]
    return {port: (direction, int(msb or 0), int(lsb or 0))
            for direction, msb, lsb, port in ANSI_PORT.findall(header)}


def netlist_ports(text, name, where):
    """{port: (direction, msb, lsb)} of a netlist module, ANSI or not."""
    body = module_text(text, name, where)
    ports = {}
    for direction, msb, lsb, names in PORT_DECLARATION.findall(body):
        for port in names.split(","):
            ports[port.strip()] = (direction, int(msb or 0), int(lsb or 0))
    return ports or ansi_ports(text, name, where)


def port_differences(expected, actual):
    lines = []
    for port in sorted(set(expected) | set(actual)):
        if port not in actual:
            lines.append(f"no port {port}")
        elif port not in expected:
            lines.append(f"extra port {port}")
        elif expected[port] != actual[port]:
            lines.append(f"port {port} is {actual[port]}, {expected[port]} expected")
    return lines


def defined_modules(models):
    names = set()
    for path in models:
        names.update(MODULE.findall(Path(path).read_text(errors="replace")))
    return names


def renamed_copy(netlist, top, side, reserved, pins, target):
    """Copy of a netlist with every module it defines renamed to NAME_side.

    The top must have exactly the partition's pins, and no module of the
    netlist may share its name with a model or the RTL around it.
    """
    text = netlist.read_text()
    defined = MODULE.findall(text)
    if top not in defined:
        raise CheckError(f"{netlist} defines no module {top}")
    duplicates = sorted({name for name in defined if defined.count(name) > 1})
    if duplicates:
        raise CheckError(f"{netlist} defines {', '.join(duplicates)} more than once")
    clashes = sorted(set(defined) & reserved)
    if clashes:
        raise CheckError(f"{netlist} defines {', '.join(clashes)}, which the models or the RTL around it also define")
    differences = port_differences(pins, netlist_ports(text, top, netlist))
    if differences:
        raise CheckError(f"{netlist}: the pins of {top} differ from the partition's: " + "; ".join(differences))

    # Definitions, then instances: a statement that opens with a module name
    for name in defined:
        text = re.sub(r"^(\s*module\s+)" + re.escape(name) + r"\b", r"\g<1>" + f"{name}_{side}", text,
                      flags=re.MULTILINE)
        text = re.sub(r"^(\s*)" + re.escape(name) + r"(\s+[\\#\w])", r"\g<1>" + f"{name}_{side}" + r"\g<2>", text,
                      flags=re.MULTILINE)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"// Copy of {netlist.resolve()} with its modules renamed to *_{side}\n" + text)
    return len(defined)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


def judge(code, text):
    """(passed, verdict, detail lines) of one test."""
    differences = COMPARE_FAIL.findall(text)
    bench_failures = BENCH_FAIL.findall(text)
    instances = COMPARE_START.findall(text)
    passed = [path for path, *_ in COMPARE_PASS.findall(text)]
    if differences:
        return False, "DIFFERENCE", differences
    if code is None:
        return False, "TIMED OUT", []
    if bench_failures:
        return False, "BENCH FAIL on the reference", bench_failures
    lines = text.rstrip().splitlines()
    bench_passed = "BENCH PASS" in lines
    if code == 0 and bench_passed and instances and sorted(passed) == sorted(instances):
        return True, "PASS", []
    return False, f"NO VERDICT (exit {code}, BENCH PASS {'seen' if bench_passed else 'missing'}, " \
                  f"{len(passed)} of {len(instances)} comparisons ended)", lines[-5:]


def selected_runs(listed, wanted, where):
    """Plusargs entries to run, each given whole or by its test name."""
    if not wanted:
        return list(listed)
    runs = []
    for name in wanted:
        matches = [run for run in listed if run == name or f"+test={name}" in shlex.split(run)]
        if not matches:
            raise CheckError(f"{where} lists no test {name}")
        runs += [run for run in matches if run not in runs]
    return runs


def label(run):
    """A plusargs entry without the folder of its cases."""
    return " ".join(word for word in shlex.split(run) if not word.startswith("+cases="))


def partition_source(sources, top):
    """The source file that defines the partition's top module."""
    for path in sources:
        if re.search(r"^\s*module\s+" + re.escape(top) + r"\b", path.read_text(), re.MULTILINE):
            return path
    raise CheckError(f"no source defines {top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command template for netlists")
    parser.add_argument("--design", required=True, type=Path, help="design description of the partition")
    parser.add_argument("--bench-design", type=Path,
                        help="design description whose bench runs, default the partition's")
    parser.add_argument("--reference", required=True, type=Path, help="netlist whose outputs the bench judges")
    parser.add_argument("--candidate", required=True, type=Path, help="netlist compared with the reference")
    parser.add_argument("--cell-models", required=True, type=Path, help="kit's cell Verilog folder")
    parser.add_argument("--sram-models", required=True, type=Path, help="kit's SRAM Verilog folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for copies, lists and logs")
    parser.add_argument("--tests", nargs="*",
                        help="plusargs entries or test names to run, default every entry the bench lists")
    parser.add_argument("--plusargs", default="", help="more plusargs for every test")
    parser.add_argument("--jobs", type=int, default=4, help="tests run at once, one thread each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each test")
    args = parser.parse_args()

    try:
        bench_design_path = args.bench_design or args.design
        require([args.reference, args.candidate, args.design, bench_design_path, WRAPPER])
        design = json.loads(args.design.read_text())
        bench_design = json.loads(bench_design_path.read_text())
        top = design["top"]
        bench = bench_design["bench"]
        period_ns = bench_design["clocks"][0]["period_ns"]
        runs = selected_runs(bench["plusargs"], args.tests, bench_design_path)

        sources, srams = design_files(args.design)
        top_source = partition_source(sources, top)
        pins = ansi_ports(top_source.read_text(), top, top_source)
        differences = port_differences(pins, ansi_ports(WRAPPER.read_text(), top, WRAPPER))
        if differences:
            raise CheckError(f"the pins of {WRAPPER.name} differ from {top_source}: " + "; ".join(differences))

        # Around the partitions, the bench's own RTL without the partition
        surrounding = []
        if bench_design["top"] != top:
            bench_sources, bench_srams = design_files(bench_design_path)
            surrounding = [path for path in bench_sources if path.resolve() != top_source.resolve()]
            srams += [name for name in bench_srams if name not in srams]

        models = kit_models(args.cell_models, args.sram_models, srams)
        reserved = defined_modules(models + surrounding)
        copies = []
        for side, netlist in zip(SIDES, (args.reference, args.candidate)):
            copy = args.work / f"{side}.v"
            count = renamed_copy(netlist, top, side, reserved, pins, copy)
            print(f"{side:9s} {netlist} ({count} module{'s' if count > 1 else ''}, {len(pins)} pins as the RTL's)")
            copies.append(copy)
        benches = [Path(name) for name in bench["files"]]
        file_list = write_file_list(args.work / "compare.f", models + surrounding + copies + [WRAPPER] + benches)
        print(f"bench     {bench['top']} of {bench_design_path}, {len(runs)} tests")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL netlist comparison: can't run: {error}")
        return 2

    def run_test(run):
        name = re.sub(r"[^\w.=-]+", "_", label(run).replace("+", "").strip())
        log = args.work / f"{name}.log"
        plusargs = shlex.split(run) + shlex.split(args.plusargs) + [f"+period_ns={period_ns}"]
        code, seconds, text = simulate(args.simulate, file_list, bench["top"], log, seed=args.seed,
                                       plusargs=plusargs, timeout=args.timeout)
        return run, log, code, seconds, text

    print(f"{'test':22s} {'verdict':28s} {'edges':>7s} {'comparisons':>11s} {'pins':>5s} {'unknown':>8s} "
          f"{'seconds':>8s}  {'reset/stopped/scan/bist':24s} log")
    all_passed = True
    pin_totals = {}
    try:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            for run, log, code, seconds, text in pool.map(run_test, runs):
                passed, verdict, details = judge(code, text)
                all_passed &= passed
                summaries = COMPARE_PASS.findall(text) if passed else []
                edges = str(max(int(edges) for _, edges, _, _ in summaries)) if summaries else "-"
                comparisons = str(sum(int(count) for _, _, count, _ in summaries)) if summaries else "-"
                accepted = str(sum(int(count) for _, _, _, count in summaries)) if summaries else "-"
                modes = COMPARE_MODES.findall(text) if passed else []
                spread = " / ".join(str(max(int(entry[index]) for entry in modes)) for index in range(4)) if modes else "-"
                # A pin counts when it was compared at every point of the test.
                pin_counts = {}
                for pin, compared, changes in (COMPARE_PIN.findall(text) if passed else []):
                    pin_counts[pin] = pin_counts.get(pin, 0) + int(compared)
                    totals = pin_totals.setdefault(pin, [0, 0])
                    totals[0] += int(compared)
                    totals[1] += int(changes)
                full_pins = sum(count == int(comparisons) for count in pin_counts.values()) if summaries else 0
                pins = f"{full_pins}/{len(pin_counts)}" if pin_counts else "-"
                print(f"{label(run):22s} {verdict:28s} {edges:>7s} {comparisons:>11s} {pins:>5s} {accepted:>8s} "
                      f"{seconds:8.1f}  {spread:24s} {log}")
                for line in details:
                    print(f"    {line}")
    except CheckError as error:
        print(f"FAIL netlist comparison: can't run: {error}")
        return 2

    print("pins of each test compared at every point, of the output pins")
    print("edges of each test with rst_n 0, clk_en 0, scan_mode 1 and bist_enable 1: reset/stopped/scan/bist")
    print("pins over the passing tests and partitions: compared, changes in the reference")
    for pin, (compared, changes) in pin_totals.items():
        print(f"    {pin:10s} {compared:9d} {changes:7d}")

    if all_passed:
        print(f"PASS netlist comparison: {len(runs)} tests, every output equal at every edge")
        return 0
    print("FAIL netlist comparison: see the tests above")
    return 1


if __name__ == "__main__":
    sys.exit(main())
