#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through the final netlists
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_CELL = re.compile(r"^sg13g2_sdf")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER_CELL = re.compile(r"^sg13g2_(inv|clkinv)")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SPARE_FLOP = re.compile(r"^spare_g\d\d_sdfrbpq_1_\d+$")
HELD_PINS = ("D", "SCD", "SCE", "RESET_B")

STATEMENT = re.compile(r"(\\\S+\s|[^;])*;")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+\s|[^,\s]+")
HEADER = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*);", re.S)
CHAIN_LENGTH = re.compile(r"^SCAN chain (\d+) length (\d+)", re.M)


class TraceError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    """One flat module: its cells, its assigns and its port directions."""

    def __init__(self, name, text):
        self.name = name
        self.cells = {}
        self.sinks = defaultdict(list)
        self.drivers = {}
        self.directions = {}
        for match in STATEMENT.finditer(text):
            self.statement(match.group(0))

    def statement(self, text):
        text = text.strip()
        if (declared := DECLARATION.match(text)) is not None:
            for port in declared.group(5).replace("\n", " ").split(","):
                port = plain(port)
                if declared.group(2):
                    high, low = int(declared.group(3)), int(declared.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.directions[f"{port}[{bit}]"] = declared.group(1)
                else:
                    self.directions[port] = declared.group(1)
            return
        if (assigned := ASSIGN.match(text)) is not None:
            target, source = plain(assigned.group(1)), plain(assigned.group(2))
            self.sinks[source].append(("assign", "A", target))
            self.drivers[target] = ("assign", "A", source)
            return
        header = HEADER.match(text)
        if header is None or header.group(1) in ("module", "wire", "endmodule"):
            return
        cell, instance = header.group(1), plain(header.group(2))
        pins = {}
        for pin, net in PIN.findall(text):
            if net.startswith("{"):
                # A bus of a block, most significant bit first
                bits = [plain(bit) for bit in NET.findall(net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = plain(net)
        self.cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if self.is_output(cell, pin):
                self.drivers[net] = (instance, pin, None)
            else:
                self.sinks[net].append((instance, pin, None))

    def is_output(self, cell, pin):
        if cell.startswith("sg13g2_"):
            return pin in CELL_OUTPUTS
        return partition_directions.get(cell, {}).get(pin) == "output"


partition_directions = {}


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = Module(match.group(1), match.group(2))
    return modules


def next_stops(module, net, inverted, partition):
    """Scan inputs, block pins and ports reached from net through buffers and inverters."""
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.directions.get(net) == "output":
            stops.append(("port", net, inverted))
        for instance, pin, target in module.sinks.get(net, []):
            if instance == "assign":
                pending.append((target, inverted))
                continue
            cell, pins = module.cells[instance]
            if SCAN_CELL.match(cell) and pin == "SCD":
                stops.append(("flop", instance, inverted))
            elif BUFFER_CELL.match(cell) and pin == "A":
                pending.append((pins["X"], inverted))
            elif INVERTER_CELL.match(cell) and pin == "A":
                pending.append((pins["Y"], not inverted))
            elif cell == partition and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), inverted))
    return stops


def trace(module, start, end, partition_chains, partition):
    """Flops from the input port start to the output port end, as (name, inverted), and the
    inversion at the output port."""
    order = []
    net, inverted = start, False
    while True:
        stops = [stop for stop in next_stops(module, net, inverted, partition)
                 if stop[0] != "port" or stop[1].startswith("scan_out[")]
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in stops) or "nothing"
            raise TraceError(f"{module.name}: after {order[-1][0] if order else start} the chain reaches {found}")
        kind, where, inverted = stops[0]
        if kind == "port":
            if where != end:
                raise TraceError(f"{module.name}: the chain from {start} ends at {where}, not {end}")
            return order, inverted
        if kind == "flop":
            order.append((where, inverted))
            net = module.cells[where][1]["Q"]
        else:
            instance, pin = where
            inner, inner_inverted = partition_chains[pin]
            for name, flipped in inner:
                order.append((f"{instance}/{name}", inverted != flipped))
            inverted = inverted != inner_inverted
            net = module.cells[instance][1][pin.replace("scan_in", "scan_out")]


def clock_root(module, net, parent=None):
    """The port that a clock pin's net comes from, through buffers and clock gates."""
    while True:
        if module.directions.get(net) == "input":
            if parent is None:
                return net
            top, instance = parent
            return clock_root(top, top.cells[instance][1][net])
        driver = module.drivers.get(net)
        if driver is None:
            raise TraceError(f"{module.name}: clock net {net} has no driver")
        instance, pin = driver[0], driver[1]
        if instance == "assign":
            net = driver[2]
            continue
        cell, pins = module.cells[instance]
        if GATE_CELL.match(cell):
            net = pins["CLK"]
        elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
            net = pins["A"]
        else:
            raise TraceError(f"{module.name}: clock net {net} comes from {cell} {instance}")


def held_spares(module):
    """Spare flops whose data, scan and reset pins are all on tie-low cells."""
    held = set()
    for name, (cell, pins) in module.cells.items():
        if not SPARE_FLOP.match(name) or cell != "sg13g2_sdfrbpq_1":
            continue
        drivers = [module.drivers.get(pins.get(pin)) for pin in HELD_PINS]
        if all(driver and module.cells.get(driver[0], ("",))[0] == "sg13g2_tielo" for driver in drivers):
            held.add(name)
    return held


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of both levels")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top", default="wola_top")
    parser.add_argument("--partition", default="wola_carrier")
    parser.add_argument("--chains", type=int, default=21)
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--shift-log", help="log of the scan shift simulation, whose lengths must agree")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        partition = read_modules(args.partition_netlist)[args.partition]
        partition_directions[args.partition] = partition.directions
        top = read_modules(args.top_netlist)[args.top]

        partition_chains = {}
        for chain in range(args.partition_chains):
            partition_chains[f"scan_in[{chain}]"] = trace(
                partition, f"scan_in[{chain}]", f"scan_out[{chain}]", {}, args.partition)

        blocks = {name for name, (cell, _) in top.cells.items() if cell == args.partition}
        chains = []
        for chain in range(args.chains):
            order, out_inverted = trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]", partition_chains,
                                        args.partition)
            clocks = set()
            for name, _ in order:
                if "/" in name:
                    instance, flop = name.split("/", 1)
                    clocks.add(clock_root(partition, partition.cells[flop][1]["CLK"], (top, instance)))
                else:
                    clocks.add(clock_root(top, top.cells[name][1]["CLK"]))
            chains.append((chain, order, sorted(clocks), out_inverted))

        # Spare flops held in reset lie outside every chain
        spares = len(held_spares(top)) + len(blocks) * len(held_spares(partition))
        scan_cells = sum(1 for cell, _ in top.cells.values() if SCAN_CELL.match(cell))
        scan_cells += len(blocks) * sum(1 for cell, _ in partition.cells.values() if SCAN_CELL.match(cell))
        scan_cells -= spares
        traced = [name for _, order, _, _ in chains for name, _ in order]
        if len(set(traced)) != len(traced):
            raise TraceError("a flop lies on two chains")
        if len(traced) != scan_cells:
            raise TraceError(f"{len(traced)} flops on the chains, {scan_cells} scan flops in the netlists "
                             f"besides {spares} spare flops")
        for chain, _, clocks, _ in chains:
            if len(clocks) != 1:
                raise TraceError(f"chain {chain} mixes the clocks {', '.join(clocks)}")
        if args.shift_log:
            simulated = {int(index): int(length) for index, length in CHAIN_LENGTH.findall(Path(args.shift_log).read_text())}
            for chain, order, _, _ in chains:
                if simulated.get(chain) != len(order):
                    raise TraceError(f"chain {chain} traces {len(order)} flops, the shift simulation measured "
                                     f"{simulated.get(chain, 'none')}")
    except (TraceError, KeyError, OSError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    banner = (f"# Generated by scripts/handoff/scan_chains.py from {args.top_netlist} "
              f"and {args.partition_netlist}.")
    summary = [banner,
               "# Shift with scan_mode = 1 and scan_en = 1. Position 0 is the flop next to scan_in and shifts out last.",
               "# inverted: 1 where a bit leaves scan_out as the complement of what entered at scan_in.",
               "chain\tscan_in\tscan_out\tclock\tlength\tinverted"]
    order_lines = [banner,
                   "# chain, position from scan_in, flop, 1 where the flop holds the complement of what scan_in gave it"]
    for chain, order, clocks, out_inverted in chains:
        summary.append(f"{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{clocks[0]}\t{len(order)}\t{int(out_inverted)}")
        for position, (name, inverted) in enumerate(order):
            order_lines.append(f"{chain}\t{position}\t{name}\t{int(inverted)}")
    (args.out / "scan_chains.tsv").write_text("\n".join(summary) + "\n")
    (args.out / "scan_order.tsv").write_text("\n".join(order_lines) + "\n")
    print(f"PASS scan chains: {len(chains)} chains, {len(traced)} flops, every scan flop on one chain "
          f"but {spares} spare flops held in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
