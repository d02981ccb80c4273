#!/usr/bin/env python3
# =============================================================================
# port_delivery.py : partition port budgets against the top's delivery
# =============================================================================

import argparse
import sys
from pathlib import Path

SIDES = ("max", "min")


class DeliveryError(Exception):
    pass


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise DeliveryError(f"{where}: unreadable time '{text}'")


def read_session(path, kind):
    if not path.is_file() or path.stat().st_size == 0:
        raise DeliveryError(f"{path} is missing or empty")
    rows = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        where = f"{path}:{count}"
        if fields[0] in ("port", "pin") and fields[0] == kind:
            if len(fields) == 4 and fields[3] == "none":
                rows.append(("port", fields[1], fields[2], None, None, None))
                continue
            if len(fields) != 7:
                raise DeliveryError(f"{where}: unreadable line '{line}'")
            times = {side: number(value, where) for side, value in zip(SIDES, fields[5:7])}
            rows.append((fields[0], fields[1], fields[2], fields[3], fields[4], times))
        elif fields[0] == "budget" and kind == "port":
            if len(fields) not in (6, 8):
                raise DeliveryError(f"{where}: unreadable line '{line}'")
            reference = None
            if len(fields) == 8:
                reference = {side: number(value, where) for side, value in zip(SIDES, fields[6:8])}
            rows.append(("budget", fields[1], fields[2], fields[3], number(fields[4], where), (fields[5], reference)))
        else:
            raise DeliveryError(f"{where}: unreadable line '{line}'")
    return rows


def clock_shift(partition, flat, run):
    """The flat clock's arrival at the partition's first clock cells less the
    partition's own, for each instance. Where the clock pin reaches several
    cells, the earliest shift stands for the early arrival and the latest for
    the late one, which errs on the safe side in every comparison."""
    own = {}
    for _, port, role, leaf, _, times in partition:
        if role == "clock":
            if None in times.values():
                raise DeliveryError(f"{run}: no clock arrival at {leaf} in the partition")
            own[leaf] = times
    if not own:
        raise DeliveryError(f"{run}: the partition's clock port reaches no cell")
    shifts = {}
    for _, pin, role, flat_leaf, _, times in flat:
        if role != "clock":
            continue
        leaf = next((name for name in own if flat_leaf.endswith("/" + name)), None)
        if leaf is None or None in times.values():
            raise DeliveryError(f"{run}: no clock arrival at {flat_leaf}")
        instance = flat_leaf[: -len(leaf)]
        found = shifts.setdefault(instance, {"leaves": 0})
        found["leaves"] += 1
        found["min"] = min(found.get("min", float("inf")), times["min"] - own[leaf]["min"])
        found["max"] = max(found.get("max", float("-inf")), times["max"] - own[leaf]["max"])
    if not shifts:
        raise DeliveryError(f"{run}: the top gives no clock arrival at any partition")
    for instance, found in shifts.items():
        if found["leaves"] != len(own):
            raise DeliveryError(f"{run}: {instance} has {found['leaves']} of the {len(own)} clock cells")
    return shifts


def compare(work, run):
    partition = read_session(work / f"partition_{run}.tsv", "port")
    flat = read_session(work / f"flat_{run}.tsv", "pin")
    shifts = clock_shift(partition, flat, run)

    own = {}
    budgets = {}
    for kind, port, role, leaf, held, times in partition:
        if kind == "port" and role != "clock":
            own.setdefault(port, {"role": role, "leaves": {}})
            if leaf is not None:
                own[port]["leaves"][leaf] = (held, times)
        elif kind == "budget":
            budgets.setdefault(port, {})[leaf] = (held, times)

    delivered = {}
    for _, pin, role, leaf, held, times in flat:
        if role == "clock":
            continue
        instance, _, port = pin.rpartition("/")
        delivered.setdefault(port, {}).setdefault(instance + "/", {})[leaf[len(instance) + 1:]] = (held, times)

    rows = []
    for port in sorted(budgets):
        if port not in own:
            raise DeliveryError(f"{run}: {port} has a budget and is no port of the partition")
        role = own[port]["role"]
        leaves = own[port]["leaves"]
        if not leaves:
            rows.append((run, port, "-", "-", None, None, None, None, "FAIL", "no cell behind the pin"))
            continue
        for side in SIDES:
            if side not in budgets[port]:
                continue
            value, (reference_pin, reference_times) = budgets[port][side]
            reference = 0.0 if reference_pin == "clock_pin" else (reference_times or {}).get(side)
            if reference is None:
                raise DeliveryError(f"{run}: no clock arrival at {port}'s reference pin {reference_pin}")
            rows.append(judge(run, port, role, side, value, reference_pin, reference, leaves,
                              delivered.get(port, {}), shifts))
    return rows


def judge(run, port, role, side, value, reference_pin, reference, leaves, instances, shifts):
    """One side of one pin over every instance: the worst margin, or the
    reason why there is none."""
    if len(instances) != len(shifts):
        return (run, port, side, reference_pin, value, None, None, None, "FAIL",
                f"found in {len(instances)} of {len(shifts)} partitions")
    worst = None
    notes = set()
    for instance, found in sorted(instances.items()):
        if set(found) != set(leaves):
            return (run, port, side, reference_pin, value, None, None, None, "FAIL",
                    f"{instance} lacks cells behind the pin")
        if all(held.startswith("held") for held, _ in found.values()):
            notes.add("held by the top's mode")
            continue
        for leaf, (_, own_times) in leaves.items():
            top_time = found[leaf][1][side]
            own_time = own_times[side]
            if own_time is None:
                # The budget's side is unchecked inside the partition (a false
                # path from the pin), which the other side must show timed.
                other_times = (own_times[other(side)], found[leaf][1][other(side)])
                if None in other_times:
                    notes.add("timed by neither level")
                else:
                    notes.add("no such check in the partition")
                continue
            if top_time is None:
                if role == "output" and found[leaf][1][other(side)] is not None:
                    notes.add("no such check in the top")
                    continue
                notes.add("not timed by the top")
                continue
            # The partition's capturing registers see the top's earliest clock
            # in a setup check and its latest in a hold check, and its
            # launching registers the other way round.
            if role == "input":
                shift = shifts[instance]["min" if side == "max" else "max"]
            else:
                shift = shifts[instance][side]
            top_own = top_time - shift
            if role == "input":
                margin = own_time - top_own if side == "max" else top_own - own_time
            else:
                margin = top_own - own_time if side == "max" else own_time - top_own
            if worst is None or margin < worst[0]:
                worst = (margin, own_time - reference, top_own - reference, instance)
    failing = {"timed by neither level", "not timed by the top"} & notes
    if failing:
        return (run, port, side, reference_pin, value, None, None, None, "FAIL", ", ".join(sorted(failing)))
    if worst is None:
        return (run, port, side, reference_pin, value, None, None, None, "PASS", ", ".join(sorted(notes)))
    margin, own_relative, top_relative, instance = worst
    verdict = "PASS" if margin >= 0 else "FAIL"
    note = f"worst in {instance.rstrip('/')}"
    if notes:
        note += "; " + ", ".join(sorted(notes))
    return (run, port, side, reference_pin, value, own_relative, top_relative, margin, verdict, note)


def other(side):
    return "min" if side == "max" else "max"


def show(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--summary", type=Path)
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    try:
        rows = []
        for run in options.runs:
            rows.extend(compare(options.work, run))
    except DeliveryError as error:
        print(f"FAIL port budgets: {error}")
        return 1

    header = ("run", "pin", "side", "reference", "budget", "partition", "top", "margin", "verdict", "note")
    lines = ["\t".join(header)]
    for row in rows:
        run, port, side, reference, value, own_relative, top_relative, margin, verdict, note = row
        lines.append("\t".join([run, port, side, reference, show(value), show(own_relative),
                                show(top_relative), show(margin), verdict, note]))
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")

    summary = [options.title] if options.title else []
    summary.append(f"{'Run':<12} {'Side':<5} {'Pins':>5} {'Held':>5} {'Misses':>6}  Worst margin, ns (pin)")
    for run in options.runs:
        for side in SIDES:
            group = [row for row in rows if row[0] == run and row[2] == side]
            held = sum(1 for row in group if row[9] == "held by the top's mode")
            misses = sum(1 for row in group if row[8] == "FAIL")
            timed = [row for row in group if row[7] is not None]
            worst = min(timed, key=lambda row: row[7]) if timed else None
            text = f"{worst[7]:+.3f} ({worst[1]}, {worst[9].split(';')[0]})" if worst else "none"
            summary.append(f"{run:<12} {side:<5} {len(group):>5} {held:>5} {misses:>6}  {text}")
    failures = [row for row in rows if row[8] == "FAIL"]
    for row in failures:
        summary.append(f"FAIL port budgets {row[0]} {row[1]} {row[2]}: budget {show(row[4])} from {row[3]}, "
                       f"partition {show(row[5])}, top {show(row[6])}, margin {show(row[7])} ns ({row[9]})")
    if options.summary:
        options.summary.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    if failures:
        print(f"FAIL port budgets: {len(failures)} of {len(rows)} budgets outside what the top delivers")
        return 1
    print(f"PASS port budgets: {len(rows)} budgets in {len(options.runs)} runs kept by the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
