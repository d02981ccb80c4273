#!/usr/bin/env python3
# =============================================================================
# run.py : spare check on fixtures and planted faults
# =============================================================================
"""Lays spare groups over release 1.2's fill at both levels, then runs the
spare check on each fixture, where it must pass, and on faulty copies, where
it must end in FAIL with the expected line.

Exit 0 when every run ends as expected, else 1.
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "spares" / "check_spares.py"
BAD = ROOT / "scripts" / "spares" / "bad_inputs.py"
FIXTURE = Path(__file__).resolve().parent / "make_fixture.py"

# Group pitch of each fixture, close enough for the level's bound
PITCH_UM = {"wola_carrier": 100, "wola_top": 140}
BOUND_UM = {"wola_carrier": 150, "wola_top": 200}


def run(command, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, log.read_text()


class Level:
    def __init__(self, name, args, layout, netlist, lefs, halo, rules):
        self.name, self.args, self.start, self.netlist = name, args, layout, netlist
        self.lefs, self.halo, self.rules = lefs, halo, rules
        self.fixture = args.work / name

    def make(self):
        command = [sys.executable, FIXTURE, "--layout", self.start, "--netlist", self.netlist,
                   "--lef", *self.lefs, "--liberty", self.args.liberty, "--halo", self.halo,
                   "--pitch", PITCH_UM[self.name], "--bound", BOUND_UM[self.name], "--out", self.fixture]
        if self.name == "wola_carrier":
            command.append("--gated")
            for rule in self.rules:
                command += ["--bound-rule", rule]
        code, text = run(command, self.fixture / "fixture.log")
        if code != 0:
            raise RuntimeError(f"fixture of {self.name} not made: {text.strip()[-400:]}")
        self.plan = json.loads((self.fixture / "spare_plan.json").read_text())
        self.groups = len(self.plan["groups"])
        print(f"fixture {self.name}: {text.strip()}")

    def check(self, case, layout=None, netlist=None, plan=None, extra=(), rules=None, groups=None):
        command = [sys.executable, CHECK, "--level", self.name,
                   "--layout", layout or self.fixture / "final.def", "--netlist", netlist or self.fixture / "final.v",
                   "--plan", plan or self.fixture / "spare_plan.json", "--start", self.start,
                   "--lef", *self.lefs, "--liberty", self.args.liberty,
                   "--groups", groups or self.groups, "--bound", BOUND_UM[self.name], "--halo", self.halo,
                   "--list", self.args.work / "cases" / case / "spares.tsv", *extra]
        for rule in self.rules if rules is None else rules:
            command += ["--bound-rule", rule]
        if self.name == "wola_carrier":
            command.append("--behind-gate")
        return run(command, self.args.work / "cases" / case / "check.log")

    def bad(self, case, fault, *values, layout=None):
        target = self.args.work / "cases" / case / "final.def"
        code, text = run([sys.executable, BAD, fault, layout or self.fixture / "final.def", target, *values],
                         self.args.work / "cases" / case / f"bad_{fault}.log")
        if code != 0:
            raise RuntimeError(f"{case}: fault not planted: {text.strip()}")
        return target


def expect(level, case, result, pattern):
    """(met, note) of a run that must fail with a line matching pattern, or pass if pattern is None."""
    code, text = result
    last = text.strip().splitlines()[-1] if text.strip() else ""
    if pattern is None:
        met = code == 0 and last.startswith(f"PASS spare check {level.name}")
        return met, last
    found = re.search(pattern, text, re.M)
    met = code == 1 and last.startswith(f"FAIL spare check {level.name}") and found is not None
    return met, found.group(0) if found else f"no line matching {pattern!r}, exit {code}, last line {last!r}"


def carrier_cases(level):
    """(name, runner, expected line) of the partition."""
    work = level.args.work / "cases"
    groups = level.groups
    first = level.plan["groups"][0]
    start_cell = re.search(r"^    - (_\d+_) sg13g2_nand2_1 ", level.start.read_text(), re.M).group(1)

    def plan_with(case, change):
        plan = json.loads(json.dumps(level.plan))
        change(plan)
        path = work / case / "spare_plan.json"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(json.dumps(plan))
        return path

    def netlist_without(case, name):
        text = (level.fixture / "final.v").read_text()
        text, count = re.subn(rf"^ \S+ {name} \([^;]*;\n", "", text, flags=re.M)
        if count != 1:
            raise RuntimeError(f"{case}: {name} not found in the fixture's netlist")
        path = work / case / "final.v"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return path

    removed = {name for group in level.plan["groups"] for name in group["removed_fill"]}
    far_fill = next(name for name in re.findall(r"^    - (\S+) sg13g2_fill_2 ", level.start.read_text(), re.M)
                    if name not in removed)

    def over_group(plan):
        plan["exclusions"].append({"rect_um": first["box_um"], "reason": "planted"})

    def tie_twice(case):
        untied = level.bad(case, "untie", "spare_g06_inv_2_0", "A")
        return level.check(case, layout=level.bad(case, "connect", "spare_g06_inv_2_0", "A", "spare_g05_tie0_0",
                                                  layout=untied))

    def clock_off_leaf(case):
        untied = level.bad(case, "untie", "spare_g07_sdfrbpq_1_0", "CLK")
        return level.check(case, layout=level.bad(case, "connect", "spare_g07_sdfrbpq_1_0", "CLK", "clk",
                                                  layout=untied))

    def corrupt(case):
        text = (level.fixture / "final.def").read_text().replace(" + PLACED ", " + PLACD ", 1)
        path = work / case / "final.def"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        return level.check(case, layout=path)

    return [
        ("clean", lambda case: level.check(case), None),
        ("group count", lambda case: level.check(case, groups=groups + 1),
         rf"^FAIL groups: the layout holds {groups} groups, {groups + 1} expected$"),
        ("flop taken out", lambda case: level.check(case, layout=level.bad(case, "drop", "spare_g01_sdfrbpq_1_1")),
         r"^FAIL groups: group 01 holds 1 sg13g2_sdfrbpq_1, a group holds 2$"),
        ("cell taken out", lambda case: level.check(case, layout=level.bad(case, "drop", "spare_g02_nand2_1_0")),
         r"^FAIL groups: group 02 holds 1 sg13g2_nand2_1, a group holds 2$"),
        ("cell out of its box", lambda case: level.check(
            case, layout=level.bad(case, "move", "spare_g03_tiehi_0", "0", str(-8 * 3780))),
         r"^FAIL groups: group 03: spare_g03_tiehi_0 at .* lies outside the box"),
        ("input untied", lambda case: level.check(
            case, layout=level.bad(case, "untie", "spare_g03_mux2_1_0", "S")),
         r"^FAIL ties: spare_g03_mux2_1_0/S is on no net$"),
        ("tie over its fanout", tie_twice, r"^FAIL ties: spare_g05_tie0_0 has 9 loads, 8 at most$"),
        ("output connected", lambda case: level.check(
            case, layout=level.bad(case, "connect", "spare_g04_inv_2_0", "Y", "spare_g04_tie0_0")),
         r"^FAIL outputs: spare_g04_inv_2_0/Y is connected to spare_g04_tie0_0$"),
        ("clock off the leaves", clock_off_leaf,
         r"^FAIL clocks: clk \(spare_g07_sdfrbpq_1_0\) is driven by port clk, not by a clkbuf_leaf_\* cell$"),
        ("spare over a keep-out", lambda case: level.check(case, plan=plan_with(case, over_group)),
         r"^FAIL keepouts: spare_g01_\w+ at .* lies over .*, plan: planted$"),
        ("spare in a halo", lambda case: level.check(case, extra=["--halo", "2000"]),
         r"^FAIL keepouts: spare_g\d\d_\w+ at .* lies over .*, u_\w+\.u_macro \(RM_IHPSG13_\w+\) grown by 2000 um$"),
        ("bound too tight", lambda case: level.check(
            case, plan=plan_with(case, lambda plan: plan.update(bound_um=60)), extra=["--bound", "60"]),
         r"^FAIL distance: \d+ more misses, not listed$"),
        ("rule not allowed", lambda case: level.check(case, rules=[]),
         r"^FAIL distance: the plan's rule of 200 um east of 1050 um is not an allowed rule$"),
        ("start cell moved", lambda case: level.check(case, layout=level.bad(case, "move", start_cell, "480", "0")),
         rf"^FAIL start: {start_cell} was a sg13g2_nand2_1 PLACED at .*, now a sg13g2_nand2_1 PLACED at "),
        ("fill removed elsewhere", lambda case: level.check(
            case, plan=plan_with(case, lambda plan: plan["groups"][0]["removed_fill"].append(far_fill))),
         rf"^FAIL start: the plan removes {far_fill}, which lies outside the box of group 01$"),
        ("decap removed", lambda case: level.check(case, layout=level.bad(case, "drop", "DECAP_0")),
         r"^FAIL start: \d+ decap cells, \d+ in the start layout$"),
        ("netlist disagrees", lambda case: level.check(case, netlist=netlist_without(case, "spare_g09_tiehi_0")),
         r"^FAIL netlist: spare_g09_tiehi_0 is in the layout, not in the netlist$"),
        ("plan missing", lambda case: level.check(case, plan=work / case / "none.json"),
         r"^FAIL inputs: can't read the plan"),
        ("unparsed line", corrupt, r"^FAIL inputs: .*unparsed option \+ PLACD"),
    ]


def top_cases(level):
    work = level.args.work / "cases"
    tiehi = next(cell for cell in level.plan["groups"][0]["cells"] if cell["master"] == "sg13g2_tiehi")

    def no_exclusions(case):
        plan = dict(level.plan, exclusions=[])
        path = work / case / "spare_plan.json"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(json.dumps(plan))
        return path

    def into_channel(case):
        # The channel between u_carrier0 and u_carrier1, on a row of the top
        x = round((1200.0 - tiehi["x_um"]) * 1000)
        y = round((1500.0 - tiehi["y_um"]) / 3.78) * 3780
        layout = level.bad(case, "move", tiehi["name"], str(x), str(y))
        return level.check(case, layout=layout, plan=no_exclusions(case))

    return [
        ("top clean", lambda case: level.check(case), None),
        ("top spare in a channel", into_channel,
         rf"^FAIL keepouts: {tiehi['name']} at .* lies over .*, channel between partitions$"),
        ("top flop taken out", lambda case: level.check(case, layout=level.bad(case, "drop", "spare_g02_sdfrbpq_1_0")),
         r"^FAIL groups: group 02 holds 1 sg13g2_sdfrbpq_1, a group holds 2$"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--carrier-layout", required=True, type=Path, help="release 1.2's routed partition DEF")
    parser.add_argument("--carrier-netlist", required=True, type=Path)
    parser.add_argument("--top-layout", required=True, type=Path, help="release 1.2's routed top DEF")
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lefs", required=True, nargs="+")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--carrier-halo", default="10")
    parser.add_argument("--bound-rule", action="append", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    levels = [Level("wola_carrier", args, args.carrier_layout, args.carrier_netlist,
                    [args.cell_lef, *args.sram_lefs], args.carrier_halo, args.bound_rule),
              Level("wola_top", args, args.top_layout, args.top_netlist,
                    [args.cell_lef, args.partition_lef], "0", [])]
    try:
        with ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(Level.make, levels))
        cases = [(levels[0], *case) for case in carrier_cases(levels[0])]
        cases += [(levels[1], *case) for case in top_cases(levels[1])]
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL spare check fixture: can't run: {error}")
        return 1

    def one(case):
        level, name, runner, pattern = case
        try:
            return expect(level, name, runner(name.replace(" ", "_")), pattern)
        except (RuntimeError, OSError) as error:
            return False, f"can't run: {error}"

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, cases))
    missed = 0
    for (level, name, _, pattern), (met, note) in zip(cases, results):
        verdict = ("PASS" if met else "FAIL") if pattern is None else ("caught" if met else "NOT CAUGHT")
        missed += not met
        print(f"{level.name:13s} {name:24s} {verdict:10s} {note}")
    if missed:
        print(f"FAIL spare check fixture: {missed} of {len(cases)} runs not as expected")
        return 1
    print(f"PASS spare check fixture: both fixtures pass, {len(cases) - 2} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
