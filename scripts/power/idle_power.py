#!/usr/bin/env python3
# =============================================================================
# idle_power.py : idle against full-load standard-cell power
# =============================================================================
"""Standard-cell power of the idle run's quiet window over that of the
workload run, from their activity on the final netlists of both levels, held
to the idle limit. SRAMs and other macros are left out.

A VCD of the idle run is cut to the window that the run prints as FIGURE
idle_start_ns and idle_end_ns. Real-valued changes are dropped from both VCDs,
because the timer's reader takes a change whose code starts with '#' for a
time, and the testbench's reals can get such codes. Exit 0 when the ratio holds, 1 when it does
not, 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
# Pins whose activity the timer had to guess, at most, as a share
GUESSED_SHARE = 0.05


class CannotRun(Exception):
    pass


def window(log):
    text = open(log).read()
    found = {key: float(value) for key, value in re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\S+)$", text, re.M)}
    if len(found) != 2 or found["idle_end_ns"] <= found["idle_start_ns"]:
        raise CannotRun(f"{log} prints no idle window (FIGURE idle_start_ns and idle_end_ns)")
    return found["idle_start_ns"], found["idle_end_ns"]


def cut_vcd(source, target, start_ns, end_ns):
    """Writes the part of a VCD from start to end, with the values at start, times counted from start."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    values, header = {}, []
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
        match = re.search(r"\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\$end", "".join(header[:50]))
        if not match:
            raise CannotRun(f"{source} states no timescale")
        scale = int(match[1]) * units[match[2]]
        start, end = round(start_ns / scale), round(end_ns / scale)
        out.writelines(header)
        now, first, inside, written = None, None, False, 0
        for line in stream:
            if line.startswith("#"):
                now = int(line[1:])
                first = now if first is None else first
                if now > end:
                    break
                if now >= start and not inside:
                    if first > start:
                        raise CannotRun(f"{source} starts at {first * scale:.1f} ns, after the window's {start_ns} ns")
                    out.write("#0\n$dumpvars\n")
                    out.writelines(f"{value} {code}\n" if len(value) > 1 or value[0] in "br" else f"{value}{code}\n"
                                   for code, value in values.items())
                    out.write("$end\n")
                    inside = True
                if inside and now > start:
                    written = now - start
                    out.write(f"#{written}\n")
                continue
            words = line.split()
            if not words or words[0].startswith("$") or words[0][0] in "rR":
                continue
            if words[0][0] in "bB":
                values[words[1]] = words[0]
                change = f"{words[0]} {words[1]}\n"
            else:
                values[words[0][1:]] = words[0][0]
                change = line
            if inside:
                out.write(change)
        if now is None or now < end:
            raise CannotRun(f"{source} ends at {0 if now is None else now * scale:.1f} ns, before the window's {end_ns} ns")
        if written < end - start:
            out.write(f"#{end - start}\n")


def without_reals(source, target):
    """Copies a VCD without its real-valued changes, which only the testbench has."""
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            if "$enddefinitions" in line:
                out.write(line)
                break
            out.write(line)
        for line in stream:
            if line[:1] not in "rR" or not line.strip():
                out.write(line)


def measure(args, activity, label):
    env = dict(os.environ, IDLE_LIBS=" ".join(args.libs), IDLE_NETLISTS=" ".join(args.netlists), IDLE_TOP=args.top,
               IDLE_SDC=args.sdc, IDLE_ACTIVITY=activity, IDLE_SCOPE=args.scope)
    log = os.path.join(args.out, f"{label}.log")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(HERE, "cell_power.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    figures = dict(re.findall(r"^CELL_POWER (\w+) (\S+)$", text, re.M))
    if result.returncode != 0 or not {"standard_w", "macro_w", "pins", "guessed"} <= figures.keys():
        raise CannotRun(f"the power of the {label} run could not be read; see {log}")
    pins, guessed = int(figures["pins"]), int(figures["guessed"])
    if pins == 0 or guessed > GUESSED_SHARE * pins:
        raise CannotRun(f"the {label} activity leaves {guessed} of {pins} pins to the timer's guess; see {log}")
    return float(figures["standard_w"]), float(figures["macro_w"]), pins, guessed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty of the power corner, cells first")
    parser.add_argument("--netlists", nargs="+", required=True, help="final netlists of both levels")
    parser.add_argument("--top", default="wola_top", help="top module")
    parser.add_argument("--sdc", default="constraints/wola_top_func.sdc", help="constraints that define the clocks")
    parser.add_argument("--idle", required=True, help="activity of the idle run, VCD or SAIF")
    parser.add_argument("--idle-log", help="log of the idle run with its FIGURE window, to cut a VCD to it")
    parser.add_argument("--full", required=True, help="activity of the workload run, VCD or SAIF")
    parser.add_argument("--scope", required=True, help="the top's scope in the activity files, with /")
    parser.add_argument("--limit-pct", type=float, default=15.0, help="idle limit, % of full load")
    parser.add_argument("--out", required=True, help="work folder")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in [args.idle, args.full, *args.netlists, *args.libs]:
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        idle = args.idle
        if idle.endswith(".vcd") and not args.idle_log:
            print(f"{idle} is taken whole, as dumped over the idle window only")
            idle = os.path.join(args.out, "idle_window.vcd")
            without_reals(args.idle, idle)
        elif idle.endswith(".vcd"):
            start_ns, end_ns = window(args.idle_log)
            idle = os.path.join(args.out, "idle_window.vcd")
            cut_vcd(args.idle, idle, start_ns, end_ns)
            print(f"idle window {start_ns:g} ns to {end_ns:g} ns of {args.idle}")
        idle_w, idle_macro_w, pins, idle_guessed = measure(args, idle, "idle")
        full = args.full
        if full.endswith(".vcd"):
            full = os.path.join(args.out, "full.vcd")
            without_reals(args.full, full)
        full_w, full_macro_w, _, full_guessed = measure(args, full, "full")
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL idle power cannot be checked: {error}")
        return 2

    print(f"standard cells: idle {1e3 * idle_w:.3f} mW, full load {1e3 * full_w:.3f} mW; "
          f"SRAMs and macros, left out: idle {1e3 * idle_macro_w:.3f} mW, full load {1e3 * full_macro_w:.3f} mW; "
          f"pins without activity: idle {idle_guessed}, full load {full_guessed} of {pins}")
    if full_w <= 0:
        print("FAIL idle power cannot be checked: the full-load run draws no standard-cell power")
        return 2
    ratio = 100 * idle_w / full_w
    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    print(f"{verdict} idle standard-cell power {ratio:.1f}% of full load (limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
