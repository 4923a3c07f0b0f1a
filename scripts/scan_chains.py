#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\d+x\w+)_ASAP7_")
INVERTER = re.compile(r"^INVx\d+\w*_ASAP7_")
AND_GATE = re.compile(r"^AND2x\d+\w*_ASAP7_")

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
VT_TWIN = re.compile(r"_75t_(L|SL)$")
SPARE = re.compile(r"^spare_\d+_")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


def net_name(text):
    return text.strip()


def output_pins(model_files):
    pins = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in MODULE.finditer(text):
            names = set()
            for decl in OUTPUT.finditer(match.group(3)):
                names.update(name.strip() for name in decl.group(1).split(",") if name.strip())
            pins[match.group(1)] = names
    return pins


def read_netlist(path, pins):
    text = Path(path).read_text()
    drivers = {}
    cells = {}
    unknown = set()

    # map every driven net to its cell and pin
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        connections = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, connections)

        # The kit models the RVT cells alone, and every Vt has the same pins.
        model = VT_TWIN.sub("_75t_R", cell)
        if model not in pins:
            unknown.add(cell)
            continue
        for pin in pins[model]:
            if connections.get(pin):
                drivers[connections[pin]] = (name, pin)

    # follow assign statements as plain wires
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    return cells, drivers, aliases, unknown


def from_port(net, port, cells, drivers, aliases):
    """Whether a net is the port itself or reaches it through buffers and
    inverter pairs, as repair leaves them."""
    inversions = 0
    for _ in range(64):
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net == port:
            return inversions % 2 == 0
        if net not in drivers:
            return False
        name, _pin = drivers[net]
        cell, connections = cells[name]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            return False
        net = connections.get("A", "")
    return False


def trace(index, cells, drivers, aliases, in_use):
    """Walk from scan_out back to scan_in, giving (flops, inversions, error)."""
    net = f"scan_out[{index}]"
    flops = 0
    inversions = 0
    seen = set()
    while True:
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net == f"scan_in[{index}]":
            return flops, inversions, None
        if net.startswith("scan_in["):
            return flops, inversions, f"reaches {net} after {flops} flops"
        if net in seen:
            return flops, inversions, f"loops at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver after {flops} flops"
        name, pin = drivers[net]
        cell, connections = cells[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            if SPARE.match(name):
                in_use.add(name)
            net = connections.get("SI", "")
        elif INVERTER.match(cell):
            inversions += 1
            net = connections.get("A", "")
        elif BUFFER.match(cell):
            net = connections.get("A", "")
        elif AND_GATE.match(cell) and pin == "Y" and from_port(connections.get("B", ""), "scan_mode", cells, drivers, aliases):
            # the gate that holds scan_out low outside scan mode
            net = connections.get("A", "")
        else:
            return flops, inversions, f"net {net} is driven by {cell} {name}.{pin}"
        if not net:
            return flops, inversions, f"{name} has no scan input after {flops} flops"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for their output pins")
    parser.add_argument("--out", required=True, help="chain table for the scan flush testbench")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    pins = output_pins(args.models)
    cells, drivers, aliases, unknown = read_netlist(args.netlist, pins)
    # Spare flops stay off the chains until an ECO uses them, and then count
    # as scan flops.
    spares = sum(1 for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and SPARE.match(name))
    scan_flops = sum(1 for cell, _ in cells.values() if SCAN_FLOP.match(cell)) - spares
    print(f"scan_chains: {len(cells)} instances, {scan_flops} scan flops and {spares} spare flops")
    if unknown:
        print(f"scan_chains: no model for {' '.join(sorted(unknown))}")

    # one line a chain (index, length, 1 if it inverts), -1 as length when untraced
    lines = []
    lengths = []
    chained = 0
    failed = 0
    in_use = set()
    for index in range(CHAINS):
        flops, inversions, error = trace(index, cells, drivers, aliases, in_use)
        if error or flops == 0:
            failed += 1
            print(f"scan_chains: chain {index:2d} FAILED, {error or 'no flops'}")
            lines.append(f"chain {index} -1 0")
            continue
        chained += flops
        lengths.append(flops)
        polarity = inversions % 2
        print(f"scan_chains: chain {index:2d} {flops:5d} flops, {inversions:5d} inversions, "
              f"{'inverting' if polarity else 'non-inverting'}")
        lines.append(f"chain {index} {flops} {polarity}")

    if in_use:
        print(f"scan_chains: {len(in_use)} spare flops in use on the chains")
    scan_flops += len(in_use)
    lines.append(f"unchained {scan_flops - chained}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {chained} flops on chains, {scan_flops - chained} scan flops on none")
    print(f"scan_chains: {CHAINS - failed} traced, {failed} failed, table in {args.out}")
    if lengths:
        print(f"scan_chains: chains of {min(lengths)} to {max(lengths)} flops, {max(lengths)} shift cycles a load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
